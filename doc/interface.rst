===============================================================================
fcf interface
===============================================================================

1 Overview
==========

The fcf block filters a complex sample stream into up to four channels. It
accepts 16-bit I and Q samples on an AXI4-Stream input, cuts them into
overlap-save blocks of 256 samples (128 new, 128 from the previous block),
and delivers 128 filtered samples per block for each enabled channel on an
AXI4-Stream output whose TDEST is the channel number. Channel masks, edge bins
and enables are loaded through an APB3 slave on its own clock. The block is
built in two revisions with the same ports. The band-power revision also
sums each channel's band power over a set number of blocks and raises irq
when a sum reaches a threshold.

Everything that verification needs at the ports and registers is given here.
The arithmetic that defines each output value is given in the specification
(section 7 Arithmetic), and the Python reference model follows it bit for bit.
The band power is defined in the specification's section 10.

2 Ports
=======

The ports are listed below. Widths are in bits. Budgets are in func mode, and
minimum input and output delays are 0 ns.

=================  =====  =====  =====  =====  ==================================
Port               Dir    Bits   Side   Clock  Function
=================  =====  =====  =====  =====  ==================================
clk                in     1      south  clk    85 MHz datapath clock
rst_n              in     1      south  clk    clk-side reset, active low
pclk               in     1      south  pclk   25 MHz register clock
presetn            in     1      south  pclk   register reset, active low
s_axis_tdata       in     32     west   clk    input sample, I [15:0], Q [31:16]
s_axis_tvalid      in     1      west   clk    input sample valid
s_axis_tready      out    1      west   clk    input sample accepted
m_axis_tdata       out    32     east   clk    output sample, I [15:0], Q [31:16]
m_axis_tdest       out    2      east   clk    channel of the output sample
m_axis_tvalid      out    1      east   clk    output sample valid
m_axis_tready      in     1      east   clk    output sample accepted
apb_psel           in     1      south  pclk   APB select
apb_penable        in     1      south  pclk   APB enable
apb_pwrite         in     1      south  pclk   APB write
apb_paddr          in     12     south  pclk   APB byte address
apb_pwdata         in     32     south  pclk   APB write data
apb_prdata         out    32     south  pclk   APB read data
apb_pready         out    1      south  pclk   APB ready
apb_pslverr        out    1      south  pclk   APB error
irq                out    1      south  pclk   threshold interrupt, 0 in the base
scan_en            in     1      south  both   scan shift enable, 0 in func
test_mode          in     1      south  both   test mode, 0 in func
scan_in            in     8      south  both   scan chain inputs
scan_out           out    8      south  both   scan chain outputs
=================  =====  =====  =====  =====  ==================================

Samples and coefficients are two's complement unless stated otherwise.
Bit 0 of each bus is its least significant bit.

The band-power revision keeps every port with its side, width and bit order.
The ports whose function differs between the two revisions are listed below.

=================  ======================================  ==================================
Port               Base                                    Band-power revision
=================  ======================================  ==================================
irq                held at 0                               OR of the enabled POWER_STATUS
                                                           bits, from a pclk flip-flop
                                                           (section 8)
apb_prdata[31:16]  always 0                                upper bits of POWER_THRESHOLD and
                                                           of POWER0_LOW to POWER3_LOW
apb_pwdata[31:16]  not read                                upper bits of POWER_THRESHOLD
apb_prdata[15:0]   0 for addresses 0x030 to 0x05C          registers of section 4.5
apb_pslverr        high for addresses 0x030 to 0x05C       low, but for refused writes (4.4)
=================  ======================================  ==================================

Every other port has the same function and timing in both revisions.

3 Streams
=========

3.1 Input
---------

A sample is transferred on each rising edge of clk at which s_axis_tvalid and
s_axis_tready are both high. s_axis_tready is low while rst_n is asserted and
after its release until the clk side has taken the committed set (section
6.1), so no block starts before that take. The block does not depend on
s_axis_tvalid to assert s_axis_tready, and s_axis_tready can fall at any cycle
when the input buffer is full.

Sample number t counts transfers since the clk side last left reset, from 0.
Block k (k = 0, 1, ...) is the 256 samples

    x_k[n] = sample 128(k - 1) + n,   n = 0 to 255

where a sample number below 0 reads as zero. Block 0 therefore has zeros in
its old half. Block k is complete when sample 128k + 127 has been
transferred.

3.2 Output
----------

For each block k and each channel c that is enabled in that block, the output
stream carries 128 samples, y_k,c[n] for n = 64 to 191, in that order. They
are the kept points of the circular convolution of x_k with the channel's
mask (specification, section 7). m_axis_tdest carries c.

The order of beats is fixed:

1. blocks in the order in which they were completed,
2. within a block, enabled channels in ascending order of c,
3. within a channel, n ascending from 64 to 191.

A channel that is not enabled in a block gives no beats for that block. A block
in which no channel is enabled gives no beats at all, but still counts as a
block: sample numbering and the block boundary (section 5.3) go on.

m_axis_tvalid, once high, stays high with m_axis_tdata and m_axis_tdest
unchanged until the transfer. m_axis_tvalid is low while rst_n is asserted.
When m_axis_tready is held low, the block buffers up to two blocks of output
and then holds s_axis_tready low. No sample is dropped or repeated at either
port. How many input samples are accepted after m_axis_tready falls is free.
With the enables unchanged and at least one channel enabled it is at most
776 (six input halves and the 8-entry FIFO), which is the number accepted
when m_axis_tready is low from the release of rst_n. Only a channel's last
inverse stage waits for output space (specification, section 6.2), so blocks
in which no channel is enabled keep accepting input while the output is
held.

3.3 Throughput and latency
--------------------------

With four channels enabled, input offered in every cycle and m_axis_tready
held high, the block completes one block every 1,536 clk cycles or fewer
(figure block_cycles). With input offered at one sample every 12 cycles, the
latency of a block is at most 640 clk cycles (figure latency_cycles). It is
counted in clk cycles from the edge of the block's last input transfer to the
first edge at which m_axis_tvalid is sampled high with the block's first
channel 0 sample. Section 6 of the specification derives both figures.

4 Registers
===========

4.1 Access
----------

Registers are 32 bits wide at word addresses (apb_paddr[1:0] is ignored).
Accesses follow APB3. Every access but an accepted one to COEF_DATA
completes with no wait state. An accepted access to COEF_DATA waits for the
clk side, with apb_pready low for at most 16 pclk cycles. An access to an
address that is not in the table below, nor in the table of section 4.5 in
the band-power revision, completes with apb_pslverr high, reads 0 and changes
nothing. Bits not listed read 0 and
ignore writes. A read of any register but COEF_DATA returns the value that
the register has in the setup cycle of the access, and a write takes effect
at the pclk edge that ends the access phase.

The registers are listed below.

=======  ===========  ====  =========================================  ==========
Address  Name         Kind  Fields                                     Reset
=======  ===========  ====  =========================================  ==========
0x000    CONTROL      W     [0] COMMIT: 1 requests a commit            0x00000000
0x004    STATUS       R/W   see 4.2                                    see 4.2
0x008    ENABLE       R/W   [3:0] channel enables of the shadow set    0x00000000
0x010    EDGE0        R/W   [7:0] LOW, [15:8] HIGH of channel 0        0x0000FF00
0x014    EDGE1        R/W   [7:0] LOW, [15:8] HIGH of channel 1        0x0000FF00
0x018    EDGE2        R/W   [7:0] LOW, [15:8] HIGH of channel 2        0x0000FF00
0x01C    EDGE3        R/W   [7:0] LOW, [15:8] HIGH of channel 3        0x0000FF00
0x020    COEF_INDEX   R/W   [7:0] BIN, [9:8] CHANNEL                   0x00000000
0x024    COEF_DATA    R/W   [7:0] shadow coefficient at COEF_INDEX     none
=======  ===========  ====  =========================================  ==========

CONTROL reads 0. ENABLE, EDGE0 to EDGE3 and the coefficients form the shadow
set, and in the band-power revision POWER_BLOCKS and POWER_THRESHOLD belong to
it too. The active set, which the engine uses, is not readable.

4.2 STATUS
----------

The STATUS fields are listed below. W1C bits are cleared by writing 1 and are
set again by a later event.

=====  ==============  =====  ======================================================
Bits   Name            Kind   Meaning
=====  ==============  =====  ======================================================
[0]    COMMIT_PENDING  R      a commit is requested and not yet taken by the engine
[1]    COPY_PENDING    R      the engine is copying the active coefficients into the
                              shadow
[2]    CLK_RESET       R      the clk side is in reset, or has not yet taken the
                              committed set after rst_n (section 6.1)
[3]    FWD_SAT         W1C    a forward transform stage saturated
[7:4]  INV_SAT         W1C    bit c: the mask or an inverse stage of channel c
                              saturated
=====  ==============  =====  ======================================================

After presetn, COMMIT_PENDING is 1 (section 6.2) and FWD_SAT and INV_SAT
are 0. CLK_RESET reads 1 and COPY_PENDING 0 in the first two pclk cycles
after the pclk side has left reset (section 6.2), while their synchronizers
settle, and then they follow the clk side. The clk-side bits reach STATUS through
two-stage synchronizers, so they lag the clk side by up to three pclk cycles.
A saturation event sets its bit within eight pclk cycles. An event while
presetn is asserted or in the first four pclk cycles after its release may be
lost.

4.3 Shadow set and commit
-------------------------

The shadow set is written while the engine runs on the active set. Writing
CONTROL with COMMIT = 1 copies ENABLE, EDGE0 to EDGE3 and, in the band-power
revision, POWER_BLOCKS and POWER_THRESHOLD into the committed set, and makes
the shadow coefficients the committed coefficients. The
engine takes the committed set at a block boundary (section 5.3) once the
request has crossed into the clk domain. Counted from the rising edge of pclk
that ends the write, a boundary that comes at least 3 pclk cycles plus 4 clk
cycles later always takes it, and one that comes less than 1 pclk cycle plus
2 clk cycles later never does. A boundary in between may take it or leave it
to the next boundary, and a testbench must accept both outcomes. It takes
the whole set in one step, so that enables, edge bins and coefficients change
together. From then on the block's forward transform and every inverse
transform of that block use the new set. COMMIT_PENDING is 1 from the write
until the third rising edge of pclk after the take (the fourth when the
synchronizer resolves late).

After taking a commit, the engine copies the new active coefficients into the
other coefficient memory, which becomes the new shadow. COPY_PENDING is 1
until the copy ends, which is within one block period. The shadow registers
keep their values, so the whole shadow set then equals the active set.

A coefficient of bin K (0 to 255) of channel c is accessed by writing
COEF_INDEX with CHANNEL = c and BIN = K and then reading or writing COEF_DATA.
COEF_INDEX advances by one (from BIN 255 of channel c to BIN 0 of channel
c + 1, and from channel 3 bin 255 to channel 0 bin 0) after each COEF_DATA
access that ends without apb_pslverr. A COEF_DATA write changes exactly one
coefficient.

4.4 Refused accesses
--------------------

The shadow set is busy while COMMIT_PENDING, COPY_PENDING or CLK_RESET is 1.
While it is busy, a write to CONTROL with COMMIT = 1, ENABLE, EDGE0 to EDGE3,
POWER_BLOCKS, POWER_THRESHOLD or COEF_DATA, and a read of COEF_DATA, complete
at once with apb_pslverr high and change nothing (COEF_INDEX does not
advance, and a read returns 0). STATUS, COEF_INDEX, POWER_STATUS,
POWER_IRQ_ENABLE and reads of the other registers are accepted whenever the
pclk side is out of reset (section 6.2).

An access to COEF_DATA that is waiting for the clk side when the pclk side
sees CLK_RESET completes at once with apb_pslverr high. A write so ended has
either changed its one coefficient or changed nothing.

4.5 Band-power registers
------------------------

The band-power revision adds the registers listed below. Each completes with
no wait state. In the base these addresses are unmapped (section 4.1), so
software can tell the revisions apart by reading POWER_IRQ_ENABLE, which
ends with apb_pslverr high only in the base.

=======  ================  ====  ===========================================  ==========
Address  Name              Kind  Fields                                       Reset
=======  ================  ====  ===========================================  ==========
0x030    POWER_BLOCKS      R/W   [7:0] BLOCKS, blocks per interval minus 1,   0x00000000
                                 shadow set
0x034    POWER_THRESHOLD   R/W   [31:0] THRESHOLD, shadow set                 0xFFFFFFFF
0x038    POWER_STATUS      R/W   see 4.6                                      0x00000000
0x03C    POWER_IRQ_ENABLE  R/W   see 4.6                                      0x00000000
0x040    POWER0_LOW        R     [31:0] result bits [31:0] of channel 0       0x00000000
0x044    POWER0_HIGH       R     [3:0] result bits [35:32] of channel 0, as   0x00000000
                                 captured by the last read of POWER0_LOW
0x048    POWER1_LOW        R     as POWER0_LOW, channel 1                     0x00000000
0x04C    POWER1_HIGH       R     as POWER0_HIGH, channel 1                    0x00000000
0x050    POWER2_LOW        R     as POWER0_LOW, channel 2                     0x00000000
0x054    POWER2_HIGH       R     as POWER0_HIGH, channel 2                    0x00000000
0x058    POWER3_LOW        R     as POWER0_LOW, channel 3                     0x00000000
0x05C    POWER3_HIGH       R     as POWER0_HIGH, channel 3                    0x00000000
=======  ================  ====  ===========================================  ==========

A write to a register of kind R completes without error and changes nothing.
An interval is BLOCKS + 1 blocks long. The result of channel c is the sum
S(c) of its band power over the last reported interval, and a channel is
above the threshold when it is enabled and S(c) is at least 16 times THRESHOLD.
The specification defines both (section 10), together with the effect of a
commit and of each reset on an interval in progress.

4.6 POWER_STATUS and POWER_IRQ_ENABLE
-------------------------------------

The POWER_STATUS fields are listed below. POWER_IRQ_ENABLE has the same
layout, and its bit n enables POWER_STATUS bit n onto irq (section 8).

=====  =====  =====  ================================================================
Bits   Name   Kind   Meaning
=====  =====  =====  ================================================================
[3:0]  ABOVE  W1C    bit c: channel c was above the threshold at the end of an interval
[4]    DONE   W1C    an interval has ended and its results are in the result registers
=====  =====  =====  ================================================================

A report is the arrival of one interval's results at the pclk side. It
changes the four results, sets DONE and sets the ABOVE bit of every channel
that was above the threshold, all at the same pclk edge. Status bits are set
whether or not they are enabled. Writing 1 clears a bit at the edge that
ends the access phase, and writing 0 leaves it. When a report sets a bit at
that same edge, the bit is 1 after the edge, so the report wins. A report at
any earlier edge is cleared by the write.

4.7 Results
-----------

A read of POWERc_LOW returns bits [31:0] of channel c's result and copies
bits [35:32] of the same result into POWERc_HIGH. Both come from the value
in the setup cycle of the read, so a report never splits them. The 36-bit
result is 2^32 POWERc_HIGH + POWERc_LOW when POWERc_HIGH is read after
POWERc_LOW. A read of POWERc_HIGH returns the bits copied by the last read of
POWERc_LOW, or 0 when there has been none since presetn. Each channel has its
own copy, so reads of different channels may be interleaved.

The results hold the last reported interval until the next report. A
channel that was disabled in that interval has a result of 0. A report
reaches the registers at the fourth or fifth rising edge of pclk after the
end E of the interval's last block (specification, section 10.6). When the
engine waits for that block k (section 5.3) and m_axis_tready stays high
while it runs, E is the rising edge of clk
D_in + 295 (n + 1) cycles after the transfer of block k's last sample, where
n is the number of channels enabled in block k. With no channel enabled, the
report therefore comes no later than the fifth rising edge of pclk after the
clk edge 297 cycles after that transfer. When at least one channel is
enabled, it also comes no later than the fifth rising edge of pclk after the
last output transfer of that block. Reports are at least 85
pclk periods apart, so a report can come between the reads of two channels.
Software that needs all four results of one interval clears DONE, reads the
results and then reads POWER_STATUS, and reads them again if DONE is set.

5 Engine operation
==================

5.1 Transforms
--------------

For each block the engine runs one forward transform and then one masked
inverse transform for each enabled channel, in ascending channel order. A
disabled channel's inverse transform is skipped. The values produced are
defined in section 7 of the specification.

5.2 Coefficient layout
----------------------

Coefficients are unsigned, with 128 as unity gain (Q1.7). Bins outside a
channel's edge bins are set to zero whatever their coefficient. With LOW at
most HIGH, bin K passes when LOW <= K <= HIGH. With LOW above HIGH, the
passband wraps through bin 0 and bin K passes when K >= LOW or K <= HIGH.

5.3 Block boundary
------------------

The block boundary is the start of a block's forward transform. Every block
has one, whether or not a channel is enabled. A commit is taken only at a
block boundary, and every inverse transform of the previous block has read
all its coefficients before that boundary. In the band-power revision every
take of a committed set also starts a new band-power interval (specification,
section 10.4).

In port terms, block k's boundary is the rising edge of clk D_in = 2 cycles
after the edge at which its last sample (sample 128k + 127) is transferred,
whenever the engine is waiting for that block. The engine waits for every
block when m_axis_tready is held high and each block's last sample is
transferred at least 1,536 clk cycles after the previous block's, as at the
slice rate of section 3.3. Otherwise the boundary is the later of the edge D_in
cycles after that transfer and the clk edge that ends the previous block's
last butterfly (specification, section 10.4).

6 Resets
========

6.1 rst_n alone
---------------

rst_n is asserted asynchronously and released through a two-stage
synchronizer on clk. Its minimum length is 12 clk cycles. rst_n alone:

- drops every block in flight, the input buffer and the output buffer;
- restarts sample numbering at 0, so the first block after the reset has zeros
  in its old half;
- keeps every APB register, the committed set and the contents of both
  coefficient memories, and leaves COMMIT_PENDING as it is;
- after release, takes the committed set (with the coefficient memory that was
  last committed as active) as soon as the commit request that the pclk side
  raises while it sees CLK_RESET reaches the clk side, and then copies it into
  the shadow memory. A commit that is pending when rst_n asserts is taken by
  this take after release.

m_axis_tvalid is low while rst_n is asserted. s_axis_tready is low while it
is asserted and until the take after release, so no block starts before the
take. The take comes at the later of the sixth rising edge of clk after the
release and the fourth rising edge of clk after the pclk edge that raises the
request, each one edge later when its synchronizer resolves late.
s_axis_tready rises at the next rising edge of clk. The pclk side raises the
request at the third rising edge of pclk after rst_n asserts, or later while
the acknowledge of an earlier take is still crossing to pclk. When presetn was
asserted too, it raises the request at the first rising edge of pclk after
the pclk side has left reset (section 6.3). With the pclk side running and
rst_n asserted for at least its minimum length, the request is in place in
time, and s_axis_tready rises at the seventh rising edge of clk after the
release, or the eighth when the synchronizer resolves late. Only when rst_n
asserts while that acknowledge is crossing and synchronizers resolve late can
it rise later, by the eleventh edge at most.

CLK_RESET reads 1 from the second rising edge of pclk after rst_n asserts
until the second after the take, each the third when the synchronizer
resolves late. COPY_PENDING then reads 1 until the copy ends (section 4.3).

A coefficient write that is reaching its memory when rst_n asserts is either
completed or dropped whole, because the flip-flops that drive memory select,
write enable, byte mask, address and data take a copy of rst_n that is
asserted and released on a clk edge.

In the band-power revision rst_n alone also:

- keeps the registers of section 4.5, the results, the high words, the
  status bits and irq;
- drops the interval in progress without a report, and starts a new interval
  at the take after release (specification, section 10.4);
- may lose the report of an interval that ends shortly before it asserts.
  With E the end of the interval's last block (section 4.7), there is no
  report when rst_n asserts before E, and the report is always made when
  rst_n asserts after the fifth rising edge of pclk that follows E. In
  between, the interval gives one whole report or none. When section 4.7
  gives no exact E, the last output transfer of the interval's last block
  comes after E and can serve for the second rule. A report never carries a
  partial interval.

6.2 presetn alone
-----------------

presetn is asserted asynchronously and released through a two-stage
synchronizer on pclk. Its minimum length is 4 pclk cycles. The pclk side
leaves reset at the second rising edge of pclk after the release, or the third
when the synchronizer resolves late. While presetn is asserted and until the
pclk side has left reset, apb_pready and apb_pslverr are high. Every access in
that time, and an access whose setup cycle ends at the edge at which the pclk
side leaves reset, therefore completes with no wait state and apb_pslverr
high, reads 0 and changes nothing. An access in progress when presetn asserts
completes in the same way. apb_pslverr stays 1 until the edge that ends the
setup cycle of the first access after the pclk side has left reset. presetn
alone:

- returns every register to its reset value: ENABLE 0, EDGE0 to EDGE3 0x0000FF00,
  COEF_INDEX 0 and the sticky STATUS bits 0, and in the band-power revision
  POWER_BLOCKS 0, POWER_THRESHOLD 0xFFFFFFFF, and POWER_STATUS,
  POWER_IRQ_ENABLE, the results and the high words 0, with irq 0 while
  presetn is asserted;
- makes these defaults the committed set, with coefficient memory 0 as the
  committed coefficients, and leaves that commit pending (COMMIT_PENDING = 1);
- leaves the clk side running. The engine takes the defaults at a block
  boundary after the release, with the window of section 4.3 counted from the
  pclk edge at which the pclk side leaves reset, so all channels are disabled
  from that block on, and then copies memory 0 into memory 1. A commit that was
  pending when presetn asserted may still be taken by a boundary up to three
  clk cycles after the assertion;
- in the band-power revision, reports no interval that ends before the engine
  has taken the defaults. The first report after presetn is that of the first
  interval of the defaults, which is one block long with every channel
  disabled, so it gives four results of 0, sets DONE and sets no ABOVE bit.

Coefficient memories are never cleared, so after presetn the coefficients must
be loaded again before a channel is enabled.

6.3 Both together
-----------------

With both resets asserted, each for at least its minimum length, the block
starts as after power-up: channels disabled, edge bins 0 to 255, coefficient
memory 0 active and copied into memory 1, sample numbering at 0. In either
order of release the clk side takes the committed defaults at the take after
rst_n (section 6.1), without waiting for a block boundary or input. Its
request is raised at the first rising edge of pclk after the pclk side has
left reset, so s_axis_tready stays low while presetn is asserted.

When presetn is released last, the request is raised at the third rising edge
of pclk after presetn's release. The take comes at the fourth rising edge of
clk after that edge, and s_axis_tready rises at the fifth. From the first
access after the pclk side has left reset, STATUS reads 0x05 (COMMIT_PENDING
and CLK_RESET). CLK_RESET clears at the fifth or sixth rising edge of pclk
after presetn's release, and COMMIT_PENDING one edge later. COPY_PENDING
reads 1 from the edge at which CLK_RESET clears until the copy ends. Each of
these edges comes up to three pclk edges later when synchronizers resolve
late. When rst_n is released last, STATUS reads 0x05 until the take after
release reaches it (section 6.1), and COMMIT_PENDING clears one pclk edge
after CLK_RESET.

In the band-power revision the first interval starts at that take, and the
registers of section 4.5 keep their reset values until its report.

The band-power revision keeps both minimum lengths. Every flip-flop that it
adds and a reset must clear is cleared asynchronously as the reset asserts.
The clk side cannot become ready again before the pclk side has seen it in
reset, because the take after release waits for a commit request from pclk.

A COEF_DATA write that is in progress when presetn asserts ends with
apb_pslverr high, and either changes its one coefficient or changes nothing.

6.4 First access after reset
----------------------------

An APB access may start in the first pclk cycle after the pclk side has left
reset (section 6.2). One whose setup cycle comes earlier ends with apb_pslverr
high and has no effect. A stream transfer may be offered in the first clk
cycle after rst_n is released, and it is accepted once s_axis_tready is high
(section 6.1).

In the band-power revision an access in that first cycle may read any
register of section 4.5. It returns the reset value after presetn and the
kept value after rst_n alone. Writes to POWER_STATUS and POWER_IRQ_ENABLE are
accepted in that cycle. Writes to POWER_BLOCKS and POWER_THRESHOLD are
refused like those to the rest of the shadow set until COMMIT_PENDING,
COPY_PENDING and CLK_RESET are all 0 (section 4.4).

7 Requests on one resource
==========================

The outcome where two requests meet is listed below.

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
APB write to the shadow set while a        refused with apb_pslverr, nothing
commit is pending                          changes (4.4)
APB write to COEF_DATA during the copy     refused with apb_pslverr, nothing
                                           changes (4.4)
COMMIT written while a commit or the copy  refused with apb_pslverr
is pending
COEF_DATA read while the mask reads the    no conflict: the mask reads the
active coefficients                        active memory, the read goes to the
                                           shadow memory
Commit requested while a block runs        taken at a later block boundary (4.3)
Enable written while a block runs          shadow only, active after the commit
Input offered while the engine reads the   buffered; s_axis_tready falls when
input memories                             the buffer is full
Output held by m_axis_tready               engine waits before a channel's last
                                           inverse stage until its output area
                                           is free, then input backs up
rst_n while a COEF_DATA access waits       completes with apb_pslverr (4.4)
=========================================  =====================================

The cases that the band-power revision adds are listed below.

=========================================  =====================================
Case                                       Outcome
=========================================  =====================================
POWER_STATUS bit written with 1 in the     the bit is 1 after that edge, so the
access phase that ends at the edge of a    report wins (4.6)
report that sets it
POWER_STATUS bit written with 1 after a    cleared, and the results of that
report set it                              report stay readable
POWERc_LOW read whose setup cycle ends at  returns the earlier result and copies
the edge of a report                       its high bits, and the next read
                                           returns the new result (4.7)
POWER_IRQ_ENABLE written in the access     irq after that edge follows the new
phase that ends at the edge of a report    status and the new enables (8)
Commit taken while an interval is in       interval dropped without a report,
progress                                   and the next starts with the take's
                                           block
Commit taken at the boundary after an      that interval is reported with its
interval's last block                      own settings
Commit whose block boundary comes from 1   that block or the next takes it, and
pclk cycle plus 2 clk cycles to 3 pclk     the new interval starts with the
cycles plus 4 clk cycles after the write   block that takes it (4.3)
rst_n while an interval is in progress     interval dropped, with results,
                                           status and irq kept (6.1)
rst_n asserting from an interval's end to  one whole report of that interval or
the fifth pclk edge after it               none (6.1)
presetn while an interval is in progress   no report until the engine has taken
                                           the defaults (6.2)
presetn asserting between an interval's    report lost, or made and then
end and its report                         cleared. Results, status and irq are
                                           0 from the assertion (6.2)
=========================================  =====================================

8 Interrupt and test ports
==========================

irq is 0 in the base revision. In the band-power revision it is driven by a
pclk flip-flop. It changes only at rising edges of pclk, and after each edge
it is the OR of the POWER_STATUS bits whose POWER_IRQ_ENABLE bits are 1, as
both registers stand after that edge. It therefore rises at the edge of a
report that sets an enabled bit, or at the edge that ends a write enabling a
bit that is set, and falls at the edge that ends the write that clears the
last enabled bit or its enable. irq is 0 while presetn is asserted, and
rst_n alone leaves it unchanged.

scan_en and test_mode are 0 in functional operation. With scan_en high every
memory is deselected. With test_mode high both reset synchronizers are
bypassed, so rst_n and presetn reach every flip-flop directly. scan_in and scan_out carry eight scan chains, 0 to 6 on
clk and 7 on pclk, which are inserted in the layout.
