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

| Base, final layout of the mended RTL (run r45, RTL of commit 0c9e53c, flow files of 529c4ca; SIGNOFF OPEN, only the die area goal open) | Band-power revision, last finished layout: the RTL before the reset-exit mend (run r40, commit 6de29d1; not signed off) |
|---|---|
| ![Base layout](runs/r45_base_layout.png) | ![Band-power revision layout](runs/r40_bandpower_layout.png) |

The pictures show met1 to met5 of each GDS (flow/fcf_gds_image.py). The
specification is in doc/ (fcf specification, fcf interface, fcf design
review, fcf integration notes), the run records in runs/ (runs/runs.rst
lists them).

## Targets and results

The RTL of both revisions contains the mend of two defects at the exits
from reset (fcf interface, sections 6.1 to 6.4): s_axis_tready stays low
after rst_n until the committed set is taken, and an APB access while the
register side is in reset ends with apb_pslverr. Bench, coverage and mutant
figures are sign-off's, on that RTL (run r41).

The base's layout figures come from run r45: the base's layout of the
mended RTL with its five ECO passes, views, a whole sign-off run, the own
checks and a sign-off run with --record. The band-power revision's layout
figures come from run r40, the last finished layout of the revision. It is
built from the revision's RTL before the mend (RTL and settings of commit
6de29d1, second and third ECO passes at 377c8ee and 62bd773), so it does
not contain the mend and still has both defects. Paths through the SRAMs
rest on the typical view scaled to each corner and are estimates.

| Target | Limit | Base | Band-power revision |
|---|---|---|---|
| Cycles per block, four channels | 1,536 | 1,475 (bench, r41) | 1,475 (bench, r41) |
| Last input to channel 0 output | 640 cycles | 547 (bench, r41) | 547 (bench, r41) |
| Standard cells | about 36,000 | 43,847 (r45) | 50,529 synthesized (r27, r32), 48,766 besides buffers and ties after the ECO passes (r40); the unit 5,374 cells and 32,534 um2 synthesized, against an estimate of 3,000 cells |
| Coverage, lines and branches | 90% | 99.53%, 99.13% (r41) | 99.59%, 99.23% (r41) |
| Mutants caught | 85%, 70% | 27 of 30, 18 of 20 (r41) | 28 of 30, 18 of 20 (r41) |
| Setup at ss, routed (sign-off) | 0 ns | +0.104 ns func, +0.724 ns shift (r45) | +0.155 ns func, +0.278 ns shift (r40) |
| Hold, routed (sign-off) | 0 ns | +0.036 ns at ff, +0.047 ns at tt (r45) | +0.087 ns at ff, +0.143 ns at tt (r40) |
| Insertion delay of clk at ss | 3.5 ns | 3.445 ns (own check, mean 2.791; tt 1.905, ff 1.232) (r45) | 3.533 ns at u_engine/u_crossbar/launch[61], behind clk_feed_7 (own check, fails; mean 2.928; tt 1.993, ff 1.288) (r40); open |
| clk port-register skew (sign-off) | 0.5 ns | 0.491 ns at ss, 0.281 ns at tt, 0.171 ns at ff (r45) | 0.325 ns at ss, 0.200 ns at tt, 0.128 ns at ff (r40) |
| Clock-pin slew at tt | 150 ps | 124.3 ps (r45) | 121.1 ps (r40) |
| Global route overflow | none | none (r41, whose layout r45 continues) | none (r31, r32, r34) |
| Detailed route (sign-off's router check) | clean | clean (r45) | no rule violation and no short; one open net, net8069 (r40); open |
| LVS, the kit's DRC deck, antennas | clean, none | clean, none (r45) | DRC deck clean and no antenna net; LVS fails on net8069's open (r40); open |
| Utilization | about 43% base, 46% revision | 27.6% (own check, r45), open | 31.3% (own check, r40), open |
| Die area (goal) | 2,990,000 um2 | 3,531,064 um2 (r45), open | the base's outline, open |
| Outline aspect, pins by side | about 1.3:1; west, east, south | 1.30; 34, 36, 104, none north (own check, r45) | the base's (sign-off's frozen check, r40) |
| Static IR drop per rail | 3% | 0.057% (estimate, r45) | 0.057% (estimate, r40) |
| Power at the workload | none | 142.2 mW (estimate, r45) | 144.1 mW (estimate, r40) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, only the die area goal open (r45, the run with --record; the whole run before it failed only on the record, whose figures were those of r34's layout of the RTL before the mend) | SIGNOFF FAIL, 26 checks passed; failed routing, LVS and parasitics (all on net8069's open) and the record (no row yet) (r40); open |

Base sign-off by mode and corner (r45, printed by scripts/signoff_table.py
from the sign-off report of the run with --record):

| Mode | Corner | Setup / hold (ns) |
|---|---|---|
| func | ss_100C_1v60 | +0.104 / +0.181 |
| func | tt_025C_1v80 | +2.979 / +0.047 |
| func | ff_n40C_1v95 | +3.822 / +0.036 |
| shift | ss_100C_1v60 | +0.724 / +0.181 |
| shift | tt_025C_1v80 | +5.235 / +0.047 |
| shift | ff_n40C_1v95 | +7.118 / +0.036 |

Band-power revision sign-off by mode and corner (r40, from the sign-off
report):

| Mode | Corner | Setup / hold (ns) |
|---|---|---|
| func | ss_100C_1v60 | +0.155 / +0.334 |
| func | tt_025C_1v80 | +2.820 / +0.143 |
| func | ff_n40C_1v95 | +3.643 / +0.087 |
| shift | ss_100C_1v60 | +0.278 / +0.334 |
| shift | tt_025C_1v80 | +4.780 / +0.143 |
| shift | ff_n40C_1v95 | +6.869 / +0.087 |

The base's layout took 1 h 37 min at 8 threads in r34 (views included) and
its sign-off 11 min at 8 threads; for the mended RTL its third ECO pass
with the antenna rounds took 4 h 18 min (r44), the fourth and fifth passes
17 min each and a whole sign-off run 15 min, at 8 threads (r45). The
revision's stages to the final report took 2 h 4 min at 14 threads and its
netlist ECO 59 min (r47), its second ECO pass 35 min of routing, and its
third pass with the antenna rounds, views, sign-off and own checks 2 h 13
min at 7 threads (r40). The run records give every stage.

## Status

The base's layout of the mended RTL (r45) passes every sign-off check with
only the die area goal open (SIGNOFF OPEN). The band-power revision is not
signed off. Its last finished layout is r40, of the RTL of commit 6de29d1,
which does not contain the reset-exit mend, and release 1.0 is not made.

Closed: specification and interface of both revisions, the design reviews,
the bit-exact reference model and vectors, the RTL of both revisions with
the mended reset exits, the self-checking testbench (12 runs, two of them
with the reset-exit tests, pass on the RTL and in gate-level simulation on
both netlists, the five surviving mutants proved equivalent in the
specification, section 11, where the band-power revision's four are shown
to be the same changes), constraints by mode, the flow from synthesis to
GDS with its ECO passes and antenna rounds, the scan chains (shift
simulation passes), and for the base the clock tree within the insertion
cap at every corner and within the clock-pin slew limit, setup and hold at
every mode and corner, a clean detailed route, LVS and DRC deck, no antenna
net and no pin over a slew, load or fanout limit (r45). The band-power
revision's RTL and bench pass the bench, coverage and mutant checks on their
own configuration. The unit's sum bits 30 to 35, HIGH words and compare
above 2^32, which no input at the ports reaches, are tested by a white-box
run with a forced tap (`make bandpower-full-scale`, specification, section
10.8), outside sign-off's bench and mutant checks; six faults put into
copies of the RTL each failed it.

Open, each listed with its figure in signoff/pending:
- The die area goal and utilization, since the freeze outline did not fit the
  global route estimate in three arrangements (runs r09, r24, r25, at best an
  overflow of 36,677; the band-power netlist 49,664 there).
- POINTS_PER_CYCLE values 2 and 3 (not built).

Open for the band-power revision:
- A layout that contains the reset-exit mend and passes sign-off. Until one
  does, both defects stay in every layout of the revision. The flow builds
  the revision's layout from its RTL before the mend and puts the mend in
  as a netlist ECO ahead of the three ECO passes (specification, section
  10.1). Run r47 built it from an empty folder through the netlist ECO,
  which made every edit of the mend, and its first ECO pass (185 router
  markers); the second and third passes, views and sign-off have not run
  on it.
- In r40's layout, one open net (net8069, u_registers' scan enable) fails
  sign-off's routing, LVS and parasitics checks, and the clk insertion
  delay at ss is 3.533 ns against 3.5 ns (own check), behind clk_feed_7.
  The flow's antenna rounds now route again a net whose wire misses a load
  (commit 8966fed), and the second and third passes route clk_feed_7 along
  a path on met3 and met4 (commit ed6c1a2).
- Its row in runs/signoff.csv and the release run.

## Release

Release 1.0 is not made. The last whole release run is r34
(runs/r34_release_run.rst), a `make signoff` of both revisions from a clean
checkout of commit 586a39f, on the RTL before the reset-exit mend. `make
signoff` resumes a clone from its stage stamps, which rerun a stage
whenever the content of its inputs changes. The figures in this README come
from the commits and runs named in each cell.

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
`make flow-congestion`, `make route`, `make eco` (all three ECO passes), `make eco-e` (the base's fourth and fifth passes),
`make views`, `make signoff-revision`. Other targets: `make cases`
(regenerates tests/cases from the model), `make bench`, `make bandpower-src`,
`make bandpower-function` (the revision's bench, coverage and mutant checks),
`make bandpower-full-scale` (specification, section 10.8) and
`make bandpower-place`. A stage reruns only when the content of its
inputs changes.
