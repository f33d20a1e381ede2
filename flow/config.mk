# ==============================================================================
# config.mk
# OpenROAD flow settings of fcf on sky130hd
# ==============================================================================

export DESIGN_NAME     = fcf
export DESIGN_NICKNAME = fcf
export PLATFORM        = sky130hd

export FCF_ROOT        ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FCF_FLOW        = $(FCF_ROOT)/flow
export FCF_CONSTRAINTS = $(FCF_ROOT)/constraints
export FCF_VIEWS       ?= $(FCF_ROOT)/build/flow/views
export FCF_RTL         ?= $(FCF_ROOT)/rtl

KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAMES   = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS    = $(foreach name,$(SRAM_NAMES),$(FCF_VIEWS)/$(name).lef)
SRAM_LIBS    = $(foreach name,$(SRAM_NAMES),$(FCF_VIEWS)/$(name)_TT_1p8V_25C.lib)
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

export VERILOG_FILES   = $(sort $(wildcard $(FCF_RTL)/*.sv))
export SDC_FILE        = $(FCF_CONSTRAINTS)/fcf_flow.sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_GDS_DIR)/$(name).gds)

# Both corners are loaded in every stage after synthesis, so that repair sees
# setup at ss and hold at ff.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC_AREA selects the script that maps for delay, and the adder map is left
# out. Yosys keeps its own abc pass: with SYNTH_ARGS = -noabc this RTL gave
# 62,631 cells and 0.360 mm2 of logic at -0.25 ns after floorplan repair,
# against 43,938 cells, 0.300 mm2 and +0.26 ns with it.
export SYNTH_ARGS              =
export ABC_AREA                = 1
export ADDER_MAP_FILE          =

# ABC maps against the typical view. Its target is the clk period divided by
# the slow-corner delay ratio of fcf_sram_ratio.tcl (11764 ps / 1.71).
export ABC_CLOCK_PERIOD_IN_PS  = 6880

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core 2131.18 x 1637.44 um (4633 sites, 602 rows), 5.5 um inside the die,
# at an aspect of 1.30. The outline that puts the band-power revision at 46%
# (1,958 x 1,507 um, specification section 8.1) did not fit the global route
# (run r09), so this larger one is used. The channels are set in
# fcf_geometry.tcl.
export DIE_AREA          = 0 0 2142.22 1648.32
export CORE_AREA         = 5.52 5.44 2136.70 1642.88

export FOOTPRINT_TCL       = $(FCF_FLOW)/fcf_pins.tcl
export POST_FLOORPLAN_TCL  = $(FCF_FLOW)/fcf_scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FCF_FLOW)/fcf_macros.tcl
export TAPCELL_TCL         = $(FCF_FLOW)/fcf_tapcell.tcl
export PDN_TCL             = $(FCF_FLOW)/fcf_pdn.tcl
export POST_PDN_TCL        = $(FCF_FLOW)/fcf_pdn_check.tcl

export MACRO_PLACE_HALO    = 10 10

export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Routability-driven placement inflated cells by 31% and pushed datapath logic
# into the macro gaps. Without it, and at a density of 0.50, the global route
# estimate fell from about 10,000 overflowing gcells to 2,100.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FCF_FLOW)/fcf_scan_stitch.tcl

# After the stock repair, long nets get a buffer every 400 um
# (fcf_resize_post.tcl). Every repair_design keeps 20% of the slew and
# capacitance limits back: in run r13 sign-off's extraction found SRAM data
# outputs at 34 fF against the macro's 27.6 fF, and diode-laden nets up to
# 0.3 ns over the 1.5 ns slew limit, where the flow's estimate saw them within.
export POST_RESIZE_TCL        = $(FCF_FLOW)/fcf_resize_post.tcl
export FCF_MAX_WIRE_LENGTH    = 400
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export PRE_DETAIL_PLACE_TCL   = $(FCF_FLOW)/fcf_padding.tcl

# improve_placement stops with "bad optional access" after its own legalizer
# flags the port buffers in the rows of the east channel. detailed_placement
# alone leaves the placement legal.
export ENABLE_DPO             = 0

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

export PRE_CTS_TCL           = $(FCF_FLOW)/fcf_padding.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FCF_FLOW)/fcf_padding.tcl

# ------------------------------------------------------------------------------
# After placement
# ------------------------------------------------------------------------------

include $(FCF_FLOW)/config_backend.mk
