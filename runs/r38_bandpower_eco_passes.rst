===============================================================================
r38 band-power revision: ECO passes without the markers' neighbours
===============================================================================

Run r37 left the rehearsal of the revision's layout (clean clone in the
cache folder, 7 threads) before its first ECO pass at commit 5ffe04e, whose
first attempt had fallen slowly (470 markers at the fourteenth iteration).
This run ran that pass again beside two variants of it, took the variant
that routes again only the nets with markers and those of changed cells,
and ran the second and third passes, the antenna rounds, the views and
sign-off on it.

First pass: three trials on the same source
===========================================

All three ran the first pass of the rehearsal's folder (source: its
detailed route, 456 markers; parasitics from sign-off's extraction of it)
at 7 threads, two at a time (t1 from 20:11, t2 from 20:22, t3 from 20:48
on t1's threads):

- t1: commit 5ffe04e as it stands (``make REVISION=bandpower layout`` in
  the clone): every net with a pin within 5 um of a marker is routed again.
- t2: the same script with ``FCF_ECO_RIPUP_UM=0``: only the nets with
  markers and those of changed cells are routed again.
- t3: as t2, and without the plain global route after the incremental one
  (``FCF_ECO_GLOBAL_REROUTE=0``).

=====  ==============  ===========================  ===========================================
Trial  Nets routed     Guides given back (not       Router, from iteration 0
       again           routed again, stretched)
=====  ==============  ===========================  ===========================================
t1     1,793           186 (56, 24)                 13,646, 7,344, 6,408, 5,135, 4,347, 3,723,
                                                    3,301; stopped at 20:47
t2     499             145 (73, 18)                 8,804, 3,704, 3,036, 2,336, 2,091, 1,912,
                                                    1,823, 1,751, 1,569, 1,330, 883, 573, 331,
                                                    325, 310, 272, 261, 277, 242, 175, 172,
                                                    172, 162, 162, 162 (end, 22:16)
t3     499             21 (13, 4), one left far     10,222, 5,816, 5,108, 3,865, 3,340, 3,020,
                                                    2,851, 2,628, 2,213, 1,831, 1,056, 620,
                                                    475; stopped at 22:25
=====  ==============  ===========================  ===========================================

t1 repeated the sequence of r37's first attempt at 5ffe04e exactly and was
stopped once t2 stood lower at every iteration. t3 was stopped once t2 had
ended, since it stood above t2 at every iteration.

t2's result: 162 markers (88 metal spacing, 66 non-sufficient metal, 8
shorts), most along the output macros' edges (x 1,600 to 1,700 um and 2,000
to 2,100 um); fcf_detours.py counts 12 detoured nets (its source 11), the
longest net8504 with 2,562 um of wire for pins 420 um apart.

A sign-off probe of t2's result (``--only
slack,clocks,electrical,routing,antenna,corners``, 7 threads):

- slack and corners passed: setup +0.033 ns and hold +0.007 ns, the worst
  over every mode and corner;
- clocks: clk port-register skew 0.636 ns at ss (at most 0.5 ns),
  u_output_reorder/skid_data[2][11] at 3.598 ns against a mean of
  2.961 ns; passed at tt (0.373 ns) and ff (0.241 ns);
- electrical: 24 pins over the slew limit at ss (worst 2.002 ns, u_engine/
  u_crossbar/captured[64]/SCD) and 2 over the capacitance limit;
- routing: 7 markers, 2 of them shorts of VDD to met1 wires of
  u_engine/u_transform at x 1,065 to 1,070 um, y 1,150 to 1,161 um;
- antenna: 204 nets (the third pass repairs them).

The skid registers' clock path at ss (min analysis): the spine's buffer
clkbuf_clk_feed_0 drives clk_feed_0, 1,594 um of wire (327 fF, slew 0.81 ns
at the far end) up the channel west of u_coef_ram1, along its north side
and down to the first pass's repeater eco_clock_feed_0 at (1,611, 898) um;
that repeater drives 703 um to the five gates. The feed's route in the
source already ran north around u_coef_ram1 (2,277 um of wire); the
repeater stands on it, but past its halfway point.

Changes
=======

- Commit 074dfb9: the first two passes' stamps no longer hash the antenna
  rounds' scripts.
- Commit 8fa89b9: the revision's passes route again only the nets with
  markers and those of changed cells (t2), and the second and third passes
  repair hold to 0.1 ns.
- Commit c8b5460: the third pass puts a repeater halfway along a clock feed
  whose wire from driver to its one load is longer than 1,000 um
  (fcf_feed_split.py). On t2's result it picked clk_feed_0 (1,594.4 um)
  and the point (1,099.6, 1,165.7) um; on a database without wires it
  stopped with an error (clk_feed_5 has no wire).

The rehearsal took t2's result as its first pass: its results, reports and
logs were copied to the pass's folder, the final report and GDS of that
variant were made as the pass's make recipe makes them, and the pass's
stamp was written by hand with the hash of the inputs at commit 8fa89b9.
Commits 8fa89b9 and c8b5460 change nothing that the first pass runs (their
settings are read only in the second and third passes; the first pass's
repeater code moved into a procedure unchanged). A release run from a clean
checkout runs the pass itself.

Second and third passes
=======================

``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 layout`` from 22:29.

Second pass (22:29 to 22:57, with sign-off's extraction of the first):
34 nets with markers after the edge rewrite, 286 cells changed (10
resized for slew and load, 3 cloned, 18 hold buffers), 420 nets routed
again, 48 given back their guides. Router: 2,974, 814, 686, 302, 208, 177,
104, 104, 94, 84, 84, 7, 6, 6, 5, 5, 5, 10, 9, ... 9 (24 iterations).
fcf_detours.py: 13 detoured nets.

Third pass on that second pass (from 23:00, commit c8b5460): clk_feed_0
split by eco_clock_feed_1 halfway along its wire, antennas repaired before
the router, 815 cells changed, 388 nets routed again, 142 given back their
guides. Router: 5,520, 1,100, 890, 449, 319, 255, 231, 201, 200, 198, 139,
102, 61, 51, 43, 43, 42, 109, 107, 106, 103, 103, 103 at iterations 0 to
22; iteration 17 took 33 min, and iterations 22 and 23 over 10 and 20 min,
on one thread (a single worker), the others 1 to 5 min. It was stopped at
01:41 in its last iteration, before its antenna rounds, since its source
is no longer the rehearsal's second pass (below); its result was not
written, so the split's effect on the skew was not measured.

Sign-off of the second pass
===========================

``signoff run signoff/fcf_bandpower.toml -j 7 -D results=<second pass>``
(00:14 to 00:36, beside the third pass; a probe, not a layout to sign off):

    SIGNOFF FAIL fcf_bandpower (not signed off): 23 passed; failed:
    routing, antenna, drc, lvs, clocks, electrical, record; open: goals;
    not applicable: rebuilt, levels, faults

=====  ============  ==================
Mode   Corner        Setup / hold (ns)
=====  ============  ==================
func   ss_100C_1v60  +0.126 / +0.337
func   tt_025C_1v80  +2.863 / +0.141
func   ff_n40C_1v95  +3.671 / +0.084
shift  ss_100C_1v60  +0.269 / +0.337
shift  tt_025C_1v80  +4.775 / +0.141
shift  ff_n40C_1v95  +6.867 / +0.084
=====  ============  ==================

Mean clock arrival at the registers: clk 2.960, 1.634 and 1.064 ns, pclk
2.222, 1.231 and 0.807 ns at ss, tt and ff (tables printed by
scripts/signoff_table.py from the report).

- frozen, equiv, rtl, bench, gatesim, coverage, mutants, crossings, power,
  ir and the rest passed (power 144.12 mW, an estimate).
- routing: 3 markers: a VDD short to u_engine/u_transform/_05019_ on met1
  at (1,069.27, 1,150.56) um, and a cut short and a met4 minimum area of
  out1_p1_rdata[4] at u_out_ram1's edge (2,101.74, 545.70) um. lvs finds
  the same short; the kit's deck the same minimum area (m4.4a).
- clocks: clk port-register skew 0.637 ns at ss (skid registers at
  3.597 ns, mean 2.960 ns); tt and ff pass.
- electrical: 20 pins over the slew limit at ss, worst hold9701/A 5.662 ns,
  and u_engine/u_transform/y_real[0][8] at 693.5 fF against 194.1 fF. The
  second pass put its hold buffer hold9701 on that net 96.5 um from the
  net's old guides, beyond the guide check's reach of 40 um, so the net kept
  the global routes' guides around u_bank0 and u_bank1 (x 545 to 1,615 um,
  y 931 to 1,615 um) and got 4,000 um of wire for pins 333 um apart
  (fcf_detours.py: 13 detoured nets after the second pass, this one new).
- antenna: 211 nets, which the third pass and its rounds repair.
- record: no row for fcf_bandpower in runs/signoff.csv yet.

Second pass with a guide bridge (trial t4)
==========================================

The same second pass on the same source (first pass t2, sign-off's
extraction of it, the markers of its edge check), with a copy of
fcf_eco.tcl in which a pin beyond the guide check's reach but within
FCF_ECO_GUIDE_BRIDGE_UM (150 um) of its net's old guides is bridged to the
nearest one: that guide stretched over the pin, and the same box one
routing layer over (00:23 to 00:58, 7 threads, beside the third pass).

- 286 cells changed, 420 nets routed again, 49 given back their guides (18
  stretched, 12 not routed again), 1 pin bridged, none left with far
  guides.
- Router: 2,927, 785, 671, 254, 132, 84, 62, 62, 6, 6, 6, 6, 6, 6, 11, 10,
  10, 10, 9, 9, 9, 9 (end 9; the second pass without the bridge: 9).
- fcf_detours.py: 12 detoured nets, y_real[0][8] not among them (without
  the bridge 13); the other 12 are the first pass's.

Commit efee6a5 sets the bridge for the revision's passes. The first pass
(t2) had no pin beyond the reach, so the bridge changes nothing there. The
rehearsal took t4's result as its second pass in the same way as t2's for
the first (copied, final report and GDS made as the pass's recipe makes
them, both stamps written with the hashes of the inputs at efee6a5, and
checked against the hashes that make computes). The third pass above ran
on the second pass without the bridge, so make runs it again.

Not done, and left open
=======================

- The third pass on t4's result, the antenna rounds, the views and the
  revision's sign-off: not run in this session.
- Whether the long-feed split brings the clk port-register skew under
  0.5 ns: not measured.
- A sign-off probe of t4's result (slack, clocks, electrical, routing,
  antenna, corners): setup +0.124 ns, hold +0.084 ns; capacitance passed,
  16 pins over the slew limit at ss (worst u_out_ram1 din0[7], 1.592 ns
  against 1.5 ns; the antenna rounds repair such nets); clk port-register
  skew 0.637 ns; 208 antenna nets; 3 router markers.
- The VDD short has stood at the same spot since the first pass, with
  another net each time (u_engine/u_transform/_05019_, then net5591 at
  (1,063.93, 1,161.44) um): where the met4 VDD strap at x 1,063.2 to
  1,064.8 um meets the met1 rail at y 1,161.2 um, among densely placed
  cells of u_engine/u_transform. Its cause was not traced. The met4
  minimum area of out1_p1_rdata[4] at u_out_ram1's edge has also stood
  since the first pass.
- The 12 detoured nets come from the detailed route stage (11 there).
- The base was not built again at these commits; their changes to
  fcf_eco.tcl lie behind revision settings.
- Each of the router's long single-worker iterations (up to 33 min) was not
  traced.
