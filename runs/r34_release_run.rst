===============================================================================
r34 release run of both revisions, and two trials on the revision's ECO
===============================================================================

Run r34 is ``make signoff FLOW_CORES=8 BANDPOWER_CORES=7`` from a clean
clone of commit 586a39f, with an empty HOME and an empty work folder, started
at 20:08:48 UTC. It is meant as release 1.0. This record was written while
its band-power revision was still in its ECO passes (third pass, router
iteration 11 at 803 markers, at 02:47 UTC), so the revision's final layout, views and
sign-off are not in it. Times are the logs' modification times and the
flow's own elapsed figures.

Base
====

The base's layout took 1 h 37 min at 8 threads (20:08:48 to 21:46:00, views
included). Its final database is the same file as run r32's (equal MD5 of
eco_c/6_final.odb, and of base/5_2_route.odb), so every layout figure of run
r32 holds. Detailed routing took 32 min 35 s and ended at 0 markers after
the ECO passes as in r32.

``make signoff`` starts the sign-off of each revision only once both layouts
are built, since the revision's frozen check reads the base's final
database. To have the base's figures before that, sign-off ran on the
release folder's base with ``signoff run signoff/fcf.toml -j 8 --out
build/signoff_early/fcf`` (23:42 to 23:53, 11 min 14 s). Verdict: SIGNOFF
OPEN, every check passed or not applicable except goals, whose only open
item is the die area (pending). The table below is printed by
scripts/signoff_table.py from that run's report.

=====  ============  ========================
Mode   Corner        Setup / hold (ns)
=====  ============  ========================
func   ss_100C_1v60  +0.267 / +0.349
func   tt_025C_1v80  +2.958 / +0.119
func   ff_n40C_1v95  +3.841 / +0.050
shift  ss_100C_1v60  +1.086 / +0.349
shift  tt_025C_1v80  +5.126 / +0.119
shift  ff_n40C_1v95  +7.003 / +0.050
=====  ============  ========================

Mean clock arrival at the registers (sign-off): clk 2.700, 1.486 and
0.975 ns, pclk 2.062, 1.155 and 0.767 ns at ss, tt and ff.

Band-power revision
===================

Placement, clock tree and global route gave the same figures as the layout
of run r33 in the working folder (the same clock-tree database; at global
route no overflow, 445 cells resized and 284 buffers in 219 nets by the
35% repair, setup +0.085 ns at ss and hold +0.059 ns at ff, and 1,808,
576, 307, 205 and 132 diodes in five antenna rounds, with 7 nets still over
the ratio). The stage ended at 20:19:32.

Detailed routing took 2 h 2 min 46 s at 7 threads (20:19:32 to 22:22:19,
CPU 396%), against r32's 2 h 13 min. Its router counted 69,819, 52,721,
49,075, 21,413, 11,256, 6,797, 4,825, 3,896, 2,942, 2,337, 1,539, 994, 842,
684 and 571 markers at iterations 0 to 14 (r32: 361 at the end).

First ECO pass (22:22 to 00:18, 1 h 56 min with sign-off's extraction of
its source). Before it, sign-off's extraction gave setup -0.199 ns (TNS
-2.830 ns) at ss and hold +0.015 ns at ff. Its repair found 72 slew, 4
capacitance and 3 fanout misses at the 20% margin, resized 60 cells and
inserted 7 buffers, then repaired 27 setup endpoints (2 cells resized, 4
cloned) and inserted 17 hold buffers; legalization moved cells by up to
43.6 um (823.5 um in all). With 2 macro outputs buffered, 92 cells changed.
It routed again 272 nets with markers, 1,289 nets with a pin within 5 um of
one of the 571 markers, and 1,805 nets in all, against 1,616 in r32 with 222
cells changed. Its router began at 23,310 markers (r32: 48,179; the base:
3,137) and counted 23,310, 14,024, 11,324, 9,180, 7,427, 5,997, 4,896,
3,993, 3,327, 2,931, 1,555, 935, 634, 575 and 512. A fresh check of the
whole die found 408.

Second ECO pass (from 00:19). Sign-off's extraction of the first pass's
result gave setup -0.081 ns (TNS -0.529 ns) at ss and hold -0.029 ns at ff
on one endpoint. The pass changed 11 cells and routed again 170 nets with
markers and 1,336 with a pin within 5 um of one of the 408, 1,540 in all.
Its router began at 14,213 and counted 14,213, 8,478, 7,159, 5,918, 5,098,
4,153, 3,173, 2,388, 2,018, 1,798, 926, 692, 545, 497 and 397 at iterations
0 to 14.

Third ECO pass (from about 01:27). Its antenna repair came first and put in
757 diodes, so that 762 cells changed; it routed again 120 nets with markers
and 547 with a pin within 5 um of one of the second pass's 397, 1,041 in
all, after a first attempt stopped on a pin without access point (net5509).
Its router counted 15,007, 8,143, 7,025, 5,995, 4,901, 4,413, 2,939, 2,656,
2,384, 2,060, 1,108 and 803 at iterations 0 to 11.

Where the second pass's 397 markers stand (its router's report: 253
shorts, 142 metal spacing, 2 non-sufficient metal overlaps; 299 on met1 and
89 on met2): 347 lie in the south inner channel between x = 550 and 1,050 um
and y = 400 and 600 um, just above u_bank2, and 281 of those in two columns
20 um wide (x = 660 to 680 and 860 to 880 um), 276 of them at y = 461 to
522 um. At x = 860 to 880 um (157 markers) they
join nets of the unit (u_band_power/_4369_, _4377_, _4356_ and others) with
cfg_threshold[28] to [31] and power_result_pclk[98], that is, the unit's
threshold compare and result copy; at x = 660 to 680 um (124) they join
commit_edge_hi_clk[21], coefficient store and engine nets. Only 41 lie at
the north-west corner of u_coef_ram1, where r32 had 64.

Standard-cell area in that strip (x = 600 to 920 um, y = 460 to 530 um;
cells binned by their centres, fill, taps and decap left out, by the
hot-spot script of run r33): 66% in the revision's placed database, 77%
after its second ECO pass, and 57% in the base's final layout. In the
column at x = 840 to 900 um it is 71% placed and 84% after the second pass.
Between placement and the second pass the cell area there grew from
14,750 to 17,288 um2: clock buffers 1,003 um2 (the clock tree), other
buffers 320, antenna diodes 390 and inverters 95 (3,028 diodes over the die
in five rounds at global route). Scan flip-flops take about 9,000 um2 of the
strip in both, so it holds mostly registers.

Trials on the revision's ECO
============================

Both trials ran on copies of the release folder's revision with 8 threads,
beside the release, and neither is a layout to sign off.

Trial t2: the second pass with a rip-up reach of 0 (FCF_ECO_RIPUP_UM=0), on
the first pass's result and the same extraction. It changed the same 11
cells and routed again 204 nets. Its router began at 4,986 and counted
4,986, 2,843, 2,463, 2,106, 1,947, 1,757, 1,486, 1,176, 1,086, 1,004, 550,
390, 359, 311 and 279 markers at iterations 0 to 14, in 44 min (00:28 to
01:12). Against the release's second pass, which routes again the 5 um
neighbourhood, it began at a third of the markers and ended lower, but it
still left 279 of the 408.

Trial t3: a further pass with a reach of 0 on trial t2's result, with
sign-off's extraction of that result (``signoff run ... --only
parasitics``, passed) and t2's router report. It changed 3 cells and routed
again 111 nets (102 with markers). Its router began at 2,556 markers and
counted 2,556, 1,479, 1,327, 1,207, 1,069, 1,060, 986, 972, 969 and 969 at
iterations 0 to 9, still above the 279 that it started from, and then 443,
264, 145, 143 and 139 at iterations 10 to 14, in 40 min (01:27 to 02:07).
Before it, sign-off's extraction of t2's result gave setup +0.015 ns at ss
and hold +0.052 ns at ff (the pass's own report on that extraction; before
t2, -0.081 ns and -0.029 ns).

Trial t4, a third pass with a reach of 0 on t3's result in the same way
(02:09 to 02:45): sign-off's extraction of t3's result gave setup +0.073 ns
at ss and hold +0.052 ns at ff. The pass changed 2 cells and routed again
85 nets. Its router counted 2,281, 1,593, 1,372, 1,278, 1,235, 1,176, 986,
787, 782, 781, 442, 336, 256, 256 and 236 markers at iterations 0 to 14, so
it ended above the 139 that it started from.

Trial g1: global route with -grid_origin {0 2600} in GLOBAL_ROUTE_ARGS, so
that the south banks' and the coefficient macros' upper edges, which stand
3.4 um above a gcell line, would stand 0.8 um above one. The stage's log
names the origin (GRT-0023), but its resources, wire length, repairs and
diodes equal the release's to the last figure, and detailed routing read a
gcell grid at origin 0 (DRT-0176, DRT-0177). The grid in the database,
built by the stage's global route, stayed at origin 0, so this trial did not
test the idea; it was stopped four minutes into detailed routing. A probe
on the clock-tree database (one openroad session, the flow's layer
adjustments) then created the database's gcell grid with its y origin at
2.6 um before pin access and global routing: pin access kept it, but global
routing reported origin (0, 0), found the same resources on every layer as
the stage, and wrote its own grid at origin 0 over it. The global router of
this OpenROAD build therefore does not take another grid origin by either
route, and the macros' upper edges can only be moved against the grid by
moving the macros; the port-0 edges fix the rows (specification, section
8.3).

Findings
========

- The base is reproduced exactly from an empty folder, and its sign-off is
  SIGNOFF OPEN with only the die area goal open, as in runs r29 and r32.
- The revision's wider repair at global route halved the first ECO pass's
  start against r32 (23,310 against 48,179) and the cells it changed (92
  against 222), but each pass still routes again some 1,500 nets at the
  router's hot spots, takes 1 to 2 hours at 7 threads, and leaves 400 to
  550 markers. The passes do not converge within one release run.
- Passes that route again only the marked nets start lower and end lower
  than those with the 5 um reach (408, then 279 in t2 and 139 in t3,
  against 571, 408 and 397), each in about 40 min at 8 threads, but they do
  not converge either: the next one (t4) ended at 236.
- The markers that the ECO passes leave sit in two small clusters of the
  south inner channel above u_bank2, one of them the unit's threshold
  compare, where cells fill 66% of the area when placed and 77% after the
  repairs and diodes (base: 57%). A fix belongs to placement there (a lower
  local density, or fewer diodes), not to the ECO.
- The global route grid cannot be shifted in this OpenROAD build (trial g1
  and the probe after it).
- Not tested yet: more router iterations in the revision's main detailed
  route, and a first pass (with its 92 changed cells) at a reach of 0.
