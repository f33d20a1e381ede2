# ==============================================================================
# views.mk
# Hand-off views of the final layout
# ==============================================================================

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_DIR     ?= $(VIEWS_ROOT)/build/views
VIEWS_RESULTS ?= $(or $(FLOW_RESULTS),$(VIEWS_ROOT)/build/flow/results/sky130hd/fcf/base)
VIEWS_DB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SRAM    ?= $(VIEWS_ROOT)/build/flow/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SCRIPTS  = $(VIEWS_ROOT)/flow/fcf_views.tcl $(wildcard $(VIEWS_ROOT)/constraints/*)

# Every corner runs in an openroad session of its own, because a session with
# several corners loaded gives every view the slow clock-to-output.
VIEWS_OPENROAD = FCF_VIEW_DIR=$(VIEWS_DIR) FCF_VIEW_DB=$(VIEWS_DB) FCF_VIEWS=$(VIEWS_SRAM) \
	openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/fcf_views.tcl

VIEWS_FILES = $(VIEWS_DIR)/fcf.gds \
	$(VIEWS_DIR)/fcf_layout.png \
	$(VIEWS_DIR)/fcf.lef \
	$(VIEWS_DIR)/fcf.v \
	$(VIEWS_DIR)/fcf_power.v \
	$(foreach corner,$(VIEWS_CORNERS), \
		$(VIEWS_DIR)/fcf_$(corner).spef \
		$(VIEWS_DIR)/fcf_$(corner).lib \
		$(VIEWS_DIR)/fcf_func_$(corner).sdc \
		$(VIEWS_DIR)/fcf_shift_$(corner).sdc)

.PHONY: views views-files views-clean

# Included after backend.mk, the views follow its final stage. They are then
# made in a second pass, so that the files are dated after that stage.
VIEWS_AFTER ?= $(if $(BACKEND_ORFS),final)

views: $(VIEWS_AFTER)
	@$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) VIEWS_SRAM=$(VIEWS_SRAM) views-files

views-files: $(VIEWS_FILES)
	@echo "views of $(VIEWS_DB) in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

views-clean:
	rm -rf $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Layout and abstract
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/fcf.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fcf.lef $(VIEWS_DIR)/fcf.v $(VIEWS_DIR)/fcf_power.v &: $(VIEWS_DB) $(VIEWS_ROOT)/flow/fcf_views.tcl
	@mkdir -p $(VIEWS_DIR)
	FCF_VIEW_STEP=abstract $(VIEWS_OPENROAD) > $(VIEWS_DIR)/abstract.log 2>&1 || \
		{ tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Picture of the layout for the README, 600 px wide (routing layers only)
$(VIEWS_DIR)/fcf_layout.png: $(VIEWS_DIR)/fcf.gds $(VIEWS_ROOT)/flow/fcf_gds_image.py
	klayout -zz -r $(VIEWS_ROOT)/flow/fcf_gds_image.py -rd gds=$< -rd png=$@ -rd width=600

# ------------------------------------------------------------------------------
# Parasitics and constraints by corner
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/fcf_%.spef $(VIEWS_DIR)/fcf_func_%.sdc &: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	FCF_VIEW_STEP=extract FCF_CORNER=$* $(VIEWS_OPENROAD) > $(VIEWS_DIR)/extract_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_DIR)/extract_$*.log; exit 1; }

$(VIEWS_DIR)/fcf_shift_%.sdc: $(VIEWS_DIR)/fcf_%.spef $(VIEWS_SCRIPTS)
	FCF_VIEW_STEP=shift FCF_CORNER=$* $(VIEWS_OPENROAD) > $(VIEWS_DIR)/shift_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_DIR)/shift_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/fcf_%.lib: $(VIEWS_DIR)/fcf_%.spef $(VIEWS_DIR)/fcf_func_%.sdc $(VIEWS_SCRIPTS)
	FCF_VIEW_STEP=model FCF_CORNER=$* $(VIEWS_OPENROAD) > $(VIEWS_DIR)/model_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
