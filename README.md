# fcf: fast-convolution channel filter engine

fcf is the channel filter engine of a band-selective repeater. It takes a
complex stream of up to 7.08 MS/s, cuts it into overlap-save blocks of 256
samples, runs one radix-4 forward transform per block and one masked inverse
transform for each of up to four channels, and streams each channel's 128
kept samples per block in natural order. It is one flat block in sky130hd at
85 MHz with ten SRAM macros, configured over APB3 on its own 25 MHz clock.

![Placed fcf, run r15](runs/fcf_place.png)

The specification is in doc/ (fcf specification, fcf interface, fcf design
review, fcf integration notes), the run records in runs/.

## RTL freeze

The RTL is frozen at commit e94a37a. The frozen base has 43,907 standard
cells and 0.299 mm2 of cell area after synthesis, and 0.367 mm2 at placement
with scan flip-flops, taps and placement buffers (run r11). The outline that
puts the band-power revision at 46% utilization is a core of 1,957 x 1,506 um
(die 1,968 x 1,517 um, aspect 1.30), derived in the specification, section
8.1. That outline did not fit the global route (run r09), so the block is
built in a core of 2,131 x 1,637 um (die 2,142 x 1,648 um, aspect 1.30).

## Targets and results

Figures come from the frozen RTL and runs r15 (base and first ECO pass) and
r16 (second ECO pass, which sign-off reads), built with the flow files of
commits 84f34bc to e6daf9a as the run record says; r16's pin-access script is
that of a903aab, before the fix of 818013c. The table says where a figure
comes from another run. Bench figures come from
`signoff run ... --only bench,coverage,mutants`. Paths through the SRAMs rest
on the typical view scaled to each corner and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per block, four channels | 1,536 | 1,475 | bench (test=workload) |
| Last input to channel 0 output | 640 cycles | 547 | bench (test=latency) |
| Standard cells | about 36,000 | 43,907 | r15 |
| Coverage, lines and branches | 90% | 99.5%, 99.1% | r13 |
| Setup at ss, routed (sign-off) | 0 ns | +0.035 ns (4 open nets not fully timed) | r16 |
| Hold at ff, routed (sign-off) | 0 ns | +0.058 ns | r16 |
| Insertion delay of clk at ss | 3.5 ns | 3.333 ns (mean 2.671; tt 1.899, ff 1.297) | r16 |
| Detailed route | clean | 24 markers and 4 opens | r16, open |
| Antennas | none | 139 nets | r16, open |
| Congestion over the datapath region | no overflow | none | r11 |
| Utilization of the base | about 43% (46% with band power) | 27.5%; 43.4% in the freeze outline, which did not route | r15, r09, open |
| Outline aspect | about 1.3:1 | 1.30 (core 2,131 x 1,637 um) | r15 |
| Pins by side | west, east, south | 34, 36, 104, none north | r11 |
| Static IR drop per rail | 3% | 0.057% (estimate) | r16 |
| Power at the workload | none | 142 mW (estimate) | r16 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: lvs, parasitics, clocks and record failed (the last since rewritten); routing, antenna, drc, electrical open | r16, open |

## Status

fcf is not signed off.

Closed: specification and interface, the design review, the bit-exact
reference model and vectors, the full RTL (frozen), the self-checking
testbench (12 runs pass on the RTL and in gate-level simulation on both
netlists, coverage now part of CI, mutants 27 of 30 and 18 of 20, the five
survivors shown to change no port), constraints by mode, the flow from
synthesis to GDS with its two ECO passes, the scan chains (shift simulation
passes), the clock tree within the insertion cap at every corner, the
congestion target, setup and hold at every corner, the scan port buffers,
and the sign-off checks that pass on the r16 layout: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, corners, constrained, exceptions, sdc, power, ir and
goals. The router's markers at the turned output macros' pins, 174 in r13,
are down to 3 by the ECO's pin access rewrite (specification section 9.4).

Open, each listed with its figure in signoff/pending: 4 opens on
output-macro nets, cut when r16 ran the pin-access rewrite a second time
(the script now skips rewritten pins; not rerun yet), with the LVS and
parasitics misses that follow from them; 20 router markers and 6 LVS shorts,
mostly in u_coef_store beside u_coef_ram0, and the kit's m1.2, m2.2 and m4.2
misses there and at one output-macro pin; 139 antenna nets; one pin over the
slew limit by 9 ps and one SRAM output over its load limit; one clock pin at
151.5 ps against 150 ps at tt; utilization, because the outline that gives
46% did not fit the global route (run r09); POINTS_PER_CYCLE values 2 and 3
(not built); and the locked planned size, which is twice the requirements'
estimate of 36,000 cells. r15 and r16 were built outside make's stamps in a
work folder of their own, and the final report and GDS of r15's ECO were run
by hand after its session stopped on a script edited during the run (run
record r15). make's second ECO pass reads the flow's own extraction unless
ECO_B_SLOW_SPEF and ECO_B_FAST_SPEF name sign-off's, as r16 did, so a clean
rebuild can differ from r16 by the gap between the two extractions (0.25 ns
on the worst path of r15). The band-power revision is not started.

## Tools

The project needs the `signoff` command, which is its sign-off, and these
tools on PATH: OpenROAD-flow-scripts in `$FLOW_HOME` with openroad and yosys
(with read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the sky130A kit in `$PDK_ROOT` with sky130_fd_sc_hd and
sky130_sram_macros.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, the four-state check, the lock, design,
bench, coverage and mutant checks, the flow through placement, the early
sign-off run on the placed design, the floorplan check and the macro reset
check (about 9 minutes). `make signoff` rebuilds everything to GDS, writes the
hand-off views (`make views`: GDS, LEF, Liberty, netlist, SPEF, SDC) and runs
the whole sign-off and the project's own checks (scan shift, four-state run
on the netlist, clock insertion per corner, outline and pin targets). Other
targets: `make cases` (regenerates tests/cases from the model), `make bench`,
`make place`, `make flow-congestion`, `make route`, `make eco`.
