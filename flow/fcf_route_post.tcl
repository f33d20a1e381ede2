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

global_route -start_incremental
global_route -end_incremental -verbose -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) fcf_grt_congestion.rpt]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
fcf_stage_report grt
