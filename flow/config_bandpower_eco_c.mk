# ==============================================================================
# config_bandpower_eco_c.mk
# Settings of the band-power revision's third ECO pass and its antenna rounds
# ==============================================================================

# config_bandpower_eco.mk includes this file. Only the third pass's hash
# covers it (FLOW_ECO_C_EXTRA in the Makefile), so a change here leaves the
# first two passes' results in place.

# ------------------------------------------------------------------------------
# Nets routed again around the markers
# ------------------------------------------------------------------------------

# The third pass takes its markers from a fresh check of the second pass's
# result (config_bandpower_backend.mk), and routes again the nets with a
# pin within 5 um of its shorts, as the base does around every marker. In
# run r39 that check found 58 markers on the rehearsal's second pass, most
# of them li1 spacing within one net, which sign-off's router check did not
# report (3 markers there); around all of them the pass would have routed
# 750 more nets. The one short left (VDD and u_engine/u_transform/net5591
# on met1, at every pass since r36) comes from the router's crossing of the
# VDD rail on met1 to pin A2 of _34192_: the power grid's via stack at the
# met4 strap x 1,063.2 um covers the met2 track at x 1,064.67 over the rail,
# and the next tracks, x 1,065.13, 1,065.59 and 1,066.05, hold met2 of
# clk_tap_delay_5, net5593 and net5641, which a pass that routes only the
# marked net again keeps in place (run r39).
ifneq ($(filter eco_c,$(FLOW_VARIANT)),)
export FCF_ECO_RIPUP_UM = 5
export FCF_ECO_RIPUP_TYPES = Short
endif

# ------------------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------------------

# The antenna rounds check the global routes' guides against those of before
# the round, as the passes do, and a net that a round splits off takes the
# guides of its source net (fcf_eco_antenna.tcl). In run r39 the second round
# gave eco_split_net_5 2,350 um of wire for pins about 420 um apart.
ifneq ($(filter eco_c,$(FLOW_VARIANT)),)
export FCF_ECO_ANTENNA_GUIDES = 1
endif

# A round also routes again every net whose wire misses one of its loads,
# as the timer finds it in the round's extraction (fcf_eco_antenna.tcl). In
# run r40 the third pass left one pin of net8069 without wire, and sign-off
# failed its parasitics, routing and LVS checks on it.
ifneq ($(filter eco_c,$(FLOW_VARIANT)),)
export FCF_ECO_ANTENNA_OPENS = 1
endif
