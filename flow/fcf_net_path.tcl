# ==============================================================================
# fcf_net_path.tcl
# Guides of nets along given paths (ECO passes and antenna rounds)
# ==============================================================================

# FCF_ECO_NET_PATH names nets, each with one driver and no port, and the
# path that each one takes: entries separated by spaces, each the net's name
# followed by any corners in um, as name or name:x,y:x,y. The path runs from
# the driver's pin through the corners to the pin of the load farthest from
# the driver (antenna diodes left out), each step first along x and then
# along y. A step along x gets guides on the horizontal layer of
# MIN_CLK_ROUTING_LAYER and the layer above it, a step along y on the
# vertical one, each FCF_ECO_NET_PATH_GCELLS gcells (default 1) wider on
# either side than the gcells of the path, with via guides where the path
# turns and from each pin up to the path's layer. Every other pin of the
# net (other loads, antenna diodes) gets the same steps and stack from the
# nearest point of the path (a pin or a corner) to its own. The net's wire is
# destroyed by the caller, and the router then follows these guides.

# Entries of FCF_ECO_NET_PATH as a dict of net name to corners {x y} in
# database units; an empty dict without the setting.
proc fcf_net_paths {block} {
    set paths {}
    if {![env_var_exists_and_non_empty FCF_ECO_NET_PATH]} {
        return $paths
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach entry [split [string trim $::env(FCF_ECO_NET_PATH)]] {
        if {$entry eq ""} continue
        set fields [split $entry ":"]
        set name [lindex $fields 0]
        set corners {}
        foreach field [lrange $fields 1 end] {
            if {![regexp {^([\d.]+),([\d.]+)$} $field all x y]} {
                utl::error FLW 916 "FCF_ECO_NET_PATH: corner '$field' of $name is not x,y in um"
            }
            lappend corners [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
        if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 917 "FCF_ECO_NET_PATH: net $name not found"
        }
        dict set paths $name $corners
    }
    return $paths
}

# Index of the gcell that holds coordinate value among the grid lines
proc fcf_path_gcell {lines value} {
    set index 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i] <= $value} {
            set index $i
        }
    }
    return $index
}

# Lowest routing level among the shapes of an instance pin
proc fcf_path_pin_level {iterm} {
    set level Inf
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
                set level [expr {min($level, [$layer getRoutingLevel])}]
            }
        }
    }
    if {$level == Inf} {
        utl::error FLW 918 "FCF_ECO_NET_PATH: pin [$iterm getName] has no routing layer"
    }
    return $level
}

# Box of gcells i0..i1 by j0..j1, widened and kept on the die
proc fcf_path_box {lines_x lines_y die i0 j0 i1 j1 width} {
    set count_x [llength $lines_x]
    set count_y [llength $lines_y]
    set a0 [expr {max(0, min($i0, $i1) - $width)}]
    set a1 [expr {min($count_x - 1, max($i0, $i1) + $width)}]
    set b0 [expr {max(0, min($j0, $j1) - $width)}]
    set b1 [expr {min($count_y - 1, max($j0, $j1) + $width)}]
    set x1 [expr {$a1 + 1 < $count_x ? [lindex $lines_x [expr {$a1 + 1}]] : [$die xMax]}]
    set y1 [expr {$b1 + 1 < $count_y ? [lindex $lines_y [expr {$b1 + 1}]] : [$die yMax]}]
    return [list [lindex $lines_x $a0] [lindex $lines_y $b0] $x1 $y1]
}

# Replaces the guides of net by the path through corners, and returns the
# path's length in um.
proc fcf_net_path_guides {block net corners} {
    set tech [[ord::get_db] getTech]
    set dbu  [$block getDbUnitsPerMicron]
    set name [$net getName]

    set driver NULL
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$driver ne "NULL"} {
                utl::error FLW 919 "FCF_ECO_NET_PATH: $name has more than one driver"
            }
            set driver $iterm
        } else {
            lappend others $iterm
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        utl::error FLW 919 "FCF_ECO_NET_PATH: $name has no driver, or a port"
    }
    # The load farthest from the driver, diodes left out
    lassign [$driver getAvgXY] ok driver_x driver_y
    set load NULL
    set distance -1
    foreach iterm $others {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lassign [$iterm getAvgXY] ok x y
        set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$d > $distance} {
            set distance $d
            set load $iterm
        }
    }
    if {$load eq "NULL"} {
        utl::error FLW 919 "FCF_ECO_NET_PATH: $name has no load besides diodes"
    }
    set others [lsearch -all -inline -not -exact $others $load]

    # The two layers of the path
    set low [$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)]
    set high [$tech findRoutingLayer [expr {[$low getRoutingLevel] + 1}]]
    if {[$low getDirection] eq "HORIZONTAL" && [$high getDirection] eq "VERTICAL"} {
        set layer_x $low
        set layer_y $high
    } elseif {[$low getDirection] eq "VERTICAL" && [$high getDirection] eq "HORIZONTAL"} {
        set layer_x $high
        set layer_y $low
    } else {
        utl::error FLW 920 "FCF_ECO_NET_PATH: [$low getName] and [$high getName] are not one horizontal and one vertical layer"
    }

    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set die [$block getDieArea]
    set count_x [llength $lines_x]
    set count_y [llength $lines_y]
    set width 1
    if {[env_var_exists_and_non_empty FCF_ECO_NET_PATH_GCELLS]} {
        set width $::env(FCF_ECO_NET_PATH_GCELLS)
    }

    lassign [$driver getAvgXY] ok x y
    set points [list [list $x $y]]
    foreach corner $corners {
        lappend points $corner
    }
    lassign [$load getAvgXY] ok x y
    lappend points [list $x $y]

    # Guide items: layer, via layer, box, connected to a pin
    set items {}
    set length 0
    set turns {}
    # Steps of the path, and from its nearest point to each other pin
    set steps {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend steps [list $from $to]
    }
    set pins [list $driver [lindex $points 0] $load [lindex $points end]]
    foreach iterm $others {
        lassign [$iterm getAvgXY] ok x y
        set near ""
        set distance Inf
        foreach point $points {
            set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$d < $distance} {
                set distance $d
                set near $point
            }
        }
        lappend steps [list $near [list $x $y]]
        lappend pins $iterm [list $x $y]
    }
    foreach step $steps {
        lassign $step from to
        lassign $from x0 y0
        lassign $to x1 y1
        set i0 [fcf_path_gcell $lines_x $x0]
        set j0 [fcf_path_gcell $lines_y $y0]
        set i1 [fcf_path_gcell $lines_x $x1]
        set j1 [fcf_path_gcell $lines_y $y1]
        # Along x at y0, then along y at x1
        lappend items [list $layer_x $layer_x [fcf_path_box $lines_x $lines_y $die $i0 $j0 $i1 $j0 $width] 0]
        lappend items [list $layer_y $layer_y [fcf_path_box $lines_x $lines_y $die $i1 $j0 $i1 $j1 $width] 0]
        lappend turns [list $i1 $j0] [list $i1 $j1]
        if {[lsearch -exact $points $to] >= 0} {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    # Vias between the two layers where the path turns or steps on
    set below [expr {min([$layer_x getRoutingLevel], [$layer_y getRoutingLevel])}]
    set above [expr {max([$layer_x getRoutingLevel], [$layer_y getRoutingLevel])}]
    foreach turn $turns {
        lassign $turn i j
        lappend items [list [$tech findRoutingLayer $below] [$tech findRoutingLayer $above] \
            [fcf_path_box $lines_x $lines_y $die $i $j $i $j $width] 0]
    }
    # Stacks from each pin's layer up to the upper of the two layers
    foreach {iterm point} $pins {
        lassign $point x y
        set i [fcf_path_gcell $lines_x $x]
        set j [fcf_path_gcell $lines_y $y]
        set box [fcf_path_box $lines_x $lines_y $die $i $j $i $j $width]
        set level [fcf_path_pin_level $iterm]
        for {set l $level} {$l < $above} {incr l} {
            lappend items [list [$tech findRoutingLayer $l] [$tech findRoutingLayer [expr {$l + 1}]] \
                $box [expr {$l == $level}]]
        }
    }

    set items [lsort -unique $items]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach item $items {
        lassign $item layer via_layer box term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0]
        $guide setIsConnectedToTerm $term
    }
    set um [expr {$length / double($dbu)}]
    puts "fcf net path: $name from [[$driver getInst] getName] to [[$load getInst] getName],\
        [llength $corners] corners, [format %.1f $um] um, [llength $others] other pins,\
        [llength $items] guides on\
        [$layer_x getName] and [$layer_y getName]"
    return $um
}
