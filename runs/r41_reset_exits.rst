===============================================================================
r41 reset exits mended, and both revisions laid out again
===============================================================================

Two defects at the exits from reset were found in the RTL of both
revisions after their layouts (r34, r40). This run mended them, added a
test of each to the bench, brought the interface, specification and
integration notes in line, and started new layouts of both revisions on
the mended RTL. Times are UTC on 2026-12-27 and 2026-12-28.

The defects and the mend
========================

1. With both resets asserted and presetn released after rst_n, the input
   port accepted a block and the engine ran it while STATUS still showed
   CLK_RESET. The take of the committed set after rst_n was allowed outside
   a block boundary only while no block had started
   (``take = commit_valid & ~commit_ack & (blk_start | (need_set &
   ~started))``), so the request that pclk raised on leaving reset waited
   for the next block, and STATUS stayed 0x05 without further input.
2. An APB access while the register side was in reset, and one whose
   setup cycle was sampled in reset, completed with OKAY and had no effect:
   the reset value of the response was ``pready`` 1 and ``pslverr`` 0.

Commit 0c9e53c holds s_axis_tready low after rst_n until clk_ready, which
the take sets, so no block starts before the take, and the take no longer
needs the started flag. The response's reset value of pslverr is 1, so
each such access ends with an error. The revision's RTL patch was
regenerated on the mended base with the same edits and no other change.

Bench
=====

Commit 22c3ee2 adds reset_presetn_last (after reset_both, seed 11) and
reset_apb_access (after reset_apb, seed 7), selected with +also because
sign-off allows twelve bench runs. On the RTL before the mend they fail in
both revisions:

::

    BENCH FAIL 730161.105 ns: 128 stream transfers were accepted while presetn was asserted, the first at 719727.401 ns
    BENCH FAIL 733714.109 ns: STATUS still 00000005 3553 ns after presetn release with no further input, limit 3513 ns
    BENCH FAIL test reset_both seed 11: 8 errors
    BENCH FAIL 740200.433 ns: trial 0: write of COEF_INDEX while presetn is asserted ended with OKAY
    BENCH FAIL 741040.433 ns: trial 1: STATUS read set up in the first pclk cycle after presetn release ended with OKAY and returned 00000000, expected 00000001
    BENCH FAIL test reset_apb seed 7: 12 errors

On the mended RTL both benches pass (12 runs each). Sign-off's function
groups on the mended RTL (``--only lock,design,bench,coverage,mutants -j
2``) passed with the figures below, equal to r34's and r40's, and the same
survivors (base 15, 24, 25, 91, 96; revision 26, 27, 91, 98).

==========================  ===============  ===============
Figure                      Base             Revision
==========================  ===============  ===============
block_cycles, latency       1,475, 547       1,475, 547
lines, branches             99.53%, 99.13%   99.59%, 99.23%
mutants, control mutants    90.0%, 90.0%     93.3%, 90.0%
==========================  ===============  ===============

Documents
=========

Interface 3.1, 4.2, 4.4, 6.1 to 6.4 and integration section 2 state the
mended exits, and twelve other points a reader of the ports had to guess
are closed (interface 3.2, 3.3, 4.1, 4.3, 5.3, section 7, specification
6.2). The figures were measured on the mended RTL with a throwaway
simulation harness, which is not kept: s_axis_tready rises at the seventh
clk edge after rst_n alone (the take at the sixth); with presetn released
last, the pclk side leaves reset at the second pclk edge, raises the
request at the third, and s_axis_tready rises at the fifth clk edge after
that (129 to 176 ns after the release); 776 samples are accepted with
m_axis_tready low from reset; the latency is 547 cycles edge to edge.
Several figures first proposed for these points did not match the RTL,
and the documents carry the simulated ones.

The third pass's path for net9316 (r40) is removed from the revision's
settings (commit 5f5a3f4), since that name belongs to the old netlist;
r40's layout is that of commit 6de29d1.

Layouts
=======

The work folder of the earlier release run was not on this machine at
the start of this run, so a clean clone of commit 0c9e53c in the cache
folder ran ``make REVISION=base FLOW_CORES=8 SIGNOFF_CORES=8 layout`` and
``make REVISION=bandpower FLOW_CORES=7 SIGNOFF_CORES=7 layout`` side by
side from 22:53. It was pulled to ee6cb59 before any ECO pass began (the
changes after 0c9e53c there are bench, documents and the third pass's
settings).

Base, stages to the final report: synthesis to global route 10 min,
detailed route 1 h 25 min (23:03 to 00:29, beside the revision's), router
markers 49,502, 35,370, 32,656, 10,515, 4,710, 2,952, 2,087, 1,691, 1,301,
1,058, 600, 337, 327, 269 and 253 at iterations 0 to 14 (r32: 154 at the
end). The flow's timing at ss: setup +0.108 ns after the clock tree,
-0.482 ns on one endpoint after global route, -0.855 ns (TNS -1.154 ns)
at the final report; hold at ff +0.054 to +0.055 ns.

First ECO pass (00:30 to 01:28): sign-off's extraction of its source gave
-1.408 ns (TNS -4.438 ns) at ss. The pass buffered net278 of the crossbar
(u_engine/u_crossbar/_3319_ to wire6443, 473 um of wire) with wire9030, a
buf_1, and routed the new net9029, for pins about 370 um apart, with 2,519
um of wire north around u_bank1 (up to y 1,590 um). Sign-off's extraction
of the pass's result then gave -6.494 ns (TNS -160.4 ns) at ss:

::

    1    0.507    9.290    6.705   15.909 ^ wire9030/X (sky130_fd_sc_hd__buf_1)
                                             net9029 (net)
                                    -5.857   slack (VIOLATED)

(the flow's own report, u_engine/result_control[6] to
u_engine/u_crossbar/launch[113]). The router ended the pass at 218
markers, and a fresh check found 110. The base's passes had never run
with the revision's guards against detours, and r34's base passes left no
detoured net (the revision's detour report, run r35). Commit ae9a637 gives the base the same guards
(flow/config_eco.mk: guide reach 40 um, bridge 150 um, the plain global
reroute and the detour report). A second clone at commit e57f00f, with the
base's stages to the final report copied from the first (their stamps
match), ran the base's first pass with them from 01:41. Its detour report
counted 21 detoured nets in the detailed route, and the pass gave 141 nets
back their guides, but it cut the next crossbar net, net275 (501 um of
wire), with the buf_1 wire9029, and the new net9028 got 2,405 um of wire
around u_bank1 in the same way (the flow's report: -4.204 ns at ss,
0.402 pF). The guide check can only hold a net to old guides, and a net
that a repair creates has none. Commit 5f09b20 gives the nets on either
side of every buffer that a pass's repairs insert the old guides of the
net it was cut into (FCF_ECO_GUIDE_INHERIT, base and revision); a dry run
of that code on the pass's result found the source nets of 17 new
buffers' nets, net9028 among them.

The second clone, pulled to 5f09b20, ran the base's first pass again from
02:37 to 03:36: 17 nets of new buffers took their source net's guides and
144 nets were given back their guides. Router markers 9,346, 2,743, 2,180,
1,039, 832, 598, 512, 482, 463, 456, 320, 290, 287, 277 and 277 at
iterations 0 to 14; a fresh check found 172. The worst path no longer
crosses a detour:

==================================  ==============  ==============  ==============
First pass                          no guards       guards          guards, inherit
==================================  ==============  ==============  ==============
flow's report, setup at ss (ns)     -5.857          -4.204          +0.144
sign-off extraction, setup at ss    -6.494          not run         -0.218
sign-off extraction, TNS at ss      -160.4          not run         -0.218
flow's report, hold at ff (ns)      +0.058          +0.053          +0.053
router markers at the end           218             218             277
==================================  ==============  ==============  ==============

The second pass (04:34 to 05:25 on 2026-12-28, 8 threads) gave 5 nets of
new buffers their source net's guides, changed 20 cells and routed 771
nets again. Router markers 5,867, 1,489, 1,420, 853, 600, 575, 504, 427,
426, 273, 209, 209, 125, 77 and 76 at iterations 0 to 14, one worker of
iteration 14 taking 18 minutes alone. The flow's report gave +0.251 ns at
ss and hold +0.045 ns at ff, and sign-off's extraction of the result, as
the third pass read it, +0.053 ns and +0.045 ns.

The third pass (05:25 to 08:28) changed 823 cells, most of them the
antenna repair ahead of its router, and routed 502 nets again; its router
ended at 210 markers after iteration 14. Its six antenna rounds (07:15 to
08:26) found 30, 7, 0, 1, 1 and 0 nets over the antenna ratio and 15, 21,
10, 13, 8 and 5 nets over 94% of a slew, capacitance or fanout limit, and
split 16, 21, 10, 13, 9 and 5 nets by a buffer. The router ended the last
round with no marker. The flow's report: -0.072 ns (TNS -0.180 ns) at ss,
hold +0.060 ns at ff.

Sign-off of that layout (``make REVISION=base signoff-revision``, 8
threads) failed. Its checks of slack, electrical and clocks failed, and
the run was stopped during its DRC check when the fix below began, so the
drc, record, levels, goals and faults checks and the own checks did not
run. Every other check passed (lock, design, size, structure, equiv,
antenna, grid, placement, crossings, parasitics, corners, bench,
exceptions, constrained, sdc, macros, coverage, routing, power, ir,
gatesim, rtl, mutants, lvs):

::

    fail setup/func/ss_100C_1v60: -0.46988 ns (at least 0), ... 6 of 10220 endpoints miss, by 1.513 ns in all
    fail slew/func/ss_100C_1v60: 128 pins over; worst u_engine/u_transform/_41645_/A 2.477 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco_split_72/X 473.2 fF (at most 353.4)
    fail slew/func/tt_025C_1v80: 156.97 ps (at most 150), u_engine/g_bank[2].u_address_map/read_copy[4]$_DFF_PN0_/CLK; 14 of 4506 pins over

The antenna rounds had split nets in chains. eco_split_net_44 (2.09 times
its limit) was split by eco_split_52, whose net (2.57 times) was split by
eco_split_63, whose net (1.24 times) was split by eco_split_72, each new
buffer driving all the loads of the net before. The worst setup path runs
through four split buffers in a row (eco_split_34, 37, 59 and 65, the last
driving 397 fF). The base's passes now use the plain global reroute
(commit ae9a637), which the antenna rounds use too, and unlike the
revision the base's rounds did not check their guides
(FCF_ECO_ANTENNA_GUIDES). Commit adb1c9c sets that for the base's third
pass (flow/config_eco_c.mk, which only the third pass hashes), and the
third pass was started again from the second pass's stamped result at
08:44. Up to its first antenna round it repeated the earlier run exactly
(router 6,765, 1,349, 971 ... 210 markers). With the guide check, the
first round gave 21 nets back their guides of before its global route,
and its router stood at 132 markers after 10 iterations at 11:14; the
later rounds, views and sign-off could not end before the work stopped.
Whether the check mends the slew at the clock pins at tt was not checked. Run
r44 ran that pass again to its end, with its views and sign-off.

Without the guards, the first clone's second pass repaired the detoured
path by resizing: the flow's report after it gave -0.101 ns at ss on one
endpoint and hold +0.055 ns at ff; its third pass followed.

Band-power revision: synthesis to global route 15 min. After global route
the flow's timing at ss was -1.144 ns (TNS -24.7 ns), against +0.076 ns in
r32: the repair before the antenna rounds began at -2.614 ns at 44
endpoints in u_engine/u_transform (scaled_real[2][20] and its neighbours)
and ended at +0.052 ns, and the rounds (1,908, 548, 243, 119 and 62 diodes)
left -1.144 ns. Detailed routing from 23:08: 70,547, 55,672, 51,504,
23,225, 12,959, 9,298, 7,583, 6,097, 4,716, 4,063, 2,327, 1,269, 1,077
969 and 878 markers at iterations 0 to 14 (r32: 1,869 at iteration 9,
361 at the end), iterations 9 to 14 taking 22 to 42 min each; the stage
ended at 03:49 (4 h 41 min at 7 threads, beside the base's runs). The
flow's final report gave -1.392 ns (TNS -40.9 ns) at ss and hold -0.031
ns (TNS -0.056 ns) at ff. The revision's first ECO pass, which now runs
with the guide inheritance above, was routing when this record was
written: sign-off's extraction of its source gave -1.697 ns (TNS -64.2 ns)
at ss and hold +0.021 ns at ff, the detour report counted 31 detoured nets,
21 nets of new buffers took their source net's guides (the code's first
run in the revision), 118 cells changed and 214 nets were given back their
guides. That pass was stopped with every run at about 04:15. Run again
from 04:34, its router stood at 15,690, 4,513, 3,592, 2,987,
2,631 and 2,411 markers at iterations 0, 3, 5, 7, 8 and 9, iteration 9
taking 26 minutes; it was stopped in iteration 10 at 06:43, since it could
not end within the time left (run r42 tried to mend the cause at
placement). Started once more at 07:37 on the same stamps, it was stopped
at 08:13 in its first router iterations for the same reason.

CI
==

``.ci/run`` on a clean clone with an empty HOME and FLOW_CORES=4, beside
the layouts: passed at commit b70a412 (17 min 4 s), at 3afc02e (19 min
33 s) and at adb1c9c (19 min 29 s, beside the base's third pass).

Not done in this run
====================

Neither new layout has passed sign-off. The base's layout failed it on
setup, slew, capacitance and clock slew at tt, and its third pass with the
antenna rounds' guide check was running when this record was written. The
revision's three ECO passes remain. The first clone's base passes without
the guards ran on for comparison and did not finish either. Left alone: why
the revision's global route and detailed route came out so much worse
than r32's on a netlist that differs only in the reset exits (the repair
at global route began at -2.614 ns in the transform, r32 +0.076 ns at the
stage's end).
