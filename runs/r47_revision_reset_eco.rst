===============================================================================
r47 revision: the reset-exit mend as a netlist ECO on the routed database
===============================================================================

Commit 4f7015e builds the band-power revision's layout from its RTL before
the reset-exit mend and puts the mend into the final stage's routed
database by a netlist ECO (variant eco_reset) ahead of the three ECO
passes. The machine had been replaced and its cache folder was empty, so
no database of r40 was kept. This run built the revision from an empty
work folder in a clean clone of commit 4f7015e in the cache folder:
``make REVISION=bandpower FLOW_CORES=14 SIGNOFF_CORES=14 layout`` from
06:27 UTC on 2027-01-01, alone on the machine apart from a CI run on one
core (06:35 to 07:01) and, from 10:21, the base's stages at a lower
priority (below).

Stages to the final report
==========================

Synthesis of the RTL before the mend to the end of global route took 9 min
(06:27 to 06:36), detailed route 1 h 53 min (06:36 to 08:29) and the final
report 2 min. The router's markers by iteration equal those of r36 to r40
at 7 threads at every iteration, so its result does not depend on the
thread count here:

==========  ==============================================================
Iterations  Markers
==========  ==============================================================
0 to 4      67,034; 51,121; 47,929; 20,280; 10,059
5 to 9      6,733; 4,335; 3,330; 2,739; 2,186
10 to 14    1,148; 762; 646; 511; 456
==========  ==============================================================

The reset-exit ECO
==================

The pass (flow/fcf_eco_reset_exits.tcl) ran from 08:31 on the final
database and made each edit that it checks for:

::

  reset ECO: scan input of u_coef_store/access_pipe\[0\]$_SDFF_PN0_ moved to u_coef_store/access_pipe\[1\]
  reset ECO: u_coef_store/_0930_ is now sky130_fd_sc_hd__nand2b_2 (blk_start | need_set)
  reset ECO: started removed with 2 cells of its logic
  reset ECO: u_input_writer/_1474_/B moves from net5461 to clk_ready_clk
  reset ECO: u_registers/pslverr$_DFF_PN0_ is now u_registers/pslverr$_DFF_PN1_ (sky130_fd_sc_hd__sdfstp_1)
  reset ECO: 2 cells new or moved, 15 nets to route again

Its router, on the whole die with end iteration 14 as in the final stage,
took 54 min. It routed the 15 nets and went on with the final stage's
markers:

==========  ==============================================================
Iterations  Markers
==========  ==============================================================
0 to 4      1,462; 657; 588; 491; 471
5 to 9      449; 440; 431; 428; 408
10 to 14    408; 407; 377; 351; 347
==========  ==============================================================

check_antennas then counted 196 nets over the ratio, which the third
pass's antenna rounds repair. The stage ended at 09:29. The flow's report
of its result against that of the final stage (the flow's extraction):

=====================  ===============  ===============
Figure                 Final stage      Netlist ECO
=====================  ===============  ===============
Setup at ss, WNS       -0.122 ns        -0.148 ns
Setup at ss, TNS       -2.092 ns        -2.438 ns
Hold at ff, WNS        -0.052 ns        -0.052 ns
clk latency at ss      2.528 to 3.345   2.528 to 3.344
=====================  ===============  ===============

The synthesis of the mended RTL for sign-off's equivalence check (make
bandpower-mended-synth) ran next, in about a minute.

First ECO pass
==============

Sign-off's extraction of the netlist ECO's result passed (3 of 3 items,
71 s) and gave the pass setup -0.394 ns at ss (TNS -17.573 ns) and hold
+0.002 ns at ff before its repairs. The pass added five clock buffers and
one clock feed repeater (clk_feed_0), buffered four macro outputs over
their load limit, resized 40 cells and inserted 9 buffers and 20 hold
buffers; 97 cells changed and 463 nets were routed again, 229 of them for
router markers, and 143 nets were given back their guides. Its router
(end iteration 24) stood at:

==========  ==============================================================
Iterations  Markers
==========  ==============================================================
0 to 4      9,547; 3,711; 3,151; 2,243; 1,854
5 to 9      1,683; 1,565; 1,413; 1,231; 1,186
10 to 14    753; 470; 431; 310; 276
15 to 19    238; 225; 249; 201; 196
20 to 24    192; 192; 191; 191; 185
==========  ==============================================================

This follows the first pass of r38 (trial t2, on the same final stage
without the ECO: 8,804; 3,704; 3,036; 2,336; 2,091; 1,912; 1,823; 1,751;
1,569; 1,330; 883 and 162 at its end). Iterations 0 to 6 took 20 min in
all, iterations 7 to 10 about 12 min each and iterations 11 to 22 (ended
10:43 to 11:45) 2 to 7 min each, most of it on one worker with the other
threads idle.

The markers of the netlist ECO's result
=======================================

Of the 347 markers that the netlist ECO's router left (151 shorts, 130
metal spacing, 65 non-sufficient metal, 1 cut spacing), 182 lie in one patch of
u_transform's cells of about 150 x 90 um (x 1,047 to 1,194 um, y 1,074 to
1,166 um), 157 of them on met1, among 94 nets, clk_feed_2 one of them with
17. The rest lie along the output macros' edges (x 1,400 to 2,200 um).
The long single-worker iterations of the first pass are most likely
spent on that patch; this was not traced in the router's worker logs.

The frozen reference
====================

Sign-off's frozen check of the revision compares its outline, pins and
pin order with the base's final database (variable frozen in the
revision's sign-off configuration since commit ded4d52). The cache folder
no longer held that database, so from 10:21 the base's stages ran in a
second clone of ded4d52 at 8 threads, at nice 10, on the cores that the
revision's router left idle. Its detailed route equals r41's marker for
marker (49,502 at iteration 0, 253 at iteration 14), and its final stage
was stamped at 11:48; its first ECO pass was running when the session's
runs were stopped, so the base's final database, which the frozen check
reads, was not rebuilt.

The pins are placed in the floorplan stage (flow/fcf_pins.tcl) and the
later pin placement step finds no pin to place (PPL-0002, 0 I/O). A probe
that lists every pin box and the die area (not committed) found them equal
in the base's floorplan database, the revision's floorplan database and
the revision's placed database.

What was not done
=================

The first pass ended at 12:12 with 185 router markers, 3 of them at the
turned macros' edges after the pin access rewrite, and the flow's report
of its result gave setup +0.134 ns at ss and hold -0.026 ns at ff (clk
latency at ss up to 3.409 ns). The second pass had started (sign-off's
extraction of the first pass's result: -0.109 ns at ss before repair; 141
cells changed, 323 nets to route again, clk_feed_7 along its path) when
the runs were stopped at 12:18 to land, so nothing of it is stamped. The
second and third ECO passes, the antenna rounds, the
views, a whole sign-off run and the own checks did not run on this layout,
so it is not signed off and r40 (commit 6de29d1, without the mend) stays
the revision's last finished layout. The whole chain from an empty folder
to the first pass's end took about six hours at 14 threads here, longer
than a session leaves for the passes that follow, so the layout can only
finish across sessions from the stage stamps in the cache folder.
