===============================================================================
r36 band-power revision: the third ECO pass, clock feed repeater and detours
===============================================================================

Run r35 left the band-power revision's trial p85 after its second ECO pass:
its third pass stopped with the resizer's RSZ-0074, and sign-off of the
second pass failed on setup (-0.732 ns at ss), slew (135 pins), clk's
port-register skew (0.636 ns against 0.5 ns), routing, antennas, the kit's
DRC deck and LVS. This run found the cause of the stop, traced the setup
and slew misses to detoured wires and the skew to one clock feed, changed
the revision's ECO passes (commit a319322), tried the third pass on p85's
second pass with those changes (trials c1 to c3), and began a rehearsal of
the revision's part of ``make signoff`` from a clean clone of a319322 at 7
threads, the release's thread count.

Cause of the RSZ-0074 stop
==========================

Read in the public OpenROAD source and checked against this build's
symbols and Tcl procedures (not by a debugger):

- ``repair_timing`` sets the parasitics source to detailed routing on a
  routed design, and the resizer then builds the tree of every net that it
  rebuffers, or whose buffer it removes, from the global router's routes
  (Resizer::makeBufferedNetGroute; this build has no tree from the detailed
  route's wires).
- ``global_route -start_incremental`` on a database with detailed routes
  starts the router afresh, with no routes. It routes a net only once the
  session changes it. A tree of any other net therefore holds only the
  loads that sit in the driver's own gcell: with none there, the move is
  skipped without a message; with some but not all, the resizer stops
  with RSZ-0074. net9192's driver and one of its four loads share a gcell.
- This also explains r35's trials: a full global route ahead of
  ``-start_incremental`` was discarded by that restart (r35 read it as
  showing that a stale route was not the cause, which was wrong), and with
  no incremental start the router was not set up at all (the segmentation
  fault).

The revision's passes now leave out the two moves that build such trees
(SETUP_MOVE_SEQUENCE = sizeup,swap,clone,split and SKIP_BUFFER_REMOVAL = 1,
flow/config_bandpower_eco.mk). Trial c1 (that setting alone, 8 threads) got
past the repair: setup repair from -0.253 to -0.196 ns (the flow's scan
enable paths to pclk registers' SCE pins, which sign-off's modes do not
time; see r35), 3 cells resized, 3 cloned, 1 pin swap, 5 hold buffers.
Its router then stopped on a pin without access point (DRT-1231, the case
that the flow's retry loop handles), and c1 was not run again, since c2 and
c3 include its setting.

Detoured wires
==============

The -0.732 ns path of r35's sign-off runs from u_engine/u_transform/
y_imag[0][0] through max_length8899 (buf_6), which drives 705 fF, and
wire8898 (2.891 ns at a slew of 1.716 ns). The two pins of that net stand
421 um apart, and its wire measured 1,189 um after detailed routing, 1,298
um after the first ECO pass and 3,667 um after the second, whose guides
reached x 2,132 um and y 41 um for pins at x 1,262 um.
flow/fcf_detours.py counts the signal nets of at most 40 pins whose wire is
longer than 2.5 times the half perimeter of their pins plus 300 um:

===========================  =======
Database                     Nets
===========================  =======
r34 base, final (eco_c)      0
p85 detailed route           11
p85 first ECO pass           35
p85 second ECO pass          33
===========================  =======

In the first pass 32 nets grew by more than 1,000 um of wire, none of them
with a changed pin (the pass routes again every net with a pin within 5 um
of a router marker); in the second 5, three of them on a resized driver.
The 135 slew misses of r35's sign-off are on such nets (wire8898/A 3.97 ns,
the scan enables of the datapath's clock gates on net9540, 4,503 um for
pins 1,598 um apart).

A probe (a session on the first pass's database, 3 threads) read the
incremental router's free capacity on met1 to met4: 598,902 tracks when
four nets' wires were destroyed after ``-start_incremental``, 599,968 when
they were destroyed before it. The router thus counts the wires of nets
that the pass has just ripped up as still there, so a net that the
repairs touched can be routed around its own old wire. How the router
chooses which nets to route again in the session (no net was routed again
in the probe, with or without a cell swap) was not found.

The ECO script therefore (commit a319322; the revision sets both, the base
neither):

- FCF_ECO_DETOUR_FACTOR: the nets that fcf_detours.py lists in the pass's
  source database are routed again within guides over the box of their
  pins (met1 to met4, grown to the gcell grid and by one gcell each way,
  and li1 at the pins);
- FCF_ECO_GUIDE_REACH_UM: a net routed again whose new guides reach more
  than 40 um beyond its old guides and its pins gets its old guides back,
  where those still hold every pin.

Clock feed of the output reorder
================================

The skid registers' clock comes from clkbuf_clk_feed_0 on the spine at x
1,066 um, whose net reaches the output reorder's five clock gates about
1,000 um east; in r35's p85 it carried 2,269 um of wire and 463 fF (the
base's r34: 1,380 um), and the gates' clock pins saw 1.42 ns of slew at
ss. With FCF_ECO_FEED_REPEAT_UM (800 um in the revision) a feed whose gates
all lie beyond that distance gets a clkbuf_16 at their centre. Of p85's 16
clk feeds only clk_feed_0 qualifies.

Third-pass trials on p85
========================

Each trial ran the third pass (variant eco_c, eco_c2, eco_c3) on p85's
second pass with sign-off's extraction of it, by ORFS's ``run`` target with
the settings named on the command line (the pass's commands as backend.mk
writes them), and then the antenna rounds and the final report as
backend.mk does.

======  =======================================  =======  ===================================  =======  ========
Trial   Settings                                 Threads  Router, iterations 0 to 14           End      Detoured
======  =======================================  =======  ===================================  =======  ========
c1      move sequence                            8        stopped on DRT-1231 at iteration 2   -        -
c2      c1 and the feed repeater (800 um)        6        10,031, 4,801, 4,191, 2,636, 1,905,  169      18
                                                          1,444, 1,248, 986, 773, 741, 428,
                                                          307, 268, 202, 169
c3      c2, detour factor 2.5, guide reach 40    8        11,061, 5,963, 5,370, 3,826, 2,874,  650      0
                                                          2,436, 2,071, 1,969, 1,848, 1,625,
                                                          1,078, 948, 848, 779, 650
======  =======================================  =======  ===================================  =======  ========

Detoured counts fcf_detours.py's nets (factor 2.5) in the pass's result
(p85's second pass: 33).

- Each pass resized 8 cells in its repair of slew and load, and in its
  repair of timing resized 3, cloned 3 (c1) or 5 (c2, c3), swapped one
  cell's pins and added 5 hold buffers; its antenna repair before the
  router found 362 (c1) or 365 violations and put in 775 or 778 diodes.
- c3 routed 32 of the 33 detoured nets again in box guides (one had been
  changed by the repair) and gave no net its old guides back: in this pass
  no net's new guides reached 40 um beyond its old ones and its pins. Its
  router started from more markers and ended with 650 against c2's 169,
  and left no detoured net.
- Timing of c2's pass result with the platform's extraction
  (flow/fcf_extract.tcl) and scan_en held at 0, at ss (a probe, not
  sign-off): worst setup +0.348 ns (u_band_power sums); the r35 worst path
  (to g_multiply[2].g_part[1].partial[6]) now arrives at 11.510 ns; the
  skid register u_output_reorder/skid_data[2][11] is clocked at 3.021 ns
  (r35's sign-off of the second pass: 3.61 ns), through the new repeater
  eco_clock_feed_0 (0.513 ns) and a gate delay of 0.33 ns instead of
  0.66 ns.
- c2's first antenna round found 46 nets over the ratio and 13 near their
  slew, capacitance or fanout limit, and its router stopped on a pin
  without access point (DRT-1231) in iteration 4. backend.mk then stopped
  the whole pass, since its antenna rounds had no retry; they have one now
  (commit cef11ee), and c2's round ran again with it until it was stopped
  to free threads for the rehearsal. c3's first round found 35 nets over
  the ratio and 2 near a limit.

Sign-off of trial c3
--------------------

c3's antenna rounds were stopped once the first had written its database
(the second found 18 nets over the ratio), and ``signoff run
signoff/fcf_bandpower.toml -j 8 -D results=<c3's results>`` ran on that
database, with r34's base for the frozen check (17 min). It is not a layout
to sign off.

    SIGNOFF FAIL fcf_bandpower (not signed off): 23 passed; failed: routing,
    antenna, drc, lvs, slack, clocks, record; open: goals; not applicable:
    rebuilt, levels, faults

=====  ============  ===========================  ===========================
Mode   Corner        c3 setup / hold (ns)         r35 p85 second pass
=====  ============  ===========================  ===========================
func   ss_100C_1v60  +0.091 / +0.070              -0.732 / +0.240
func   tt_025C_1v80  +2.807 / -0.030              +2.838 / +0.072
func   ff_n40C_1v95  +3.633 / -0.026              +3.653 / +0.043
shift  ss_100C_1v60  +0.320 / +0.070              +0.286 / +0.240
shift  tt_025C_1v80  +4.801 / -0.030              +4.784 / +0.072
shift  ff_n40C_1v95  +6.881 / -0.026              +6.871 / +0.043
=====  ============  ===========================  ===========================

(printed by scripts/signoff_table.py from the two reports)

- Setup at ss is met, and electrical passes (r35: 135 slew misses): the
  detoured nets were gone.
- Hold misses at tt and ff: 4 and 6 endpoints, worst -0.030 ns, from
  u_registers/power_threshold[16] to commit_threshold[16] (pclk). The
  pass's own hold repair (fast corner, margin 0.05 ns) ran before its
  router and the antenna round; what moved this path afterwards was not
  traced.
- clocks: port-register skew of clk at ss 0.752 ns (at most 0.5), skid
  registers at 3.716 ns against a mean of 2.964 ns. The repeater stood at
  the gates' centre, so that clk_feed_0 still carried 1,846 um of wire
  before it (367 fF and 2,381 ohm in sign-off's extraction at ss; the
  antenna round had given it a diode, eco_antenna_30, and so routed it
  again), and the repeater's stage
  took 1.173 ns. In c2, before any antenna round, the same net had 1,424
  um.
- routing, lvs, drc: 55 shorts and 4,084 faults at the edge of
  u_coef_ram1, where the router ran nets routed in box guides over the
  macro (net5029, net5104, net8581 among them): the box of such a net's
  pins spans the macro, so its long wire was the way round the macro and
  not only a detour of the ECO's global route. 18 nets broke an antenna
  rule.

Changes after c3 (commit 5189eda): the repeater stands halfway between the
feed's driver and its gates' centre, and the detoured nets are only
counted, not routed again in box guides.

Trial c4
========

The third pass on p85's second pass with the settings of commit 5189eda
(move sequence, repeater halfway, guides kept within 40 um, detours
counted, 24 router iterations; 8 threads), then the final report, GDS and
sign-off with no antenna round.

- The pass put the repeater eco_clock_feed_0 on clk_feed_0, routed again
  15 nets with markers and 80 near them, counted 33 detoured nets in its
  source (fcf_detours.py) and gave no net its old guides back.
- Router: 10,024, 4,791, 4,224, 2,511, 1,717, 1,239, 988, 804, 676, 631,
  381, 233, 144, 115 at iterations 0 to 13 (c2: 307 at the 11th, 268 at
  the 12th, 202 at the 13th, 169 at the 14th and last). From the 9th
  iteration on each took 7 to 11 min at 8 threads (CPU 150 to 170%). c4 was
  stopped in its 14th iteration at 14:10 to free threads, so it has no
  sign-off, and the clock skew with the repeater halfway is not measured.

Rehearsal of the revision's layout
==================================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 layout`` in a clean
clone of commit a319322 with an empty work folder, from 09:14; stopped at
12:33 in its first ECO pass, when commit 5189eda changed the ECO settings,
and continued from the same folder at 5189eda (the stages up to the final
one kept by their content stamps).

- Synthesis to global route took 31 min. The global route stage's figures
  equal trial p85's: setup +0.068 ns, hold +0.017 ns, latest clk arrival
  3.201 ns at ss.
- Detailed route (7 threads) took 2 h 14 min and ended at 456 markers, as
  p85's at 5 threads.
- First ECO pass at 5189eda: 4 macro outputs buffered, the feed repeater
  put on clk_feed_0, 272 nets with markers and 1,294 near them routed
  again, 11 detoured nets counted in the source, 9 nets given their old
  guides back (6 more beyond the reach whose old guides missed a pin).
  Router: 12,821, 6,334, 5,547, 3,874, 2,207, 1,500, 1,061, 865, 782, 665,
  418, 329, 290, 223, 195, 190 at iterations 0 to 15 (p85's first pass
  with the old settings: 175 at its last, the 14th). The pass stood at 161
  markers from its 19th iteration to its 24th, 7 of them at the turned
  output macros' edges, which the second pass's rewrite clears; it took
  1 h 15 min with its extraction (12:34 to 13:49).
- Timing of the first pass's result with sign-off's extraction of it (the
  second pass's parasitics, read in an own STA session with scan_en held
  at 0; a probe, not sign-off): worst setup -1.387 ns at ss, to
  u_engine/u_transform/g_multiply[1].g_part[1].partial[27]. fcf_detours.py
  counted 35 detoured nets, as in p85's first pass with the old settings,
  among them net5029 (3,447 um of wire for pins 485 um apart, guides
  reaching y 41 um and x 2,132 um). The new clock feed clk_feed_0 (driver
  to the repeater at x 1,596 um, y 722 um, pins 640 um apart) got 2,922 um
  of wire, with guides down to y 48 um; the repeater's stage took 1.40 to
  1.55 ns, and the clock of u_output_reorder/skid_data[2][11] arrived at
  4.018 ns on the capture side of a setup path (c3's sign-off: 3.716 ns). The kept guides
  thus did not stop the detours: the nets whose pins the pass had moved
  (the feed, resized drivers) have old guides that miss a pin.
- The second pass began at 13:50; the rehearsal was stopped at 13:58 to
  free threads, after the finding below.

Plain global route after the incremental one
============================================

A probe on p85's second pass (3 threads, about 1.5 min): with the
incremental route started, the wires of four detoured nets destroyed and
the incremental route ended (as a pass does), their guides stayed as they
were; a plain ``global_route -allow_congestion`` then routed exactly those
four nets (the router's log: routed nets 4) and left every net with wires
alone:

==============================  ================================  ================================
Net                             Guides before (x0 y0 x1 y1, um)   After the plain route
==============================  ================================  ================================
u_engine/u_transform/net8898    1,256 41 2,132 1,118              1,256 476 1,691 1,035
net5029                         531 587 1,622 1,628               1,242 490 1,628 1,083
net4659                         14 1,090 1,622 1,615              552 1,118 1,601 1,594
u_engine/u_transform/net6047    1,270 41 2,132 1,111              1,270 469 1,656 1,118
==============================  ================================  ================================

The same route with the wires destroyed before the incremental start gave
the same guides. The revision's passes and antenna rounds now run that
plain route after the incremental one (FCF_ECO_GLOBAL_REROUTE, commit
below). Trial c5 (c4's settings with it, 8 threads) began at 13:58 on
p85's second pass. Its first start stood more than five minutes in the
plain route, which was timing-driven: the router estimated every net's
parasitics for its slack (seen in a stack trace of the session), with
1,000 warnings of missing routes to pins of nets that have wires. The
plain route therefore runs with no critical nets, and c5 started again at
14:10. In that run the plain route ended within seconds, after which 188
of the 702 nets to route again got their pre-pass guides back (the plain
route's reached more than 40 um beyond them) and 20 more had new guides
beyond the reach whose old guides missed a pin. c5's router stood at
8,254, 2,827, 2,289, 1,226 and 843 markers at iterations 0 to 4 (c4, the
same pass without the plain route: 10,024, 4,791, 4,224, 2,511 and 1,717),
and had not ended when this record was written.

Not tested, and left open
=========================

- The hold misses of c3 (u_registers, pclk, -0.030 ns at tt) were not
  traced; no pass repairs hold after the antenna rounds.
- The guides kept by FCF_ECO_GUIDE_REACH_UM were counted (9 nets in the
  rehearsal's first pass, none in c3 and c4), and their effect on the
  router and on the nets' wire was not separated from the other changes.
- The clk port-register skew with the repeater halfway is not measured (c4
  and the rehearsal had not reached sign-off).
- How the incremental global router picks the nets that it routes again in
  an ECO session was not found (the probe's cell swaps and wire removals
  routed none).
- The rehearsal's first pass stood at 161 markers for its last six
  iterations; whether the 24 iterations serve the second and third passes
  better than 14 is not known yet.
- The base was not rebuilt with this run's scripts.
- No pass with the plain global route has reached its end: whether it
  removes the detours, and what it does to the router's markers, is open.
