# ==============================================================================
# Makefile
# Build, test and sign-off targets of fcf
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/fcf.toml
FLOW_CORES ?= 8

# The band-power revision (REVISION=bandpower) runs the same stages on the
# patched copy of the RTL, with its own settings, work folders and sign-off
# configuration.
REVISION        ?= base
BANDPOWER_SRC   := build/bandpower/src
BANDPOWER_LAYOUT_SRC := build/bandpower/layout
BANDPOWER_MENDED_WORK := $(CURDIR)/build/flow_bandpower_mended
BANDPOWER_CORES ?= 7
OWN_OUT          = build/own
# Utilization target of the own checks: the base about 43% and the revision
# 46% (specification, section 8.1)
OWN_TARGETS      = --utilization 41 46
ifeq ($(REVISION),bandpower)
CONFIG             := signoff/fcf_bandpower.toml
FLOW_WORK          := $(CURDIR)/build/flow_bandpower
FLOW_CONFIG        := $(CURDIR)/flow/config_bandpower.mk
FLOW_RTL           := $(CURDIR)/$(BANDPOWER_LAYOUT_SRC)/rtl
FLOW_PLACE_EXTRA   := $(CURDIR)/flow/fcf_gpl_density.tcl $(CURDIR)/flow/fcf_gpl_density_post.tcl
FLOW_ECO_EXTRA     := $(CURDIR)/flow/config_bandpower_eco.mk $(CURDIR)/flow/config_bandpower_backend.mk \
                      $(FLOW_WORK)/stamps/eco_reset
ECO_RESET          := 1
FLOW_ECO_C_EXTRA   := $(CURDIR)/flow/config_bandpower_eco_c.mk
ECO_PARASITICS_DIR := $(CURDIR)/build/signoff_bandpower
VIEWS_DIR          := $(CURDIR)/build/views_bandpower
VIEWS_SRAM         := $(FLOW_WORK)/views
OWN_OUT             = build/own_bandpower
OWN_TARGETS         = --utilization 44 46
include flow/config_bandpower_backend.mk
else ifeq ($(REVISION),base)
FLOW_ECO_EXTRA     := $(CURDIR)/flow/config_eco.mk
FLOW_ECO_C_EXTRA   := $(CURDIR)/flow/config_eco_c.mk
ECO_D              := 1
ECO_D_CONFIG       := $(CURDIR)/flow/config_eco_d.mk
include flow/config_eco.mk
include flow/config_eco_c.mk
include flow/config_eco_d.mk
else
$(error REVISION is base or bandpower, not $(REVISION))
endif

# Sign-off and the hand-off views read the last ECO pass's database: the
# fifth pass (eco_d.mk) where the revision has the late passes, otherwise
# the third.
ECO_D ?= 0
ifeq ($(ECO_D),1)
LAYOUT_RESULTS = $(ECO_E_RESULTS)
LAYOUT_STAGE   = eco-e
else
LAYOUT_RESULTS = $(ECO_C_RESULTS)
LAYOUT_STAGE   = eco
endif
VIEWS_RESULTS = $(LAYOUT_RESULTS)
VIEWS_AFTER   = $(LAYOUT_STAGE)

# Both ECO passes read sign-off's parasitics of their source database.
ECO_SIGNOFF_PARASITICS ?= 1

include flow/flow.mk
include flow/backend.mk
include flow/eco_d.mk
ifeq ($(ECO_RESET),1)
include flow/eco_reset.mk
endif
include flow/views.mk

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# The revision's layout is synthesized from its RTL before the reset-exit
# mend, which a netlist ECO then puts into the routed database (eco_reset.mk).
# Sign-off proves the result equal to a synthesis of the mended RTL.
ifeq ($(REVISION),bandpower)
synth: bandpower-layout-src
eco-a: bandpower-mended-synth
endif

.PHONY: test ci cases model-check xcheck bench function early floorplan-check macro-reset-check signoff own-checks \
        layout signoff-revision bandpower-src bandpower-layout-src bandpower-mended-synth bandpower-bench bandpower-full-scale bandpower-place bandpower-function

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

xcheck:
	$(PYTHON) scripts/run_xcheck.py --out build/xcheck

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	openroad -python -exit scripts/check_floorplan.py --db $(PLACED_ODB) --config flow/config.mk --config $(FLOW_CONFIG)

macro-reset-check: place
	openroad -python -exit scripts/check_macro_reset.py --db $(PLACED_ODB)

# ------------------------------------------------------------------------------
# Band-power revision
# ------------------------------------------------------------------------------

bandpower-src:
# Fresh copy of the base sources
	rm -rf $(BANDPOWER_SRC)
	mkdir -p $(BANDPOWER_SRC)
	cp -a rtl tb $(BANDPOWER_SRC)/
# Unit RTL
	patch -d $(BANDPOWER_SRC) -p1 --no-backup-if-mismatch -i $(CURDIR)/eco/bandpower_rtl.patch
# Unit bench, once written
	if [ -f eco/bandpower_tb.patch ]; then \
		patch -d $(BANDPOWER_SRC) -p1 --no-backup-if-mismatch -i $(CURDIR)/eco/bandpower_tb.patch; \
	fi

# The layout's RTL: the revision's before the reset-exit mend
bandpower-layout-src: bandpower-src
	rm -rf $(BANDPOWER_LAYOUT_SRC)
	mkdir -p $(BANDPOWER_LAYOUT_SRC)
	cp -a $(BANDPOWER_SRC)/rtl $(BANDPOWER_LAYOUT_SRC)/
	patch -R -d $(BANDPOWER_LAYOUT_SRC) -p1 --no-backup-if-mismatch -i $(CURDIR)/eco/bandpower_reset_exits.patch

# Synthesis of the mended RTL alone, which sign-off's equivalence check reads
bandpower-mended-synth: bandpower-src
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_WORK=$(BANDPOWER_MENDED_WORK) \
		FLOW_CONFIG=$(CURDIR)/flow/config_bandpower.mk FLOW_RTL=$(CURDIR)/$(BANDPOWER_SRC)/rtl \
		FLOW_CORES=$(FLOW_CORES) synth

bandpower-bench: bandpower-src
	$(SIGNOFF) run signoff/fcf_bandpower.toml --only lock,design,bench --out build/signoff/bandpower_bench

# Sums with bits 30 to 35 set, which only a forced tap reaches, on the RTL
bandpower-full-scale: bandpower-src
	$(PYTHON) scripts/run_full_scale.py --out build/full_scale

# The revision's synthesis and placement, with its floorplan check
bandpower-place:
	$(MAKE) --no-print-directory REVISION=bandpower floorplan-check

bandpower-function: bandpower-src
	$(SIGNOFF) run signoff/fcf_bandpower.toml --only lock,design,bench,coverage,mutants --out build/signoff/bandpower_function

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: model-check xcheck function bandpower-bench bandpower-full-scale place early floorplan-check macro-reset-check bandpower-place

test: ci

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CORES ?= 8
FINAL_ODB      = $(LAYOUT_RESULTS)/6_final.odb

# Layout and hand-off views of the revision that REVISION names
layout: $(LAYOUT_STAGE) views

# The project's own checks of what the sign-off command does not measure
own-checks: layout
	@status=0; \
	$(PYTHON) scripts/run_scan_shift.py --db $(FINAL_ODB) --out $(OWN_OUT)/scan || status=1; \
	$(PYTHON) scripts/run_xcheck.py --netlist $(LAYOUT_RESULTS)/6_final.v --out $(OWN_OUT)/xcheck_netlist || status=1; \
	$(PYTHON) scripts/run_clock_insertion.py --db $(FINAL_ODB) --spef-dir $(VIEWS_DIR) --sram-views $(VIEWS_SRAM) \
		--out $(OWN_OUT)/clock_insertion || status=1; \
	openroad -python -exit scripts/check_targets.py --final $(FINAL_ODB) --placed $(PLACED_ODB) \
		--config flow/config.mk --config $(FLOW_CONFIG) $(OWN_TARGETS) || status=1; \
	openroad -python -exit scripts/check_floorplan.py --db $(PLACED_ODB) --config flow/config.mk --config $(FLOW_CONFIG) || status=1; \
	openroad -python -exit scripts/check_macro_reset.py --db $(FINAL_ODB) || status=1; \
	exit $$status

# Sign-off and own checks of the revision that REVISION names
signoff-revision: layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory REVISION=$(REVISION) own-checks || status=1; \
	exit $$status

# Both revisions. Their layouts run side by side, the base at FLOW_CORES and
# the revision at BANDPOWER_CORES threads, and then the sign-off of each one
# whose layout was built, since the revision's frozen check reads the base's
# final database. Each line of output starts with its revision's name.
REVISION_RUN = { $(MAKE) --no-print-directory REVISION=$(1) \
	$(if $(filter bandpower,$(1)),FLOW_CORES=$(BANDPOWER_CORES) SIGNOFF_CORES=$(BANDPOWER_CORES)) \
	$(2) 2>&1 | sed -u 's/^/[$(1)] /'; }

signoff:
	@set -o pipefail; \
	$(call REVISION_RUN,base,layout) & base=$$!; \
	$(call REVISION_RUN,bandpower,layout) & band=$$!; \
	wait $$base; base_status=$$?; wait $$band; band_status=$$?; \
	if [ $$base_status = 0 ]; then $(call REVISION_RUN,base,signoff-revision) & base=$$!; fi; \
	if [ $$band_status = 0 ]; then $(call REVISION_RUN,bandpower,signoff-revision) & band=$$!; fi; \
	if [ $$base_status = 0 ]; then wait $$base; base_status=$$?; fi; \
	if [ $$band_status = 0 ]; then wait $$band; band_status=$$?; fi; \
	echo "make signoff: base exit $$base_status, bandpower exit $$band_status"; \
	[ $$base_status = 0 ] && [ $$band_status = 0 ]
