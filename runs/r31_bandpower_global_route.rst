===============================================================================
r31 global route of the band-power revision
===============================================================================

The revision's flow (make grt REVISION=bandpower) ran from synthesis to the
global route stage three times, with the placement settings of run r30's
trial h (density 0.60, column-gap blockages of the south row only).

- a, at 12 threads, kept every global route of the stage with its overflow
  (-allow_congestion on each call), as commit 49282ff did for the stage's
  first call. That commit's first release run had stopped in the stage's
  incremental route after repair_design with ``[ERROR GRT-0116] Global
  routing finished with congestion``.
- b and c, at 7 threads, added a soft blockage over a stretch of the south
  outer channel (FCF_EXTRA_BLOCKAGES), 850 to 1,250 um in b and 1,000 to
  1,150 um in c, from the core's edge to the banks' lower edge (5.44 to
  54 um). b's setting is the one now in flow/config_bandpower.mk.

Figures
=======

The figures after each stage are listed below. Timing is the flow's own
report at ss (setup) and ff (hold), and the clock figures are the latest
register clock arrival at ss.

===============================  =================  =================  =================
Figure                           a                  b                  c
===============================  =================  =================  =================
after the tree: setup, hold      +0.115, +0.051     +0.213, +0.051     +0.054, +0.054
global route overflow, first     177                0                  0
global route overflow, final     100                0                  0
demand, first route (tracks)     384,219            372,142            371,494
setup at ss after the stage      -0.729             +0.076             +0.044
hold at ss, at ff                -2.623, -0.972     +0.184, +0.059     +0.073, -0.126
clk arrival min / mean / max     2.454 / 2.652 /    2.440 / 2.660 /    2.471 / 2.661 /
                                 6.283              2.940              3.190
===============================  =================  =================  =================

Cause
=====

In a the latest clk arrival, 6.60 ns (report_clock_latency), was at the
accumulator u_band_power/g_channel\[2\].sum\[26\]. Its leaf net (six
sinks, driven by a clkbuf_16 at (1045, 30) um) lies in the south outer
channel at x = 1,052 to 1,113 um, at the foot of the clock spine beside the
clk, pclk, reset and scan pins. With the overflow allowed, global routing
detoured it by about 3.7 ns, and the clock pins of u_bank2 (clk0) and
u_in_ram1 (clk1) arrived at 3.39 ns.

The placed cells in that channel between x = 900 and 1,250 um came to
7,795 um2 (45% of it) in the revision, 3,264 um2 of them the unit's 240 cells
and 1,508 um2 u_cdc's 49 cells, against 3,282 um2 (19%) in the
base placement of run r23. The unit's accumulators and the result copies are
drawn to the APB read-data pins at the south edge, through the read
multiplexer of u_registers.

Decision
========

The blockage over 850 to 1,250 um (b) keeps the revision's logic out of the
foot of the spine and the pin rows. Global routing then has no overflow,
setup and hold are met at the stage, and the latest clock arrival is within
0.07 ns of the base's (2.873 ns after its tree in r23). The narrower
blockage (c) left a hold miss of 0.126 ns at ff and a later clock arrival.
The allowed congestion of a and of commit 49282ff was taken out again, so
that global routing stops on any overflow, as in the base.

Run times of b at 7 threads: synthesis about 1 min, floorplan and placement
about 5 min, clock tree 1 min, global route 5 min 56 s.
