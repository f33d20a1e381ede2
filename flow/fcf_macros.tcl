# ==============================================================================
# fcf_macros.tcl
# SRAM placement by data flow
# ==============================================================================

source $::env(FCF_FLOW)/fcf_geometry.tcl

# ------------------------------------------------------------------------------
# Find and place
# ------------------------------------------------------------------------------

set sram_insts {}
foreach inst [$::fcf_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_insts $inst
    }
}

set placed {}
foreach {role master column row orient} $::macro_slots {
    set found {}
    foreach inst $sram_insts {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master &&
            ([string match "*${role}/*" $name] || [string match "*${role}" $name])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "macro role $role matches [llength $found] instances of $master"
    }
    set inst [lindex $found 0]

    # place_macro would move the macro onto its pin tracks and off the row
    # rule, and it misreads the size of a rotated macro, so odb places it.
    $inst setOrient $orient
    $inst setLocation [expr {round($::slot_x($role) * $::fcf_dbu)}] [expr {round($::slot_y($role) * $::fcf_dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# ------------------------------------------------------------------------------
# Turned macros on the met3 tracks
# ------------------------------------------------------------------------------

# A turned macro's met4 pins are horizontal stubs, 0.38 um tall, on its west
# and east edges, and they are reached by a via from a met3 track. In run r13
# the stubs' centres lay 0.05 and 0.09 um off the met3 tracks, the via's
# 0.33 um landing did not fit inside the stub, and the router's other access
# points gave 174 markers and the deck's m4.1 and m4.2 misses at these pins.
# Each turned macro moves down by that offset, which puts every stub centre
# on a track.
set met3       [[ord::get_db_tech] findLayer met3]
set met3_grid  [$::fcf_block findTrackGrid $met3]
set met3_start [lindex [$met3_grid getGridPatternY 0] 0]
set met3_step  [lindex [$met3_grid getGridPatternY 0] 2]
foreach inst $placed {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] > 2 * $::fcf_dbu && [$box xMax] - [$pin xMax] > 2 * $::fcf_dbu} continue
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lappend offsets [expr {(($centre - $met3_start) % $met3_step + $met3_step) % $met3_step}]
    }
    set offsets [lsort -integer -unique $offsets]
    if {[llength $offsets] != 1} {
        utl::error FLW 903 "[$inst getName]: edge pins lie at [llength $offsets] offsets from the met3 tracks ($offsets)"
    }
    set shift [lindex $offsets 0]
    if {$shift > $met3_step / 2} {
        set shift [expr {$shift - $met3_step}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $shift}]
    $inst setPlacementStatus FIRM
    puts "fcf macros: [$inst getName] moved by [expr {-$shift / double($::fcf_dbu)}] um onto the met3 tracks"
}

if {[llength $placed] != [llength $sram_insts]} {
    utl::error FLW 902 "[llength $sram_insts] macros in the design, [llength $placed] placed"
}

# ------------------------------------------------------------------------------
# Pin sides after orientation
# ------------------------------------------------------------------------------

# Each macro pin is assigned to the nearest edge of the placed macro, and the
# pins of a bus are counted together.
foreach inst $placed {
    set box [$inst getBBox]
    set sides [dict create north {} south {} east {} west {}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set distance [dict create \
            south [expr {[$pin yMin] - [$box yMin]}] \
            north [expr {[$box yMax] - [$pin yMax]}] \
            west  [expr {[$pin xMin] - [$box xMin]}] \
            east  [expr {[$box xMax] - [$pin xMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        set name [$mterm getName]
        regsub {\[\d+\]$} $name {} bus
        dict lappend sides $side $bus
    }
    set line [format "%-24s %-5s" [lindex [split [$inst getName] /] end-1] [$inst getOrient]]
    dict for {side buses} $sides {
        set counts {}
        foreach bus [lsort -unique $buses] {
            lappend counts "$bus\([llength [lsearch -all $buses $bus]]\)"
        }
        append line " $side: [join $counts { }];"
    }
    puts "fcf macro pins: $line"
}

# ------------------------------------------------------------------------------
# Soft blockages in the column gaps
# ------------------------------------------------------------------------------

# The placer otherwise spreads datapath logic into the narrow gaps between
# side-by-side macros, and global routing then overflows at their mouths. A
# soft blockage keeps global placement out of every gap under 120 um, over the
# height that both macros share, and still lets legalization and repair use it.
# FCF_GAP_BLOCKAGES names the macro rows whose gaps are kept so, by the row
# of the gap's west macro (all three by default).
set gap_limit [expr {round(120.0 * $::fcf_dbu)}]
set gap_rows {south middle north}
if {[info exists ::env(FCF_GAP_BLOCKAGES)]} {
    set gap_rows $::env(FCF_GAP_BLOCKAGES)
}
foreach {role master column row orient} $::macro_slots {
    set slot_row($role) $row
}
set blockages 0
foreach left $placed {
    set left_row $slot_row([lindex [split [$left getName] /] 0])
    if {$left_row ni $gap_rows} continue
    foreach right $placed {
        set a [$left getBBox]
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap <= 0 || $gap >= $gap_limit} continue
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$y1 <= $y0} continue
        set blockage [odb::dbBlockage_create $::fcf_block [$a xMax] $y0 [$b xMin] $y1]
        $blockage setSoft
        incr blockages
    }
}
puts "fcf macros: $blockages soft blockages in column gaps"

# ------------------------------------------------------------------------------
# Soft blockages at the slot's corners
# ------------------------------------------------------------------------------

# The centre slot meets both inner channels at the four corners of the
# middle-row macros. In run r17 these corners held 758 of the router's 1,993
# markers at its fifth iteration and 107 of 263 at its last, nearly all met1
# shorts and spacing between datapath cells placed up to 75% dense there.
# Global placement is kept out of a square around each corner.
set mouth [expr {round(50.0 * $::fcf_dbu)}]
set middle {}
foreach {role master column row orient} $::macro_slots {
    if {$row ne "middle"} continue
    foreach inst $placed {
        if {[string match "${role}/*" [$inst getName]]} {
            lappend middle [list [[$inst getBBox] xMin] $inst]
        }
    }
}
set middle [lsort -integer -index 0 $middle]
set west_box [[lindex $middle 0 1] getBBox]
set east_box [[lindex $middle end 1] getBBox]
set corners [list \
    [$west_box xMax] [$west_box yMin] [$west_box xMax] [$west_box yMax] \
    [$east_box xMin] [$east_box yMin] [$east_box xMin] [$east_box yMax]]
foreach {x y} $corners {
    set blockage [odb::dbBlockage_create $::fcf_block \
        [expr {$x - $mouth}] [expr {$y - $mouth}] [expr {$x + $mouth}] [expr {$y + $mouth}]]
    $blockage setSoft
}
puts "fcf macros: soft blockages at [expr {[llength $corners] / 2}] slot corners"

# Further soft blockages, x0 y0 x1 y1 in um for each, from
# FCF_EXTRA_BLOCKAGES (none by default)
if {[info exists ::env(FCF_EXTRA_BLOCKAGES)]} {
    foreach {x0 y0 x1 y1} $::env(FCF_EXTRA_BLOCKAGES) {
        set blockage [odb::dbBlockage_create $::fcf_block \
            [expr {round($x0 * $::fcf_dbu)}] [expr {round($y0 * $::fcf_dbu)}] \
            [expr {round($x1 * $::fcf_dbu)}] [expr {round($y1 * $::fcf_dbu)}]]
        $blockage setSoft
        puts "fcf macros: soft blockage ($x0 $y0) to ($x1 $y1) um"
    }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# repair_tie_fanout placed the ties of macro pins before the macros stood,
# off the rows. They are released so that global placement puts them by
# their pins.
foreach inst [$::fcf_block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
