===============================================================================
r44 base: third ECO pass with the antenna rounds' guide check, and sign-off
===============================================================================

Run r41 laid the base out again for the mended RTL; its third ECO pass
failed sign-off on setup, slew and capacitance at ss and clock-pin slew at
tt, because the antenna rounds split nets in chains and routed the new
nets far from their loads. Commit adb1c9c makes those rounds check their
guides (flow/config_eco_c.mk). This run is the third pass with that
check, its views and a whole sign-off run, in r41's second clone at commit
94c793e, whose stamps of the stages up to the second pass were valid:
``make REVISION=base FLOW_CORES=8 SIGNOFF_CORES=8 signoff-revision``, from
15:12 to 19:52 UTC on 2026-12-28.

The pass
========

The pass's own router repeated r41's exactly (6,765, 1,349, 971 ... 210
markers at iterations 0 to 14). The antenna rounds, each with its router:

=====  ==============  =================  =====================  ===========
Round  Antenna nets    Electrical nets    Router (first, last)   Ended
=====  ==============  =================  =====================  ===========
1      30              15                 1,958, 123             17:52
2      3               4                  1,811, 89              18:31
3      0               2                  250, 1                 19:01
4      0               2                  149, 1                 19:17
5      0               1                  14, 1                  19:29
6      0               0                  not run                19:30
=====  ==============  =================  =====================  ===========

Round 1 buffered 18 macro inputs over the ratio and split 16 nets, and its
guide check gave 21 nets back their guides of before its global route;
rounds 2 to 4 gave back 34, 2 and 1. The one marker left from round 3 on
is a met1 short between u_engine/u_transform/_11186_ and _12573_ at
(1,684.29, 738.99) um, the north-west corner of u_out_ram1, where both
nets pass from the column west of the output macros into the gap between
them. The flow's final report gave setup +0.260 ns at ss and hold +0.060
ns at ff (r41's pass without the check: -0.072 ns).

Sign-off
========

SIGNOFF FAIL, 24 checks passed; failed routing, lvs, clocks, electrical
and record; the die area goal open.

- Setup +0.076 ns func and +0.712 ns shift at ss, hold +0.069 ns at ff
  (slack check passed at every mode and corner; r41's run: -0.470 ns).
- Routing and LVS: the one met1 short above.
- Clocks: clock-pin slew 156.88 ps at tt (limit 150 ps) on 14 of 4,506
  pins, worst u_engine/g_bank[2].u_address_map/read_copy[4]; their net is
  clknet_2_3__leaf_clk_tap_12, a clkbuf_16 leaf with 15 sinks at x 1,104
  to 1,289 um, one of them a pin of u_bank3. r41's run had 156.97 ps on
  the same pins, so the guide check did not change it. Port skew 0.493 ns
  at ss (limit 0.5 ns).
- Electrical: 63 pins over the 1.5 ns slew limit at ss, worst
  u_engine/u_transform/_29963_/A1 at 1.658 ns (r41's run: 128 pins, worst
  2.477 ns); no capacitance miss.
- Record: wire length 2.536 m against the recorded 2.452 m, excepted
  endpoints 3,586 against 3,776. runs/signoff.csv was not renewed, since
  this layout fails.
- Passed, among others: the kit's DRC deck, antennas, IR drop (0.057%),
  gate-level simulation, crossings, equivalence, power (142.2 mW).

The project's own checks passed scan shift, clock insertion at every
corner, four-state, floorplan and macro reset; utilization (27.6% against
41 to 46%) fails as its pending row says.

The layout picture is r44_base_layout.png (met1 to met5 of the GDS).

A probe of the short
====================

On a copy of the pass's final database, destroying the wires of the two
shorted nets and running the router (3 threads, 14 iterations, 19:33 to
19:49) ended with no marker (81, 6, 5, 5, 1, 1, 0). It is not a flow stage,
and the probe's database was not read by sign-off.

Not done
========

A fourth pass that routes the two nets again, repairs the 63 slew pins
with sign-off's parasitics, and mends the tt clock-pin slew on
clknet_2_3__leaf_clk_tap_12. The stages up to the third pass are stamped
in the clone.

A look at that leaf with sign-off's tt parasitics (OpenSTA in openroad on
the pass's database, after the sign-off run): its clkbuf_16 drives 0.143
pF, 0.102 pF of it wire, most of that to u_bank3's clk1 pin 290 um away
at (1,555, 451) um, and its own input already has 208 ps of slew, since
the tap's root buffer clkbuf_0_clk_tap_12 is a clkbuf_4 that drives the
four clkbuf_16 leaves of clk_tap_12. Every flip-flop clock pin of the leaf
reads 156.3 to 156.9 ps, as does the leaf's output. In the same session a
clkbuf_8 or clkbuf_16 put in place of that root (parasitics unchanged)
left the leaf's flip-flop pins at 156.3 ps and moved their clock arrival
at tt 91 and 131 ps earlier, so the root is not the cause: the leaf's load
is. A buffer of its own for u_bank3's clk1 (insert_buffer -load_pins) is
the candidate left; it moves that macro's latency, and the clk port skew
stands at 0.493 ns against 0.5 ns at ss.
