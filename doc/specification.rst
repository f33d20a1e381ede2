===============================================================================
fcf specification
===============================================================================

1 Design
========

fcf is the fast-convolution channel filter engine of a band-selective
repeater. It accepts a complex stream of up to 7.08 MS/s, cuts it into
overlap-save blocks of 256 samples (128 new and 128 from the previous block),
transforms each block once, multiplies the spectrum by each channel's real
mask and transforms it back once for each enabled channel. A real mask gives
an impulse response centred on zero, so each inverse transform keeps its
points 64 to 191, which no circular wrap reaches when the response lies within
-64 to +64 (section 7.5). The kept points leave in natural order on an output
stream whose TDEST is the channel number.

The block is one flat level named ``fcf`` in sky130hd with ten macros from
sky130_sram_macros. It is not partitioned, because the crossbar between the
datapath and the four banks carries every datapath path in every cycle and a
partition edge would cut each of them twice. It is built in two revisions in
the same outline and pins: the base, and the band-power revision, which adds
the per-channel band-power unit and drives irq. The ports, registers and
resets are given in the interface document (fcf interface).

The transform size parameter ``POINTS_PER_CYCLE`` is 4. Every budget below is
for 4. Values 2 and 3 are not built (section 12).

2 Clocks, resets and modes
==========================

The clocks, resets and modes are listed below. These names are used by every
file of the project.

========  ======  =====================  ===========================================
Name      Kind    Value                  Notes
========  ======  =====================  ===========================================
clk       clock   85 MHz, 11.764 ns      datapath, macros, both streams
pclk      clock   25 MHz, 40 ns          APB registers, asynchronous to clk
rst_n     reset   active low             clk side, asserted asynchronously,
                                         released through two flip-flops; 12 clk
                                         cycles minimum
presetn   reset   active low             pclk side, same scheme; 4 pclk cycles
                                         minimum
func      mode    clk 11.764, pclk 40    scan_en = 0, test_mode = 0
shift     mode    clk 40, pclk 40        scan_en = 1, test_mode = 1
========  ======  =====================  ===========================================

Timing is signed off at ss_100C_1v60 and at ff_n40C_1v95 with 5% OCV on cells
and nets. Setup uncertainty is 0.35 ns and hold uncertainty 0.05 ns in both
modes. The SRAM macros have a typical Liberty view only. Their delays and
checks are scaled at each corner by the ratio of the standard cells' delay at
that corner to their typical delay, and then take 10% OCV on top (section
9.3). The insertion delay of clk is at most 3.5 ns at ss, counted to every
flip-flop and every macro clock pin.

Scan is full scan with eight chains, 0 to 6 on clk and 7 on pclk, so no chain
changes clock and no lockup latch is needed. Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind one wrapper, with the test enable on
scan_en. In test_mode both reset synchronizers are bypassed. Every macro is
deselected while scan_en is high.

The clk side has two resets. The main one is asserted asynchronously and
released on a clk edge. The flip-flops that drive macro select, write enable,
byte mask, address and data pins, and the whole coefficient write path from
the clock-crossing handshake onwards, take a second copy that is asserted and
released on a clk edge. A reset therefore never cuts into a macro's setup
window, and a coefficient write is completed or dropped whole.

3 Ports
=======

The port list is in the interface document, section 2, and is frozen for
both revisions. There are 34 pins on the west edge (s_axis_tdata,
s_axis_tvalid, s_axis_tready), 36 on the east edge (m_axis_tdata,
m_axis_tdest, m_axis_tvalid, m_axis_tready) and 104 on the south edge. Port
budgets count from the mean clock arrival at the registers, because the
neighbours are built to the same insertion delay.

4 Units
=======

Each unit is one module file. The cell counts are those of the hierarchical
synthesis of the frozen RTL (run r11), flip-flops included, before scan and
placement.

====================  =========================================================  ======
Unit                  Function                                                   Cells
====================  =========================================================  ======
fcf                   top level and macro tie-offs                               53
fcf_input_writer      input stream, 8-entry skid FIFO, overlap-save halves and   1,592
                      forward reads
fcf_engine            engine control, in-flight check, datapath clock gate       715
fcf_sequencer         block schedule, stage drains, channel skipping, output     162
                      area checks
fcf_address_map       stage counter to bank, word address and crossbar select,   718
                      one copy per bank (four)
fcf_bank_crossbar     read and write crossbars, capture and launch registers     2,523
fcf_transform         radix-4 butterfly, three complex multipliers, round and    25,608
                      scale, saturation
fcf_twiddle_table     cosine and sine of one octant in logic (three)             1,316
fcf_mask              four lanes, 8-bit coefficient times I and Q, edge bins     7,816
fcf_output_reorder    two-block output buffer, natural-order read, output        1,305
                      stream
fcf_coef_store        coefficient macros, mask reads, copy, APB access on clk    1,040
                      side
fcf_registers         APB3 slave, shadow and committed sets, status              718
fcf_cdc               handshakes and synchronizers between pclk and clk          290
fcf_band_power        band power per channel, threshold compare and report       5,374
                      (band-power revision only, synthesis of the revision)
fcf_sram_256x32       wrapper of sky130_sram_1kbyte_1rw1r_32x256_8               8 macros
fcf_sram_512x32       wrapper of sky130_sram_2kbyte_1rw1r_32x512_8               2 macros
fcf_clock_gate        wrapper of sky130_fd_sc_hd__sdlclkp (nine)                 9
fcf_sync              two-stage synchronizer (eleven)                            22
fcf_reset_sync        reset synchronizer with test bypass (three)                20
total                 standard cells of the base                                 43,907
====================  =========================================================  ======

The fcf_band_power line comes from the ORFS synthesis of the band-power
revision's RTL with the project's flow settings, and counts the unit with
its seven clock gates. It is not part of the total. With its additions to the
registers, crossings and coefficient store, the revision has 50,529 standard
cells, 6,622 more than the base (section 10.7).

The transform, twiddles, crossbar and address maps count about 40% over the
plan's estimate of 21,500 cells for them, and the whole netlist about 22%
over the 36,000 cells of the estimate, at 0.300 mm2 of cell area after
synthesis.

The planned size of the base is therefore 43,907 cells at POINTS_PER_CYCLE =
4. The specification's cell limit of 72,000 is a ceiling at twice the
estimate, because synthesis settings alone move the count by about half (run
r02: 62,631 cells without yosys's abc pass, 43,928 with it). The size stays
at 4 points per cycle. At 2, halving the transform and the mask lanes, the
units whose width follows the points per cycle, gives about 27,000 cells from
the unit counts of run r02. That is further from the estimate of 36,000, and
at half the rate.

5 Memories
==========

All ten macros are dual-port (port 0 read or write, port 1 read). The
instances are listed below.

==============  =================================  ===================================
Instance        Macro                              Use
==============  =================================  ===================================
u_in_ram0, 1    sky130_sram_1kbyte_1rw1r_32x256_8  input halves; port 0 writes and
                                                   forward reads, port 1 forward reads
u_bank0 to 3    sky130_sram_1kbyte_1rw1r_32x256_8  transform banks; port 1 reads,
                                                   port 0 writes
u_coef_ram0, 1  sky130_sram_1kbyte_1rw1r_32x256_8  active and shadow coefficients;
                                                   port 0 only
u_out_ram0, 1   sky130_sram_2kbyte_1rw1r_32x512_8  output reorder; port 0 writes,
                                                   port 1 reads
==============  =================================  ===================================

Read data leaves a macro after the falling edge that follows the rising edge
at which it latched the address, and is captured at the next rising edge.

5.1 Input halves
----------------

Half h is samples 128h to 128h + 127. It goes to input macro h mod 2, word
128((h / 2) mod 2) + (t mod 128), where / truncates. Block k reads halves
k - 1 (old) and k (new), which lie in different macros. Forward stage 1
butterfly b reads points b and b + 64 from the old half's macro and points
b + 128 and b + 192 from the new half's macro, one on each port. The writer
cannot use port 0 during those 64 cycles, and its 8-entry FIFO holds what
arrives meanwhile (6 samples at the slice rate). Half h overwrites half h - 4,
so it is written only after block h - 3 has finished forward stage 1. The
first block after rst_n reads zeros for its old half.

5.2 Banks
---------

Point n, with base-4 digits d3 d2 d1 d0 (n = 64 d3 + 16 d2 + 4 d1 + d0), lives
in bank (d3 + d2 + d1 + d0) mod 4 at word {region[1:0], n[7:2]}. The four
points of any radix-4 butterfly differ in one digit, so they lie in four
different banks in every stage, and points that share n[7:2] differ in d0
and never share a bank. Regions F0 and F1 hold the forward spectrum of
alternate blocks, and I0 and I1 the inverse working set of alternate
channels. Every bank does one read (port 1) and one write (port 0) per cycle.

5.3 Coefficients
----------------

Coefficient word {c, b} (c the channel, b = 0 to 63) holds the four bins of
inverse butterfly b of stage 1, bin b + 64j in byte j. One read feeds all four
mask lanes. APB writes one coefficient with the byte write mask. The mask
reads the active macro on port 0 during inverse stage 1. After a commit the
copy reads the active macro on port 0 in the cycles in which the mask does not,
and writes the shadow macro on port 0. The copy of 256 words takes at most
256 + 4 x 64 + 8 cycles, well within a block.

5.4 Output
----------

The output macros hold two blocks of four channels of 128 samples. Output
index o = n - 64 (0 to 127) is stored at word {block parity, channel, o[6:1]}
of macro o[0] XOR o[6]. The two kept points of each last-stage butterfly, o
and o + 64, then land in different macros, so each macro takes one write per
cycle on port 0. The output stream reads port 1.

6 Transform schedule and budgets
================================

6.1 Schedule
------------

Both transforms are radix-4 decimation in frequency, four stages of 64
butterflies, one butterfly (four points) per cycle. The forward transform
reads natural order from the input macros and leaves the spectrum
digit-reversed in a forward region. Its last stage runs its butterflies in
the order q = rev3(i), i = 0 to 63, where rev3 reverses three base-4 digits.
Inverse stage 1 butterfly i reads bins i, i + 64, i + 128 and i + 192, which
are the four consecutive positions that forward butterfly rev3(i) wrote, so it
can follow the forward last stage butterfly for butterfly when L < 64. It
applies the mask and edge bins and writes the channel's inverse region in
natural order. Stages 2 and 3 work in place. The last inverse stage runs
butterflies in the order q = rev3(r), r = 0 to 63, so that butterfly r gives
output indices r and r + 64 (lanes 1 and 2), which go to the output macros.
Nothing of the last stage is written to the banks.

L is the number of cycles from a butterfly's read issue to its write. A stage
waits L cycles after the previous stage's last issue before its first issue,
except across the forward-to-inverse and inverse-to-inverse joins above and
before a block's forward stage 1, which writes a different region.

The pipeline is listed below, with the issue cycle as 0. It gives L = 13.
The twiddle exponent, octant table and Booth encoding run alongside in cycles
5 to 7.

=============================================  ======  ==========
Step                                           Cycles  Cycle
=============================================  ======  ==========
issue and address map, one copy per bank       1       0
SRAM access and capture beside the macro       2       1 to 2
read crossbar                                  1       3
mask (product tree, then add and saturate)     2       4 to 5
butterfly adders                               2       6 to 7
twiddle multiply (Booth rows and compressors,  2       8 to 9
then the final add)
round, scale and saturate                      1       10
write crossbar and launch beside the macro     2       11 to 12
=============================================  ======  ==========

6.2 Budgets
-----------

The figures below follow from the schedule. D_in is the time from the last
input transfer to the forward start and D_out the time from the first
last-stage issue to m_axis_tvalid, both measured in the bench.

=====================================  ======================  ==========
Figure                                 Formula                 Limit
=====================================  ======================  ==========
cycles per block, four channels        1,280 + 15 L            1,536
last input sample to channel 0 output  448 + 6 L + D_in +      640
                                       D_out
=====================================  ======================  ==========

At L = 13 the block figure is 1,475 cycles, and the bench measures 1,475
(block_cycles) and a latency of 547 cycles (latency_cycles). The block figure
holds for L up to 17. The latency holds at the slice rate,
because the engine is then idle when a block completes. The output stream
starts as soon as the first kept point of the channel is written, because the
last stage writes output indices r and r + 64 in cycle r and the stream reads
at most one index per cycle, so it can never pass the writes.

When the downstream holds m_axis_tready low, the sequencer does not start a
channel's last inverse stage until its output area (block parity and
channel, section 5.4), which holds the last block of the same parity with
that channel enabled, has been read. The stage then starts in the second clk
cycle after the transfer of that area's last sample, or when its drain ends
if that is later. The input then backs up through s_axis_tready.

7 Arithmetic
============

7.1 Butterfly
-------------

All values are integers. A stage works on groups of stride S = 4^(3 - s) for
stage s = 0 to 3. A butterfly takes points a_j = x[p + j S], j = 0 to 3, where
p has digit 3 - s equal to 0, and m = p mod S. Complex values are (re, im).
The forward butterfly is

    y0 = a0 + a1 + a2 + a3
    y1 = a0 - j a1 - a2 + j a3
    y2 = a0 - a1 + a2 - a3
    y3 = a0 + j a1 - a2 - j a3

and the inverse butterfly swaps j and -j. The sums are 18-bit signed.

7.2 Twiddles
------------

Lane j is multiplied by W(e) with e = (j m 4^s) mod 256. The table holds
C(e) = round(32768 cos(2 pi e / 256)) and S(e) = round(32768 sin(2 pi e / 256)),
rounded to nearest (no value lies on a half). Both lie in -32768 to 32768, so
they are stored as a sign and a 16-bit magnitude, and unity is exact. The
forward twiddle is (C(e), -S(e)) and the inverse twiddle is (C(e), S(e)). The
product of y = (yr, yi) and w = (wr, wi) is

    P = (yr wr - yi wi, yr wi + yi wr)

with no rounding. Lane 0 always has e = 0 and needs no multiplier.

7.3 Round, scale and saturate
-----------------------------

Each component of P becomes a 16-bit output

    forward:  z = sat16((P + 2^16) >> 17)
    inverse:  z = sat16((P + 2^14) >> 15)

where >> is an arithmetic shift and sat16 limits to -32768 to 32767. A
forward stage therefore divides by 4 with rounding. A saturation in a forward
stage sets FWD_SAT. A saturation in an inverse stage of channel c sets
INV_SAT[c], counting only lanes 1 and 2 in the last stage, whose other lanes
are discarded.

7.4 Mask
--------

Inverse stage 1 multiplies each bin K before the butterfly. For a bin inside
the channel's edge bins with coefficient g (0 to 255), each component v
becomes sat16((v g + 64) >> 7); outside them it becomes 0. A saturation here
sets INV_SAT[c].

7.5 Kept points and filter length
---------------------------------

The forward transform divides by 256 and the inverse does not scale, so a
passband tone at unity gain keeps its level. Output point n of the inverse is
the circular convolution of the block with h, the inverse transform of the
mask divided by 256. Points 64 to 191 equal the linear convolution of the
input stream with h only when h is zero outside -64 to +64. With every
coefficient at 128 and edge bins 0 and 63, h still has 0.0054 of its 0.25 peak
at distance 66, so kept point 190 carries an alias of about -33 dB from the
block's first sample. Masks must therefore be tapered so that the energy of h
beyond distance 64 is at least 60 dB below its total. The tapered example
masks of the bench (tests/cases) meet this. The 3-tap mask of the impulse
test does not, because its rounded coefficients leave a tail at -51 dB, and
its tolerance allows for that. A mask that breaks the rule is filtered
circularly, not linearly, and the output is still bit-exact to the model.

7.6 Corner inputs
-----------------

Scaling alone does not prevent overflow. The input x[32] = (A, A),
x[96] = (-A, A), x[160] = (-A, -A), x[224] = (A, -A) with A = 32,767 gives
y1 = (4A, 4A) in butterfly m = 32 of stage 0, and the rotation by W(32) turns
it into 1.41 x 4A before the divide by 4, so it saturates and sets FWD_SAT.

8 Floorplan
===========

8.1 Outline
-----------

Ten macros take 2.095 mm2 (8 x 0.1907 + 2 x 0.2845). Utilization is cell area
(scan flip-flops, taps and placement buffers included, before the clock tree)
over core area less macro area. The outline is set at RTL freeze so that the
band-power revision is at 46%, at an aspect of about 1.3:1, wider than tall.

The outline follows from the placed base at RTL freeze. The derivation is
listed below. The cell area per synthesized cell of the base (placement
buffers, scan and taps included) is applied to the estimate of 3,000 cells for
the band-power unit.

==========================================  ==============  ==================
Figure                                      Value           Source
==========================================  ==============  ==================
base cells at placement                     0.367 mm2       run r11
synthesized standard cells of the base      43,907          run r11
cell area per synthesized cell              8.36 um2        ratio
band-power unit, 3,000 cells                0.025 mm2       estimate at freeze
band-power revision cells                   0.392 mm2       sum
free area at 46%                            0.852 mm2       0.392 / 0.46
core area                                   2.947 mm2       free + macros
core at 1.3:1                               1,957 x 1,506   um
base utilization in that core               43.1%           0.367 / 0.852
==========================================  ==============  ==================

The estimate of 3,000 cells at freeze was low. The synthesis of the
revision adds 6,622 cells to the base (section 10.7). At 8.36 um2 per
synthesized cell that is 0.055 mm2 at placement, so the band-power revision
would stand at (0.367 + 0.055) / 0.852 = 49.6% in that outline (estimate
from synthesis). The outline is frozen and is not resized for it.

That outline was placed and did not fit the global route (run r09). The
macros cover 71% of it and block met1 to met4, so all wiring runs in
0.85 mm2. The route estimate needed 470,000 tracks against 519,000 after the
usual reserve (98,642 overflows) and still overflowed by 63,041 with almost
no reserve. The block is therefore built in a core of 2,131 x 1,637 um (die
2,142 x 1,648 um, aspect 1.30), where the base is at 26.3% (run r11). That
core has 1.394 mm2 without macros, so the band-power revision comes to about
(0.367 + 0.055) / 1.394 = 30.3% there, or about 31.5% from the base's 27.5%
of run r21 (both estimates from synthesis). The utilization target stays
open for both revisions, because the outline that meets it did not route. No
logic is added to reach a size.

8.2 Macros
----------

The macros stand in three rows of three columns and an east column, as listed
below.

============  ===================  ===================  ====================
Row           Column A (west)      Column B             Column C
============  ===================  ===================  ====================
north         u_in_ram0            u_bank0              u_bank1
middle        u_coef_ram0          datapath slot        u_coef_ram1
south         u_in_ram1            u_bank2              u_bank3
============  ===================  ===================  ====================

The east column holds u_out_ram0 and u_out_ram1 in R270 (DEF E), so that dout0,
din0 and clk0 face west to the datapath and dout1 faces the east edge and the
output pins. Bank macros face the inner channels with dout1, so north-row
banks are mirrored (MX) and south-row banks are in R0. The input macros face
the inner channels with port 0 (u_in_ram0 in R0, u_in_ram1 in MX), and the
coefficient macros are in R0. The floorplan script lists each macro pin's side from the LEF after
orientation.

A turned macro's met4 pins are horizontal stubs, 0.38 um tall, on its west
and east edges, across the met4 direction, so they are reached from met3
tracks. The floorplan moves each turned macro down by the offset of its stub
centres from the met3 tracks (0.05 um for u_out_ram0, 0.09 um for
u_out_ram1), so that every stub centre lies on a track. Section 9.4 gives the
rest of the access to these pins.

8.3 Channels and pins
---------------------

The edge that carries port 0 of each 256-word macro covers its 6.9 um
global-route cell by 0.8 um, which cleared the router's markers at the pin
rows (run r08). An outer channel is seven cells (48.3 um) high, enough for a
bank's 41 port-0 pins, four rows of write registers and the bus that feeds
them. The inner channels take the rest of the height (about 170 um). Across
the width there are a 20 um west channel, 60 um gaps beside the banks, a 100 um
gap before the output macros and a 35 um east channel. Soft blockages cover
the gaps between macros, because the placer otherwise fills them with logic
and global routing overflows at their mouths. A soft blockage of 100 x 100 um
also covers each of the four corners where the centre slot meets the inner
channels. Global placement had put datapath cells up to 75% dense there, and
detailed routing kept 107 of its last 263 markers at those corners (run r17),
against none with the blockages (run r23). The input stream pins sit at the
west end of the south inner channel beside the writer, the output stream pins
in the east gap between the output macros, and clk at the middle of the south
edge with the APB pins to its west and the scan pins to its east. Every bus is
placed in bit order.

The band-power revision has the same macros, channels and pins. Its further
cells need the gaps of the middle and north rows, so only the three gaps of
the south row keep their blockages, and it is placed at a density of 0.60
against the base's 0.50. Its global route estimate overflowed by 1,322 with
every gap blocked and by 26 with none, at the south mouth of the gap between
banks 2 and 3, and not at all with the south row blocked (run r30). A
further soft blockage covers the south outer channel from x = 850 to
1,250 um, between the APB read-data pins and the scan pins at the foot of
the clock spine. The unit's accumulators and the result copies had filled it
to 45% (the base 19%), and global routing after the clock tree overflowed
there and detoured a clock leaf to 6.6 ns. With the blockage it has no
overflow (run r31).

At 0.60 the revision's cells stand up to 88% dense in 25 um squares at the
south-east corner of u_coef_ram0, in the south inner channel and in the
north inner channel beside u_coef_ram1, and its detailed route took 2 h
13 min at 7 threads (run r32). Lower densities do not fit global routing:
0.55 overflowed at the gcells that straddle the south banks' upper edge, and
0.58, which fitted, routed no faster (run r33). Sign-off's extraction of
those channels reads slower than the global route estimate, and the antenna
diodes load their nets after the global route stage's repair, so the first
ECO pass of r32 resized 172 cells there, legalization moved some of them by
up to 114 um, and its router began at 48,179 markers against the base's
3,137. The revision's global route stage therefore repairs slew and load at a 35%
margin (the base 20%), ahead of detailed routing, and its ECO passes keep
20% (run r33).

The revision's global placement also keeps the south inner channel above
u_bank2 and the foot of the centre slot (x 540 to 1,110 um, y 452 to
645 um) at 85% of its target density. A partial placement blockage there,
which global placement fills with dummy cells, is removed again before
legalization, which would treat it as a hard one. Without it the register
file, the clock-domain crossing and the unit's result registers filled the
channel's lower part to 56% after global placement and 71% after global
route (base 51%), and detailed routing and every ECO pass left most of
their markers there (run r34). With it they stood at 49% and 61%, and
detailed routing ended at 456 markers, 10 of them there, against 571 and
170 (run r35). At 75% global routing no longer fitted (run r35).

9 Power and clock
=================

9.1 Grid
--------

The grid has met1 follow-pin rails, met4 vertical straps and met5 horizontal
straps, which are the block's supply pins. Over the 256-word macros only met5
runs and joins their vertical met4 ring bars. The rotated output macros have
their met4 ring bars horizontal, parallel to the met5 straps, so the grid
script finds those bars and lays a met5 strap along each of them, clear of the
regular met5 pitch (27.0 um from 5.5 um). pdngen's macro grid could not lay
met5 along a bar of the same direction. Signals route on met1
to met4. Static IR drop is at most 3% per rail, with 8 mW taken for each SRAM
macro.

9.2 Clock tree
--------------

The clk pin sits at the middle of the south edge. The stock tree reached
4.5 ns at ss on the trial floorplan (runs r04 and r07), mainly through five
levels of small-fanout H-tree buffers and a balancing delay in front of the
register tree, so the tree is built by the flow's own script as a trunk and
short trees.

A clkbuf_16 stands at each clock pin and drives a spine that runs across the
core in the macro-free column nearest the pin. The free-running registers and
SRAM clock pins are grouped by location into taps of about 100 sinks within
400 um, and the clock gates into feeds of about four. Each clock gate is first
copied so that every copy drives about 100 registers within 400 um. Every
tap and feed has its own clkbuf_16 on the spine, at the height from which a
straight, macro-free path reaches the group. A tap has a clkdlybuf4s15 ahead
of its driver, so that free-running registers see the same stages as gated
ones. The stock tree builder then builds a two-level tree below each tap and
each gate copy, and the root buffer of every early tree is resized towards
the common arrival. pclk gets a trunk of its own in the same way.

The budget at ss on the worst path of the trial floorplan was 0.04 ns at the
port, 0.73 ns for the root buffer and spine, 0.83 ns for the tap delay,
0.59 ns for the tap driver and 0.78 ns for the two tree levels, 2.97 ns in all
against the cap of 3.5 ns. The insertion delay per corner is measured by the
project's own script over every sink, macro pins included.

After routing, the ECO stage groups the far sinks (over 200 um from the
driver) of any leaf net that spreads over more than 450 um, and gives each
group within 150 um a clkbuf_16 at its centre. One leaf of run r11 reached
189 ps of slew at tt on seven registers, against the limit of 150 ps. The
sinks that stay on such a leaf get a clkbuf_16 of their own at their centre,
so that the leaf's wire to the split buffers does not slow them: in run r16
a register 82 um from the driver of a leaf with 114 fF of wire reached
151.5 ps at tt.

In the band-power revision the feed of the output reorder's five clock
gates, about 1,000 um east of the spine, put the skid registers' clk arrival
at 3.61 ns at ss against a mean of 2.974 ns, beyond sign-off's
port-register skew of 0.5 ns (run r35). Its ECO passes therefore give a
feed whose gates all lie more than 800 um from its driver a clkbuf_16
halfway between the driver and the gates' centre (run r36; at the gates'
centre it left 1,846 um of feed wire before it and the skid registers at
3.716 ns). The base does not use this.

9.3 SRAM timing at the corners
------------------------------

The SRAM Liberty is typical (tt, 1.8 V, 25 C) only. A 10% OCV on it covers
variation, not the shift to the slow corner. The constraints therefore scale
every SRAM delay and check by the ratio of a standard cell's delay at the
corner to its typical delay, measured on the kit's Liberty for a range of
cells, and apply 10% OCV on top. Figures that rest on this scaled model are
estimates.

9.4 Repair, antennas and pin access
-----------------------------------

The macros block met1 to met4 over most of the core, so nets between them
run long: in run r13, 1,412 nets spanned more than 400 um and carried 7,125
of the 8,148 diodes that antenna repair put in, up to 55 on one net, and
those diodes were most of the slew misses. After the stock repair at
placement, a second repair buffers every net at 400 um of wire. Every repair
keeps 20% of the slew and capacitance limits back, because sign-off's
extraction saw SRAM outputs and diode-laden nets over their limits where the
flow's estimate had them within. Antennas are repaired after global route
with a 30% ratio margin, five rounds.

The router's access points at the turned output macros' met4 stubs break
its rules: an upright met4 wire on the west edge line overlaps a stub by
only 0.15 um, and on the east side met4 tails inside the macro or vias next
to its met3 ring bar (0.62 um inside the edge) come within spacing of the
macro's obstructions. No stub leaves room for a plain via: a via3's met3
landing must stay 0.3 um from the ring bar, and its met4 landing must
overlap the stub by the met4 width. After detailed routing, the ECO stage
writes the routed nets of those pins, rewrites each access (a met4 jog into
the west stubs; on the east stubs a rotated via3 0.15 um inside the edge,
whose met3 clears the ring bar by 0.31 um and whose met4 overlaps the stub by
0.315 um, with met3 from the old access point and met3 fill against notches),
reads the wires back, and the router's checker then counts the markers
along those edges in a session of its own.

The rewrite also removes met4 wires near an east pin that hang from nothing
once the router's via3 have gone; in runs r16 and r18 such a chain 0.45 um
out of the edge broke met4 spacing.

The ECO runs three times, and a fourth and fifth time in the base (below).
In the band-power revision a netlist ECO comes first (section 10.1). Each pass
reads sign-off's extraction of the database it starts from, since the
flow's own extraction differed from sign-off's by 0.25 ns on the worst path
of run r15. The first pass repairs and routes on
the routed base; its router also spends every iteration on the edge pins,
which only the rewrite clears, and in run r15 it ended at 227 markers. The
second pass starts from that result and routes again the nets of the markers
that a fresh check of the whole die finds (27 markers left in run r16).
Both passes also route again every net with a pin within 5 um of a marker,
since routing only the marked nets left 21 markers in one 15 um window
beside u_coef_ram0 in r16, where a third pass with that reach left 5 (run
r18). The third pass repairs antennas on the second pass's routed result,
before its own router, so that the diodes' nets are routed with the rest in
the pass's only router run; it also routes again the nets of the second
pass's last router report and those near them. On r17's second pass (trial
r20) it took the antenna nets from 137 to 22, and its router ended at 37
markers against 30. A round after the router does not serve: one round in
trial r19 put in 323 diodes, and the router that followed in the same
session started from its partial state at 7,102 markers and was at 314
after thirteen iterations, against 126 before the round. A macro output
over its load limit gets a buffer at the pin before the repair: repair_design
finds such a pin but, with its own shorter estimate of the wire, leaves it.
The rewrite leaves pins that an earlier pass rewrote.

Antenna rounds then run on the third pass's written result, each in a session
of its own, up to six, until one finds no antenna net and no net over 94% of
its slew, capacitance or fanout limit in its own extraction. The third pass
left 18 nets over the ratio in run r21: ten rerouted after its repair had
judged their old wires, and eight SRAM inputs with 200 to 340 um of met4 on a
pin of 0.06 um2, beyond what ten diodes cover. A round puts a buf_6 at such an
SRAM input, diodes beside an ordinary gate (a buf_6 before one that stays over
the ratio after an earlier round's diode), and a buffer beside any driver
whose net is near its limit, which takes the far loads. Only the nets of new
cells are routed again, and the pin-access rewrite follows. Rounds of diodes
alone put two rerouted nets over their slew and load limits (run r26). With
the buffers, the rounds took run r23's third pass from 19 antenna nets to none
with no pin over a limit (run r28).

A round that stops on a pin without access point (DRT-1231) lists that
pin's net and runs again, up to four times, as long as each attempt lists a
new net, as the passes do; in run r36 a round of the band-power revision
stopped so.

The base runs a fourth and a fifth pass (flow/eco_d.mk, flow/fcf_eco_d.tcl)
after the third. The fourth starts from the third pass's result and
changes only what sign-off of that result found, with sign-off's
extraction of it. A signal net with a load over
1.47 ns of slew at ss gets a buf_8 halfway along its routed wire to its
slowest load, which then drives the loads beyond that point. Each macro
clock pin that the pass's settings name gets a clock buffer of its own
beside the driver of its leaf. The nets that the settings name are routed
again. The wires of all these nets go before the incremental global route
starts, so that it counts their tracks as free, and every other cell and
wire stays. The third pass's antenna rounds then run on the result. In
run r44 four nets of u_transform, whose wires ran 1,860 to 2,390 um around
u_out_ram1 and the banks for pins at most 440 um apart, held 63 pins over
the slew limit (up to 1.658 ns); the leaf that drives u_bank3's clk1 over
290 um of wire gave its 14 registers 156.88 ps of clock slew at tt (limit
150 ps); and one met1 short, which the third pass's last router run had
not reported, lay at u_out_ram1's north-west corner. An antenna repair and
a second router run inside the pass's session started from the first
run's partial state (1,893 markers, and 136 after seven iterations, in the
pass's first trial), as in the first passes, so the rounds do that in
sessions of their own. The fourth pass's new wires slowed a 904 um net
beside them by 0.08 ns, and sign-off of its result found one endpoint
0.009 ns short at ss (run r45). The fifth pass, on the fourth's result
with sign-off's extraction of it, repairs setup at a margin of 0.05 ns by
sizing alone (no buffer, clone or pin swap), so that only the resized
cells' nets are routed again; in r45 it resized one nand2_1 to nand2_2,
and sign-off of its result met setup at +0.104 ns.

The band-power revision's passes differ in these settings (run r36),
besides the feed repeater of section 9.2. In an
ECO session the resizer builds the tree of a net that it rebuffers, or whose
buffer it removes, from the global router's routes, and the session's
incremental global route holds routes only for the nets that the session
has changed; where some but not all of a net's loads share its driver's
gcell, the resizer stops (RSZ-0074, run r35). The revision's passes
therefore repair setup by sizing, pin swaps, cloning and load splitting
only. The incremental global route also counts the wires of the nets that
the pass has just ripped up as still there, and in run r35 its guides took
some of the nets that the repairs had touched far off their pins (one net
of pins 421 um apart from 1,298 to 3,667 um of wire). A plain global route
after the incremental one therefore routes every net without wires afresh,
with the old wires gone (in a probe it gave four detoured nets guides near
their pins; no whole pass has run with it yet), and a net whose new guides
still reach more than 40 um beyond its old ones and its pins gets the old
ones back, where they hold every pin. Each pass counts the nets whose
wire is longer than 2.5 times the half perimeter of their pins plus 300 um
(35 and 33 after r35's first and second passes, none in the base).
Routing those again within the box of their pins left none, but ran some
of them across u_coef_ram1, which lies between their pins, so they are only
counted. And each pass's router runs up to 24 iterations instead of 14,
since the revision's third pass still shed 13 to 20% of its markers an
iteration at the 14th (169 left in run r36's trial c2).

10 Band-power revision
======================

10.1 Function
-------------

The band-power revision adds one unit, fcf_band_power, to the frozen base.
For each channel it sums the power of the channel's masked spectrum over an
interval of 1 to 256 blocks. At the end of each interval it compares each
sum with a threshold and reports the sums and the compare results to the pclk
side, where they set status bits that can raise irq. The registers, the
interrupt and the resets of the revision are given in the interface document
(fcf interface, sections 4.5 to 4.7, 6 and 8). This section defines the
values and the design.

The RTL of the revision is a patch that make applies to a copy of the frozen
base. Its configuration keeps outline, pins and pin order frozen against the
base's final layout and holds the same targets.

The revision's layout is synthesized from its RTL before the reset-exit mend
(fcf interface, sections 6.1 to 6.3), and a netlist ECO puts the mend into
the final stage's routed database ahead of the three ECO passes
(flow/eco_reset.mk, flow/fcf_eco_reset_exits.tcl), because the layout of the
mended RTL itself did not finish routing (runs r41 and r46). The mend is a
second patch in eco/, which make reverses on a copy of the revision's RTL for
the layout. The ECO removes u_coef_store's started register and the two
gates of its next state, replaces the take's o21bai (blk_start or need_set
and not started) by a nand2b (blk_start or need_set), moves the rst_mem_n
input of the nand2 before s_axis_tready to clk_ready, and replaces
u_registers' pslverr scan flip-flop by its twin with set. The register after
started in its scan chain takes started's scan input. Only the nets of these
cells are routed again, and sign-off proves the result equal to a synthesis
of the mended RTL (make bandpower-mended-synth). The revision is built in the base's
core of 2,131 x 1,637 um, where it comes to about 30.3% utilization, and would
come to about 49.6% in the freeze outline (section 8.1, both estimates from
synthesis). The utilization target of 46% therefore stays open, as for the
base, because the freeze outline did not fit the global route (run r09). Its
sign-off configuration no longer allows constant apb_prdata[31:16] and irq or
unread apb_pwdata[31:16], because the revision drives and reads them.

10.2 Band power of a block
--------------------------

During inverse stage 1 of channel c, mask lane j of butterfly b carries the
masked bin K = b + 64j of section 7.4. The unit taps those lanes. Let (I, Q)
be masked bin K of channel c in block k, and i = I >> 6 and q = Q >> 6 its
upper ten bits (bits [15:6], -512 to 511). The band power of the block is

    P(k, c) = sum over K = 0 to 255 of (i^2 + q^2)

The sum runs over all 256 bins. A bin outside the channel's edge bins leaves
the mask as 0, so P counts exactly the bins that the mask's edge-bin
rule passes (interface, section 5.2). The edge bins LOW and HIGH are
included, and with LOW above HIGH the band wraps through bin 0. A bin inside
the band whose coefficient is 0 also adds nothing. The unit therefore needs
no edge logic of its own and always measures the band that the mask passes.

The shift is a floor, so a component from -64 to -1 adds 1 and one from 0 to
63 adds 0. A disabled channel has no inverse transform in the block, so its
band power is 0.

The power is taken on the 256 bins of the block before the inverse
transform. The kept points 64 to 191 are a range in time and do not limit it.
The forward transform divides by 256, so a complex tone of amplitude A
centred on a passband bin with coefficient 128 gives a masked bin of
magnitude about A and adds about (A / 64)^2 per block.

10.3 Accumulator width
----------------------

The sum of P(k, c) over the N blocks of an interval is S(c), held in 36 bits
without saturation. The bound is taken bin by bin. A coefficient up to 255
lets any bin reach the mask's saturation limits, so full scale after the mask
is -32,768 to 32,767 in each component whatever the coefficient. All 256 bins
can lie in the band (LOW 0 and HIGH 255, or LOW equal to HIGH + 1). The
derivation is listed below.

=============================  ==========================  =================
Quantity                       Largest value               Bits
=============================  ==========================  =================
component after the mask       -32,768                     16, signed
upper ten bits                 -512                        10, signed
square of one component        2^18 = 262,144              19
one bin, i^2 + q^2             2^19 = 524,288              20
four lanes of one butterfly    2^21 = 2,097,152            22
one block, 256 bins            2^27 = 134,217,728          28
one interval, 256 blocks       2^35 = 34,359,738,368       36
=============================  ==========================  =================

The largest sum is 2^35, below the largest 36-bit value of 2^36 - 1, so no
sum can overflow. A 35-bit sum would not hold it. Real blocks stay far
lower. Because the forward transform divides by 256, the power of a block's
whole spectrum is at most about that of one full-scale bin (2^19 per block in
these units), and the mask's gain of at most 255/128 raises that about
fourfold. The width is still set by the bin-by-bin bound, so that it does not
depend on the rounding and saturation of the forward stages.

A consequence for verification is that an interval of real blocks stays
below about 2^29, so bits 30 to 35 of every sum, and with them every HIGH
word, read 0 whatever the ports do. A stuck bit there cannot be seen at the
ports, and a report that split LOW from HIGH could not be seen either. The
full-scale test of section 10.8 reaches these bits by forcing the tap.

10.4 Intervals
--------------

An interval is N consecutive blocks, where N is BLOCKS + 1 (1 to 256) and
BLOCKS is a field of the committed set. The engine takes the committed set
(a take) at the block boundary of a commit (interface, section 4.3) and once
after every release of rst_n (interface, section 6.1). A take starts a new
interval. The accumulation in progress is dropped without a report, and the
new interval's blocks are the N blocks that start at or after the take.
After rst_n the unit counts no block until that take. The block that takes a
commit follows from the write's end and the block's last input transfer
within a window of a few cycles, in which either of two blocks may take it
(interface, sections 4.3 and 5.3).

The end of a block is the cycle in which the engine issues its last
butterfly. That is the last butterfly of the last stage of the highest
enabled channel's inverse transform, or of the forward transform when no
channel is enabled. An interval ends at the end of its Nth block. At the clk
edge that ends that cycle, the unit stores S(c) of every channel as the
interval's results, compares them with the threshold, reports them, and
starts the next interval from zero with the next block. Every masked bin of
the block has been summed by then, because the last butterfly of a block's
last inverse stage 1 issues at least 231 cycles before the block's last
butterfly (three stages and three drains).

Each transform takes 256 + 3L = 295 cycles, and the joins between the
forward transform and the inverse transforms add none. With n channels
enabled and a last inverse stage that does not wait for output space, a
block therefore ends at the clk edge 295 (n + 1) cycles after its forward
start, which is 295 cycles with no channel enabled.

Enables, edge bins, coefficients, BLOCKS and THRESHOLD change only at a take,
so no interval spans a change of any of them. The effect of each change on
an interval in progress is listed below.

=======================================  ==========================================
Change                                   Effect
=======================================  ==========================================
commit taken while an interval is in     interval dropped without a report, and a
progress                                 new one starts with the take's block
commit taken at the boundary that        that interval is reported with its own
follows an interval's last block         settings, and a new one starts with the
                                         take's block
channel enabled or disabled              only through a commit, as above, so a
                                         newly enabled channel sums from the
                                         take's block
new BLOCKS                               only through a commit, as above
new THRESHOLD                            only through a commit, as above, so each
                                         interval is compared with the threshold
                                         taken at its start
rst_n                                    interval dropped without a report, and a
                                         new one starts at the take after release
presetn                                  intervals that end before the take of the
                                         default set are not reported (10.6)
=======================================  ==========================================

10.5 Threshold and compare
--------------------------

One 32-bit THRESHOLD, a field of the committed set, serves all four
channels. At the end of an interval, channel c is above the threshold when
it is enabled and

    S(c) >= 16 x THRESHOLD

which is S(c)[35:4] >= THRESHOLD, so the compare uses the upper 32 bits of
the sum. The revision calls for a single threshold, and one shared field
keeps the committed set and its crossing at 32 bits where four fields would
need 128. A disabled channel is never above the threshold. With THRESHOLD 0 every
enabled channel is above it at every interval end. The reset value
0xFFFFFFFF is never reached, because 16 x (2^32 - 1) is larger than the
largest sum of 2^35.

A report carries the four sums, the four compare results and the end of the
interval. The interface document (section 4.6) turns them into the status
bits ABOVE and DONE and into irq.

10.6 Clocks and crossing
------------------------

The clock and reset of each part of the revision are listed below.

==========================================  =====  ======================================
Part                                        Clock  Reset
==========================================  =====  ======================================
tap, squares and lane sum (data and         clk    none
channel, gated clocks)
tap and square valid bits                   clk    rst_n
accumulators (one gated clock each)         clk    rst_n
counting flag, block count, report          clk    rst_n
toggle, compare channel and compare bits
crossing copy of BLOCKS and THRESHOLD       clk    none, as the rest of the committed
(gated clock)                                      set's copy
committed BLOCKS and THRESHOLD              clk    rst_n to the defaults, then the take
holding registers for the interval          clk    none, held for the crossing
results and compare bits (gated clock)
toggle synchronizer, toggle detection,      pclk   presetn
result copies, high words, POWER_STATUS,
POWER_IRQ_ENABLE, irq, report wait count
shadow and committed BLOCKS and THRESHOLD   pclk   presetn
==========================================  =====  ======================================

The tap takes only bits [15:6] of the eight components, 80 wires, and
registers them beside the mask, so that the squares and sums can be placed
outside the crowded datapath slot. Only one channel's inverse stage 1 passes
the mask at a time, so one adder serves the four accumulators.

The pipeline is listed below, with cycles counted as in section 6.1 from the
butterfly's issue. Each square is formed from the magnitude of its component
(0 to 512) as 9 rows of partial products, 18 rows per lane, which six levels
of 3:2 compressors take to two rows. Four more levels take the eight rows of
the four lanes to two, held as a 22-bit sum and carry pair. No carry-propagate
adder is needed until the accumulate stage, so the squares and the lane sum
share one cycle. The accumulate stage joins the pair to the selected
channel's 36-bit sum through one level of compressors and one 36-bit adder.

=====================  =====  ===============================================  ==========
Stage                  Cycle  Work                                             Flip-flops
=====================  =====  ===============================================  ==========
tap                    6      bits [15:6] of the eight mask outputs on a       83
                              clock gate that opens only for a valid masked
                              bin of inverse stage 1, with the channel and a
                              valid bit
squares and lane sum   7      magnitudes, partial products and compressors to  47
                              the 22-bit sum and carry pair on a gated clock,
                              with the channel and a valid bit
accumulate             8      pair plus the selected channel's sum, into that  144
                              channel's accumulator
=====================  =====  ===============================================  ==========

The channel and the valid bit travel with the data, so the accumulate stage
selects the sum to add by its own channel, and only that channel's
accumulator clock gate opens. The four accumulators are 36 bits each, with
one clock gate each and rst_n. A take or an interval end opens all four gates
and clears every sum. The last bin of a block reaches its accumulator at the
clk edge 9 cycles after its issue, far inside the margin of 231 cycles before
the block ends (section 10.4). Synthesis keeps 41 of the pair's 44
flip-flops, because three of its bits never change.

The interval control is a counting flag, set at the first take after rst_n,
an 8-bit block count and the report toggle. One comparator serves the four
channels. A compare counter steps through the four channels, one per cycle.
While no lane sum is being added, the adder's select follows it, and the
comparator stores S(c)[35:4] >= THRESHOLD as the compare bit of the counted
channel c. A sum is final more than 200
cycles before its interval ends, and the compare visits every channel within
four cycles once the sums stand still, so the compare bits are current at
the interval end.

On the revision's synthesized netlist at ss_100C_1v60, with ideal clocks, no
wires, a period of 11.764 ns and 0.35 ns of setup uncertainty, OpenSTA gives
+4.39 ns of slack from the tap to the sum and carry pair and +4.44 ns into
the accumulators. These are estimates from synthesis, before layout.

BLOCKS and THRESHOLD cross from pclk to clk with the rest of the committed
set. The register side holds them from request to acknowledge, and the
coefficient store takes them at the take.

A report crosses from clk to pclk in the style of the saturation events. At
the interval end a clock gate loads the four sums (144 bits) and the four
compare bits, each masked by its channel's enable, into holding registers,
and the report toggle flips at the same edge. The toggle passes a two-stage
synchronizer, and its change is detected one pclk cycle later. At the next
pclk edge, which is the fourth or fifth after the toggle changed, a clock
gate captures the four sums into the pclk result copies, and DONE and the
ABOVE bits are set. The ABOVE bits are set directly from the held compare
bits, gated by the detected report at that edge, so the pclk side keeps no
copy of the compare results. Interval ends are at least 295 clk
cycles apart (a block with no channel enabled, 256 + 3L), which is more than
86 pclk periods. Each toggle level therefore lasts far longer than the
synchronizer needs, and the holding registers are stable for at least 80
pclk periods after the capture. The crossing paths take the 10 ns bound of
the other paths between clk and pclk.

The holding registers have no reset, so that an rst_n that asserts during a
capture cannot tear a result. A detected change is ignored while the
synchronized CLK_RESET level shows the clk side in reset, because rst_n
clears the toggle and the ready level together, as for the saturation events.
The change is tested against that level at the capture edge, one edge after
it left the toggle's synchronizer. The two synchronizers resolve at most one
edge apart, so the toggle's return to its reset value under rst_n is never
reported. An interval whose toggle change has not reached pclk when rst_n
asserts can therefore be lost, but a report always carries one whole
interval. With rst_n asserting at or after an interval end, and before the
fifth pclk edge that follows it, the interval gives one whole report or none.

After presetn the pclk side accepts reports only from the ninth pclk edge
after the edge at which COMMIT_PENDING first falls, which is when the engine
has taken the default set. A 4-bit count, cleared by presetn, starts at that
fall and stops at 8. An interval of the old settings that ends just before
that take reaches the pclk side at most 3 pclk cycles after COMMIT_PENDING
falls. That case is a take one clk cycle after the interval end in the same
pclk period, with COMMIT_PENDING falling at the second pclk edge after it and
the report captured at the fifth. The first interval of the defaults ends at
least 295 clk cycles after the take, so the wait discards exactly the
intervals of the old settings.

10.7 Changes to the base units
------------------------------

The unit fits the base with the small changes listed below.

==================  ===============================================================
Unit                Change
==================  ===============================================================
fcf_band_power      new unit with the tap, the squares and lane sum, the four
                    accumulators, the interval control, the shared compare, the
                    holding registers and the report toggle, on seven clock gates
fcf_engine          brings out bits [15:6] of the mask outputs with a tap-valid
                    (a valid butterfly of inverse stage 1) and the channel, both
                    decoded from the control word at the mask output, and passes
                    on the sequencer's block-end pulse
fcf_sequencer       decodes the block-end pulse from its last issue cycle (the
                    last butterfly of the last stage with no enabled channel
                    left)
fcf_coef_store      takes BLOCKS and THRESHOLD with the rest of the set and gives a
                    pulse at every take
fcf_cdc             carries 40 more committed bits, synchronizes and detects the
                    report toggle, captures the results into pclk on a clock gate
                    and passes the held compare bits on, gated by the report
fcf_registers       decodes the twelve new addresses, adds BLOCKS and THRESHOLD to
                    the shadow and committed sets, holds the status, the interrupt
                    enables, the high words and irq, and counts the wait for
                    reports after presetn
fcf                 instantiates the unit and drives irq from the registers
==================  ===============================================================

The size of the revision comes from the ORFS synthesis of its RTL with the
project's flow settings (yosys at 2 threads), before scan and placement. Its
additions over the synthesis of the frozen base (run r11) are listed below.

==========================================  ==========  ======  ==========
Part                                        Flip-flops  Cells   Area (um2)
==========================================  ==========  ======  ==========
fcf_band_power with its seven clock gates   435         5,374   32,534
fcf_registers                               +127        +770    +6,280
fcf_cdc with its synchronizer and clock     +188        +205    +4,587
gate
fcf_coef_store                              +40         +164    +1,553
other units (mapping differences)           0           +109    +499
revision less base                          +790        +6,622  +45,452
==========================================  ==========  ======  ==========

The revision has 50,529 standard cells and about 0.345 mm2 of cell area
after synthesis, against the base's 43,907 cells and 0.299 mm2. The
bottom-up estimate made before the RTL was about 4,000 cells. The registers
add 16 flip-flops beyond their new fields, because the read data register
now drives all 32 bits. At the base's 8.36 um2 per synthesized cell, which
covers scan, taps and placement buffers (section 8.1), the revision adds
0.055 mm2 at placement (estimate from synthesis). These figures are carried
into section 4 and into the utilization of sections 8.1 and 10.1.

10.8 Verification
-----------------

The reference model already gives the masked bins of every block, so the
expected results follow from section 10.2 and the intervals of section 10.4.
The revision's bench must check every reported result and status bit and
irq, each reset alone and both together in the middle of an interval, and
each case that the revision adds to the interface document's section 7.

The bench must also sweep each reset at its minimum length across the
report's crossing, from a state with results, status bits and enables that
differ from their reset values. The interval under test ends at a clk edge
E that the bench knows from the ports (interface, section 4.7), and p0 is
the first rising edge of pclk after E. The sweeps and their expected
outcomes are listed below.

=================================  ===============================================
Sweep                              Expected outcome
=================================  ===============================================
rst_n of 12 clk cycles, asserting  before E, no report. From E to the fifth pclk
in each clk cycle from E - 1 to    edge after E, one whole report of the interval
E + 19 (5 pclk and 2 clk after     or none. After that edge, the report. In every
E), about 21 starts                case results, high words, status, enables and
                                   irq only change by that report (interface,
                                   sections 6.1 and 8), no further report follows
                                   until the first interval after the take that
                                   follows release, and that interval's report
                                   carries only its own blocks
presetn of 4 pclk cycles,          from the assertion on, results, high words,
asserting at each pclk edge from   POWER_STATUS, POWER_IRQ_ENABLE and irq are 0.
p0 to p5                           Before it, the report may arrive at p3 or p4
                                   and set DONE, ABOVE and irq as in interface
                                   sections 4.6 and 8. No report follows until
                                   the engine has taken the defaults, and the
                                   first report after presetn is the one-block
                                   interval of the defaults, four results of 0
                                   with DONE set and no ABOVE bit (interface,
                                   section 6.2)
=================================  ===============================================

Sums from 2^29 up are tested by a white-box build of the revision's bench
(make bandpower-full-scale), which runs on the RTL alone. It forces the 80
wires of the tap so that every I and Q field of a butterfly carries one
value v per channel, which gives S(c) = 256 x 256 x 2 v^2 over an interval
of 256 blocks. Input is zero at full rate, with all four channels enabled,
edge bins 0 to 255 and BLOCKS 255. The three intervals and their expected
results are listed below, with ABOVE given from channel 3 down to channel 0.
THRESHOLD is S(0)[35:4] in the first two intervals and S(1)[35:4] + 1 in the
third, so a sum above 2^32 meets THRESHOLD exactly in the first two and
misses it by one in the third.

========  ====================  ================================================  =====
Interval  v, channels 0 to 3    S(c), channels 0 to 3                             ABOVE
========  ====================  ================================================  =====
1         -512 in each          0x8_0000_0000 in each                             1111
2         -419, 299, -457, 229  0x5_5B92_0000, 0x2_BA72_0000, 0x6_5FA2_0000,      0101
                                0x1_99B2_0000
3         -293, 421, -233, 459  0x2_9EB2_0000, 0x5_68B2_0000, 0x1_A822_0000,      1000
                                0x6_6DF2_0000
========  ====================  ================================================  =====

Every channel thus has each of bits 30 to 35 set in one interval and clear in
another, and the four HIGH words differ in the last two intervals. After each
report the test clears POWER_STATUS, checks that each HIGH word still holds
the copy of its channel's last LOW read, reads the four LOW words and then
the HIGH words in reverse order, and reads POWER_STATUS again (interface,
section 4.7). In copies of the RTL with one fault each (bit 33 of every
accumulator, bit 30 of channel 2's held result, bit 31 of every LOW word or
bit 35 of every HIGH copy stuck at 0, HIGH words read from the live result,
or the compare on bits [31:4] alone) the test failed and the sign-off bench
passed. The sign-off bench cannot carry this test, because it must stay at
the ports and also runs on netlists. Nor can the sign-off mutant check, which
simulates the RTL flattened and without internal names, so its count does not
include the test.

11 Verification
===============

The Python reference model (model/) is bit-exact to the RTL and generates
every expected output of the bench into tests/cases. The bench is written from
the interface document. It prints ``FIGURE block_cycles N`` (steady-state
cycles per block, four channels, full-rate input, output always ready) and
``FIGURE latency_cycles N`` (the largest latency of a run at the slice rate).
A separate check compares the output with a direct linear convolution by the
mask's impulse response in floating point, so that a wrong choice of kept
points or an overflow cannot pass because the model shares it. An assertion
in the engine, which watches the bank pins, flags any bank read of a word
whose write is still in flight, which shows that the stage drains are long
enough.

The sign-off mutant check of the frozen RTL draws 30 mutants over the design
and 20 in control logic. The bench catches 27 and 18 of them. Two more are
set aside by the check's rule for RAM pins, and the check proves one
equivalent itself. The five survivors were each worked through in the RTL. None
of them changes a port in any reachable state, so no run of the bench can
catch it. They are listed below with their proofs, numbered as in the
check's default draw, which follows the text of each expression.

======  ===================================  ============================================
Mutant  Change                               Proof
======  ===================================  ============================================
15      The enable of the datapath clock     Every register on the gated clock belongs to
        gate is held at 1, so the datapath   a pipeline without feedback. The gate stays
        is clocked in every cycle.           open for L cycles after every issue, which
                                             covers a butterfly's whole way from read
                                             capture to write launch, so a butterfly only
                                             meets values of its own. Its results reach
                                             the banks and the output macros only through
                                             writes that the ungated control pipeline
                                             enables, and its saturation flags only
                                             through the same valid bits. Clocking the
                                             idle pipeline changes power alone.
91      active_count wraps from 0 to 31 and  As for 15. active_count drives nothing but
        then never counts down, so the       the gate enable.
        datapath clock gate never closes.
24, 96  Region never toggles, so every       The region bit only chooses between I0 and
        channel works in region I0. In 24    I1. It travels in each butterfly's control
        the ISSUE item of the phase case     word, so a channel writes and reads one
        matches WAIT in the logic of         region through its four inverse stages, and
        region_next, and the count is 0 in   each stage writes all 256 points before the
        every WAIT cycle. In 96              next stage reads them. The next channel's
        channel_found is held at 0 in the    stage 1 follows without a gap (section 6.1),
        logic of region_next alone.          so its first write to the inverse set
                                             reaches the bank pins L + 1 cycles after the
                                             last issue of the channel before, whose read
                                             was latched within two cycles of that issue.
                                             Two channels' working sets are never live
                                             together, reads return the same words, and
                                             only bank address bit 6 changes.
25      In Booth digit 3 of the lane 3       A zero digit is stored as the row {1, 18
        sine multiplier, the negative flag   zeros}, worth 2^18 at its weight, with no
        becomes bits[2] alone. This changes  +1. The negative zero is stored as {0, 18
        only bits 111, a zero digit, which   ones}, worth 2^18 - 1, and adds its +1 at
        becomes a negative zero.             the same weight. The tree sums its rows
                                             modulo 2^36, so every product is the same
                                             for every operand.
======  ===================================  ============================================

Only mutants 15 and 91 break a property that a test could hold, namely that
the datapath clock stops while the engine is idle. A check of it would have to
watch the gated clock inside the design, which the sign-off rules for the
bench do not allow, and the gate-level runs have no RTL names. The saving is
therefore seen only in the power figure of the workload run.

The band-power revision's draw differs, since the unit adds code. Its bench
catches 28 and 18 of the draws, the check sets three aside by its rule for
RAM and scan pins and proves one equivalent itself (make bandpower-function,
on the revision's present patch). Its four survivors are the same changes as
above at the same lines: its 26 is 24, its 98 is 96, its 91 is 91 and its 27
is 25. The revision adds only outputs to the sequencer and the engine (the
block end and the tap), reads channel_found outside region_next alone, and
leaves active_count and the twiddle multipliers as they are, so each proof
above holds for it.

12 Open items
=============

POINTS_PER_CYCLE values 2 and 3 are not built. The RTL implements 4 only,
and elaboration stops with an error on any other value.

The band-power revision's RTL and bench exist as patches and pass the bench,
coverage and mutant checks. Its flow (REVISION=bandpower) places it with the
settings of section 8.3 and routes it globally with no overflow, setup and
hold met and the latest clk arrival at 2.940 ns at ss (runs r30 and r31).
Run r32 routed it in detail (361 markers) but did not finish its ECO
passes, which began at 48,179 router markers. Run r33 traced that start to
the pass's repair of cells in the crowded south inner channel, and the
revision now repairs those nets before detailed routing (section 8.3). In
run r34 its detailed route ended at 571 markers, its first ECO pass began
at 23,310 and left 408, and its second began at 14,213 and left 397, so the
passes with their 5 um reach do not converge within one run. Passes that
route again only the marked nets left 279 of the 408, then 139 and then
236 (r34, trials t2 to t4), so they do not converge either. Most of the second pass's markers stand in two small
clusters of the south inner channel above u_bank2, where cells fill 66% of
the area when placed and 77% after the repairs and antenna diodes (base:
57%). Since run r35 the revision's global placement keeps that part of the
floorplan at 85% of its target density (section 8.3): detailed routing then
ended at 456 markers, the first ECO pass left 175 and the second 29 (run
r35, trial p85). On that layout the third pass stopped in its repair of
setup with the resizer's error RSZ-0074 (run r35). Run r36 traced that
stop to the resizer's rebuffering trees, which it takes from global routes
that an ECO session holds only for the nets it has changed, and the
revision's passes now repair setup without rebuffering or buffer removal,
put a repeater on the far clock feed of the output reorder, keep a net's
pre-route guides where the incremental global route would take it far off
them, route the ripped-up nets again by a plain global route, and route up
to 24 iterations (section 9.4). Third passes on p85's
second pass then ran through; the sign-off of one (trial c3, with an
approach to detoured nets that is no longer used) met setup at every mode
and corner and every slew and load limit, and failed on hold (-0.030 ns),
the clk port-register skew (0.752 ns against 0.5 ns), router shorts across
u_coef_ram1, LVS, the DRC deck and 18 antenna nets. A layout of the present
settings had not reached sign-off when run r36's record was written. The
revision's routed layout, hand-off views and sign-off are therefore not
built, and it is not signed off.

The outline of the specification's goal (die area at most 2,990,000 um2) did
not fit the global route estimate in three arrangements (runs r09, r24 and
r25), so the base is laid out in the larger outline of section 8.1.
