===============================================================================
r43 revision: where r41's route markers come from, and two placement tries
===============================================================================

The revision's detailed route of r41 ended at 878 markers after 4 h 40 min
at 7 threads (16,805 s; the base's of the same RTL: 253 markers in 1 h 25
min at 8 threads). This run read r41's databases to find the cause and
tried two changes, each judged at the global route stage in a clone of
commit 94c793e with the change made in the clone only (not committed),
starting from r41's stamped synthesis and floorplan (try a) or clock tree
(try b). Neither routed globally. Times are UTC on 2026-12-28.

Where the markers are
=====================

The router's markers after its fifth iteration (9,298) and at its end
(878), and the base's (2,952 and 253), were counted in 200 um squares. In
the revision 5,224 of the fifth iteration's and 548 of the last markers
lie in the south inner channel's east part and the slot's south-east
corner (x 1,000 to 1,400 um, y 400 to 650 um); the base has few there.
The last ones there are met1 shorts (324), met1 spacing (123), met2 shorts
(70) and met2 spacing (28).

The channel stretch between u_bank3 and u_coef_ram1 next to the slot (x
1,104 to 1,300 um, y 452 to 627 um; the hot box below) holds, in the
routed databases (probe on r41's 5_route.odb of each revision):

==============================  ==================  ==================
Figure                          revision (r41)      base (r41)
==============================  ==================  ==================
standard cell area              17,785 um2 (52%)    8,805 um2 (26%)
signal pins                     8,666               3,093
global route guides per gcell   met1 22.5, met2     met1 10.6, met2
                                11.9, met3 9.8,     4.5, met3 6.3,
                                met4 2.1            met4 0.2
==============================  ==================  ==================

A 6.9 um gcell has about 20 met1 tracks and 10 met3 tracks, so both
horizontal layers there are full, while the slot's interior (x 600 to
1,000 um, y 700 to 1,100 um) carries 17.7 met1, 2.5 met3 and 1.6 met4
guides per gcell at 56% cell area with few markers. At the worst spot
(x 1,117 um, y 558.7 um, 46 markers between nets _037_ and _038_ of
u_bank3's address map) three rows of small gates abut with no gap.

Why the transform is there: the slot is full at the placement density
(55 to 66% in every 100 um square of it), and the band-power unit (35,425
um2 after routing) sits in its centre (x 600 to 1,000 um, y 500 to 900
um) between u_mask, which drives its tap, and the register file. The
transform (176,584 um2, as in the base) therefore spills east, where it is
drawn to the banks: in the clock tree database 14,844 um2 of it lie in the
hot box, 33,349 um2 in the north inner channel's east part and 22,032 um2
in the column west of the output SRAMs. Its wires between those pieces and
the slot run east-west through the two inner channels, since u_coef_ram1
blocks met1 to met4 between them.

The router's iterations 9 to 14 took 22 to 42 min each while the count
fell from 4,063 to 878, which matches a few workers stuck in that stretch.

Tries
=====

==========================  =====================  =====================  =====================
Figure                      r41                    a: density 0.65        b: layer reserve
==========================  =====================  =====================  =====================
setup / hold after the      -0.226 / +0.054 ns     +0.460 / +0.054 ns     r41's database
tree
global route wirelength     3.54 m                 4.12 m                 3.73 m
first global route          none                   3,547 (3,281 gcells)   286 (130 gcells)
overflow
==========================  =====================  =====================  =====================

a. PLACE_DENSITY 0.65 with the south-west density box kept at its density
   (78% of the new target) and boxes at 92% (0.60) over the channels east
   of the slot and the column west of the output SRAMs (15:33 to 15:48).
   The aim was to keep more of the transform in the slot, whose met3 and
   met4 are nearly unused. The transform's share of the slot rose from
   84,226 to 107,491 um2 and the channel east of the hot box emptied, but
   the band-power unit and u_cdc moved into the hot box (57% after the
   tree), wirelength rose 16%, and the stage's first global route
   overflowed on 3,281 gcells (met1 1,118, met2 1,565, met3 471, met4
   393), 1,663 of them over u_coef_ram1, which global routing crossed for
   want of room around it.
b. r41's own clock tree database, routed globally with a reserve of 30%
   on met1 and 25% on met2 in place of 20% and 15% (15:54 to 16:01). The
   aim was a global route that leaves met1 to pin access where the router
   failed. It overflowed on 130 gcells (met1 24, met2 63, met3 133, met4
   66): 61 in the south inner channel's west part (x 400 to 800 um, y 400
   to 700 um), 15 in the hot box, others at x 1,500 to 1,700 um, y 900 to
   1,100 um.

Finding
=======

r41's placement fits the global route only at the reserve of 20% and 15%
on met1 and met2; at 30% and 25% it overflows in the same channels where
the router leaves its markers. The revision's logic needs more routing
than the inner channels give at this floorplan, and moving cells between
the slot and the channels (r42's boxes, try a) moves the overflow rather
than removing it. What could remove it, not tried: less routing demand
from the revision's logic (the band-power unit is 5,374 cells against an
estimate of 3,000), or ECO passes that can stop and resume across several
sessions on r41's layout.

A third probe ran the router again, with nothing changed, on r41's
routed database of the route stage (5_2_route.odb, 7 threads, 16:21), to
see whether more iterations lower its 878 markers. It stopped in its
first iteration after 3 min with ``[ERROR DRT-1231] Pin
u_engine/g_bank\[0\].u_address_map/read_copy\[10\]$_DFF_PN0_/RESET_B
does not have access point``; it was not run again.

Nothing here was committed besides this record. r41's revision databases
and stamps are unchanged in their clone.
