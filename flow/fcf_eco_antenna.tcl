# ==============================================================================
# fcf_eco_antenna.tcl
# Antenna and load repair on an ECO pass's final routing
# ==============================================================================

# A round runs in a session of its own on the pass's written result, after
# the router and the pin access rewrite, so that it judges the wires that
# sign-off will see. The pass's repair before its router judges wires that
# the router then replaces on every net given a diode. Run r21 ended its
# third pass with 18 nets over the ratio: 10 of them routed afresh after that
# repair, and 8 SRAM inputs that need more than the repair's ten diodes.
# Each round also judges slew, capacitance and fanout on its own extraction,
# since a net routed afresh can come back longer.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set round $::env(FCF_ECO_ANTENNA_ROUND)

set report_file $::env(REPORTS_DIR)/6_eco_antennas_round_$round.log
set violations [check_antennas -report_file $report_file]
puts "fcf eco antenna round $round: $violations nets over the ratio"

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# The routed block is extracted with the platform's rules, as in the stock
# final report, and both corners read that extraction. The extraction runs
# in a session of its own (fcf_extract.tcl), because it rewrites the wires
# that it reads, and the router then stops on them (DRT-1010, unsupported
# non-orthogonal wire, on 50 nets that it never touched, when both ran in
# one session).
set spef_file $::env(RESULTS_DIR)/eco_antenna_round.spef
puts [exec env FCF_EXTRACT_DB=$::env(RESULTS_DIR)/6_1_fill.odb FCF_EXTRACT_SPEF=$spef_file \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FCF_FLOW)/fcf_extract.tcl 2>@1]
read_spef $spef_file
file delete $spef_file

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5000 -digits 5 -no_line_splits
set check_report [sta::redirect_string_end]
set file [open $::env(REPORTS_DIR)/6_eco_electrical_round_$round.rpt w]
puts $file $check_report
close $file

# Instance pin of a name as the timer prints it
proc fcf_find_iterm {block name} {
    set slash [string last "/" $name]
    if {$slash < 0} {
        return NULL
    }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {"\[" "\\[" "\]" "\\]"} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc fcf_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each net gets the highest ratio of value to limit among its pins. On the
# two nets that an earlier version of these rounds left over their limits
# (third pass from r21's second pass), this extraction gave 6% less
# capacitance and 3% less slew than sign-off's (u_coef_store/_0237_ 138.2
# against 146.0 fF), so a net counts as over at 94% of a limit. On SRAM
# outputs it errs the other way (u_bank3 dout1[0] at 29.5 fF here, 27.3 fF
# in sign-off, against 27.6 fF), and the few of them over 94% get a buffer
# all the same: the third pass of run r23 left u_coef_ram0 dout0[5] at
# 28.3 fF in sign-off.
set over_ratio 0.94
set section ""
set net_ratio {}
set net_load {}
foreach line [split $check_report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line all kind]} {
        set section $kind
        continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+} $line all pin limit value]} continue
    if {$limit <= 0} continue
    set iterm [fcf_find_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The SRAM views' fanout limit of 4 is not a sign-off limit
    if {$section eq "fanout" && [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set name [$net getName]
    set ratio [expr {$value / $limit}]
    if {![dict exists $net_ratio $name] || [dict get $net_ratio $name] < $ratio} {
        dict set net_ratio $name $ratio
    }
    if {$section eq "capacitance"} {
        dict set net_load $name $value
    }
}

set over {}
dict for {name ratio} $net_ratio {
    if {$ratio <= $over_ratio} continue
    set net [$block findNet $name]
    set driver [fcf_net_driver $net]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
        puts "fcf eco antenna: $name at [format %.3f $ratio] of its limit, no cell drives it or it is a clock net, left as it is"
        continue
    }
    dict set over $name $driver
    puts "fcf eco antenna: $name at [format %.3f $ratio] of its limit, driven by [$driver getName]"
}
puts "fcf eco antenna round $round: [dict size $over] nets over 94% of a slew, capacitance or fanout limit"

# ------------------------------------------------------------------------------
# Loads that the wire misses
# ------------------------------------------------------------------------------

# With FCF_ECO_ANTENNA_OPENS set to 1, a net whose driver the timer finds
# only partly annotated by this round's extraction, since its wire does not
# reach one of its loads, is routed again in this round. In run r40 the
# third pass's router left u_registers/edge_high[12]$_DFFE_PN1P_/SCE on
# net8069 without wire (the pass had cloned two of the net's drivers' loads
# off it); sign-off's parasitics, routing and LVS checks found it, and the
# rounds had not routed that net. The cause in the router was not found.
set open_nets {}
if {[env_var_exists_and_non_empty FCF_ECO_ANTENNA_OPENS] && $::env(FCF_ECO_ANTENNA_OPENS)} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation_report [sta::redirect_string_end]
    set partial 0
    foreach line [split $annotation_report "\n"] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial 1
            continue
        }
        if {[regexp {^Found } $line]} {
            set partial 0
            continue
        }
        if {!$partial || ![regexp {^ (\S+)\s*$} $line all pin]} continue
        set iterm [fcf_find_iterm $block $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        } else {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                utl::error FLW 921 "antenna round: driver $pin of the annotation report not found"
            }
            set net [$bterm getNet]
        }
        dict set open_nets [$net getName] $net
        puts "fcf eco antenna: [$net getName] driven by $pin misses a load, routed again"
    }
    puts "fcf eco antenna round $round: [dict size $open_nets] nets whose wire misses a load"
}

set done_file $::env(RESULTS_DIR)/eco_antenna_done.txt
if {$violations == 0 && [dict size $over] == 0 && [dict size $open_nets] == 0} {
    set file [open $done_file w]
    puts $file "round $round: no antenna net, no net over its limits, no load missed"
    close $file
    exit
}

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# With FCF_ECO_ANTENNA_GUIDES set to 1 (and FCF_ECO_GUIDE_REACH_UM), every
# signal net's guides are kept, and the round checks the global routes'
# guides against them as the passes do (fcf_guides.tcl, below). A net that a
# buffer of this round splits off takes the guides of the net it came from.
source $::env(FCF_FLOW)/fcf_guides.tcl
set antenna_guides [expr {[env_var_exists_and_non_empty FCF_ECO_ANTENNA_GUIDES] && $::env(FCF_ECO_ANTENNA_GUIDES)}]
set old_guides {}
if {$antenna_guides} {
    set old_guides [fcf_save_guides $block]
}
proc fcf_inherit_guides {from to} {
    global old_guides
    if {[dict exists $old_guides [$from getName]]} {
        dict set old_guides [$to getName] [dict get $old_guides [$from getName]]
    }
}

source $::env(FCF_FLOW)/fcf_route_pre.tcl
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

# A gate still over the ratio on a net that already carries a diode of an
# earlier round gets a buffer before it, like a macro input below, when its
# setup slack leaves 0.5 ns for one. The router does not always join such a
# diode to the gate's own piece of the layer: in a trial on run r23's third
# pass, u_input_writer/fifo_data[5][17]$_DFFE_PP_/SCD stayed between 645.7
# and 694.3 on met1 against 400 with one, two and three diodes.
proc fcf_has_round_diode {net} {
    foreach iterm [$net getITerms] {
        if {[string match "eco_antenna_*" [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# The report gives each violating pin its layer, ratio and allowed ratio
set report [open $report_file]
set pin   ""
set layer ""
set ratio 0
set macro_pins {}
set gate_pins {}
set gate_violations {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line all name]} {
        set pin $name
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line all name]} {
        set layer $name
    } elseif {[regexp {^\s*Partial area ratio:\s+([\d.]+)} $line all value]} {
        set ratio $value
    } elseif {[regexp {Required ratio:\s+([\d.]+) \((Gate|Side) area\) \(VIOLATED\)} $line all allowed kind]} {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $pin]]
        }
        if {$iterm eq "NULL"} {
            utl::error FLW 914 "antenna round: pin $pin of the report not found"
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            if {[$iterm isInputSignal] && $iterm ni $macro_pins} {
                lappend macro_pins $iterm
            }
        } elseif {[fcf_has_round_diode [$iterm getNet]] &&
                  [get_property [sta::get_port_pin_error pin [string map {\\ ""} [$iterm getName]]] slack_max] > 0.5} {
            if {$iterm ni $gate_pins} {
                lappend gate_pins $iterm
            }
        } else {
            lappend gate_violations [list $iterm $layer $kind $ratio $allowed]
        }
    }
}
close $report

# ------------------------------------------------------------------------------
# Drivers near their limits
# ------------------------------------------------------------------------------

# A net that this round routes again, for a diode or a macro input buffer,
# can come back longer: in that earlier version u_coef_store/_0237_ went
# from 490 to 708 um and its a21oi_4, the largest of its kind, ended at 146 fF
# against 138.3 fF. So the driver of such a net gets a buffer once it stands
# at 80% of a limit, and so does every driver over 94% of one. The buffer
# goes beside the driver and takes the loads more than 50 um away from it
# (all loads of a macro output), so that the driver keeps only a short net
# and the long wire hangs on a buffer with room to spare.
set near_ratio 0.80
set split {}
foreach item [concat [lmap violation $gate_violations {lindex $violation 0}] $macro_pins $gate_pins] {
    set net [$item getNet]
    set name [$net getName]
    if {![dict exists $net_ratio $name] || [dict get $net_ratio $name] <= $near_ratio} continue
    set driver [fcf_net_driver $net]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set split $name $driver
}
dict for {name driver} $over {
    dict set split $name $driver
}

set split_near [expr {50 * $dbu}]
set split_added 0
dict for {name driver} $split {
    set net [$block findNet $name]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set macro_driver [[[$driver getInst] getMaster] isBlock]
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        lassign [$iterm getAvgXY] ok x y
        if {$macro_driver || abs($x - $driver_x) + abs($y - $driver_y) > $split_near} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        set far $loads
    }
    if {[llength $far] == 0} continue

    # Buffer by the net's load, at most half its limit
    set load 0.0
    if {[dict exists $net_load $name]} {
        set load [dict get $net_load $name]
    }
    set buffer_name sky130_fd_sc_hd__buf_4
    if {$load > 0.24} {
        set buffer_name sky130_fd_sc_hd__buf_8
    } elseif {$load > 0.17} {
        set buffer_name sky130_fd_sc_hd__buf_6
    }
    set index 0
    while {[$block findInst "eco_split_$index"] ne "NULL" ||
           [$block findNet "eco_split_net_$index"] ne "NULL"} {
        incr index
    }
    set branch [odb::dbNet_create $block "eco_split_net_$index"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "eco_split_$index"]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    fcf_inherit_guides $net $branch
    set ratio [expr {[dict exists $net_ratio $name] ? [dict get $net_ratio $name] : 0}]
    puts "fcf eco antenna: $name at [format %.3f $ratio] of its limit, eco_split_$index ($buffer_name) drives [llength $far] of its [llength $loads] loads"
    incr split_added
}
puts "fcf eco antenna: $split_added nets split by a buffer"

# ------------------------------------------------------------------------------
# Inputs cut from their long wires
# ------------------------------------------------------------------------------

# An SRAM input has 0.06 um2 of gate area, so 300 um of met4 into it needs
# more than the repair's ten diodes (run r21: din0 pins of u_out_ram1 at 5,500
# to 9,000 against 4,169 to 5,047 with eleven diodes). A buf_6 at the pin
# takes the long wire on its own gate, 0.495 um2, where the diodes already on
# the net cover it, and drives the pin over a short net. Those pins had 8.7 ns
# of setup slack at ss and 1.3 ns of hold slack in sign-off of r21.
set pin_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
foreach {pins prefix} [list $macro_pins eco_macro_in $gate_pins eco_gate_in] {
    foreach iterm $pins {
        set pin [$iterm getName]
        set net [$iterm getNet]
        set index 0
        while {[$block findInst "${prefix}_$index"] ne "NULL" ||
               [$block findNet "${prefix}_net_$index"] ne "NULL"} {
            incr index
        }
        set short  [odb::dbNet_create $block "${prefix}_net_$index"]
        set buffer [odb::dbInst_create $block $pin_master "${prefix}_$index"]
        lassign [$iterm getAvgXY] ok x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $short
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $short
        fcf_inherit_guides $net $short
        puts "fcf eco antenna: $pin over the ratio, ${prefix}_$index drives it from [$net getName]"
    }
}
puts "fcf eco antenna: [llength $macro_pins] macro inputs and [llength $gate_pins] gate inputs buffered"

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

# Diodes go in here, beside each violating gate, and not through
# repair_antennas: with its ratio margin that also gives diodes to nets under
# the ratio, and those nets are then routed afresh. Two rounds of it on r21's
# third pass gave most of their 53 diodes to such nets, and one of them
# (net8520, with eleven clock-gate enables) came back over the ratio. Each
# gate gets enough diode area for 1.3 times its ratio, from the layer's
# ratio against diffusion area in the technology LEF, at most ten diodes.
set rules {}
set lef [open $::env(TECH_LEF)]
set name ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line all layer_name]} {
        set name $layer_name
    } elseif {[regexp {ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s+\((.*)\)\s*;} $line all side points]} {
        set kind [expr {$side eq "SIDE" ? "Side" : "Gate"}]
        dict set rules $name $kind [lmap {all x y} [regexp -all -inline {\(\s*([\d.]+)\s+([\d.]+)\s*\)} $points] {list $x $y}]
    }
}
close $lef

# Diffusion area at which a piecewise linear rule allows the ratio
proc fcf_diffusion_for {points ratio} {
    lassign [lindex $points end] last_x last_y
    if {$ratio > $last_y} {
        return $last_x
    }
    set previous {}
    foreach point $points {
        lassign $point x y
        if {$y >= $ratio} {
            if {$previous eq ""} {
                return $x
            }
            lassign $previous x0 y0
            if {$y == $y0} {
                return $x0
            }
            return [expr {$x0 + ($ratio - $y0) * ($x - $x0) / ($y - $y0)}]
        }
        set previous $point
    }
    return $last_x
}

set diode_master NULL
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL" && $diode_master eq "NULL"} {
            set diode_master $master
        }
    }
}
# diode_2's diffusion area
set diode_area 0.4347
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_term [$mterm getName]
    }
}

set diodes_added 0
set diode_count {}
foreach violation $gate_violations {
    lassign $violation iterm layer kind ratio allowed
    if {![dict exists $rules $layer $kind]} {
        utl::error FLW 915 "antenna round: no $kind area rule for $layer in the technology LEF"
    }
    set points [dict get $rules $layer $kind]
    set have [fcf_diffusion_for $points $allowed]
    if {$allowed <= [lindex $points 0 1]} {
        set have 0
    }
    set need [fcf_diffusion_for $points [expr {1.3 * $ratio}]]
    set count [expr {max(1, min(10, int(ceil(($need - $have) / $diode_area))))}]
    set key [$iterm getName]
    if {[dict exists $diode_count $key] && [dict get $diode_count $key] >= $count} continue
    set extra [expr {$count - ([dict exists $diode_count $key] ? [dict get $diode_count $key] : 0)}]
    dict set diode_count $key $count
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    for {set index 0} {$index < $extra} {incr index} {
        set number 0
        while {[$block findInst "eco_antenna_$number"] ne "NULL"} {
            incr number
        }
        set diode [odb::dbInst_create $block $diode_master "eco_antenna_$number"]
        $diode setLocation {*}$location
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_term] connect $net
        incr diodes_added
    }
    puts "fcf eco antenna: [$iterm getName] $ratio on $layer against $allowed, $count diodes"
}
puts "fcf eco antenna: $diodes_added diodes ([$diode_master getName]) added"

# Unchanged cells stay locked while the new ones are legalized, so that no
# routed net loses its wires for a moved cell.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Only the nets of new or moved cells are routed again, so the rest keep the
# wires that the pass's router and the rewrite left.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
# Nets whose wire misses a load (above) are routed again.
dict for {name net} $open_nets {
    dict set changed_nets $name $net
}
# Nets whose pins lost their access point in an earlier attempt of this
# round (fcf_eco_route.tcl) are routed again too.
set access_list $::env(RESULTS_DIR)/eco_antenna_access_nets_$round.txt
if {[file exists $access_list]} {
    set file [open $access_list]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} {
            dict set changed_nets $name $net
            puts "fcf eco antenna: $name routed again, its pin lost its access point in an earlier attempt"
        }
    }
    close $file
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fcf eco antenna: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

global_route -end_incremental

# With FCF_ECO_GLOBAL_REROUTE set, a plain global route then routes the nets
# without wires afresh, as in fcf_eco.tcl, and not timing-driven.
if {[env_var_exists_and_non_empty FCF_ECO_GLOBAL_REROUTE] && $::env(FCF_ECO_GLOBAL_REROUTE)} {
    global_route -allow_congestion -critical_nets_percentage 0
}

# Nets whose new guides reach far beyond their old ones get the old ones
# back (fcf_guides.tcl). In run r39 eco_split_net_5, which the third pass's
# second round split off u_coef_store/net5417, got 2,350 um of wire reaching
# x 1.6 um for pins within x 402 to 806 um and y 605 to 622 um, and sign-off
# found its pin u_coef_store/_1352_/A2 at 1.510 ns of slew at ss (limit
# 1.5 ns); the first round routed clk_feed_0's split half, given a diode, up
# to y 1,591 um.
if {$antenna_guides} {
    fcf_check_guides $block $old_guides $changed_nets "fcf eco antenna" "this round"
}

# A clock feed that FCF_ECO_NET_PATH names and that this round routes again
# (for a diode) gets the guides of its path, as in fcf_eco.tcl.
source $::env(FCF_FLOW)/fcf_net_path.tcl
dict for {name corners} [fcf_net_paths $block] {
    if {[dict exists $changed_nets $name]} {
        fcf_net_path_guides $block [$block findNet $name] $corners
    }
}

# ------------------------------------------------------------------------------
# Detailed route and pin access
# ------------------------------------------------------------------------------

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

source $::env(FCF_FLOW)/fcf_eco_route.tcl

fcf_detailed_route $block $route_args $access_list
fcf_rewrite_pin_access $block $dbu
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_round_${round}_after.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

if {[llength [fcf_turned_edges $block]] > 0} {
    puts [exec env FCF_EDGE_DB=$::env(RESULTS_DIR)/6_1_fill.odb FCF_EDGE_REPORTS=$::env(REPORTS_DIR) \
        openroad -no_init -no_splash -exit $::env(FCF_FLOW)/fcf_edge_check.tcl 2>@1]
}
