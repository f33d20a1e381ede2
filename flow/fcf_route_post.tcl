# ==============================================================================
# fcf_route_post.tcl
# Antenna repair and figures after global route
# ==============================================================================

source $::env(FCF_FLOW)/fcf_stage_report.tcl

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A margin of 30% leaves room for the detours of detailed routing. The SRAM
# inputs carry only 0.06 um2 of gate area, so their nets take several diodes
# each, and the reroute after the last round can overflow by a few gcells.
# That is allowed here and judged in the report below, because the stock
# call stops the stage on it.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) fcf_grt_antennas.log]

# ------------------------------------------------------------------------------
# Congestion after repair
# ------------------------------------------------------------------------------

# The diodes come after the stage's own repair, and they load their nets.
# With FCF_POST_ANTENNA_MARGIN (percent, unset by default), repair_design
# runs again here at that slew and capacitance margin, ahead of detailed
# routing. On the band-power revision's result of run r32 the stage's
# estimate still finds 32 slew and 42 capacitance misses at the flow's margin
# of 20%, and 309 and 82 at 35% (run r33). The first ECO pass of run r32, with
# sign-off's extraction at 20%, found 198 and 37, and its 172 resized cells
# in the crowded south inner channel, moved by up to 114 um, took its router
# from 361 markers to 48,179 at its first iteration; without that repair
# the same pass began at 2,671 (run r33).
# The order is the stock stage's: the repair on the estimate, then the
# legalization of its cells between the incremental route's two calls.
set post_antenna_repair [env_var_exists_and_non_empty FCF_POST_ANTENNA_MARGIN]
if {$post_antenna_repair} {
    set margin $::env(FCF_POST_ANTENNA_MARGIN)
    estimate_parasitics -global_routing
    repair_design -verbose -slew_margin $margin -cap_margin $margin
}
global_route -start_incremental
if {$post_antenna_repair} {
    detailed_placement
    check_placement -verbose
}
global_route -end_incremental -verbose -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) fcf_grt_congestion.rpt]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
fcf_stage_report grt
