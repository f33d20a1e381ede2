# ==============================================================================
# fcf_cts_pre.tcl
# Clock gate split and clock trunks before CTS
# ==============================================================================

source $::env(FCF_FLOW)/fcf_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

# Point of an iterm in microns: {iterm x y}
proc fcf_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc fcf_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# k-means with L1 distance. The starting centres cut the points into slices
# of equal count by y and each slice into runs of equal count by x, so that
# every centre starts among points. Returns the points of each group.
proc fcf_kmeans {points parts} {
    set count [llength $points]
    set parts [expr {max(1, min($parts, $count))}]

    # Starting centres
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width  [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
    set slices [expr {max(1, min($parts, round(sqrt($parts * $height / $width))))}]
    set by_y   [lsort -real -index 2 $points]
    set centres {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set first [expr {$slice * $count / $slices}]
        set last  [expr {($slice + 1) * $count / $slices - 1}]
        set runs  [expr {round(($slice + 1) * $parts / double($slices)) - round($slice * $parts / double($slices))}]
        set row   [lsort -real -index 1 [lrange $by_y $first $last]]
        set size  [llength $row]
        for {set run 0} {$run < $runs} {incr run} {
            set members [lrange $row [expr {$run * $size / $runs}] [expr {($run + 1) * $size / $runs - 1}]]
            if {[llength $members]} {
                lappend centres [fcf_centre $members]
            }
        }
    }

    # Lloyd passes
    for {set pass 0} {$pass < 12} {incr pass} {
        set groups {}
        foreach point $points {
            lassign $point object x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            dict lappend groups $best $point
        }
        set centres [lmap members [dict values $groups] {fcf_centre $members}]
    }
    return [dict values $groups]
}

# Groups of about size points within max_extent microns (half perimeter). A
# group that k-means leaves half as large again, or wider, is split once more
# unless that leaves a part of fewer than four points.
proc fcf_groups {points size max_extent} {
    set groups {}
    foreach members [fcf_kmeans $points [expr {max(1, round([llength $points] / double($size)))}]] {
        set xs [lsort -real [lmap point $members {lindex $point 1}]]
        set ys [lsort -real [lmap point $members {lindex $point 2}]]
        set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        set parts  [expr {int(ceil(max([llength $members] / (1.5 * $size), $extent / $max_extent)))}]
        set split  [expr {$parts > 1 ? [fcf_kmeans $members $parts] : [list $members]}]
        if {[tcl::mathfunc::min {*}[lmap part $split {llength $part}]] >= 4} {
            lappend groups {*}$split
        } else {
            lappend groups $members
        }
    }
    return $groups
}

proc fcf_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock gate split
# ------------------------------------------------------------------------------

# One gate for the 2,497 datapath registers needs five buffer levels behind
# it. Every gate is copied as often as its registers need groups of about
# split_size within split_extent, and each copy stands at the centre of its
# group and feeds a tree of two levels. The copies take the same CLK, GATE
# and SCE nets.
set split_size   100
set split_extent 400.0

set gates {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [fcf_point $iterm]
        }
    }
    if {[llength $points] < 2} continue
    set groups [fcf_groups $points $split_size $split_extent]
    if {[llength $groups] < 2} continue

    set index 0
    foreach members $groups {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
            foreach pin {CLK GATE SCE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_split$index"]
            $net setSigType CLOCK
            [$target findITerm GCLK] connect $net
            foreach point $members {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        fcf_place $target {*}[fcf_centre $members]
        incr index
    }
    puts "fcf cts: [$gate getName] split into $index gates for [llength $points] registers"
}

# ------------------------------------------------------------------------------
# Macro map
# ------------------------------------------------------------------------------

# Cells of grid_step microns are marked where a macro, with margin, blocks
# met1 to met4 and so the clock routes.
set grid_step 10.0
set margin    2.0

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($dbu) / $grid_step))}]
set rows    [expr {int(ceil(([$core yMax] - [$core yMin]) / double($dbu) / $grid_step))}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $margin}] \
                                  [expr {[$box yMin] / double($dbu) - $margin}] \
                                  [expr {[$box xMax] / double($dbu) + $margin}] \
                                  [expr {[$box yMax] / double($dbu) + $margin}]]
    }
}

array unset ::fcf_blocked
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * $grid_step}]
        set y [expr {$core_y0 + ($j + 0.5) * $grid_step}]
        set ::fcf_blocked($i,$j) 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set ::fcf_blocked($i,$j) 1
                break
            }
        }
    }
}

proc fcf_cell {value origin limit step} {
    return [expr {max(0, min($limit - 1, int(($value - $origin) / $step)))}]
}

# True when a path that only moves towards the target, and so has the
# Manhattan length that the placement estimate assumes, runs between the
# two cells without crossing a macro
proc fcf_monotone_free {i0 j0 i1 j1} {
    set step_i [expr {$i1 >= $i0 ? 1 : -1}]
    set step_j [expr {$j1 >= $j0 ? 1 : -1}]
    for {set i $i0} {1} {incr i $step_i} {
        for {set j $j0} {1} {incr j $step_j} {
            if {$::fcf_blocked($i,$j)} {
                set reach($i,$j) 0
            } elseif {$i == $i0 && $j == $j0} {
                set reach($i,$j) 1
            } else {
                set from_i [expr {$i - $step_i}]
                set from_j [expr {$j - $step_j}]
                set reach($i,$j) [expr {($i != $i0 && $reach($from_i,$j)) || ($j != $j0 && $reach($i,$from_j))}]
            }
            if {$j == $j1} break
        }
        if {$i == $i1} break
    }
    return $reach($i1,$j1)
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# Each clock port gets a root buffer at its pin, so that the port drives one
# input a few microns away, and a spine from it across the core in the free
# column nearest the pin. Its free-running registers and SRAM clock pins are
# grouped into taps and its clock gates into feeds. Each group has its own
# clkbuf_16 on the spine, wired straight to the group. The tree builder then
# clusters each tap, while a feed reaches its gates unbuffered. A driver
# stands at the spine height nearest its group's centre from which a
# monotone path reaches that centre, so that the wire runs along a channel
# and its estimate holds after routing. No two drivers share a row, so that
# the wires spread over the gcell rows of a channel, because clock nets route
# only on met3 and met4.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_2]
set buffer_width  [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

set tap_size    100
set tap_extent  400.0
set feed_size   4
set feed_extent 800.0
set delay_band  5

set ::fcf_clock_trees {}
set trunk {}
set used_rows {}
foreach port {clk pclk} {
    set clock_net [[$block findBTerm $port] getNet]

    # Root and spine
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root_x  [expr {min(max([$pin_box xCenter] / double($dbu), $core_x0 + $buffer_width), $core_x0 + $columns * $grid_step - $buffer_width)}]
    set root_y  [expr {min(max([$pin_box yCenter] / double($dbu), $core_y0 + $buffer_height), $core_y0 + $rows * $grid_step - $buffer_height)}]

    set root_column  [fcf_cell $root_x $core_x0 $columns $grid_step]
    set spine_column -1
    for {set offset 0} {$offset < $columns && $spine_column < 0} {incr offset} {
        foreach column [list [expr {$root_column - $offset}] [expr {$root_column + $offset}]] {
            if {$column < 0 || $column >= $columns} continue
            set free 1
            for {set row 0} {$row < $rows && $free} {incr row} {
                set free [expr {!$::fcf_blocked($column,$row)}]
            }
            if {$free} {
                set spine_column $column
                break
            }
        }
    }
    if {$spine_column < 0} {
        set spine_column $root_column
        puts "fcf cts: no free column across the core, the $port spine stands at the pin"
    }
    set spine_x [expr {$core_x0 + ($spine_column + 0.5) * $grid_step}]

    set root [odb::dbInst_create $block $buffer_master clkbuf_${port}_root]
    fcf_place $root $root_x $root_y
    lappend trunk $root
    set spine [odb::dbNet_create $block ${port}_spine]
    $spine setSigType CLOCK
    $clock_net setSigType CLOCK

    # Taps and feeds
    set registers {}
    set gate_pins {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend gate_pins [fcf_point $iterm]
        } else {
            lappend registers [fcf_point $iterm]
        }
    }

    set delays {}
    set trees {}
    foreach {kind points size extent} [list tap $registers $tap_size $tap_extent feed $gate_pins $feed_size $feed_extent] {
        if {[llength $points] == 0} continue
        set index 0
        foreach members [fcf_groups $points $size $extent] {
            lassign [fcf_centre $members] cx cy

            # Free cell nearest the centre
            set target_i [fcf_cell $cx $core_x0 $columns $grid_step]
            set target_j [fcf_cell $cy $core_y0 $rows $grid_step]
            for {set ring 1} {$::fcf_blocked($target_i,$target_j) && $ring < 30} {incr ring} {
                foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                    set i [expr {min($columns - 1, max(0, $target_i + $di * $ring))}]
                    set j [expr {min($rows - 1, max(0, $target_j + $dj * $ring))}]
                    if {!$::fcf_blocked($i,$j)} {
                        set target_i $i
                        set target_j $j
                        break
                    }
                }
            }

            # Driver height, one row for each driver
            set driver_row $target_j
            for {set offset 0} {$offset < $rows} {incr offset} {
                set found 0
                foreach row [list [expr {$target_j - $offset}] [expr {$target_j + $offset}]] {
                    if {$row < 0 || $row >= $rows || [dict exists $used_rows $row]} continue
                    if {[fcf_monotone_free $spine_column $row $target_i $target_j]} {
                        set driver_row $row
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            dict set used_rows $driver_row 1
            set driver_y [expr {$core_y0 + ($driver_row + 0.5) * $grid_step}]

            # A tap takes the delay of a clock gate ahead of its driver, so
            # that free-running and gated registers see the same stages. The
            # delay buffer is shared by the taps that leave the spine within
            # one band of delay_band rows.
            set input $spine
            set band [expr {$driver_row / $delay_band}]
            if {$kind eq "tap"} {
                if {![dict exists $delays $band]} {
                    set number [dict size $delays]
                    set delay [odb::dbInst_create $block $delay_master clkdly_${port}_tap_$number]
                    fcf_place $delay $spine_x $driver_y
                    lappend trunk $delay
                    set link [odb::dbNet_create $block ${port}_tap_delay_$number]
                    $link setSigType CLOCK
                    [$delay findITerm A] connect $spine
                    [$delay findITerm X] connect $link
                    dict set delays $band $link
                }
                set input [dict get $delays $band]
            }

            # Driver and group net. Instance and net names differ, because a
            # SPEF reader takes a node such as clk_tap_3:2 for a pin of an
            # instance of that name and drops the net's parasitics.
            set name ${port}_${kind}_$index
            set driver [odb::dbInst_create $block $buffer_master clkbuf_$name]
            fcf_place $driver $spine_x $driver_y
            lappend trunk $driver
            [$driver findITerm A] connect $input
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            [$driver findITerm X] connect $net
            foreach point $members {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
                if {$kind eq "feed"} {
                    lappend trees [[[[$iterm getInst] findITerm GCLK] getNet] getName]
                }
            }
            if {$kind eq "tap"} {
                lappend trees $name
            }
            puts [format "fcf cts: %-12s %3d sinks around %5.0f %5.0f, driver at %5.0f %5.0f" \
                $name [llength $members] $cx $cy $spine_x $driver_y]
            incr index
        }
    }
    dict set ::fcf_clock_trees $port $trees

    [$root findITerm A] connect $clock_net
    [$root findITerm X] connect $spine
}

# The tree builder moves the driver of each net that it builds to the root
# of that net's tree, which would pull the drivers off the spine. The trunks
# are therefore legalized here and held FIRM.
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------

# The flow's tree builder runs only on the taps and gated nets, read from
# CTS_ARGS after this hook. Without the list it would buffer the trunks
# again. Without insertion delay the SRAM clock pins are clustered with the
# registers of their tap instead of getting a tree of their own. Clock nets
# get no non-default rule, because its double spacing cost channel tracks
# that global routing could not spare.
set tree_nets [concat {*}[dict values $::fcf_clock_trees]]
# The tree builder splits the names at spaces, so they go as one string. As
# a list, a name with brackets (u_band_power/g_channel\[0\].power_clk) would
# keep the braces that quote it, and the tree builder would not find it
# (CTS-0056).
set ::env(CTS_ARGS) [list -sink_clustering_enable -no_insertion_delay -apply_ndr none -clk_nets [join $tree_nets " "]]
puts "fcf cts: trunks of [llength $trunk] buffers, [llength $tree_nets] nets for the tree builder"
