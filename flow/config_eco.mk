# ==============================================================================
# config_eco.mk
# Settings of the base's ECO passes in the project's make
# ==============================================================================

# The Makefile includes this file for REVISION=base and lists it in
# FLOW_ECO_EXTRA, so that only the base's ECO stages hash it. The exports
# reach fcf_eco.tcl and fcf_eco_antenna.tcl through the environment.

# ------------------------------------------------------------------------------
# Detours
# ------------------------------------------------------------------------------

# The revision's guards against detours (config_bandpower_eco.mk), with the
# same values. In run r41 the base's first pass buffered net278 of the
# crossbar (473 um of wire) and routed the new net9029, for pins about
# 370 um apart, with 2,519 um of wire north around u_bank1, which put the
# worst setup path at -5.857 ns at ss (a buf_1 into 0.507 pF).
export FCF_ECO_DETOUR_FACTOR   = 2.5
export FCF_ECO_GUIDE_REACH_UM  = 40
export FCF_ECO_GUIDE_BRIDGE_UM = 150
export FCF_ECO_GLOBAL_REROUTE  = 1
