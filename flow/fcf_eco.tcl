# ==============================================================================
# fcf_eco.tcl
# Timing ECO on the routed and filled database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FCF_FLOW)/fcf_stage_report.tcl

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

set source_dir $::env(FCF_ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics per corner come from sign-off when FCF_ECO_SLOW_SPEF and
# FCF_ECO_FAST_SPEF name its files. Otherwise the final stage's own
# extraction serves both corners.
set slow_spef $source_dir/6_final.spef
set fast_spef $source_dir/6_final.spef
if {[env_var_exists_and_non_empty FCF_ECO_SLOW_SPEF]} {
    set slow_spef $::env(FCF_ECO_SLOW_SPEF)
}
if {[env_var_exists_and_non_empty FCF_ECO_FAST_SPEF]} {
    set fast_spef $::env(FCF_ECO_FAST_SPEF)
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
fcf_stage_report eco_before

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# With FCF_ECO_GUIDE_REACH_UM set, every signal net's guides are kept as the
# source database holds them, for the guide check before the router (below,
# fcf_guides.tcl).
source $::env(FCF_FLOW)/fcf_guides.tcl
set old_guides [fcf_save_guides $block]

source $::env(FCF_FLOW)/fcf_route_pre.tcl
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Long clock leaves
# ------------------------------------------------------------------------------

# A clkbuf at the centre of the sinks (or at location, {x y} in database
# units, when given), driven by net, drives them on a new clock net. The
# first index that is free for both names is taken, since a further ECO pass
# on an ECO's result finds the earlier names taken.
proc fcf_clock_buffer {block master net sinks inst_prefix net_prefix {location {}}} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set index 0
    while {[$block findInst "${inst_prefix}_$index"] ne "NULL" ||
           [$block findNet "${net_prefix}_$index"] ne "NULL"} {
        incr index
    }
    set leaf [odb::dbNet_create $block "${net_prefix}_$index"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "${inst_prefix}_$index"]
    if {[llength $location] == 2} {
        $buffer setLocation {*}$location
    } else {
        $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    }
    $buffer setPlacementStatus PLACED
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    return "${inst_prefix}_$index"
}

# A leaf of the tree whose sinks spread over more than 450 um has its far
# sinks grouped by location, and each group gets a clkbuf_16 at its centre.
# The wire resistance of such a leaf gave 189 ps of slew at tt in run r11,
# where the limit is 150 ps. One buffer for all far sinks of that leaf left
# one register 410 um away at 247 ps (run r12).
set dbu          [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set split_spread [expr {450 * $dbu}]
set split_far    [expr {200 * $dbu}]
set split_group  [expr {150 * $dbu}]
set split_added  0
foreach net [$block getNets] {
    if {![string match "clknet_*" [$net getName]]} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    set far {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
        # A split buffer of an earlier pass is left where it is.
        if {abs($x - $driver_x) + abs($y - $driver_y) > $split_far &&
            ![string match "eco_clock_split_*" [[$iterm getInst] getName]]} {
            lappend far [list $iterm $x $y]
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread < $split_spread || [llength $far] < 2} continue

    while {[llength $far] > 0} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach item $far {
            lassign $item iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_group} {
                lappend group $item
            } else {
                lappend rest $item
            }
        }
        set far $rest

        set name [fcf_clock_buffer $block $split_master $net [lmap item $group {lindex $item 0}] \
            eco_clock_split eco_clock_leaf]
        puts "fcf eco: [$net getName] spread [expr {$spread / $dbu}] um, [llength $group] far sinks moved to $name"
        incr split_added
    }

    # The sinks that stay on a split leaf move to a buffer of their own at
    # their centre, so that the leaf's wire to the split buffers no longer
    # slows their clock edges. In run r16 a register 82 um from the driver of
    # such a leaf, with 114 fF of wire to two split buffers 300 and 440 um
    # away, had 151.5 ps at tt against 150 ps. Their insertion delay grows by
    # one buffer, towards that of the far sinks.
    set near {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match "eco_clock_split_*" [[$iterm getInst] getName]]} continue
        lappend near $iterm
    }
    if {[llength $near] > 0} {
        set name [fcf_clock_buffer $block $split_master $net $near eco_clock_near eco_clock_near_leaf]
        puts "fcf eco: [$net getName] [llength $near] near sinks moved to $name"
        incr split_added
    }
}
puts "fcf eco: $split_added clock buffers added"

# ------------------------------------------------------------------------------
# Far feeds
# ------------------------------------------------------------------------------

# With FCF_ECO_FEED_REPEAT_UM set, a feed of the clock spine (a net
# clk_feed_N or pclk_feed_N from fcf_cts_pre.tcl, which reaches its clock
# gates unbuffered) whose gates all lie farther than that many microns from
# its driver gets a clkbuf_16 halfway between the driver and the gates'
# centre, which then drives its loads (the gates and any antenna diodes).
# In run r35 (trial p85, after its second ECO pass) the feed of the output
# reorder's five gates, about 1,000 um east of the spine, carried 2,269 um of
# wire and 463 fF; its gates' clock pins saw a slew of 1.42 ns at ss, and
# the skid registers behind them a clk arrival of 3.61 ns against a mean of
# 2.974 ns (sign-off's port-register skew 0.636 ns, at most 0.5 ns).
# A repeater at the gates' centre (trial c3 of run r36) left 1,846 um of
# feed wire before it, 2,381 ohm and 367 fF in sign-off's extraction at ss,
# and the skid registers at 3.716 ns against a mean of 2.964 ns; halfway
# splits that wire in two. A repeater of an earlier pass is not counted as
# a gate, so that a further pass leaves such a feed alone.
# A feed repeater at location ({x y}, database units) driving the sinks of
# net; its new net takes the feed's source guides, when they are kept.
proc fcf_feed_repeater {block master net sinks location} {
    global old_guides
    set feed_name [$net getName]
    set name [fcf_clock_buffer $block $master $net $sinks eco_clock_feed eco_clock_feed_net $location]
    if {[dict exists $old_guides $feed_name]} {
        set leaf [[[$block findInst $name] findITerm X] getNet]
        dict set old_guides [$leaf getName] [dict get $old_guides $feed_name]
    }
    return $name
}

set feed_added 0
if {[env_var_exists_and_non_empty FCF_ECO_FEED_REPEAT_UM]} {
    set feed_reach [expr {round($::env(FCF_ECO_FEED_REPEAT_UM) * $dbu)}]
    foreach net [$block getNets] {
        if {![string match "clk_feed_*" [$net getName]] &&
            ![string match "pclk_feed_*" [$net getName]]} continue
        set driver NULL
        set sinks {}
        set gates {}
        set near 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match "eco_clock_feed_*" [[$iterm getInst] getName]]} {
                incr near
            } else {
                # Gates, and the antenna diodes of the feed's wire
                lappend sinks $iterm
                if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend gates $iterm
                }
            }
        }
        if {$driver eq "NULL" || [llength $gates] == 0 || $near > 0} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        set all_far 1
        foreach iterm $gates {
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $feed_reach} {
                set all_far 0
                break
            }
        }
        if {!$all_far} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $gates {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mid_x [expr {round(($driver_x + $sum_x / [llength $gates]) / 2.0)}]
        set mid_y [expr {round(($driver_y + $sum_y / [llength $gates]) / 2.0)}]

        # With the source's guides kept, the repeater stands at the centre of
        # the feed's guide nearest to halfway, so that it lies on the feed's
        # old route, and its new net takes the feed's guides (run r37: off
        # that route, the first pass routed the feed up to the repeater in
        # 4,614 um of wire, for pins 525 um apart).
        set feed_name [$net getName]
        if {[dict exists $old_guides $feed_name]} {
            set distance Inf
            foreach item [dict get $old_guides $feed_name] {
                lassign $item layer via_layer x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                set d [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
                if {$d < $distance} {
                    set distance $d
                    set location [list $x $y]
                }
            }
            lassign $location mid_x mid_y
        }
        set name [fcf_feed_repeater $block $split_master $net $sinks [list $mid_x $mid_y]]
        puts "fcf eco: [$net getName] [llength $gates] gates beyond $::env(FCF_ECO_FEED_REPEAT_UM) um moved to $name"
        incr feed_added
    }
}
puts "fcf eco: $feed_added feed repeaters added"

# With FCF_ECO_FEED_WIRE_UM set, a clock feed with one load (a feed repeater
# of an earlier pass, or one gate) whose routed wire in the source runs
# longer than that many microns from driver to load gets a clkbuf_16 at the
# point halfway along that wire (fcf_feed_split.py), which then drives the
# load, and its new net takes the feed's guides. In run r38 the first pass
# left clk_feed_0 with 1,594 um of wire from the spine's buffer to the
# repeater (around u_coef_ram1's north side, as in its source), 327 fF at
# ss, a slew of 0.81 ns at the repeater, and the skid registers' clk at
# 3.598 ns against a mean of 2.961 ns (port-register skew 0.636 ns, at most
# 0.5 ns; insertion delay up to 3.644 ns, at most 3.5 ns).
set feed_split 0
if {[env_var_exists_and_non_empty FCF_ECO_FEED_WIRE_UM]} {
    set split_file $::env(RESULTS_DIR)/eco_feed_split.txt
    puts [exec openroad -python -exit $::env(FCF_FLOW)/fcf_feed_split.py $source_dir/6_final.odb \
        $split_file $::env(FCF_ECO_FEED_WIRE_UM) 2>@1]
    set file [open $split_file]
    set split_lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $split_lines {
        if {$line eq ""} continue
        lassign $line feed_name x y length
        set net [$block findNet $feed_name]
        if {$net eq "NULL"} {
            utl::error FLW 915 "ECO: feed $feed_name of fcf_feed_split.py not found"
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
        set name [fcf_feed_repeater $block $split_master $net $sinks [list $x $y]]
        puts "fcf eco: $feed_name $length um of wire, $name halfway along it"
        incr feed_split
    }
}
puts "fcf eco: $feed_split long feeds split"

# ------------------------------------------------------------------------------
# Macro outputs over their load limit
# ------------------------------------------------------------------------------

# A macro output whose net is over the macro's capacitance limit gets a
# buffer at the pin, which then drives the net. repair_design finds such
# pins but leaves them (run r16: u_bank3 dout1[5] at 30.2 fF at ss against
# 27.6 fF, with 27 fF of routed wire to a buffer 78 um away), since its own
# wire estimate of the net stays under the limit.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 5
set cap_report [sta::redirect_string_end]
set macro_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set macro_buffers 0
foreach line [split $cap_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set index 0
    while {[$block findInst "eco_macro_out_$index"] ne "NULL" ||
           [$block findNet "eco_macro_out_net_$index"] ne "NULL"} {
        incr index
    }
    set short [odb::dbNet_create $block "eco_macro_out_net_$index"]
    set buffer [odb::dbInst_create $block $macro_master "eco_macro_out_$index"]
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    puts "fcf eco: $name over its load limit, eco_macro_out_$index drives [$net getName]"
    incr macro_buffers
}
puts "fcf eco: $macro_buffers macro outputs buffered"

repair_design_helper
repair_timing_helper

# ------------------------------------------------------------------------------
# Nets of the repairs' buffers
# ------------------------------------------------------------------------------

# With FCF_ECO_GUIDE_INHERIT set to 1, the nets on either side of every
# buffer that the repairs inserted take the old guides of the net that the
# buffer was cut into, so that the guide check below holds them to that
# net's path. That net is found upstream through other new buffers, or is
# the buffer's output net where that one kept the old name. A new net has
# no old guides of its own: in run r41 the base's first pass, with the
# guide check on, cut the crossbar's net275 (501 um of wire) with the buf_1
# wire9029, and the new net9028 got 2,405 um of wire north around u_bank1
# (0.402 pF, -4.204 ns of setup at ss).
proc fcf_source_net {before net} {
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [dict exists $before [[$driver getInst] getName]]} {
            return $net
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return $net
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

if {[env_var_exists_and_non_empty FCF_ECO_GUIDE_INHERIT] && $::env(FCF_ECO_GUIDE_INHERIT)} {
    set inherited 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
        set in_net [[lindex $inputs 0] getNet]
        set out_net [[lindex $outputs 0] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL"} continue
        set source [fcf_source_net $before $in_net]
        if {$source ne "NULL" && [dict exists $old_guides [$source getName]]} {
            set guides [dict get $old_guides [$source getName]]
        } elseif {[dict exists $old_guides [$out_net getName]]} {
            set guides [dict get $old_guides [$out_net getName]]
        } else {
            continue
        }
        foreach net [list $in_net $out_net] {
            if {[dict exists $old_guides [$net getName]]} continue
            dict set old_guides [$net getName] $guides
            incr inherited
        }
    }
    puts "fcf eco: $inherited nets of new buffers given the old guides of the net they were cut into"
}

# With FCF_ECO_ANTENNA_FIRST, antennas are repaired here, on the routed
# source, before the pass's only router run: the diodes are new cells, so
# their nets lose their wires and are routed again with the rest. A round
# after the router, in the same session, starts the next router run from the
# partial state of the last one (trial r19: 7,102 markers at its first
# iteration). In trial r20, on r17's second pass, check_antennas found 137
# nets, 505 diodes went in, and the pass ended with 22 nets and 37 router
# markers. What this repair leaves, fcf_eco_antenna.tcl repairs on the
# written result, in sessions of their own.
if {[env_var_exists_and_non_empty FCF_ECO_ANTENNA_FIRST] && $::env(FCF_ECO_ANTENNA_FIRST)} {
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_before.log
    repair_antennas -ratio_margin 30
}

# Unchanged cells are locked, so that legalization moves only new and resized
# cells, and released again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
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

# Every net on a new, resized or moved cell loses its wires and is routed
# again. The router then rebuilds them from the incremental guides.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
# Nets with markers in detailed routing's last report are routed again too,
# and so are any that FCF_ECO_REROUTE_NETS names.
# FCF_ECO_ROUTE_REPORT names another report, for a pass on an ECO's own
# result (fcf_edge_check.tcl writes one for the whole die).
set route_report [string map {/results/ /reports/} $source_dir]/5_route_drc.rpt
if {[env_var_exists_and_non_empty FCF_ECO_ROUTE_REPORT]} {
    set route_report $::env(FCF_ECO_ROUTE_REPORT)
}
if {![file exists $route_report]} {
    utl::error FLW 912 "ECO: detailed routing's report $route_report is missing"
}
set report [open $route_report]
set route_markers [read $report]
close $report
set marker_nets 0
foreach {all name} [regexp -all -inline {net:(\S+)} $route_markers] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $changed_nets $name]} {
        dict set changed_nets $name $net
        incr marker_nets
    }
}
puts "fcf eco: $marker_nets nets with router markers to route again"

# Every signal net with a pin of a standard cell within FCF_ECO_RIPUP_UM
# (default 5 um, 0 for none) of a marker is routed again as well. Routing
# only the marked nets again left their neighbours' wires in place, and the
# second pass of run r16 ended with 21 of its 27 markers in one 15 um window
# beside u_coef_ram0, among the pins of densely placed cells; a third pass
# with this reach left 5 there (run r18). Nets of more than
# FCF_ECO_RIPUP_PINS pins (default 40) keep their wires. FCF_ECO_RIPUP_TYPES,
# if set, names the marker types (as the report writes them, such as Short)
# around which the neighbours are routed again; markers of other types then
# count only for their own nets.
set ripup_um 5
if {[env_var_exists_and_non_empty FCF_ECO_RIPUP_UM]} {
    set ripup_um $::env(FCF_ECO_RIPUP_UM)
}
if {$ripup_um > 0} {
    set reach [expr {round($ripup_um * $dbu)}]
    set max_pins 40
    if {[env_var_exists_and_non_empty FCF_ECO_RIPUP_PINS]} {
        set max_pins $::env(FCF_ECO_RIPUP_PINS)
    }
    # Marker windows in bins of 20 um
    set bin [expr {20 * $dbu}]
    set windows {}
    set window_count 0
    set ripup_markers $route_markers
    if {[env_var_exists_and_non_empty FCF_ECO_RIPUP_TYPES]} {
        set ripup_markers ""
        set keep 0
        foreach line [split $route_markers "\n"] {
            if {[regexp {violation type:\s*(.+)$} $line -> type]} {
                set keep [expr {[string trim $type] in [split $::env(FCF_ECO_RIPUP_TYPES) ","]}]
            } elseif {$keep} {
                append ripup_markers "$line\n"
            }
        }
    }
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $ripup_markers] {
        set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                dict lappend windows "$bx,$by" $box
            }
        }
        incr window_count
    }
    set ripup_nets 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
        set ibox [$inst getBBox]
        set hit 0
        for {set bx [expr {[$ibox xMin] / $bin}]} {$bx <= [$ibox xMax] / $bin && !$hit} {incr bx} {
            for {set by [expr {[$ibox yMin] / $bin}]} {$by <= [$ibox yMax] / $bin && !$hit} {incr by} {
                if {![dict exists $windows "$bx,$by"]} continue
                foreach box [dict get $windows "$bx,$by"] {
                    if {[$ibox xMax] >= [lindex $box 0] && [$ibox xMin] <= [lindex $box 2] &&
                        [$ibox yMax] >= [lindex $box 1] && [$ibox yMin] <= [lindex $box 3]} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {!$hit} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set name [$net getName]
            if {[dict exists $changed_nets $name]} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} continue
            dict set changed_nets $name $net
            incr ripup_nets
        }
    }
    puts "fcf eco: $ripup_nets nets with a pin within $ripup_um um of one of $window_count markers to route again"
}
# Nets whose pins lost their access point in an earlier attempt (below).
set access_list $::env(RESULTS_DIR)/eco_access_nets.txt
if {[file exists $access_list]} {
    set file [open $access_list]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} {
            dict set changed_nets $name $net
            puts "fcf eco: $name routed again, its pin lost its access point in an earlier attempt"
        }
    }
    close $file
}
if {[env_var_exists_and_non_empty FCF_ECO_REROUTE_NETS]} {
    foreach name [split $::env(FCF_ECO_REROUTE_NETS) ","] {
        set net [$block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$net ne "NULL"} {
            dict set changed_nets $name $net
        }
    }
}
# Clock feeds that FCF_ECO_NET_PATH names are routed again along their
# given paths (fcf_net_path.tcl; guides below).
source $::env(FCF_FLOW)/fcf_net_path.tcl
set net_paths [fcf_net_paths $block]
dict for {name corners} $net_paths {
    dict set changed_nets $name [$block findNet $name]
    puts "fcf eco: $name routed again along its path"
}

# ------------------------------------------------------------------------------
# Detours
# ------------------------------------------------------------------------------

# With FCF_ECO_DETOUR_FACTOR set, the pass reports how many signal nets of
# at most FCF_ECO_RIPUP_PINS pins in its source database have a routed wire
# longer than that factor times the half perimeter of their pins plus 300 um
# (fcf_detours.py, in a session of its own; the list goes to
# eco_detoured_nets.txt). In run r35 (trial p85) the revision's detailed
# route left 11 such nets at a factor of 2.5, and its first and second ECO
# passes 35 and 33 (r34's base: none), up to 3,992 um of wire for pins 379 um
# apart; their slews reached 3.97 ns at ss (limit 1.5 ns), and the worst
# setup path (-0.732 ns) crossed one of them. Routing them again within
# guides over the box of their pins (trial c3 of run r36) left none, but
# the router then ran many of them across u_coef_ram1, which lies between
# their pins (sign-off: 4,084 faults at that macro's edge and 55 shorts), so
# the pass only counts them.
if {[env_var_exists_and_non_empty FCF_ECO_DETOUR_FACTOR]} {
    set max_pins 40
    if {[env_var_exists_and_non_empty FCF_ECO_RIPUP_PINS]} {
        set max_pins $::env(FCF_ECO_RIPUP_PINS)
    }
    puts [exec openroad -python -exit $::env(FCF_FLOW)/fcf_detours.py $source_dir/6_final.odb \
        $::env(RESULTS_DIR)/eco_detoured_nets.txt $::env(FCF_ECO_DETOUR_FACTOR) 300 $max_pins 2>@1]
}

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fcf eco: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

# With FCF_ECO_GUIDE_REACH_UM set, every net whose new guides reach more
# than FCF_ECO_GUIDE_REACH_UM beyond its guides in the source database and
# its pins gets the old guides back (below), where every pin lies in them or
# within that reach of one of them. The incremental global route counts the
# wires of the nets that this pass has just ripped up as still there (a
# probe on trial p85's first pass: the free met1 to met4 capacity rose only
# when the wires were destroyed before -start_incremental), and it gave some
# of the nets that the repairs had touched guides far off their pins: in the
# second pass of trial p85, u_engine/u_transform/net8898 (pins 421 um apart)
# went from guides within x 973 to 1,270 um to guides reaching x 2,132 and y
# 41 um, and its wire from 1,298 to 3,667 um. The check covers every net, not
# only those routed again: in run r37's first pass net8898 and the other
# nets that ended detoured still had their wires and source guides when the
# global routes began, and left them with new guides far off (the router
# then followed those guides), since the repairs had touched them.
global_route -end_incremental

# With FCF_ECO_GLOBAL_REROUTE set, a plain global route follows, which routes
# every net without wires (those ripped up above and the repairs' new nets)
# afresh, now that their old wires are gone. A probe on trial p85's second
# pass (run r36) routed four detoured nets so: u_engine/u_transform/net8898
# got guides within x 1,256 to 1,691 um and y 476 to 1,035 um, against the
# incremental route's x 1,256 to 2,132 um and y 41 to 1,118 um, and the
# router left every net with wires alone. The route is not timing-driven
# (no critical nets): with the session's timing loaded, the router's slack
# estimate of every net held trial c5 for more than five minutes.
if {[env_var_exists_and_non_empty FCF_ECO_GLOBAL_REROUTE] && $::env(FCF_ECO_GLOBAL_REROUTE)} {
    global_route -allow_congestion -critical_nets_percentage 0
}

# With FCF_ECO_GUIDE_BRIDGE_UM set, a pin beyond the reach but within that
# many microns of an old guide is bridged to it (fcf_guides.tcl). In run r38
# the second pass put the hold buffer hold9701 96.5 um from the old guides
# of u_engine/u_transform/y_real[0][8], in the channel north of
# u_coef_ram1; the net kept the global routes' guides around u_bank0 and
# u_bank1 and ended with 4,000 um of wire for pins 333 um apart (693 fF and
# a slew of 5.66 ns at ss in sign-off).
fcf_check_guides $block $old_guides $changed_nets "fcf eco" "this pass"

# The feeds of FCF_ECO_NET_PATH get the guides of their paths, whatever
# the global routes and the guide check gave them.
dict for {name corners} $net_paths {
    fcf_net_path_guides $block [$block findNet $name] $corners
}

# ------------------------------------------------------------------------------
# Detailed route, antennas and fill
# ------------------------------------------------------------------------------

set route_args [list \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

source $::env(FCF_FLOW)/fcf_eco_route.tcl

fcf_detailed_route $block $route_args
fcf_rewrite_pin_access $block $dbu

# Antenna rounds are off by default. In run r12 the first round inserted 767
# diodes, and the router was still at 639 markers after nine more iterations
# of three minutes each, against 178 without it. Each round is followed by
# the pin access rewrite, because the router reroutes the nets it touches.
set antenna_rounds 0
if {[env_var_exists_and_non_empty FCF_ECO_ANTENNA_ROUNDS]} {
    set antenna_rounds $::env(FCF_ECO_ANTENNA_ROUNDS)
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    fcf_detailed_route $block $route_args
    fcf_rewrite_pin_access $block $dbu
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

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
