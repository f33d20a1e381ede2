# ==============================================================================
# config_eco_c.mk
# Settings of the base's third ECO pass and its antenna rounds
# ==============================================================================

# The Makefile includes this file for REVISION=base and lists it in
# FLOW_ECO_C_EXTRA, so that a change here reruns the third pass alone.

# ------------------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------------------

# With the plain global reroute of config_eco.mk, a round routed the nets
# that it split off afresh and far from their loads, and the next round
# split them again. In run r41 the third pass's rounds split eco_split_net_44
# (2.09 times its limit), then the net of that split (2.57 times) and the
# next (1.24 times), and sign-off found eco_split_72 driving 473 fF (limit
# 353 fF) into loads at 2.477 ns of slew at ss (limit 1.5 ns). The worst
# setup path at ss (-0.470 ns) ran through four split buffers in a row
# (eco_split_34, 37, 59 and 65, the last driving 397 fF). The rounds
# therefore check the global routes' guides as the passes do, and a split
# net takes the guides of its source net (fcf_eco_antenna.tcl), as in the
# revision.
export FCF_ECO_ANTENNA_GUIDES = 1
