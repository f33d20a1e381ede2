===============================================================================
r37 band-power revision: ECO guides from the source, and the base at 73e9675
===============================================================================

Run r36 left the rehearsal of the revision's layout (a clean clone of commit
a319322, 7 threads) after its detailed route, with the ECO passes changed
to route their ripped-up nets by a plain global route after the incremental
one (commit 36984d7). This run continued that rehearsal at commit 73e9675,
found why its passes still detoured nets, changed where the passes read the
guides that they give back (commits 01c6ccc and 5ffe04e), and started the passes again.
It also rebuilt the base's ECO passes at 73e9675 and signed them off.

Base at commit 73e9675
======================

The base's ECO scripts changed after r34 (commits a319322 to 73e9675) with
every new option off in the base. A clean clone of 73e9675 took r34's work
folder (stages up to the final one, which those commits do not touch, kept
by their content stamps) and ran ``make REVISION=base signoff-revision
FLOW_CORES=8 SIGNOFF_CORES=8``: the three ECO passes and four antenna rounds
ran again (14:55 to 15:54; the first pass's router once stopped on a pin
without access point and ran again), then the views, sign-off and own
checks.

    SIGNOFF OPEN fcf (not signed off): 29 passed; open: goals; not
    applicable: frozen, rebuilt, levels, faults

``record`` passed: every figure equals r34's (setup +0.26695 ns, hold
+0.049814 ns, 43,907 cells, power 141.85 mW). Own checks: every one passed
but utilization (27.6%, pending), as in r34.

First ECO pass with the plain global route
==========================================

The rehearsal's make resumed at the first ECO pass (15:00, commit 73e9675).
The pass buffered 4 macro outputs, put the feed repeater on clk_feed_0,
routed again 272 nets with markers and 1,294 near them, and gave 120 nets
their guides of before the global route (22 more with far guides whose old
guides missed a pin). Its router fell faster than with the settings of
5189eda and ended where that one did:

=================  =========================================  =====
Settings           Router, iterations 0, 1, 2, 5, 10, 12      End
=================  =========================================  =====
5189eda (r36)      12,821, 6,334, 5,547, 1,500, 418, 290      161
73e9675            13,019, 4,689, 4,119, 1,127, 355, 201      162
=================  =========================================  =====

fcf_detours.py then counted 52 detoured nets in the result (11 in the
source), among them u_engine/u_transform/net8898 with 3,980 um of wire for
pins 421 um apart, net5029 with 3,910 um and the new feed clk_feed_0 with
4,614 um between the spine's buffer at x 1,071 um and the repeater at x
1,596 um. Their guides reached the die's north edge (y 1,628 um) and x 510
um. The second pass (58 markers in its source after the pin access
rewrite, 17 at its end) left 71 detoured nets, and the rehearsal was
stopped in its third pass.

Why the guides were not given back
==================================

A probe (2 threads, on the pass's source, with the 2,990 nets whose wires
the pass changed ripped up, and no repair) read the guides of the 52 nets
at each step:

=====================================  ===============================  ==================
Step                                   Nets with guides reaching more   Mean reach (um)
                                       than 200 um beyond their pins
=====================================  ===============================  ==================
source                                 19                               150
after the incremental route            19                               150
after the plain route                  41                               410
the same, met1 and met2 reserve 0      27                               269
after the guide check of 73e9675       21                               174
=====================================  ===============================  ==================

There the pass's guide check gave net8898 and net5029 their source guides
back; in the pass itself they kept far guides. Commit 01c6ccc read the old
guides from the source before the repairs (on the guess that the repairs'
incremental route had rewritten them) and let a pin within 40 um of an old
guide stretch that guide over it. Its first pass (16:28 to 17:24) printed
that no net to route again had guides unlike the source's when the check
ran, gave 141 nets their guides back (21 stretched, 1 left with far guides
for a missed pin), ended at 164 markers, and left 50 detoured nets, the same
nets with the same guides. The guess was wrong.

A copy of the pass's script, stopped after the guide check (trial t1, the
pass's settings, 2 threads), printed the state of those nets before the
global routes: net8898, net5029, net9017, net8422 and net5010 were not
among the 1,793 nets routed again and still had their wires and source
guides; after the routes they had the far guides (net8898: 186 guides over
x 510 to 1,621 um and y 579 to 1,628 um). The global routes thus gave new
guides to nets that kept their wires, among them nets whose cells the
repairs had touched, and the router then followed those guides (net8898
ended with 3,975 um of wire). 258 nets without wires were not among the
nets routed again either (SRAM data nets and APB inputs).

Sign-off's checks of timing, clocks, wires and antennas on 01c6ccc's first
pass (``--only slack,clocks,electrical,routing,antenna,corners``, 8
threads; a probe, not a layout to sign off):

- setup -2.613 ns at ss, to u_engine/u_transform/g_multiply[1].g_part[1].
  partial[60] (70 endpoints);
- hold -0.860 ns at ss and -0.384 ns at ff, u_output_reorder/p0_we[0] to
  credits[2] (the skid registers' clock late behind the detoured feed);
- clk port-register skew 1.635 ns at ss (u_output_reorder/skid_data[2][11]
  at 4.693 ns against a mean of 3.058 ns);
- 281 pins over the slew limit at ss (wire8436/A 6.026 ns), 37 over the
  capacitance limit;
- 229 antenna nets and 2 shorts.

Commit 5ffe04e checks every net whose guides changed, routed again or
not, against its source guides, and puts the far-feed repeater at the
centre of the feed's old guide nearest to halfway, with its new net taking
the feed's guides.

Second start of the passes
==========================

The rehearsal's make started again at 5ffe04e (17:39). Its first pass put
the feed repeater on the feed's old route and gave 186 nets their source
guides back, 24 of them stretched over a pin and 56 of them nets that the
pass did not route again; one net kept far guides for a missed pin. The
router now fell more slowly, since the nets given back their guides lie in
the crowded channels that the global routes had led them out of:

=================  ==============================================================
Commit             Router, iterations 0 to 10
=================  ==============================================================
01c6ccc            13,494, 4,977, 4,288, 2,888, 1,926, 1,248, 911, 744, 541, 406, 202
5ffe04e            15,164, 7,344, 6,408, 5,135, 4,347, 3,723, 3,301, 2,773, 2,421,
                   2,182, 1,160
=================  ==============================================================

Iterations 11 to 14 gave 876, 710, 579 and 470 markers (19:55). Each
iteration from the sixth on took 5 to 15 min at 7 threads, beside the
base's build at 8. The pass had not ended when this record was written and
was stopped with the session, so its detours, timing and final markers are
not known.

Base from an empty folder at 5ffe04e
====================================

The base was built in the rehearsal's clone from its empty work folder
beside the revision's passes (``make REVISION=base FLOW_CORES=8 layout``,
16:28 to 18:18): synthesis 1 min, placement 4 min, clock tree 1.5 min,
global route 4.5 min, detailed route 35 min, ECO passes and antenna rounds
to 18:16, then the views. The clone was moved from 01c6ccc to 5ffe04e while
the base's first ECO pass ran (its hash is taken when the stage starts), so
``make REVISION=base FLOW_CORES=8 SIGNOFF_CORES=8 signoff-revision`` at
18:25 found the first pass's stamp stale and ran the three passes and four
antenna rounds again (to 19:20), then the views, sign-off (to 19:36) and
own checks (to 19:38).

    SIGNOFF OPEN fcf (not signed off): 29 passed; open: goals; not
    applicable: frozen, rebuilt, levels, faults

``record`` passed, so the base built from an empty folder at 5ffe04e has
every figure of r34 (setup +0.26695 ns, hold +0.049814 ns, 43,907 cells,
141.85 mW). Own checks: all passed but utilization (27.6%, pending), so the
make stopped with an error at own-checks, as in r32 and r34.

Not tested, and left open
=========================

- Whether giving the detoured nets their source guides back removes the
  detours, the timing and slew misses and the clock skew that followed
  them, and what it costs in router markers: the first pass of 5ffe04e had
  not ended.
- The antenna rounds (fcf_eco_antenna.tcl) run the plain global route
  without the guide check; their effect on detours is not measured.
- The hold misses of r36's trial c3 (u_registers, pclk) were not traced
  further; no pass repairs hold after the antenna rounds.
- Why the global routes move the guides of nets that keep their wires was
  not traced in the router's source; the check only undoes it.
- A change to any ECO script makes every ECO stage of both revisions run
  again, since each stage's stamp hashes all of them.
