===============================================================================
r14 and r15 long-net buffers, pin access at the output macros, and sign-off
===============================================================================

These runs rebuilt the frozen netlist from synthesis with four changes, each
from a finding of r13:

- After the stock repair at placement, a second repair_design buffers every
  net at 400 um of wire, and every repair keeps 20% of the slew and
  capacitance limits back (commit 65c2929). In r13, 1,412 nets spanned more
  than 400 um and carried 7,125 of the 8,148 antenna diodes, up to 55 on one
  net, and those diodes were 220 of the 275 slew misses at ss.
- Each scan_in and scan_out port gets its own buf_2 when the chains are
  stitched (commit b97425d); nine scan ports met a flop directly in r13.
- The turned output macros move down by the offset of their met4 edge stubs
  from the met3 tracks, 0.05 um and 0.09 um (commit 84f34bc).
- After detailed routing, the ECO rewrites the router's access to those stubs
  (fcf_pin_access.py, commit a903aab).

r14 had the first two changes only. It was stopped in detailed routing at
iteration 9 (670 markers) once r15, which has all four, was placed; its
placement and global route figures are below.

Pin-access trials
=================

The trials rerouted the 246 nets of the output macros on the r13 database at
2 to 5 threads, with ten or twelve router iterations, and counted the
router's markers at the end. Iteration counts are those reached.

===========================================  ===========  =============
Trial                                        Iterations   Markers
===========================================  ===========  =============
no change (run in r12)                       12           184
via in pin on met3 and met4                  6, stopped   197 (207)
met4 blockage 2 um outside both edges, with  4, stopped   411
via in pin
met4 blockage alone                          0, stopped   859 at iter. 0
macros moved onto the met3 tracks            10           157
moved, and a met4 track 0.35 um inside the   10           188
west edge
moved, and met3 blockage at the edges        6, stopped   156
met3 blockage alone                          6, stopped   188
moved onto the tracks, then the rewrite      -            0 (checker)
===========================================  ===========  =============

The number in brackets is the unchanged run at the same iteration. The
markers left with the macros on the tracks showed why no router setting
helps. On the west edge the router runs an upright met4 wire along the edge
line (a met4 track) and ends it at the stub centre, so the wire overlaps the
stub by 0.15 um ("NS Metal"). On the east edge it reaches the stub by a met4
tail 0.24 um inside the macro from the neighbouring track, within 0.3 um of
the met4 obstructions beside the stub, or by a via whose met3 landing lies
0.19 um from the macro's met3 ring bar (0.62 to 0.76 um inside the edge).
A via3 landing fits a stub only 0.15 um inside the edge, rotated.

The rewrite (specification section 9.4) changed 126 nets of that trial. The
router's checker then found no marker within 5 um of either edge of either
macro, and ``signoff run signoff/fcf.toml --only routing`` on that database
passed all 7 items (no marker, open or short on the whole die).

r14 and r15
===========

===========================================  ============  ============
Figure (flow's own)                          r14           r15
===========================================  ============  ============
buffers of the 400 um repair                 990 on 876    1,054 on 931
                                             nets          nets
antenna diodes at global route               3,214         2,891
antenna nets after global-route repair       1             0
setup at ss after global route               +0.108 ns     +0.105 ns
hold at ff after global route                +0.037 ns     +0.053 ns
router markers at iteration 14               -             263 (152 at
                                                           the macro
                                                           edges)
antenna nets after detailed route            -             140
===========================================  ============  ============

r15 ran synthesis to global route at 4 threads (synthesis 42 s, floorplan
14 s, placement 3 min 29 s, tree 53 s, global route 6 min 26 s), detailed
routing to iteration 14 at 14 threads in 59 min 47 s, and the final report
and GDS of the base in 1 min 30 s.

The ECO (make eco, 14 threads) stopped at its first routing iteration:

    [ERROR DRT-1231] Pin u_registers/commit_edge_hi\[27\]$_DFF_PN1_/SCE does not have access point

The ECO had not touched that net (net7328, a leaf of scan_en). A second
detailed_route in the same session started from the first one's partial
state, with 7,097 markers at iteration 0 against 4,087 in r13's ECO, and was
stopped at iteration 6 (3,033). The ECO now lists such a net and stops, and
make runs it again with that net's wires destroyed (commit a5c4c12). The
second attempt routed normally and ended at 227 markers at iteration 14.
The rewrite then changed 127 of the 214 edge-pin nets. The ECO's own
drt::check_drc still reported 151 markers at the edges, because in that
session it reads the router's data of its last run; a fresh session on the
written database found 5. The ECO script had been edited while it ran, and
its session stopped on the edited file after it had written 6_1_fill.odb;
the final report and GDS of the ECO variant were then run by hand
(do-6_report do-gds). That edit only added a loop that the run did not
reach.

Sign-off of r15
===============

``signoff run signoff/fcf.toml -j 12 -D base=... -D results=...`` on the
ECO's database, 16 minutes::

    SIGNOFF FAIL fcf (not signed off): 22 passed; failed: lvs, clocks, record;
    open: routing, antenna, drc, slack, electrical

=====================================  =======================  =========================
Figure (sign-off)                      r13                      r15
=====================================  =======================  =========================
setup at ss, func                      -0.024 ns, 1 end         -0.525 ns, 4 ends
                                                                (result_control to
                                                                crossbar launch)
hold at ff                             +0.032 ns                +0.058 ns
slew misses at ss                      275 pins                 11 pins
capacitance misses at ss, tt, ff       28, 15, 2                6, 2, 0
port buffers                           9 ports without          pass
clock-pin slew at tt                   127 ps                   151.5 ps, 1 pin
router markers                         174                      78
markers at the output macros' edges    174                      5
kit's DRC                              m4.1 144, m4.2 15        m4.2 1, m4.4a 1, m1.2 11,
                                                                ct.2 1
LVS                                    clean                    6 shorts
antenna nets                           176                      138
cell area                              386,805 um2              391,010 um2
power, IR drop                         141 mW, 0.057%           142 mW, 0.057%
=====================================  =======================  =========================

The output macros' edges went from 174 markers and 159 of the kit's m4.1 and
m4.2 misses to 5 markers and 2 deck misses. The rest of the routing misses,
the m1.2 and ct.2 misses and the LVS shorts lie where the ECO's router had
not converged: met1 shorts in the transform and the coefficient store beside
u_coef_ram0, 111 of the base's 263 markers having been away from the edges.
The slew and capacitance misses are wire buffers that the ECO's repair
added (buf_1, such as wire8614 with 156 fF at 2.84 ns) on the crossbar paths
from result_control, and those paths are also the setup misses. The project's own checks on this layout: clock insertion pass
(clk at ss min 2.371, mean 2.671, max 3.333 ns; tt max 1.899; ff max 1.297),
scan shift pass, four-state netlist run pass, macro reset pass, base
utilization 27.5% (fail, target 41 to 46%).

A second ECO pass on this database (run r16) routes again the nets of the
138 markers that a fresh router check found on the whole die, and repairs
with sign-off's parasitics of r15.

r16 second ECO pass
===================

r16 ran fcf_eco.tcl again (variant eco_b, 10 threads) on r15's ECO result,
with sign-off's parasitics of r15 and with the nets of the 138 markers that
a fresh router check found on r15's whole die. Its first attempt stopped on
the names of r15's clock split buffers, which were taken; its second on a
clock split of r15's own split buffers, and was stopped by hand; the script
now skips both (commit e6daf9a). The third attempt::

    fcf figures: eco_before   slow  setup_wns   -0.525 setup_tns     -0.708
    fcf eco: 0 clock buffers added
    fcf eco: 70 nets with router markers to route again
    fcf eco: 35 cells changed, 168 nets to route again
    fcf eco: 3 router markers at the turned macros' edges (4 edges checked)

repair_design removed the setup misses, and repair_timing left +0.082 ns at
ss in the flow. The router fell from 1,740 markers at iteration 0 to 27 at
iteration 14 (the ECO 25 min, final report and GDS 1 min 33 s).

``signoff run signoff/fcf.toml -j 12`` on it::

    SIGNOFF FAIL fcf (not signed off): 21 passed; failed: lvs, parasitics,
    slack, clocks, record; open: routing, antenna, drc, electrical

slack failed only on its pending row (nothing fails under it), and record on
the figures of r13 in runs/signoff.csv, which was then written again from
this run's report.json.

=====================================  ==========================  ==========================
Figure (sign-off)                      r15                         r16
=====================================  ==========================  ==========================
setup at ss, func                      -0.525 ns, 4 ends           +0.035 ns
hold at ff                             +0.058 ns                   +0.058 ns
slew misses at ss                      11 pins                     1 pin (1.509 ns)
capacitance misses at ss, tt, ff       6, 2, 0                     1, 1, 0 (u_bank3 dout1[5])
clock-pin slew at tt                   151.5 ps, 1 pin             151.5 ps, 1 pin
router markers                         78                          24
opens                                  none                        4
kit's DRC                              m4.2 1, m4.4a 1, m1.2 11,   m1.2 8, m2.2 1, m4.2 1
                                       ct.2 1
LVS                                    6 shorts                    6 shorts, 4 opens
antenna nets                           138                         139
cell area                              391,010 um2                 391,101 um2
power, IR drop                         142 mW, 0.057%              142 mW, 0.057%
=====================================  ==========================  ==========================

The four opens are dout1 nets of the output macros (out0_p1_rdata[9], [30],
[31] and out1_p1_rdata[6]), which the second pass's rewrite changed again
although the first had already rewritten them. The script now leaves a pin
that has its rotated via or met4 jog (commit 818013c): on r15's database it
finds all 127 rewritten nets and changes none. r16 was not run again with
it, so the opens stand, and the setup pass does not cover those four nets'
paths, whose parasitics are partial. The remaining shorts and the m1.2 and
m2.2 misses lie in u_coef_store at its corner beside u_coef_ram0 (x 505 to
570 um, y 618 to 632 um), where neither pass's router converged, and one
VSS short is in the transform. The project's own checks on r16: clock
insertion pass (clk at ss max 3.333 ns), scan shift pass, four-state netlist
run pass, macro reset pass; base utilization 27.5% (fail). The floorplan
check failed on the scan chains until it followed chain nets through every
buffer (commit after r16); it then passed.
