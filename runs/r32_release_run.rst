===============================================================================
r32 make signoff of both revisions
===============================================================================

`make signoff FLOW_CORES=8 BANDPOWER_CORES=7` ran on a clean clone of commit
4b598dd from an empty work folder, starting at 10:32:23. It builds the base
at 8 threads and the band-power revision at 7 threads side by side, and signs
each off once both layouts are built. A first start at 49282ff was stopped by
hand when the revision's global route stopped on overflow (run r31), and one
at 7d19ba2 after two minutes, to free the cores for the trials of runs r30
and r31.

The base's layout ended at 12:34:57. Because make signoff holds both
sign-offs until the revision's layout is built as well, the base's sign-off
and own checks ran at once in the same folder, with the command that make
signoff runs for it (`make REVISION=base signoff-revision`, 8 threads), from
12:35:51 to 12:50:42.

Base
====

Sign-off verdict: SIGNOFF OPEN, 29 checks passed, only goals open (die area,
listed in signoff/pending). frozen, rebuilt, levels and faults have nothing
to judge. record passed: every figure agrees with run r29's, and the base's
placement picture is the same file. Own checks: scan shift, the four-state
run on the final netlist, clock insertion at every corner, the floorplan and
the macro reset checks pass. check_targets fails on utilization only (27.6%
against 41 to 46%, listed in signoff/pending), so the command exits with 2.

The sign-off figures of the base are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup at ss, func and shift         +0.267 ns, +1.086 ns
setup at tt, func and shift         +2.958 ns, +5.126 ns
setup at ff, func and shift         +3.841 ns, +7.003 ns
hold at ff, ss and tt (both modes)  +0.050 ns, +0.349 ns, +0.119 ns
clk insertion min / mean / max      ss 2.276 / 2.696 / 2.993 ns,
                                    tt 1.253 / 1.483 / 1.676 ns,
                                    ff 0.826 / 0.973 / 1.094 ns
pclk insertion min / mean / max     ss 1.894 / 2.061 / 2.227 ns,
                                    tt 1.047 / 1.154 / 1.251 ns,
                                    ff 0.689 / 0.767 / 0.831 ns
clock-pin slew at tt                112 ps
router markers before the ECO       154 (iteration 14)
router markers, sign-off            0
antenna nets                        0
DRC deck, LVS                       clean
IR drop, power                      0.057%, 141.9 mW (estimates)
cell area                           0.393 mm2
scan chains                         609, 610, 610, 609, 610, 610, 610, 239
==================================  ==========================================

Stage times of the base at 8 threads are listed below, from its logs.

==========================================  ===========
Stage                                       Time
==========================================  ===========
synthesis                                   47 s
floorplan and placement                     3 min 23 s
clock tree                                  54 s
global route                                3 min 34 s
detailed route, 15 iterations               37 min 8 s
final report and GDS of the base            1 min 56 s
first ECO pass                              20 min 40 s
second ECO pass                             15 min 26 s
third ECO pass                              15 min 39 s
antenna rounds (4; 0 nets in the last)      18 min 5 s
final report and GDS of the third pass      1 min 35 s
hand-off views                              3 min 27 s
layout in all                               2 h 2 min 34 s
sign-off and own checks                     14 min 51 s
==========================================  ===========

Band-power revision
===================

The revision's stages up to global route repeat run r31's trial b exactly
(global route overflow 0, setup +0.076 ns and hold +0.059 ns at the stage,
latest clk arrival 2.940 ns at ss). Detailed routing took 2 h 13 min at 7
threads (10:43:18 to 12:56:35), against the base's 37 min at 8: the router's
count was 68,775, 52,392, 49,815, 20,181, 9,661, 6,382, 4,296, 3,318, 2,733,
1,869, 885, 657, 529, 463 and 361 at iterations 0 to 14, against the base's
49,027, 35,659, 33,219, 8,440 and so on to 154. The first ECO pass started at
12:58:11.

The 361 markers after detailed routing were 168 metal spacing, 128 shorts
and 65 non-sufficient metal overlaps, 184 of them on met1 and 115 on met4.
Most stand at two corners of the centre slot, 64 within (1,100, 1,100) to
(1,200, 1,200) um at the north-west corner of u_coef_ram1 and 63 within
(500, 600) to (600, 700) um at the south-east corner of u_coef_ram0, and the
rest mostly on met4 at the edges of the turned output macros, as in the base.
The stock final report's congestion picture, reduced here as
r32_bandpower_route_congestion.png, shows the south inner channel and the
south-west quarter of the slot as the most crowded, where the unit sits
beside the registers and the coefficient store.

The first ECO pass routes again 192 nets with markers and 788 nets with a pin
within 5 um of one, 1,616 nets in all with those of its 222 changed cells
(base: 453). Its router began at 48,179 violations and was at 26,568 after
its third iteration (base: 3,137, then 797).

Sign-off of the revision before its ECO passes
==============================================

To measure the revision's routed layout while its ECO passes ran, sign-off
ran on its final database before the ECO (`signoff run
signoff/fcf_bandpower.toml -j 8 -D results=.../base`, in the run's folder,
13:42 to 14:07). Verdict: SIGNOFF FAIL, 22 checks passed. Those that failed
are listed below by class.

==========  ==================================================================
Check       Finding
==========  ==================================================================
routing     338 violations in sign-off's run of the router's checker (metal
            spacing, shorts, non-sufficient metal), as after detailed routing
drc, lvs    the kit's deck found m1.1, m1.2 (50), m1.7, m2.2 (8), m4.1 (130,
            at the turned output macros' edges) and m4.2; LVS found 22 shorts
            (supply and signal at the slot corners)
antenna     190 nets over the ratio (no antenna round has run yet)
slack       setup at ss in func -0.106 ns, 4 of 11,814 endpoints, worst
            u_band_power/tap_part[70] to lane_sum[6] (the squares' adder
            tree); every other mode and corner met
electrical  160 pins over the slew limit at ss (antenna diodes, 2.102 ns
            worst) and 41 over load at ss; 8 macro outputs over their load at
            tt and 5 at ff (u_in_ram1 dout0[18] 60.5 fF against 27.6 fF)
sdc         irq had no port budget in the revision's sign-off configuration
            (the SDC gives it [0, 20] ns, as the APB outputs); the entry was
            added after this run, and sdc then passed on the same layout
record      runs/signoff.csv has no row for the revision yet
goals       open: the die area (pending)
==========  ==================================================================

Passed: lock, design, bench (12 runs), coverage (99.59%, 99.23%), mutants
(28 of 30, 18 of 20), gatesim on both netlists, size, equiv (5,297 registers),
rtl, structure, crossings (10 entries), frozen (pins, pin order and outline
unchanged from the base), placement, macros, grid, corners, parasitics,
clocks (clock-pin slew 121.7 ps at tt, port skew within bounds), constrained,
exceptions, power (144.2 mW) and ir (0.057%).

The figures before the ECO passes are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup at ss, func and shift         -0.106 ns, +0.962 ns
setup at tt and ff, func            +3.035 ns, +3.736 ns
hold at ff, ss and tt               +0.007 ns, +0.135 ns, +0.022 ns
clk mean register arrival           ss 2.837, tt 1.563, ff 1.018 ns
pclk mean register arrival          ss 2.387, tt 1.318, ff 0.862 ns
registers, placed cells             5,297, 58,296
cell area                           0.451 mm2 (base 0.393)
==================================  ==========================================
