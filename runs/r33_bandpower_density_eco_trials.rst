===============================================================================
r33 band-power revision: density trials and the first ECO pass's router
===============================================================================

Run r32 left the band-power revision with a detailed route of 2 h 13 min at
7 threads and a first ECO pass whose router began at 48,179 markers (base:
3,137) and was still at 12,318 after its eighth iteration. These trials
looked for the cause of each, at commit 3fd418b with command-line settings
in work folders of their own. None of them is a layout to sign off.

Placement density
=================

The routed placement of r32 (density 0.60) held its standard cells up to 88%
dense in 25 um squares at the router's hot spots: the south-east corner of
u_coef_ram0 (the coefficient store), the south inner channel around
(700, 500) um (the register file and the clock-domain crossing, both larger
in the revision), and the north inner channel beside the north-west corner
of u_coef_ram1 (transform nets), against 45 to 65% in the base there.
Trials t1 to t3 (4 threads) placed the revision anew and ran the clock tree
and global route stages; trial a ran t1's database on with 100 congestion
iterations and the overflow allowed; trial c (8 threads) ran the whole flow
at 0.58 through detailed route. Dense squares count the 10 um squares of the
placed database with at least 95% of their area in standard cells.

=====  ======================================  ===========  =============  =========================================
Trial  Setting against r32 (density 0.60)      Placed HPWL  Dense squares  Global route
=====  ======================================  ===========  =============  =========================================
r32    none                                    2.036 m      340            no overflow
t1     PLACE_DENSITY 0.55                      2.125 m      248            139 overflows, stage stopped (GRT-0116)
a      t1, 100 iterations, overflow allowed    -            -              138 overflows; stopped in the stage's
                                                                           incremental route after its repair
t2     one site of padding at legalization     2.152 m      248            196 overflows, stage stopped
       (CELL_PAD_IN_SITES_DETAIL_PLACEMENT 1)
t3     PLACE_DENSITY 0.50                      2.290 m      203            2,172 overflows, stage stopped
c      PLACE_DENSITY 0.58                      2.070 m      326            no overflow
=====  ======================================  ===========  =============  =========================================

- At 0.55, 13 of the 16 overflowing gcells in t1's report lie in the gcell
  row from 448.5 to 455.4 um, which straddles the south banks' upper edge
  (451.9 um). The banks cover 3.4 um of it, and its vertical capacity is 0
  to 2 tracks, for the banks' port-1 pins (dout1, addr1) and the buffers
  beside them. The port-0 rule of the floorplan puts the lower edges 0.8 um
  past a gcell line, and the banks' height of 397.5 um then puts the upper
  edges there.
- At 0.50 the overflow spreads over the die (of 1,953 gcells in the report,
  122 lie over the east part of the lower output macro and 96 over its west
  part).
- Trial c had no overflow, setup -0.007 ns and hold +0.043 ns in the
  stage's own report, and a latest register clock arrival of 3.107 ns at ss
  (r32: +0.076 ns, +0.059 ns, 2.940 ns).

Detailed route of trial c against r32, the router's count per iteration:

=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3       4       5      6      7      8      9      10     11     12     13     14
=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
r32 (7)    68,775  52,392  49,815  20,181  9,661   6,382  4,296  3,318  2,733  1,869  885    657    529    463    361
c (8)      68,729  52,827  51,008  20,328  11,018  7,171  5,108  4,046  2,897  2,243  1,408  901    667    587    499
=========  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The router of trial c took 2 h 11 min at 8 threads (r32: 2 h 11 min at 7).
At 0.58 the router did no better than at 0.60, so the revision keeps 0.60.
A commit in between (d84606a) set 0.58 on a reading of this table shifted by
one iteration; the next commit (dc19075) set 0.60 again.

The first ECO pass
==================

Trial b ran make eco on r32's own routed database (copied with its stamps,
7 threads) with FCF_ECO_RIPUP_UM = 0, so that only the marked nets and the
changed cells' nets lost their wires: 828 nets, against 1,616 in r32. Its
router began at 46,431 and went 30,293, 25,707, 21,243, 18,377, 16,441,
15,184 and 14,403 (r32: 48,179, 31,153, 26,568, 20,388, 15,888, 14,286,
12,749, 12,318), about 10 min an iteration. The 5 um reach around the
markers is therefore not the cause. It was stopped.

Trials x1 to x5 ran a copy of fcf_eco.tcl, changed for the trial only, on
the same database with sign-off's parasitics of b, 7 threads, and stopped
after the router's first iterations:

=====  =====================================================  =======  =====  ==================
Trial  Change in the copy                                     Changed  Nets   Router, iterations
                                                              cells           0 and 1
=====  =====================================================  =======  =====  ==================
b      none (the pass itself)                                 222      828    46,431, 30,293
x1     no repair_design (macro output buffers and             30       263    2,671, 1,248
       repair_timing kept)
x3     none; reports how far legalization moved each cell     222      828    not run
x4     no cell locked during legalization                     720      1,411  50,192
x5     sequential cells barred from resizing                  198      675    23,102, 13,374
       (set_dont_use during repair_design)
=====  =====================================================  =======  =====  ==================

- repair_design, with sign-off's extraction and the flow's 20% margins,
  found 198 slew and 37 capacitance misses and resized 172 cells. With
  their neighbours locked, legalization moved 114 of them, 65 by more than
  5 um and 21 by more than 20 um, at most 114.4 um
  (u_cdc/power_result_pclk[94], sdfrtp_2 to sdfrtp_4), and 26 of the 30
  farthest stood in the south inner channel (y 456 to 572 um). In the
  base's pass 113 cells changed and none moved by more than 28.3 um.
  sky130_fd_sc_hd gives every drive strength of a function the same
  cell_footprint, so -match_cell_footprint does not keep a resized cell's
  width.
- Unlocking every cell (x4) kept the moves short (at most 22 um) but moved
  498 unchanged cells, and the router began higher. Barring flip-flops from
  resizing (x5) halved the start. Without the repair (x1) the pass began at
  2,671, near the base's 3,137.
- Sign-off of r32's database before the ECO passes had found 160 pins over
  the slew limit at ss (worst the antenna diodes, 2.102 ns against 1.5 ns)
  and 41 over the capacitance limit, so the repair is needed; it is the
  place of the repair that costs. Trial rd ran repair_design on r32's
  global route result (the stage's estimate) at three margins in turn:

  ======  ===========  ===================  =============  ===============
  Margin  Slew misses  Capacitance misses   Resized cells  Buffers (nets)
  ======  ===========  ===================  =============  ===============
  20%     32           42 (3 fanout)        27             64 (50)
  35%     309          82                   273            88 (114)
  50%     1,184        130                  1,103          171 (199)
  ======  ===========  ===================  =============  ===============

  The stage's own result still misses its 20% margin, since the antenna
  diodes come after its repair. The 35% margin finds more slew misses (309)
  than sign-off's extraction did at 20% in the ECO pass (198). On trial c's
  result the same run found 31 and 38 at 20%, 283 and 63 at 35%.

Change
======

Three placements of a wider repair were run on the revision at density
0.60 and commit 3fd418b's flow otherwise:

- At the end of the global route stage, after the antenna repair
  (fcf_route_post.tcl, 7 threads from synthesis): the stage stopped twice
  with ``[ERROR EST-0104] inconsistent parasitics state``, with and without
  a fresh estimate before the repair.
- At the start of the stage's closing script, before the antenna repair
  (7 threads): it found 299 slew and 78 capacitance misses at 35%, resized
  267 cells and added 150 buffers, global routing had no overflow, but
  setup at ss fell to -1.102 ns, because the stage's repair of timing had
  already run. The run was stopped in detailed routing.
- Trial g35, the stage's own repair at 35% (SLEW_MARGIN and CAP_MARGIN on
  the command line, the global route stage alone on r32's clock tree
  database, 4 threads): 490 slew and 117 capacitance misses, 445 cells
  resized, 284 buffers in 219 nets; no overflow, setup +0.085 ns, hold
  +0.059 ns, latest clk arrival 2.940 ns at ss (r32 at 20%: 190 and 58
  misses, +0.076 ns, +0.059 ns, 2.940 ns).

The revision now works at g35's setting: its global route hook
(fcf_grt_pre.tcl) sets the stage's SLEW_MARGIN and CAP_MARGIN to
FCF_GRT_REPAIR_MARGIN (35 in flow/config_bandpower.mk). The base does not
use that hook, and the ECO passes keep 20%. Whether this shortens the
revision's ECO passes is not yet measured: its layout with it (make layout
REVISION=bandpower at 7 threads) was started at 18:52 and had not reached
its ECO passes when this record was written. Its placed and clock tree
databases are r32's files, its global route stage gave g35's figures, and
its router stood at 69,819, 52,721, 49,075 and 21,413 markers after its
first four iterations (r32: 68,775, 52,392, 49,815 and 20,181) at 19:42.

Global route reserve
====================

Trial adj ran the global route stage on the revision's clock tree database
of the run above (the same as r32's) with the global router keeping back
40% of met1 and 30% of met2 (the flow's 20% and 15%), so that more of the
channels' met1 and met2 stays free for pin access, in a copy of the flow at
8 threads. It ended with 232 overflows (met3 114, met2 66, met4 37, met1
15), 118 gcells in the report, the largest groups in the south inner
channel and along the lower edge of u_coef_ram0, and the stage stopped with
GRT-0116. The flow keeps its reserve.

Not tried
=========

- Moving the south row so that the banks' upper edges sit on the gcell
  rule, which moves the port-0 edges off it.
- Barring flip-flops from resizing in the ECO passes (x5) as a flow change.
- The trials' scratch copy of fcf_eco.tcl and their analysis scripts are not
  part of the repository.
- Trial c's configuration file changed under it at 17:50 (the revision's
  settings file gained the repair margin), after its global route
  stage had run; its detailed route does not read that setting.
