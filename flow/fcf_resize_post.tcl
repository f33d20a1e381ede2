# ==============================================================================
# fcf_resize_post.tcl
# Buffers on long nets after the first repair
# ==============================================================================

# The ten macros block met1 to met4 over 60% of the core, so nets between
# them run long: in run r13, 1,412 nets spanned more than 400 um, and they
# carried 7,125 of the 8,148 antenna diodes that global route's repair put in,
# up to 55 on one net. Those diodes were 220 of the 275 slew misses at ss.
# A buffer every 400 um splits such a net into lengths that a diode or two
# protects, and keeps its slew down. The stock repair before this sets no
# wire length.
set fcf_wire_args {}
if {[env_var_exists_and_non_empty MATCH_CELL_FOOTPRINT] && $::env(MATCH_CELL_FOOTPRINT)} {
    lappend fcf_wire_args -match_cell_footprint
}
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
    lappend fcf_wire_args -slew_margin $::env(SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty CAP_MARGIN]} {
    lappend fcf_wire_args -cap_margin $::env(CAP_MARGIN)
}
log_cmd repair_design -max_wire_length $::env(FCF_MAX_WIRE_LENGTH) -verbose {*}$fcf_wire_args
