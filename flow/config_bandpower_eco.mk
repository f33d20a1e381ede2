# ==============================================================================
# config_bandpower_eco.mk
# Settings of the band-power revision's ECO passes (fcf_eco.tcl)
# ==============================================================================

# config_bandpower.mk includes this file; only the ECO stages' hash covers it.
# Settings that only the third pass and its antenna rounds read are in
# config_bandpower_eco_c.mk, which this file includes and only the third
# pass's hash covers, so that a change there leaves the first two passes'
# results in place.

# ------------------------------------------------------------------------------
# Setup moves
# ------------------------------------------------------------------------------

# In an ECO session the database is routed, so repair_timing sets the
# resizer's parasitics source to detailed routing, and the resizer then
# builds the trees of its buffer moves from the global router's routes. The
# session's incremental global route holds routes only for the nets that the
# session has changed, so a tree of any other net holds just the loads in the
# driver's own gcell. Where some but not all loads sit there, the resizer
# stops with RSZ-0074 (run r35, trial p85, third pass: rebuffer9193/X on
# net9192, found route to 1 pins, expected 4). The revision's passes
# therefore leave out the moves that build such trees (rebuffering and
# buffer removal) and keep sizing, pin swaps, cloning and load splitting.
# With this sequence the same pass got past its repair of timing (run r36).
ifneq ($(filter eco eco_b eco_c,$(FLOW_VARIANT)),)
export SETUP_MOVE_SEQUENCE = sizeup,swap,clone,split
export SKIP_BUFFER_REMOVAL = 1
endif

# ------------------------------------------------------------------------------
# Nets routed again around the markers
# ------------------------------------------------------------------------------

# The base's passes also route again every net with a pin within 5 um of a
# router marker (fcf_eco.tcl). In the revision's first pass that took 1,294
# nets besides the 272 with markers, in the crowded channels where the
# markers lie, and the global routes then gave many of them guides far off,
# which the guide check below gives back. Run r38 ran the first pass at
# commit 5ffe04e both ways on the same source (7 threads each): with the
# neighbours, 1,793 nets were routed again, 186 given back their guides, and
# the router stood at 3,301 markers at its sixth iteration; without them,
# 499, 145 and 1,823, and the pass ended at 162 markers (most at the output
# macros' edges) with 12 detoured nets (its source: 11). The revision's
# passes therefore route again only the nets with markers and those of
# changed cells.
ifneq ($(filter eco eco_b,$(FLOW_VARIANT)),)
export FCF_ECO_RIPUP_UM = 0
endif
# The third pass's own setting is in config_bandpower_eco_c.mk.

# ------------------------------------------------------------------------------
# Hold margin of the later passes
# ------------------------------------------------------------------------------

# Each pass repairs hold at the fast corner on the extraction of its source,
# and the router and the antenna rounds then change the wires it judged.
# Trial c3 of run r36 ended its third pass and one antenna round with hold
# misses of -0.026 ns at ff and -0.030 ns at tt in sign-off (u_registers,
# pclk, a direct register-to-register path), against the flow's margin of
# 0.05 ns. The second and third passes repair hold to 0.1 ns.
ifneq ($(filter eco_b eco_c,$(FLOW_VARIANT)),)
export HOLD_SLACK_MARGIN = 0.1
endif

# ------------------------------------------------------------------------------
# Far clock feeds
# ------------------------------------------------------------------------------

# A feed of the clock spine whose gates all lie more than 800 um from its
# driver gets a repeater halfway to their centre. In trial p85 of run r35
# the feed of the output reorder's gates (about 1,000 um east of the spine)
# put its skid registers' clk arrival at 3.61 ns at ss against a mean of
# 2.974 ns, beyond sign-off's port-register skew of 0.5 ns. Of that trial's
# 16 clk feeds only this one lies wholly beyond 800 um. With the repeater at
# the gates' centre (trial c3 of run r36) the skid registers stood at 3.716
# ns, behind 1,846 um of feed wire.
export FCF_ECO_FEED_REPEAT_UM = 800

# In run r38 the first pass (trial t2) put that repeater on the feed's old
# route, which runs north around u_coef_ram1, and left 1,594 um of feed wire
# before it: the skid registers' clk stood at 3.598 ns at ss against a mean
# of 2.961 ns (port-register skew 0.636 ns) and up to 3.644 ns (insertion
# delay limit 3.5 ns). In run r39 a second repeater halfway along that wire
# (third pass, settings of commit c8b5460) made it worse: 4.067 ns against
# 2.992 ns, since the new net between the two repeaters was routed again by
# the antenna rounds' global route, up to y 1,591 um.
#
# That feed (clk_feed_0, from clkbuf_clk_feed_0 at x 1,071, y 608 um to the
# repeater eco_clock_feed_0 at x 1,612, y 899 um) runs in the first pass's
# result on met1 and met2 for most of its length: 1,927 ohm and 319 fF in
# sign-off's extraction at ss. The second and third passes and the third
# pass's antenna rounds therefore route it again along an L through the
# channel south of u_coef_ram1 (y 452 to 627 um) and up the channel between
# u_coef_ram1 and u_out_ram1 (x 1,584 to 1,684 um), on met3 and met4,
# 831 um from pin to pin (fcf_net_path.tcl), in guides three gcells wide.
# The second pass's change reaches the third pass's timing repair through
# sign-off's extraction of the second pass.
#
# clk_feed_7 (clkbuf_clk_feed_7 at x 1,071, y 1,190 um to five clock gates
# of u_engine below and above u_bank1) has run since the revision's detailed
# route in 1,943 um of wire, 740 um on met1 and 613 um on met2. In run r40
# its gate u_cell_split14 took 0.921 ns at ss on the feed's slew, and the
# project's insertion delay check found 3.533 ns at
# u_engine/u_crossbar/launch[61] behind it (limit 3.5 ns). The second and
# third passes route it again along the channel between u_coef_ram1 and
# u_bank1 at y 1,170 um, up the channel west of u_bank1 at x 1,071 um and
# east above it at y 1,600 um to the gate there, each gate joining that path
# at its nearest point.
ifneq ($(filter eco_b eco_c,$(FLOW_VARIANT)),)
export FCF_ECO_NET_PATH        = clk_feed_0 clk_feed_7:1071,1170:1071,1600
export FCF_ECO_NET_PATH_GCELLS = 1
endif

# ------------------------------------------------------------------------------
# Detours
# ------------------------------------------------------------------------------

# Nets routed again by a pass keep the guides they had before the pass's
# incremental global route where the new ones reach more than 40 um beyond
# them and the pins (fcf_eco.tcl, "Detours"). Each pass reports the nets of
# its source whose wire is longer than 2.5 times the half perimeter of their
# pins plus 300 um: in trial p85 of run r35 the first and second passes left
# 35 and 33 (r34's base none), with slews up to 3.97 ns at ss and the worst
# setup path (-0.732 ns) across one of them.
export FCF_ECO_DETOUR_FACTOR  = 2.5
export FCF_ECO_GUIDE_REACH_UM = 40

# A pin beyond that reach but within 150 um of its net's old guides is
# bridged to them (fcf_eco.tcl). In run r38 the second pass put a hold
# buffer 96.5 um from the old guides of u_engine/u_transform/y_real[0][8],
# which then kept the global routes' guides and got 4,000 um of wire for
# pins 333 um apart (693 fF against 194 fF in sign-off). With the bridge
# (trial t4, the same pass on the same source) that net was not detoured,
# the router ended at 9 markers as before, and fcf_detours.py counted 12
# detoured nets (13 without the bridge, 11 in the detailed route).
export FCF_ECO_GUIDE_BRIDGE_UM = 150

# The incremental global route of an ECO session counts the wires of the
# nets that the pass has ripped up as still there. In the rehearsal of run
# r36 the first pass with the settings above still left 35 detoured nets (as
# p85's first pass without them), and its new clock feed clk_feed_0 got
# 2,922 um of wire for pins 640 um apart, with guides down to y 48 um. A
# plain global route after the incremental one routes the ripped-up nets
# afresh with their old wires gone (fcf_eco.tcl, fcf_eco_antenna.tcl): in a
# probe it gave four of p85's detoured nets guides near their pins. No pass
# has run with it yet.
export FCF_ECO_GLOBAL_REROUTE = 1

# The nets on either side of a buffer that a pass's repairs insert take the
# guides of the net it was cut into (fcf_eco.tcl). In run r41 the base's
# first pass, with the settings above, cut the crossbar's net275 and the
# new net got 2,405 um of wire around u_bank1 for pins about 370 um apart.
export FCF_ECO_GUIDE_INHERIT  = 1

# ------------------------------------------------------------------------------
# Router iterations of a pass
# ------------------------------------------------------------------------------

# Each pass's detailed route stops after 14 iterations in the base
# (config_backend.mk). In the revision that left 169 markers in the third
# pass of trial c2 of run r36 (202 at the iteration before, 268 before
# that) and 650 in trial c3, where the count still fell by 13 to 20% an
# iteration; r34's revision passes ended at 400 to 550. The revision's
# passes therefore run up to 24 iterations. The antenna rounds
# (fcf_eco_antenna.tcl) keep the base's 14.
ifneq ($(filter %/fcf_eco.tcl,$(RUN_SCRIPT)),)
export DETAILED_ROUTE_END_ITERATION = 24
endif

include $(dir $(DESIGN_CONFIG))config_bandpower_eco_c.mk
