===============================================================================
r12 ECO on the routed base, and a pin-access trial at the output macros
===============================================================================

This run took the routed and filled database of r11 through the ECO stage
(flow/fcf_eco.tcl) and then through the whole sign-off. The ECO read the
sign-off parasitics of r11 for the slow and fast corners, so that its slack
started from sign-off's figure::

    fcf figures: eco_before   slow  setup_wns   -0.829 setup_tns     -1.671 hold_wns    0.275
    fcf figures: eco_before   fast  setup_wns    3.562 setup_tns      0.000 hold_wns    0.051

Note that make's eco target reads the flow's own extraction unless
ECO_SLOW_SPEF and ECO_FAST_SPEF name sign-off's files. This run named the
files of r11.

ECO
===

The failing setup path of r11 ran through two placement buffers (buf_2)
that drove 297 fF and 231 fF, with 2.2 and 1.7 ns of slew at ss. They were
slew and capacitance misses, so repair_design took them before repair_timing
was reached::

    fcf eco: clknet_1_1__leaf_clk_tap_2 spread 697 um, 7 far sinks moved to eco_clock_split_0
    [INFO RSZ-0034] Found 123 slew violations.
    [INFO RSZ-0036] Found 31 capacitance violations.
    [INFO RSZ-0039] Resized 89 instances.
    [INFO RSZ-0038] Inserted 21 buffers in 153 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    fcf eco: 112 cells changed, 294 nets to route again

The seven clock pins over the 150 ps slew limit at tt in r11 all hang on one
leaf net whose sinks spread over 697 um. The ECO gives such a leaf a second
clkbuf_16 at the centre of its far sinks. The four nets with router markers
away from the output macros (the met4 short in the transform that LVS
reported, and six met1 spacing markers in the coefficient store) lost their
wires and were routed again.

Detailed routing of the changed nets ended at 178 markers, the same met4
markers at the turned output macros as before. The first attempt then went
into the antenna rounds of the ECO. check_antennas found 177 nets, and the
first round inserted 767 diodes::

    [INFO ANT-0002] Found 177 net violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 767 diodes.
    [INFO DRT-0199]   Number of violations = 8324.
    ...
    [INFO DRT-0199]   Number of violations = 639.

The router stood at 639 markers after nine iterations, at three minutes each,
against 178 without the diodes, so that attempt was stopped. The diodes land
in the crowded channels, mostly beside the SRAM input pins and the launch
registers. The ECO now runs no antenna round by default
(FCF_ECO_ANTENNA_ROUNDS), and the layout below was made that way, so the
antenna nets of r11 stay open.

Pin-access trial
================

Every run since r06 has left about 190 router markers at the met4 pins of the
two output macros, which stand turned (R270). Their pins are met4 stubs of
0.38 x 1.06 um that now lie across met4's preferred direction. Beside each
stub the macro has a met4 obstruction 0.6 um away, from 0.62 um inside the
edge. The router reaches a pin either with a vertical stub that runs into
that obstruction's spacing (dout1 side, "Metal Spacing" and "Short") or from
an access point on the macro's edge, where the wire overlaps the pin by only
0.15 um ("NS Metal", port-0 side). For example, in r11::

    - out1_p1_rdata\[21\] ...
      NEW met4 ( 2100070 333630 0 ) ( * 334900 )
    violation type: Short
      srcs: net:out1_p1_rdata\[21\] inst:u_out_ram1/u_macro
      bbox = (2099.9200, 334.4200) - (2099.9800, 335.0500) on Layer met4

The edge of the turned macros lies on a met4 track, so a trial moved both
macros by a fraction of the track pitch on the routed database of r11, took
the wires off the 243 nets on their pins and routed them again to iteration
14 at 4 threads each (scratch script, not committed).

==================  =========  ==============  ==========  =======  =====
Shift of macros     Markers    Metal Spacing   NS Metal    Short    Time
==================  =========  ==============  ==========  =======  =====
none (reroute)      184        100             78          6        8 min
0.46 um (one site)  178        102             72          4        8 min
0.23 um             199        -               -           -        -
==================  =========  ==============  ==========  =======  =====

The 0.23 um trial was stopped at iteration 11. No shift changed the count, so
the markers follow from the pin shape and the router's access to it and not
from the track offset. They remain open. The next step is a macro
arrangement without turned output macros, which needs a new floorplan.

Sign-off
========

The ECO took 9 minutes at 12 threads, and the final report and GDS another
1 min 40 s. The flow's report after the ECO gave setup +0.151 ns at ss, hold
+0.036 ns at ff and a clk insertion of 2.985 ns at ss.

``signoff run signoff/fcf.toml -j 11`` then ran in full on the ECO's layout,
in 14 minutes::

    SIGNOFF FAIL fcf (not signed off): 22 passed; failed: lvs, record; open:
    routing, antenna, drc, slack, clocks, electrical

lvs failed only because its pending row was still listed (the short is gone),
and record because runs/signoff.csv held the setup slack of r11. Both files
were brought up to date from this run. The project's own checks passed on
the ECO's database (scan shift, four-state run on the netlist, clock
insertion, macro reset), except base utilization.

The first attempt of this ECO named the new clock buffer and its net alike.
The netlist then declared one name twice, and the project's scan shift and
four-state checks failed to compile it. The net was renamed and the ECO run
again. The figures below are from that second run.

=================================  ====================  ====================
Figure (sign-off)                  r11                   r12
=================================  ====================  ====================
setup at ss, func                  -0.829 ns, 4 ends     -0.039 ns, 1 end
hold at ff                         +0.051 ns             +0.046 ns
slew misses at ss                  1,421 pins            284 pins
capacitance misses at ss, tt       105, 16 pins          27, 14 pins
clock-pin slew at tt               189 ps, 7 pins        247 ps, 7 pins
router markers                     185                   174
kit's DRC (m4.1, m4.2, m1.2)       154, 15, 6            144, 15, 0
LVS                                1 short               clean
antenna nets                       175                   177
clk insertion max at ss (own)      2.967 ns              3.193 ns
=================================  ====================  ====================

The remaining setup miss runs from u_coef_ram1 dout0[30], whose load is
34 fF against the SRAM's 27.6 fF limit at tt. The flow's run-time copy of
the SRAM view carries no output limit, so repair_design does not see it.

The clock split made the slew worse. The one buffer stood at the centre of
all seven far sinks of the leaf, next to six of them, and left the seventh
(u_engine g_bank[3] p1_addr[0]) 410 um away at 247 ps. The ECO script now
groups the far sinks within 150 um and gives each group its own buffer. That
version is run in r13.
