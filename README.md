# fcf: fast-convolution channel filter engine

fcf is the channel filter engine of a band-selective repeater. It takes a
complex stream of up to 7.08 MS/s, cuts it into overlap-save blocks of 256
samples, runs one radix-4 forward transform per block and one masked inverse
transform for each of up to four channels, and streams each channel's 128
kept samples per block in natural order. It is one flat block in sky130hd at
85 MHz with ten SRAM macros, configured over APB3 on its own 25 MHz clock.
It comes in two revisions with the same outline and pins: the base, and the
band-power revision, which adds per-channel band power with a threshold
interrupt.

| Base, final layout (run r34) | Band-power revision, after its third ECO pass and antenna rounds (run r39, commit 8b33852; fails sign-off) |
|---|---|
| ![Base layout](runs/r34_base_layout.png) | ![Band-power revision layout](runs/r39_bandpower_layout.png) |

The pictures show met1 to met5 of each GDS (flow/fcf_gds_image.py). The
specification is in doc/ (fcf specification, fcf interface, fcf design
review, fcf integration notes), the run records in runs/.

## Release

Release 1.0 is not made yet. The last release run, r34 (runs/r34_release_run.rst),
was a `make signoff` of both revisions from a clean checkout of commit
586a39f with an empty work folder (8 threads for the base, 7 for the
revision). The base was rebuilt exactly (its final database equals run
r32's) in 1 h 37 min, and its sign-off is SIGNOFF OPEN with only the die
area goal open. The revision's detailed route ended at 571 markers and its
ECO passes left 400 to 550 each, most of them in the south inner channel
above u_bank2, which its cells filled to 71% after global route (base 51%).

Since then (run r35, runs/r35_bandpower_density_limits.rst) the revision's
global placement keeps that part of the floorplan at 85% of its target
density. In trial p85 of r35, at this setting, detailed routing ended at 456
markers (10 of them there, against 170), the first ECO pass left 175 (r34:
512) and the second 29 (r34: 397), and the third stopped with the
resizer's RSZ-0074.

Run r36 (runs/r36_bandpower_eco_detours.rst) found that stop's cause (the
resizer builds rebuffering trees from global routes that an ECO session
holds only for the nets it has changed) and changed the revision's ECO
passes (flow/config_bandpower_eco.mk): setup repair without rebuffering, a
clock repeater on the far feed of the output reorder, pre-route guides kept
where the incremental global route would detour a net, a plain global route
of the ripped-up nets after the incremental one (added last, not yet run in
a whole pass), 24 router iterations, and antenna rounds that run again
after DRT-1231. Third passes
on p85's second pass now run through. The sign-off of one of them (trial
c3, whose detoured nets were routed again in the box of their pins, which
is no longer done) met setup at every mode and corner (+0.091 ns func at ss)
and had no pin over a slew or load limit, but failed on hold (-0.030 ns at
tt, 4 endpoints), the clk port-register skew (0.752 ns), its router's
shorts across u_coef_ram1, LVS, the DRC deck and 18 antenna nets. A
rehearsal of the revision's part of `make signoff` from a clean clone at
7 threads (commit a319322, ECO settings of 5189eda) repeated p85's detailed
route exactly (456 markers). Its first ECO pass ended at 161 markers but
still left 35 detoured nets, a detoured clock feed and -1.387 ns of setup
at ss (a probe with sign-off's extraction), which led to the plain global
route; the rehearsal was then stopped. The revision's routed layout, views
and sign-off are therefore still not built.

Run r37 (runs/r37_bandpower_eco_guides.rst) continued that rehearsal with
the plain global route. Its first pass still left 50 detoured nets (setup
-2.613 ns at ss, hold -0.860 ns, clk port-register skew 1.635 ns and 281
slew misses in a probe with sign-off's checks), because the global routes
also moved the guides of nets that kept their wires and were not routed
again, such as net8898, and the check that gives back guides looked only
at the nets routed again. Since commit 5ffe04e every net whose guides moved
far gets its source guides back, and the far-feed repeater stands on the
feed's old route.

Run r38 (runs/r38_bandpower_eco_passes.rst) ran that first pass three ways
on the same source. Routing again only the nets with markers and those of
changed cells (499 nets, against 1,793 with their neighbours within 5 um)
ended at 162 markers with 12 detoured nets (source 11), and is now the
revision's setting (commit 8fa89b9). The second pass then ended at 9
markers. Sign-off of the second pass (a probe, not a layout to sign off):
SIGNOFF FAIL with 23 checks passed, setup +0.126 ns and hold +0.084 ns at
worst over every mode and corner; failed: 211 antenna nets (the third pass
repairs them), one VDD short on met1 in u_engine/u_transform (router, LVS),
one met4 minimum-area fault at u_out_ram1's edge (router, the kit's deck),
the clk port-register skew (0.637 ns at ss, the skid registers behind
1,594 um of feed wire), one net detoured by the second pass's hold buffer
(u_engine/u_transform/y_real[0][8], 4,000 um, 693 fF) and the record row.
Commit c8b5460 makes the third pass split long clock feeds halfway along
their wire, and commit efee6a5 makes the guide check bridge a pin up to
150 um from its net's old guides: the same second pass with it (trial t4)
ended at 9 markers with y_real[0][8] no longer detoured.

Run r39 (runs/r39_bandpower_third_pass.rst) ran the third pass on t4's
result. Its router went back to 8 accesses at the output macros' edges
that its source's router report listed but the edge rewrite had already
cleared, and stalled (iteration 18: 53 min on one worker). Since commits
6462c08 and 8b33852 the revision's third pass takes its markers from a
fresh check of the second pass's result, routes again the neighbours
within 5 um of shorts (the VDD short at u_engine/u_transform was boxed in
by three nets' met2), and the edge rewrite no longer leaves a second via3
where it removes a join. The rehearsal's layout at 8b33852 (its views
written) then passed sign-off's routing, LVS, DRC deck and antenna checks
for the first time, but failed on the clk port-register skew (1.075 ns at ss, worse than
r38's 0.637 ns: the long-feed split added a buffer stage and the router
gave the split feed more wire), hold at the output reorder (-0.090 ns at
tt, -0.077 ns at ff) and 3 slew pins. The base built again at 8b33852
gave the same databases as at 5ffe04e, and SIGNOFF OPEN with only the die
area goal open. The next release run is a `make signoff` from a clean
checkout once the revision's passes reach a layout to sign off; at the
present run times (detailed route 2 h 14 min, passes of about 2 h, 30 min
and 1 h 35 min with the antenna rounds at 7 threads) it spans more than
one session, resumed from its stage stamps.

## Targets and results

Base figures come from run r34 at commit 586a39f (sign-off of the release
folder's base; its layout equals r32's and r29's). Band-power figures come
from runs r30 and r31 (placement and global route), r32, r34, r35 (trial
p85 at commit 3270592 with the density limit that commit 82b523c adopted,
and the sign-off of its second ECO pass) and r36 (third ECO passes on
p85's second pass, the sign-off of trial c3, which ran the ECO script of
commit a319322 with its settings on the command line, and a rehearsal of the
revision's layout from a clean clone of commit a319322 with the ECO
settings of 5189eda), r38 (that rehearsal's first and second ECO passes
with the settings of commit 8fa89b9, and a whole sign-off run on the second
pass's database) and r39 (that rehearsal's third ECO pass and antenna
rounds at commit 8b33852, its views and a whole sign-off run; its first two
passes are r38's, with their stamps written by hand), as named in each
cell. Bench figures come from `signoff run ... --only
bench,coverage,mutants`. Paths through the SRAMs rest on the typical view
scaled to each corner and are estimates.

| Target | Limit | Base | Band-power revision |
|---|---|---|---|
| Cycles per block, four channels | 1,536 | 1,475 (bench) | 1,475 (bench) |
| Last input to channel 0 output | 640 cycles | 547 (bench) | 547 (bench) |
| Standard cells | about 36,000 | 43,907 (r34) | 50,529 (r27, r32); unit 5,374 cells and 32,534 um2 synthesized, against an estimate of 3,000 cells |
| Coverage, lines and branches | 90% | 99.5%, 99.1% (r34) | 99.59%, 99.23% (bandpower-function) |
| Mutants caught | 85%, 70% | 27 of 30, 18 of 20 (r34) | 28 of 30, 18 of 20 (bandpower-function) |
| Setup at ss, routed (sign-off) | 0 ns | +0.267 ns func, +1.086 ns shift (r34) | +0.110 ns func, +0.284 ns shift after the third ECO pass and antenna rounds (r39, rehearsal at commit 8b33852, sign-off); +0.126 ns func after the second pass (r38, probe) |
| Hold at ff, routed (sign-off) | 0 ns | +0.050 ns (r34) | -0.077 ns at ff (17 endpoints), -0.090 ns at tt (4), both modes, at the output reorder behind the split clock feed (r39, sign-off); +0.084 ns at ff after the second pass (r38, probe); open |
| Insertion delay of clk at ss | 3.5 ns | 2.993 ns (own check, mean 2.696; tt 1.676, ff 1.094) (r32, whose layout r34 repeats) | mean 2.992 ns, skid registers 4.067 ns, port-register skew 1.075 ns at ss and 0.621 ns at tt against sign-off's 0.5 ns, with the third pass's long-feed split (r39, sign-off); 3.597 ns and 0.637 ns without the split (r38, probe); own check at most 4.266 ns at ss (fail), 2.384 ns at tt, 1.559 ns at ff (r39) |
| Clock-pin slew at tt | 150 ps | 112 ps (r32) | 122.3 ps after a third ECO pass (r36, trial c3); 121.7 ps before the ECO passes (r32) |
| Global route overflow | none | none (r34) | none (r31, r32, r34) |
| Detailed route | clean | clean (r34) | clean in sign-off's router check after the third ECO pass (r39, commit 8b33852); 456 markers after detailed routing, 162 after the first pass and 9 after the second (r38 rehearsal) |
| LVS, the kit's DRC deck, antennas | clean, none | clean, none (r34) | clean, none after the third ECO pass and antenna rounds (r39, sign-off) |
| Utilization | about 43% base, 46% revision | 27.6% (r32), open | 31.4% placed (r32), open |
| Die area (goal) | 2,990,000 um2 | 3,531,064 um2 (r34), open | the base's outline, open |
| Outline aspect, pins by side | about 1.3:1; west, east, south | 1.30; 34, 36, 104, none north (r32) | the base's (frozen check, r32 placed database) |
| Static IR drop per rail | 3% | 0.057% (estimate, r34) | 0.057% after a third ECO pass (estimate, r36, trial c3) |
| Power at the workload | none | 142 mW (estimate, r34) | 144.17 mW (estimate, r39) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: only the die area goal open (r34) | SIGNOFF FAIL, 26 passed; failed slack (hold at tt and ff), clocks (port-register skew) and electrical (3 slew pins at ss); record not compared (r39, rehearsal at commit 8b33852); open |

Base sign-off by mode and corner (r34, printed by scripts/signoff_table.py
from the sign-off report):

| Mode | Corner | Setup / hold (ns) |
|---|---|---|
| func | ss_100C_1v60 | +0.267 / +0.349 |
| func | tt_025C_1v80 | +2.958 / +0.119 |
| func | ff_n40C_1v95 | +3.841 / +0.050 |
| shift | ss_100C_1v60 | +1.086 / +0.349 |
| shift | tt_025C_1v80 | +5.126 / +0.119 |
| shift | ff_n40C_1v95 | +7.003 / +0.050 |

The base's layout took 1 h 37 min at 8 threads in r34 (views included) and
its sign-off 11 min at 8 threads; r32's own checks took under 15 min. The
run records give every stage.

## Status

Neither revision is signed off.

Closed: specification and interface of both revisions, the design reviews,
the bit-exact reference model and vectors, the base RTL, the self-checking
testbench (12 runs pass on the RTL and in gate-level simulation on both
netlists, the five surviving mutants proved equivalent in the specification,
section 11, where the band-power revision's four are shown to be the same
changes), constraints by mode, the flow from synthesis to GDS with its
three ECO passes and antenna rounds, built from an empty folder in one
`make signoff` (r32, and again exactly in r34), the scan chains (shift simulation passes), the clock
tree within the insertion cap at every corner and within the clock-pin slew
limit, setup and hold at every mode and corner, and on the r32 and r34 layout a clean
detailed route, LVS and DRC deck, no antenna net and no pin over a slew, load
or fanout limit. The band-power revision's RTL and bench pass the bench,
coverage and mutant checks on their own configuration, and its flow targets
(`REVISION=bandpower`) place and globally route it with no overflow and with
setup and hold met (r30, r31). The unit's sum bits 30 to 35, HIGH words and
compare above 2^32, which no input at the ports reaches, are tested by a
white-box run with a forced tap (`make bandpower-full-scale`, specification,
section 10.8), outside sign-off's bench and mutant checks; six faults put
into copies of the RTL each failed it.

Open, each listed with its figure in signoff/pending:
- The die area goal and utilization, since the freeze outline did not fit the
  global route estimate in three arrangements (runs r09, r24, r25, at best an
  overflow of 36,677; the band-power netlist 49,664 there).
- POINTS_PER_CYCLE values 2 and 3 (not built).

Not done yet: the band-power revision's clk port-register skew in
sign-off (1.075 ns at ss on r39's layout, where the third pass's long-feed
split made it worse than r38's 0.637 ns; the cause is the feed's route
north around u_coef_ram1) and its clk insertion delay at ss (4.266 ns
against 3.5 ns, own check), its hold misses at the output reorder (-0.090
ns at tt), 3 pins over the slew limit at ss, its row in runs/signoff.csv,
a layout that passes sign-off; and release 1.0.

Since r34 the base's ECO scripts (flow/fcf_eco.tcl, fcf_eco_route.tcl,
fcf_eco_antenna.tcl, fcf_pin_access.py, backend.mk) gained the revision's
options, each off unless the revision's settings name it, the retry of an
antenna round that stops with DRT-1231, and the edge rewrite's care for a
via3 under a removed join. In r37 the base's ECO passes and antenna rounds
ran again at commit 73e9675 from r34's routed stages, and sign-off's record
check found every figure equal to r34's (SIGNOFF OPEN, only the die area
goal open). The base built from an empty folder at commit 5ffe04e (8
threads, r37) gave the same verdict and again every figure of r34. In r39
its ECO passes ran again at commits a4e21c7 and 8b33852 (from its routed
stages at 5ffe04e) and gave the same three databases byte for byte; the
sign-off at 8b33852 was again SIGNOFF OPEN with the record check passed.
The base's figures above are r34's.

## Tools

The project needs the `signoff` command, which is its sign-off, and these
tools on PATH: OpenROAD-flow-scripts in `$FLOW_HOME` with openroad and yosys
(with read_slang), Verilator, Icarus Verilog, KLayout, GNU patch, Python 3
with NumPy, and the sky130A kit in `$PDK_ROOT` with sky130_fd_sc_hd and
sky130_sram_macros.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, the four-state check, the lock, design,
bench, coverage and mutant checks, the band-power revision's bench and its
full-scale test (sums with bits 30 to 35 set, through a forced tap), the base
flow through placement with the early sign-off run, the floorplan and macro
reset checks, and the band-power revision's synthesis and placement with its
floorplan check (11 to 13 minutes at FLOW_CORES=2 to 4 on this machine,
and about 2.5 more for the full-scale test).

`make signoff` builds both revisions to GDS side by side (FLOW_CORES threads
for the base, BANDPOWER_CORES for the revision), writes each one's hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC, a picture of the layout; build/views and
build/views_bandpower), and then runs each one's whole sign-off and the
project's own checks (scan shift, four-state run on the netlist, clock
insertion per corner, utilization, outline and pin targets). Every target of
the flow takes REVISION=base (the default) or REVISION=bandpower: `make place`,
`make flow-congestion`, `make route`, `make eco` (all three ECO passes),
`make views`, `make signoff-revision`. Other targets: `make cases`
(regenerates tests/cases from the model), `make bench`, `make bandpower-src`,
`make bandpower-function` (the revision's bench, coverage and mutant checks),
`make bandpower-full-scale` (specification, section 10.8) and
`make bandpower-place`. A stage reruns only when the content of its
inputs changes.
