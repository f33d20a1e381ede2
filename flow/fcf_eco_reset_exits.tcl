# ==============================================================================
# fcf_eco_reset_exits.tcl
# Reset-exit mend of the band-power revision as a netlist ECO
# ==============================================================================

# The revision's layout is built from its RTL before the reset-exit mend, and
# this pass puts the mend (eco/bandpower_reset_exits.patch) into the routed
# database, with the nets it touches routed again:
# - u_coef_store takes the committed set whenever need_set is set, so the
#   started register and its logic go, and the take's gate becomes
#   blk_start | need_set;
# - u_input_writer gates s_axis_tready with clk_ready in place of rst_mem_n;
# - u_registers' pslverr register resets to 1, a scan flip-flop with set.
# The cells are found by the registers' names and checked against the
# expected gates, so the pass stops on a netlist of another shape.

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(FCF_ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

source $::env(FCF_FLOW)/fcf_route_pre.tcl
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc fcf_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "reset ECO: no instance $name"
    }
    return $inst
}

proc fcf_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 931 "reset ECO: [$inst getName]/$pin is missing or open"
    }
    return [$iterm getNet]
}

proc fcf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The cell at the root of a net, through buffers
proc fcf_root {net} {
    set driver [fcf_driver $net]
    while {$driver ne "NULL" && [regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
        set driver [fcf_driver [fcf_pin_net $driver A]]
    }
    return $driver
}

proc fcf_master_of {inst pattern} {
    set name [[$inst getMaster] getName]
    if {![regexp $pattern $name all drive]} {
        utl::error FLW 932 "reset ECO: [$inst getName] is $name, expected $pattern"
    }
    return $drive
}

# A cell in place of inst, with the same name and location, joined to the
# nets of pins (pin net ...)
proc fcf_replace {block inst master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 933 "reset ECO: no master $master_name"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    return $cell
}

# Nets whose pins change are routed again
set reroute {}
proc fcf_touch {net} {
    global reroute
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
    }
}
proc fcf_touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            fcf_touch $net
        }
    }
}

# ------------------------------------------------------------------------------
# Take after rst_n
# ------------------------------------------------------------------------------

# The started register drives the take's o21bai (A1) and its own next-state
# nor2, and may feed the next register's scan input.
set started [fcf_find_inst $block {u_coef_store/started$_SDFF_PN0_}]
set started_q   [fcf_pin_net $started Q]
set started_scd [fcf_pin_net $started SCD]
set take_gate NULL
foreach iterm [$started_q getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$load getMaster] getName]
    if {$pin eq "SCD"} {
        fcf_touch $started_q
        fcf_touch $started_scd
        $iterm disconnect
        $iterm connect $started_scd
        puts "reset ECO: scan input of [$load getName] moved to [$started_scd getName]"
    } elseif {[regexp {__o21bai_} $master] && $pin eq "A1"} {
        set take_gate $load
    } elseif {![regexp {__nor2_} $master]} {
        utl::error FLW 934 "reset ECO: unexpected load [$load getName]/$pin ($master) of started"
    }
}
if {$take_gate eq "NULL"} {
    utl::error FLW 935 "reset ECO: the take gate on started was not found"
}

# o21bai with A1 = started, A2 = ~need_set, B1_N = blk_start gives
# blk_start | (need_set & ~started). The mended take's gate is nand2b with
# A_N = blk_start and B = ~need_set, which gives blk_start | need_set.
set drive [fcf_master_of $take_gate {__o21bai_(\d+)$}]
if {$drive eq "0"} {
    set drive 1
}
set not_need_set [fcf_pin_net $take_gate A2]
set need_set [fcf_find_inst $block {u_coef_store/need_set$_SDFFE_PN1P_}]
set inverter [fcf_driver $not_need_set]
if {$inverter eq "NULL" || ![regexp {__(clk)?inv_} [[$inverter getMaster] getName]] ||
    [fcf_root [fcf_pin_net $inverter A]] ne $need_set} {
    utl::error FLW 936 "reset ECO: A2 of [$take_gate getName] is not the inverse of need_set"
}
set blk_start [fcf_pin_net $take_gate B1_N]
set take_net  [fcf_pin_net $take_gate Y]
fcf_touch_inst $take_gate
set take_gate [fcf_replace $block $take_gate sky130_fd_sc_hd__nand2b_$drive \
    [list A_N $blk_start B $not_need_set Y $take_net]]
puts "reset ECO: [$take_gate getName] is now [[$take_gate getMaster] getName] (blk_start | need_set)"

# The register goes, and with it every cell that then drives nothing
fcf_touch_inst $started
set pending [list [fcf_pin_net $started D] $started_q]
odb::dbInst_destroy $started
set removed 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    dict unset reroute [$net getName]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {![$iterm isOutputSignal]} {
                fcf_touch $other
                lappend pending $other
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
dict for {name net} $reroute {
    if {[$block findNet $name] eq "NULL"} {
        dict unset reroute $name
    }
}
puts "reset ECO: started removed with $removed cells of its logic"

# ------------------------------------------------------------------------------
# Stream ready after the take
# ------------------------------------------------------------------------------

# s_axis_tready's next state is the inverse of a nand2 of the FIFO's room and
# rst_mem_n. The rst_mem_n input moves to clk_ready.
set ready [fcf_find_inst $block {u_input_writer/s_axis_tready$_DFF_PN0_}]
set inverter [fcf_driver [fcf_pin_net $ready D]]
if {$inverter eq "NULL" || ![regexp {__(clk)?inv_} [[$inverter getMaster] getName]]} {
    utl::error FLW 937 "reset ECO: D of s_axis_tready is not driven by an inverter"
}
set ready_gate [fcf_driver [fcf_pin_net $inverter A]]
if {$ready_gate eq "NULL"} {
    utl::error FLW 938 "reset ECO: the inverter before s_axis_tready has no driver"
}
fcf_master_of $ready_gate {__nand2_(\d+)$}
set reset_pin NULL
foreach pin {A B} {
    set root [fcf_root [fcf_pin_net $ready_gate $pin]]
    if {$root ne "NULL" && [string match "u_rst_mem/*" [$root getName]]} {
        set reset_pin [$ready_gate findITerm $pin]
    }
}
if {$reset_pin eq "NULL"} {
    utl::error FLW 939 "reset ECO: no input of [$ready_gate getName] comes from u_rst_mem"
}
set clk_ready [fcf_pin_net [fcf_find_inst $block {u_coef_store/clk_ready$_DFFE_PN0P_}] Q]
fcf_touch [$reset_pin getNet]
fcf_touch $clk_ready
puts "reset ECO: [$ready_gate getName]/[[$reset_pin getMTerm] getName] moves from [[$reset_pin getNet] getName] to [$clk_ready getName]"
$reset_pin disconnect
$reset_pin connect $clk_ready

# ------------------------------------------------------------------------------
# APB error in reset
# ------------------------------------------------------------------------------

# The scan flip-flop with reset becomes its twin with set, on the same nets
set pslverr [fcf_find_inst $block {u_registers/pslverr$_DFF_PN0_}]
set drive [fcf_master_of $pslverr {__sdfrtp_(\d+)$}]
set pins {}
foreach pin {CLK D SCD SCE Q} {
    lappend pins $pin [fcf_pin_net $pslverr $pin]
}
lappend pins SET_B [fcf_pin_net $pslverr RESET_B]
fcf_touch_inst $pslverr
set old_name [$pslverr getName]
set location [$pslverr getLocation]
odb::dbInst_destroy $pslverr
set master [$db findMaster sky130_fd_sc_hd__sdfstp_$drive]
set pslverr [odb::dbInst_create $block $master {u_registers/pslverr$_DFF_PN1_}]
$pslverr setLocation {*}$location
$pslverr setPlacementStatus PLACED
foreach {pin net} $pins {
    [$pslverr findITerm $pin] connect $net
}
puts "reset ECO: $old_name is now [$pslverr getName] ([$master getName])"

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
    fcf_touch_inst $inst
}

# Nets whose pins lost their access point in an earlier attempt
# (fcf_detailed_route in fcf_eco_route.tcl)
set access_list $::env(RESULTS_DIR)/eco_access_nets.txt
if {[file exists $access_list]} {
    set file [open $access_list]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} {
            fcf_touch $net
            puts "reset ECO: $name routed again, its pin lost its access point in an earlier attempt"
        }
    }
    close $file
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "reset ECO: $changed cells new or moved, [dict size $reroute] nets to route again"

global_route -end_incremental
if {[env_var_exists_and_non_empty FCF_ECO_GLOBAL_REROUTE] && $::env(FCF_ECO_GLOBAL_REROUTE)} {
    global_route -allow_congestion -critical_nets_percentage 0
}

# The next pass reads this router's markers as its source's route report
set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
source $::env(FCF_FLOW)/fcf_eco_route.tcl
fcf_detailed_route $block $route_args
fcf_rewrite_pin_access $block $dbu

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
puts "reset ECO: $antenna_nets nets over the antenna ratio after the router"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {[llength [fcf_turned_edges $block]] > 0} {
    puts [exec env FCF_EDGE_DB=$::env(RESULTS_DIR)/6_1_fill.odb FCF_EDGE_REPORTS=$::env(REPORTS_DIR) \
        openroad -no_init -no_splash -exit $::env(FCF_FLOW)/fcf_edge_check.tcl 2>@1]
}
