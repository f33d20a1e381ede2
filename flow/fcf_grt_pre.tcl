# ==============================================================================
# fcf_grt_pre.tcl
# Global route hook with a wider repair margin
# ==============================================================================

source $::env(FCF_FLOW)/fcf_route_pre.tcl

# ------------------------------------------------------------------------------
# Repair margin
# ------------------------------------------------------------------------------

# The stage's repair_design reads SLEW_MARGIN and CAP_MARGIN after this hook.
# FCF_GRT_REPAIR_MARGIN (percent, unset by default) replaces both for this
# stage only; the ECO passes keep the flow's margins.
if {[env_var_exists_and_non_empty FCF_GRT_REPAIR_MARGIN]} {
    set ::env(SLEW_MARGIN) $::env(FCF_GRT_REPAIR_MARGIN)
    set ::env(CAP_MARGIN)  $::env(FCF_GRT_REPAIR_MARGIN)
    puts "fcf grt: repair margin $::env(FCF_GRT_REPAIR_MARGIN)% for slew and capacitance"
}
