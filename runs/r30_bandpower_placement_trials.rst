===============================================================================
r30 placement trials of the band-power revision
===============================================================================

The trials placed the revision's netlist of run r27 (50,529 synthesized
cells, the same synthesis) in the base's outline and floorplan, each in a
copy of the flow at 4 threads (trial e at 3), and judged it by the global
route estimate of fcf_congestion.tcl at the route stage's reserve (20% on
met1, 15% on met2). Trials f, h, i and j also ran the clock tree and the
global route stage with its repair. The cause that each trial tests comes
from r27's overflow report: 90% of its overflowing gcells lay over macros,
where a layer has no capacity, on nets that the placer had spread away from
the slot (input writer, registers, coefficient store).

Trials
======

The trials and their estimates are listed below. Overflow is the total of
the estimate's layer table; inside and outside count the overflowing gcells
of its report within the datapath region and beyond it.

=====  ==========================================  =======  ========  ==============  ===========
Trial  Change from r27 (density 0.50, all gap      Demand   Overflow  Gcells inside   Placed HPWL
       blockages)                                   tracks             / outside       (m)
=====  ==========================================  =======  ========  ==============  ===========
r27    none                                         455,045  4,247     86 / 3,877      2.375
a      PLACE_DENSITY 0.55                           -        -         -               -
b      PLACE_DENSITY 0.60                           373,356  1,322     103 / 1,160     2.072
c      exclusive region for the unit, 0.55          -        -         -               -
d      the same region 17 um clear of the macros    -        -         -               -
e      PLACE_DENSITY 0.65                           379,978  962       60 / 850        2.029
f      0.60, no column-gap blockages                361,349  26        10 / 16         2.032
g      0.65, no column-gap blockages                361,869  1,319     14 / 1,294      1.947
h      0.60, gap blockages of the south row only    348,056  0         0 / 0           2.036
=====  ==========================================  =======  ========  ==============  ===========

- Trial a stopped in the estimate's thirteenth extra iteration with
  ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (108,
  7) usage=65535 limit=2200``, a count that wrapped below zero at the south
  edge under bank 2. It was not pursued.
- Trials c and d put the unit's 5,374 cells in an exclusive region in the
  east of the north inner channel, (1150, 1035) to (1674, 1180) um and
  (1000, 1042) to (1665, 1172) um. Both stopped global placement with
  ``[ERROR GPL-0305] RePlAce diverged``. For each region the placer reported
  ``Fixed instances: 0`` but ``Fixed instances area: 239676.118 um^2``,
  larger than the region (75,980 and 86,450 um2), and then ``[WARNING
  GPL-0302] Target density 0.5500 is too low for the available free area``
  with a negative density. 239,676 um2 is the area of the twelve soft
  blockages of the floorplan (237,015 um2) and some taps: this placer
  counts every blockage of the die in each region. The fence of r27 failed
  in the same way. Regions are therefore not used while the floorplan has
  soft blockages.
- From b to e, a denser placement kept the datapath in the slot and cut the
  demand, as it did in the freeze outline (r25).
- The soft blockages in the column gaps (eight, 197,000 um2) keep global
  placement out of every gap under 120 um between macros. With the
  revision's cells they held back area that the channels beside the slot
  lacked. Without any (f), 16 of the 26 overflowing gcells stood at the
  south mouth of the gap between banks 2 and 3, beside the clock, reset and
  APB pins, the overflow that those blockages were made for in the base. In
  g, at 0.65, the south gaps filled and overflowed over banks 2 and 3.
  Keeping the three blockages of the south row and dropping the five of the
  middle and north rows (h) gave no overflow.

Clock tree and global route
===========================

The clock tree and global route stages were run on the placements of f and
h, and of two further trials on h's floorplan: i at a density of 0.65 and j
at 0.60 with routability-driven placement (GPL_ROUTABILITY_DRIVEN = 1). The
first clock tree run stopped with ``[ERROR CTS-0056] Error when finding
-clk_nets in DB``, because fcf_cts_pre.tcl passed the unit's gated nets
(u_band_power/g_channel\[0\].power_clk and the like) in a Tcl list, whose
braces the tree builder took for part of the names. The script now passes
the names as one string. The figures after the stages are listed below.

=====  ===================  ======================  =============================  ==================
Trial  Setup, hold after    clk insertion at ss     Global route overflow (met1,    Overflowing gcells
       the tree (ns)        min / mean / max (ns)   met2, met3, met4)               in the report
=====  ===================  ======================  =============================  ==================
f      +0.065, +0.050       -                       1,383 (384, 613, 277, 109)     -
h      +0.115, +0.051       2.551 / 2.718 / 2.873   177 (0, 2, 140, 35)            4 (244 at the fifth iteration)
i      +0.121, +0.051       2.560 / 2.686 / 2.839   206 (42, 39, 110, 15)          -
j      +0.011, +0.053       2.591 / 2.846 / 3.080   8,319 (2,767, 4,088, 890, 574)  -
base   +0.636, +0.050       2.428 / 2.709 / 2.918   0                               0
=====  ===================  ======================  =============================  ==================

The base row is run r29's base stages (r23's). Each global route ended with
``[ERROR GRT-0116] Global routing finished with congestion``. In h, the
overflowing gcells of the report fell from 244 at the fifth iteration,
mostly at the south edge between x = 900 and 1,100 um on the unit's,
registers' and result copies' nets, to 4 at the thirtieth, all over bank 2.
What remains is on met3 after layer assignment, where the base keeps a
margin. The routing demand is 384,219 tracks against the base's 343,464.

Decision
========

The revision takes h: PLACE_DENSITY 0.60 and FCF_GAP_BLOCKAGES = south in
flow/config_bandpower.mk. `make place REVISION=bandpower` at 4 threads gave
the same placement (placed HPWL 2,036,137 um), shown in
r30_bandpower_place.png. Its global route still overflowed after the tree;
run r31 found the cause at the south edge and added a blockage there.

Not run: detailed route of any trial; a congestion picture of h's global
route (the heat map dump of the routing grid shows the macros at 100% and
did not separate the layers).
