===============================================================================
r13 ECO with grouped clock buffers
===============================================================================

This run repeated the ECO of r12 on the routed base of r11 with one change.
The far sinks of a long clock leaf are grouped within 150 um, and each group
gets its own clkbuf_16 (commit 54eb0df). In r12 a single buffer at the centre
of all seven far sinks left one register 410 um away at 247 ps of slew. The
run used the sign-off parasitics of r11 as in r12 and wrote the layout as
the flow variant eco2::

    fcf eco: clknet_1_1__leaf_clk_tap_2 spread 697 um, 6 far sinks moved to eco_clock_split_0
    fcf eco: clknet_1_1__leaf_clk_tap_2 spread 697 um, 1 far sinks moved to eco_clock_split_1
    fcf eco: 2 clock buffers added
    fcf eco: 113 cells changed, 295 nets to route again

The ECO took 9 minutes at 8 threads, and the final report and GDS 1 min 28 s.
The router again ended at 178 markers, all at the turned output macros. The
flow's own report gave setup +0.172 ns at ss, hold +0.033 ns at ff and a clk
insertion of 2.933 ns at ss.

``signoff run signoff/fcf.toml -j 10 -D results=.../eco2`` then ran in full::

    SIGNOFF FAIL fcf (not signed off): 24 passed; failed: clocks; open:
    routing, antenna, drc, slack, electrical

=================================  ====================  ====================
Figure (sign-off)                  r12                   r13
=================================  ====================  ====================
setup at ss, func                  -0.039 ns, 1 end      -0.024 ns, 1 end
hold at ff                         +0.046 ns             +0.032 ns
slew misses at ss                  284 pins              275 pins
capacitance misses at ss, tt, ff   27, 14, 0 pins        28, 15, 2 pins
clock-pin slew at tt               247 ps, 7 pins        none over 150 ps
router markers                     174                   174
kit's DRC (m4.1, m4.2)             144, 15               144, 15
LVS                                clean                 clean
antenna nets                       177                   176
clk insertion max at ss (own)      3.193 ns              3.226 ns
=================================  ====================  ====================

The clocks check failed only on its pending row, which was then removed: no
clock pin is over 150 ps at tt (worst 127 ps). The project's own checks passed
on this layout (scan shift, four-state run on the netlist, clock insertion at every corner,
macro reset), except base utilization. The remaining setup miss is the same
SRAM output (u_coef_ram1 dout0[30]) as in r12, whose load is over the SRAM's
limit at tt and ff. The flow's run-time copy of the SRAM view has no output
limit, so repair_design does not buffer it. That and the antenna nets are the
next ECO work.
