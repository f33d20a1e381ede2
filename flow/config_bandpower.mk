# ==============================================================================
# config_bandpower.mk
# OpenROAD flow settings of the band-power revision
# ==============================================================================

# The revision keeps the base's outline, pins, macros and scripts. The
# Makefile names the patched copy of the RTL (make bandpower-src) in FCF_RTL.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The revision's 5,374 further cells leave no room at the base's density of
# 0.50 in the channels beside the slot, and the placer spread the datapath
# and the registers outward. The global route estimate overflowed by 4,247 at
# 0.50 (run r27), and by 1,322 at 0.60 (run r30), where demand fell from
# 455,045 to 373,356 tracks. The soft blockages in the column gaps then held
# 197,000 um2 of the free area back. Without those of the middle and north
# rows the estimate came to no overflow at 0.60 (run r30), and with none at
# all to 26, at the south mouth of the gap beside the pins (run r30).
#
# Lower densities were tried again in run r33. At 0.55 global routing ended
# with 138 overflows, nearly all at the gcells that straddle the south banks'
# upper edge (vertical capacity 0 to 2), at 0.50 with 2,172, and at 0.60
# with a cell padding of one site with 196. At 0.58 it had none, but
# detailed routing went as at 0.60 (20,328 markers at the fourth iteration
# against r32's 20,181, 667 at the thirteenth against 529), so 0.60 stays.
export PLACE_DENSITY     = 0.60
export FCF_GAP_BLOCKAGES = south

# In that placement the south outer channel between the APB read-data pins
# and the scan pins, at the foot of the clock spine, held 7,795 um2 of cells
# (45%), 3,264 um2 of them the unit's accumulators, against 3,282 um2 (19%) in
# the base. After the clock tree, global routing ended with 177 overflowing
# edges after layer assignment (run r30), and with the overflow allowed it
# detoured a leaf of the unit's gated clock there to 6.6 ns of insertion (run
# r31). A soft blockage over that stretch of the channel, from the core's
# edge to the banks, gave no overflow and a latest clock arrival of 2.940 ns
# at ss (run r31).
export FCF_EXTRA_BLOCKAGES = 850 5.44 1250 54

# The south inner channel above u_bank2 and the foot of the centre slot
# (x 540 to 1,110 um, y 452 to 645 um) hold the register file, the clock-
# domain crossing and the unit's result registers beside the engine. Global
# placement filled the channel's lower part (y 452 to 560 um) to 56%, and the
# clock tree, the repairs and the antenna diodes of the global route stage
# took it to 71% (base 51%), where detailed routing and every ECO pass left
# most of their markers (run r34). Global placement therefore keeps that box
# at 85% of its target density (fcf_gpl_density.tcl): the channel's lower
# part then stood at 49% after global placement and 61% after global route,
# with no overflow, setup +0.068 ns and hold +0.017 ns, and detailed routing
# ended at 456 markers against r34's 571, 10 of them in that box against
# 170 (run r35, trial p85). At 75% global routing no longer fitted (GRT-0232
# after its repair, trial p75).
export PRE_GLOBAL_PLACE_TCL  = $(FCF_FLOW)/fcf_gpl_density.tcl
export POST_GLOBAL_PLACE_TCL = $(FCF_FLOW)/fcf_gpl_density_post.tcl
export FCF_GPL_DENSITY_BOXES = 540 452 1110 645 85

# ------------------------------------------------------------------------------
# Repair margin of the global route stage
# ------------------------------------------------------------------------------

# Sign-off's extraction of the crowded channels reads slower than the global
# route estimate: r32's first ECO pass found 198 slew and 37 capacitance
# misses at the flow's 20% and resized 172 cells in the south inner channel,
# which legalization moved by up to 114 um and which took its router from
# 361 markers to 48,179 at its first iteration; without that repair the same
# pass began at 2,671 (run r33). The global route stage's repair therefore
# works at 35% in the revision (fcf_grt_pre.tcl), ahead of detailed routing.
# On r32's clock tree it then found 490 slew and 117 capacitance misses,
# resized 445 cells and added 284 buffers, and the stage ended with no
# overflow, setup +0.085 ns, hold +0.059 ns and the latest clk arrival at
# 2.940 ns (trial g35 of run r33; r32 at 20%: +0.076 ns, +0.059 ns and
# 2.940 ns). A second repair at the end of the stage instead, after its
# repair of timing, left setup at -1.102 ns (run r33).
export PRE_GLOBAL_ROUTE_TCL  = $(FCF_FLOW)/fcf_grt_pre.tcl
export FCF_GRT_REPAIR_MARGIN = 35

# ------------------------------------------------------------------------------
# ECO passes
# ------------------------------------------------------------------------------

# The settings of the revision's three ECO passes are in a file of their own,
# which only the ECO stages' hash covers, so that a change there reruns the
# ECO passes alone.
include $(dir $(DESIGN_CONFIG))config_bandpower_eco.mk
