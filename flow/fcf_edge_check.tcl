# ==============================================================================
# fcf_edge_check.tcl
# Router's checker along the turned macros' edges, in a session of its own
# ==============================================================================

# drt::check_drc in the ECO's own session reads the router's data of its last
# run, not the rewritten wires (run r15: 151 markers there, 5 in a fresh
# session), so the count after the pin access rewrite is taken here, from the
# written database. FCF_EDGE_DB names it, FCF_EDGE_REPORTS the report folder.
read_db $::env(FCF_EDGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers 0
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        set report $::env(FCF_EDGE_REPORTS)/6_eco_edge_markers_$index.rpt
        drt::check_drc -box [list [expr {$x - 5 * $dbu}] [$box yMin] [expr {$x + 5 * $dbu}] [$box yMax]] \
            -output_file $report -marker_name fcf_edge_$index
        set category [$block findMarkerCategory fcf_edge_$index]
        if {$category ne "NULL"} {
            incr markers [$category getMarkerCount]
        }
        incr index
    }
}
puts "fcf eco: $markers router markers at the turned macros' edges ($index edges checked)"

# With FCF_EDGE_ALL set, the whole die is checked too, into 6_eco_markers.rpt,
# whose nets a further ECO pass can route again.
if {[info exists ::env(FCF_EDGE_ALL)] && $::env(FCF_EDGE_ALL)} {
    set die [$block getDieArea]
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        -output_file $::env(FCF_EDGE_REPORTS)/6_eco_markers.rpt -marker_name fcf_all
    puts "fcf eco: [[$block findMarkerCategory fcf_all] getMarkerCount] router markers on the die"
}
