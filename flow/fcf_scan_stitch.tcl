# ==============================================================================
# fcf_scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# execute_dft_plan mixes clocks within a chain and orders flops by name, so the
# chains are built here from the global placement: chains 0 to 6 on clk,
# chain 7 on pclk, each a loop up and down one vertical stripe of the core.
set block [ord::get_db_block]

set clk_chains  7
set pclk_chain  7

# ------------------------------------------------------------------------------
# Clock root of each scan flop
# ------------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it. Returns the port name and the number of inversions.
proc fcf_clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(sd|d)?lclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf|__dlygate|__dlymetal} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $inversions]
}

set flops(clk)  {}
set flops(pclk) {}
set unclocked {}
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    set scan_data   [$inst findITerm SCD]
    if {$scan_enable eq "NULL" || $scan_data eq "NULL"} continue

    lassign [fcf_clock_source [$inst findITerm CLK]] port inversions
    if {$port ni {clk pclk}} {
        lappend unclocked [$inst getName]
        continue
    }
    # Falling-edge flops go to the front of their chain, so that every
    # rising-edge flop after them still shifts one bit per cycle.
    set falling [expr {($inversions + [regexp {__sdf(rtn|bbn)_} [[$inst getMaster] getName]]) % 2}]
    lassign [$inst getLocation] x y
    lappend flops($port) [list $inst $x $y $falling]
}
if {[llength $unclocked]} {
    utl::error FLW 920 "scan flops without clk or pclk: [lrange $unclocked 0 9]"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain climbs the west half of its stripe and returns down the east half,
# so that it starts and ends near the scan pins on the south edge.
proc fcf_loop_order {members} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [concat $up $down]
    return [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]
}

set chains {}
set by_x [lsort -integer -index 1 $flops(clk)]
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains $chain [fcf_loop_order [lrange $by_x $first $last]]
}
lappend chains $pclk_chain [fcf_loop_order $flops(pclk)]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Removes a net that drives nothing, with the cells that drive only it.
proc fcf_remove_dangling {net} {
    set block [ord::get_db_block]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        odb::dbNet_destroy $net
        foreach inst $drivers {
            set used 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    set used 1
                } else {
                    lappend inputs $other
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
                set pending [concat $pending $inputs]
            }
        }
    }
}

set scan_enable_net [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The floorplan buffered every port that the netlist used, but scan_in and
# scan_out are joined to the chains only here, so a chain's first or last
# flop would meet the port directly (nine such ports in run r13). Each gets a
# buf_2 of its own beside the port, which legalization then moves into a row.
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
proc fcf_port_buffer {block master bterm inner_net} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_$name"]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set outer_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer_net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $outer_net
    }
}

foreach {chain members} $chains {
    # A chain must not end on a synchronizer's first stage, whose output would
    # then reach a port. Such a flop trades places with the one before it.
    set end [lindex $members end 0]
    if {[string match "*stage1*" [$end getName]]} {
        set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }

    set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in_term connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    fcf_port_buffer $block $port_buffer_master $scan_in_term $previous

    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q_N]
        }
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low. The tie, and any port buffer behind it, give
    # way to the last flop.
    set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out_term getNet]
    if {$tied ne "NULL"} {
        $scan_out_term disconnect
        fcf_remove_dangling $tied
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    }
    $scan_out_term connect $port_net
    fcf_port_buffer $block $port_buffer_master $scan_out_term $previous

    set last [lindex $members end 0]
    puts [format "fcf scan: chain %d on %-4s %5d flops, ends on %s" $chain \
        [expr {$chain == $pclk_chain ? "pclk" : "clk"}] [llength $members] [$last getName]]
}
