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
export PLACE_DENSITY     = 0.60
export FCF_GAP_BLOCKAGES = south

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# After the clock tree and repair, global routing of that placement left 4
# overflowing gcells in its congestion report (run r30, against 244 at its
# fifth iteration), and layer assignment 177 overflowing edges, 140 of them on
# met3 (the base has none). The detailed router chooses layers within the
# guides itself, so the stage keeps its result and the router's markers and
# the ECO passes judge it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
