# ==============================================================================
# fcf_guides.tcl
# Guides of before an ECO session's global routes, and the check that gives
# them back (fcf_eco.tcl, fcf_eco_antenna.tcl)
# ==============================================================================

# Guides of a net as a list of items: layer, via layer, box, connected to a
# pin, jumper, congested
proc fcf_guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isConnectedToTerm] [$guide isJumper] [$guide isCongested]]
    }
    return $guides
}

# With FCF_ECO_GUIDE_REACH_UM set, the guides of every signal net with
# guides, as a dict of net name to fcf_guide_list; an empty dict without it.
proc fcf_save_guides {block} {
    set old_guides {}
    if {[env_var_exists_and_non_empty FCF_ECO_GUIDE_REACH_UM]} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set guides [fcf_guide_list $net]
            if {[llength $guides] > 0} {
                dict set old_guides [$net getName] $guides
            }
        }
    }
    return $old_guides
}

# Pin locations of a net, as {x y} pairs in database units
proc fcf_net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    return $points
}

# Extent {x0 y0 x1 y1} of a list of {x y} pairs or of boxes {x0 y0 x1 y1}
proc fcf_extent {items} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach item $items {
        lassign $item ax ay bx by
        if {$bx eq ""} { set bx $ax; set by $ay }
        set x0 [expr {min($x0, $ax)}]; set y0 [expr {min($y0, $ay)}]
        set x1 [expr {max($x1, $bx)}]; set y1 [expr {max($y1, $by)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Replaces the guides of net by items of fcf_guide_list
proc fcf_replace_guides {net guides} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach item $guides {
        lassign $item layer via_layer x0 y0 x1 y1 term jumper congested
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
    }
}

# With FCF_ECO_GUIDE_REACH_UM set, every net of old_guides whose guides now
# reach more than that many microns beyond its old guides and its pins gets
# the old guides back, where every pin lies in them or within that reach of
# one of them (a pin within the reach gets its nearest old guide stretched
# over it). With FCF_ECO_GUIDE_BRIDGE_UM set, a pin beyond the reach but
# within that many microns of an old guide is bridged to it, by the
# stretched guide and the same box on the next routing layer (above, or
# below met4), so that the router has both directions. Counts are printed
# after prefix; who names the session for nets not in changed_nets.
proc fcf_check_guides {block old_guides changed_nets prefix who} {
    set dbu [$block getDbUnitsPerMicron]
    if {[env_var_exists_and_non_empty FCF_ECO_GUIDE_REACH_UM]} {
        set reach [expr {round($::env(FCF_ECO_GUIDE_REACH_UM) * $dbu)}]
        set bridge $reach
        if {[env_var_exists_and_non_empty FCF_ECO_GUIDE_BRIDGE_UM]} {
            set bridge [expr {round($::env(FCF_ECO_GUIDE_BRIDGE_UM) * $dbu)}]
        }
        set bridged 0
        set restored 0
        set stretched_nets 0
        set uncovered 0
        set moved_wired 0
        dict for {name guides} $old_guides {
            set net [$block findNet $name]
            if {$net eq "NULL" || [fcf_guide_list $net] eq $guides} continue
            set points [fcf_net_points $net]
            set old_boxes [lmap item $guides {lrange $item 2 5}]
            lassign [fcf_extent [concat $old_boxes $points]] ax0 ay0 ax1 ay1
            set new_boxes {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[llength $new_boxes] == 0} continue
            lassign [fcf_extent $new_boxes] nx0 ny0 nx1 ny1
            if {$nx0 >= $ax0 - $reach && $ny0 >= $ay0 - $reach &&
                $nx1 <= $ax1 + $reach && $ny1 <= $ay1 + $reach} continue
            # A pin outside the old guides but within the reach of one of them
            # (a resized or new cell) gets that guide stretched over it, grown
            # by the guide's narrow side.
            set covered 1
            set stretched 0
            foreach point $points {
                lassign $point x y
                set nearest ""
                set distance Inf
                foreach item $guides {
                    lassign $item layer via_layer bx0 by0 bx1 by1
                    set d [expr {max($bx0 - $x, $x - $bx1, $by0 - $y, $y - $by1, 0)}]
                    if {$d < $distance} {
                        set distance $d
                        set nearest $item
                    }
                }
                if {$distance == 0} continue
                if {$distance > $bridge} {
                    set covered 0
                    break
                }
                lassign $nearest layer via_layer bx0 by0 bx1 by1
                set grow [expr {min($bx1 - $bx0, $by1 - $by0)}]
                set box [list [expr {min($bx0, $x - $grow)}] [expr {min($by0, $y - $grow)}] \
                    [expr {max($bx1, $x + $grow)}] [expr {max($by1, $y + $grow)}]]
                lappend guides [list $layer $via_layer {*}$box 1 0 0]
                if {$distance > $reach} {
                    set level [$layer getRoutingLevel]
                    set other [[[ord::get_db] getTech] findRoutingLayer [expr {$level < 4 ? $level + 1 : $level - 1}]]
                    lappend guides [list $other $via_layer {*}$box 0 0 0]
                    incr bridged
                }
                set stretched 1
            }
            if {!$covered} {
                incr uncovered
                continue
            }
            fcf_replace_guides $net $guides
            incr restored
            incr stretched_nets $stretched
            if {![dict exists $changed_nets $name]} {
                incr moved_wired
            }
        }
        puts "$prefix: $restored nets given back their guides of before the global route ($stretched_nets of them stretched over a pin, $moved_wired not routed again by $who), $uncovered with guides beyond the reach whose old guides miss a pin"
        if {$bridge > $reach} {
            puts "$prefix: $bridged pins beyond the reach bridged to their nets' old guides"
        }
    }
}
