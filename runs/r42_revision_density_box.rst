===============================================================================
r42 revision placement with a second density box
===============================================================================

The revision's detailed route of r41 ended at 878 markers, against r32's
361 on a netlist that differs only in the reset exits. This run tried to
move the worst cluster out of the way at placement and judged each try at
global route. Neither try routed, and the settings went back to r41's.
Times are UTC on 2026-12-28.

Cause
=====

468 of r41's 878 markers lay in the south inner channel east of the
existing density box, above u_bank3 and below u_coef_ram1 (x 1,104 to
1,300 um, y 500 to 620 um). Nearly all were met1 and met2 shorts between
a few nets of u_bank3's address map and of the transform, up to 31 times
between one pair (``_037_`` and ``_038_`` of
``u_engine/g_bank[3].u_address_map``). Cell area in that stretch of the
channel, by 100 um columns (probe on r41's databases):

::

    stage       x 1100   1200   1300   1400 (y 452 to 540 um)
    placement     52%    52%    55%    47%
    global route  55%    54%    57%    50%

The box west of it (x 540 to 1,110 um) had held its own stretch to the
same level in r35. The revision's first ECO pass on r41's layout took 4
to 13 minutes for each of its router iterations 0 to 8 and 26 minutes for
iteration 9, 14 of them while its progress stood at 50%, and it was
stopped in iteration 10 at 2,230 markers (04:34 to 06:43), since it could
not end within the time left.

Tries
=====

A clean clone at each commit ran ``make REVISION=bandpower FLOW_CORES=7
layout``. Both stopped at the first global route of the global route
stage (GRT-0116), before any repair:

==========================  ==================  ==================  ==================
Figure                      r41 (one box)       east box to 1,584   east box to 1,320
==========================  ==================  ==================  ==================
setup at ss after the tree  -0.226 ns           -0.058 ns           +0.213 ns
hold at ff after the tree   +0.054 ns           +0.050 ns           +0.053 ns
global route overflow       none                171 (73 gcells)     373
==========================  ==================  ==================  ==================

With the box over the channel's whole east part (x 1,110 to 1,584 um,
y 452 to 627 um, commit d9edd80), the overflow lay on met1 to met4, the
largest group of gcells in the corner between u_coef_ram1 and u_out_ram0
(x 1,500 to 1,700 um, y 900 to 1,100 um). With the box over the markers'
stretch only (x 1,110 to 1,320 um, commit 5dc4769), the two-dimensional
route came down to 2 overflowing gcells after 30 extra iterations, and
layer assignment then left 356 on met3 and 15 on met4.

Commit 97007d4 restores the revision's placement settings of r41 byte for
byte, so r41's stamped stages stay valid.

Not done
========

No third arrangement was tried. The corner between u_coef_ram1 and the
output SRAMs (x 1,600 um, y 700 to 800 um) also held 56 of the base's 76
markers after its second ECO pass in r41, and 69 of the revision's; its
cause was not traced.
