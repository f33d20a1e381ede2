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

# The nets on either side of a buffer that a pass's repairs insert take the
# guides of the net it was cut into (fcf_eco.tcl). With the settings above
# alone, the first pass in run r41 cut the crossbar's net275 and routed the
# new net9028 around u_bank1 in the same way (2,405 um, -4.204 ns at ss).
export FCF_ECO_GUIDE_INHERIT   = 1
