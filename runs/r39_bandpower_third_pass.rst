===============================================================================
r39 band-power revision: the third ECO pass's markers and the VDD short
===============================================================================

Run r38 left the rehearsal of the revision's layout (clean clone in the
cache folder, 7 threads) with its first pass (trial t2) and second pass
(trial t4) in place and their stamps written by hand. This run ran the
third pass on them, stopped it when its router stalled, found why the pass
routes the output macros' edge pins again and what boxes in the one short
that every pass has left, changed the pass, and ran it again. It also
built the base's ECO passes again at the new commits.

Base at commit a4e21c7
======================

``make FLOW_CORES=8 SIGNOFF_CORES=8 layout`` in the rehearsal's clone
(commit a4e21c7; the base there last built at 5ffe04e, r37), 03:40 to
05:13: the stages up to the final report kept, the three ECO passes and
the views built again (their stamps hash backend.mk, which 074dfb9
changed). The first, second and third passes' databases (6_final.odb) are
byte for byte those built at 5ffe04e (md5 18e08b5e..., 72e6b706...,
bd7345d6...). The GDS files have other checksums but the same sizes; they
are streamed from equal databases, and the bytes that differ were not
traced (a GDS header holds the date it was written).

Third pass at commit a4e21c7
============================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 layout`` in the
clone from 02:17: sign-off's extraction of the second pass, then the third
pass (source: the second pass, t4). The long-feed split picked clk_feed_0
(1,594.4 um of wire from clkbuf_clk_feed_0 to eco_clock_feed_0) and put
eco_clock_feed_1 halfway along it; the antenna repair before the router
and the repairs of slew, load and hold changed 795 cells, and 386 nets
were routed again (6 of them for the second pass's router markers).

Router, markers and elapsed minutes from iteration 0: 5,466 (2), 1,178
(1), 863 (1), 429 (2), 306 (1), 218 (2), 192 (2), 176 (1), 176 (5), 142
(9), 65 (2), 50, 50, 41 (7), 41, 41, 41 (7), 107 (1), 107 (53). The 53
minutes of iteration 18 ran on one thread; a backtrace of that thread
(gdb, attached once) stood in drt::FlexDRWorker::routeNet, in the maze
search. The pass was stopped at 04:30 in iteration 19, since its count had
not fallen for six iterations and the rest of the pass would not have
ended within the session.

A trial beside it (c_r5, the same pass with every net that has a pin
within 5 um of a marker routed again: 36 more nets) went 6,570, 1,626,
1,327, 967, 775, 636, 502, 447, 398, 394 (13 min), 152, 135, 114 (21
min), 105 (21 min), and was stopped with it.

Why the third pass routes the edge pins again
=============================================

The second pass's router report, which the third pass read for the nets
to route again, held 9 markers: one short of VDD and
u_engine/u_transform/net5591 on met1, and 8 met4 spacing markers between
nets of the output macros' read data and u_out_ram0 and u_out_ram1 along
their east edges (x 2,100 um). That report is written before the edge pin
access rewrite (fcf_pin_access.py), which clears such accesses; the second
pass reads instead a fresh check of the whole die on its source's written
database (flow/backend.mk), and a sign-off probe of the second pass (r38,
t4) found 3 markers, none of those 8. The third pass therefore sent the
router back to accesses that it cannot make clean and that the rewrite
then replaces.

The cut short and met4 minimum area of out1_p1_rdata[4]
=======================================================

In the second pass's database the net has two via3 (M3M4_PR) on one spot,
(2,101.74, 545.70) um, with no met4 wire, beside the rewritten access (a
rotated via3 on the stub and met3 to it). The rewrite's branch for a met4
tail inside the macro removes the tail and its join, and puts a via3 at
the join's outer end so that the outer wire drops to met3; where the
router had come up from met3 at that very point only for the join, its own
via3 was left there too. A two-net DEF made for the purpose (one net as
above, one whose met4 goes on from the outer end) gave, with the old
script, two M3M4_PR at the outer end of the first net, as in the database;
with the change (commit 6462c08) none there, and the second net as before.

The VDD short
=============

Shapes of u_engine/u_transform/net5591 in the second pass's database: met2
at x 1,064.67 um up to y 1,161.0, then met1 west to x 1,063.925 and up
across the VDD rail (y 1,161.2 to 1,161.68) to y 1,162.29, and on to pin A2
of _34192_ (o22ai_1, MX, at (1,063.52, 1,161.44)). The power grid's via
stack under the met4 strap at x 1,063.18 to 1,064.78 has met2 from x
1,063.21 to 1,064.75 over the rail, which the met2 track at x 1,064.67
would touch. The next tracks east, x 1,065.13, 1,065.59 and 1,066.05,
hold met2 of clk_tap_delay_5 (y 1,159.89 to 1,165.08), net5593 and
net5641. A pass that routes only the marked net again keeps those wires in
place, so the router's best path crosses the rail on met1.

Changes
=======

- Commit 6462c08: the revision's third pass takes its markers from a fresh
  check of the whole die on the second pass's result, as the second pass
  does (ECO_C_FRESH_MARKERS in flow/config_bandpower_backend.mk, which
  the Makefile includes for the revision and hashes into its ECO stamps;
  the base keeps the router's report); the third pass routes again the
  nets with a pin within 5 um of a marker; the pin access rewrite drops
  the router's via3 of a removed join instead of putting a second one
  there.
- Commit 8b33852: that reach applies around shorts only
  (FCF_ECO_RIPUP_TYPES = Short). The fresh check of the rehearsal's second
  pass found 58 markers: 49 li1 spacing and 6 li1 non-sufficient metal
  markers, each naming one net only, which sign-off's router check did not
  report on the same database (r38, t4: 3 markers), the short, and the
  out1_p1_rdata[4] pair. Around all 58 the pass would have routed 750 more
  nets (1,160 in all); around the short, 36.

The rehearsal's folder was moved to a clone at 8b33852 (the same build
folders), where the first and second passes' stamps were written by hand
with the hashes that make computes there (their inputs changed in these
commits; their databases are r38's).

Third pass at commit 8b33852
============================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 layout`` in that
clone from 04:47: sign-off's extraction of the second pass, the fresh check
(58 markers), then the pass: the same feed split and repairs (795 cells
changed), 30 nets with markers and 36 within 5 um of the short routed
again, 446 nets in all, 161 given back their guides.

Router, markers and elapsed minutes from iteration 0: 6,863 (2), 1,673
(2), 1,482 (1), 960 (3), 758 (3), 694 (2), 668 (2), 643 (2), 466 (5), 374
(13), 224 (12), 134 (7), 87 (19), 81, 81, 81, 36 (9), 103, 100 (5), 99,
99, 99 (4), 99, 99; ended 06:22. All 99 markers of its report lie at the
output macros' edges (49 met4 spacing on the east edges, 44 non-sufficient
metal on the west, 6 rechecks); after the pin access rewrite (80 edge-pin
nets rewritten, one of them by the new branch) the edge check found none.
fcf_detours.py counted 12 detoured nets in its source, as before.

In all three third passes that reached it (r38's, and the two above),
iteration 17 raised the count, from 42, 41 and 36 to 109, 107 and 103, and
the later iterations did not bring it back; in the first pass (r38, t2)
the count still fell after iteration 17 (261 to 162), and in the second
(t4) it rose at iteration 14 from 6 to 11 and ended at 9.

Antenna rounds (one session each, 14 router iterations): round 1 found 26
nets over the antenna ratio and 5 over 94% of a slew, load or fanout limit
(it stopped once on DRT-1231 and ran again), round 2 7 and 3, round 3 3
and 1, round 4 none, which ended the rounds. The views were written by
07:10 (GDS, LEF, netlists, Liberty, SPEF and SDC at each corner, one corner
a session).

Sign-off of the rehearsal's layout
==================================

``signoff run signoff/fcf_bandpower.toml -j 8 --record`` in the clone,
07:21 to 07:40:

    SIGNOFF FAIL fcf_bandpower (not signed off): 26 passed; failed: slack,
    clocks, electrical; open: goals; not applicable: rebuilt, levels,
    faults, record

=====  ============  ==================
Mode   Corner        Setup / hold (ns)
=====  ============  ==================
func   ss_100C_1v60  +0.110 / +0.019
func   tt_025C_1v80  +2.850 / -0.090
func   ff_n40C_1v95  +3.663 / -0.077
shift  ss_100C_1v60  +0.284 / +0.019
shift  tt_025C_1v80  +4.787 / -0.090
shift  ff_n40C_1v95  +6.872 / -0.077
=====  ============  ==================

Mean clock arrival at the registers: clk 2.992, 1.652 and 1.076 ns, pclk
2.217, 1.228 and 0.805 ns at ss, tt and ff (scripts/signoff_table.py).

- routing, lvs, drc and antenna passed: no router marker, no short, no
  deck fault and no antenna net. The VDD short of every earlier pass and
  the cut short and met4 minimum area of out1_p1_rdata[4] are gone.
- frozen, equiv, rtl, bench, gatesim, coverage, mutants, crossings,
  corners, power (144.17 mW, an estimate), ir and the rest passed; cell
  area 457,090 um2, wire 2,742 mm.
- slack: hold -0.090 ns at tt (4 endpoints) and -0.077 ns at ff (17), in
  both modes, u_output_reorder/p1_en[0] to m_axis_tdata[13] (scan data
  pin): the output reorder's clock arrives later than before (below).
- clocks: clk port-register skew 1.075 ns at ss (at most 0.5; 200 of the
  477 port registers over, u_output_reorder/skid_data[2][11] at 4.067 ns
  against a mean of 2.992) and 0.621 ns at tt.
- electrical: 3 pins over the slew limit at ss, worst u_out_ram1 din0[7]
  at 1.797 ns and u_registers/_2188_/A at 1.548 ns (at most 1.5).
- record: the figures were written to the clone's runs/signoff.csv and not
  compared; that row is not taken into the repository, since this layout
  fails and the third pass changes again.

The skid registers' clock at ss (min analysis on sign-off's database and
extraction, launch side): clkbuf_clk_feed_0 (0.588 ns) drives 0.169 pF to
the split's repeater eco_clock_feed_1 (0.465 ns), which drives 0.294 pF
(wire 0.264 ns, slew 0.684 ns at the far end) to the first pass's repeater
eco_clock_feed_0 (0.575 ns, output at 2.761 ns) and a diode that the
antenna repair put on its input. The two halves carry 0.463 pF against
the 0.327 pF of the unsplit feed in r38, since the router gave the new
nets more wire, and the split adds a stage: the skid registers' clock now
stands at 4.067 ns against 3.597 ns in r38's probe of the second pass. The
split made the skew worse.

Where the feed runs (wire shapes of the routed databases summed, vias
left out): in the revision, clk_feed_0 now has 803 um from
clkbuf_clk_feed_0 at (1,066, 607) um north to eco_clock_feed_1 at (1,097,
1,178), and eco_clock_feed_1's new net has 1,674 um to eco_clock_feed_0
at (1,611, 898) with its wire up to y 1,591 um, north of u_bank1; the
guide check gives back guides only to nets that had them, so this net kept
the global route's. In the base's final database clk_feed_0 drives the
output reorder's gates directly with 1,385 um of wire within y 529 to 820
um, along the channel south of u_coef_ram1.

Own checks of the rehearsal's layout
====================================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 own-checks``
(07:41 to 07:45): scan shift through every chain passed (8 chains), the
four-state run on the netlist passed, the floorplan and macro reset
checks passed; clock insertion failed at ss (clk at most 4.266 ns,
u_output_reorder/skid_data[2][11], against 3.5 ns; mean 2.987 ns) and
passed at tt (2.384 ns) and ff (1.559 ns); utilization 31.3% of the free
core against the target of 44 to 46% (a pending item).

Base at commit 8b33852
======================

In the same clone the base's ECO passes and views ran again at 8 threads
(05:14 to 06:37; fcf_pin_access.py and backend.mk changed). The three
passes' databases are again byte for byte those of 5ffe04e; the new branch
of the pin access rewrite did not act in the base. Sign-off
(``make FLOW_CORES=8 SIGNOFF_CORES=8 signoff-revision``): SIGNOFF OPEN,
29 passed, only the die area goal open, the record check passed on r34's
row; own checks: scan shift, four-state run, insertion delay, floorplan
and macro reset passed, utilization failed (27.6% against 41 to 46%, a
pending item).

CI on a clean clone of 8b33852 (empty HOME, FLOW_CORES=4, beside the
revision's antenna rounds and views): passed in 17 min 43 s.

Not done, and left open
=======================

- The clk port-register skew: the long-feed split is to be taken out of
  the third pass; the feed's detour north around u_coef_ram1 (1,594 um of
  wire for a driver and repeater 836 um apart in x and y) is its cause and
  is not yet mended.
- The hold misses at the output reorder and the 3 slew pins.
- Iteration 17 of the third pass's router raised the markers in all three
  runs; the end iteration was not changed, since the markers after it lie
  at the edges that the rewrite clears.
- A release run from a clean checkout: not started.
