# ==============================================================================
# backend.mk
# Restartable flow stages of fcf from CTS to GDS
# ==============================================================================

ifeq ($(origin flow_stage),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# Until config.mk includes config_backend.mk, a run can name a config that
# includes both.
BACKEND_CONFIG ?= $(FLOW_ROOT)/flow/config.mk

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BACKEND_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	FCF_VIEWS=$(FLOW_WORK)/views \
	NUM_CORES=$(FLOW_CORES)

BACKEND_COMMON_INPUTS = $(FLOW_ROOT)/flow/config.mk \
	$(FLOW_ROOT)/flow/config_backend.mk \
	$(FLOW_ROOT)/flow/fcf_padding.tcl \
	$(FLOW_ROOT)/flow/fcf_stage_report.tcl

BACKEND_CTS_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_cts_pre.tcl \
	$(FLOW_ROOT)/flow/fcf_cts_post.tcl \
	$(sort $(wildcard $(FLOW_ROOT)/constraints/*))

BACKEND_GRT_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_route_pre.tcl \
	$(FLOW_ROOT)/flow/fcf_route_post.tcl

BACKEND_ROUTE_INPUTS = $(BACKEND_COMMON_INPUTS)

BACKEND_FINAL_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_route_final.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO writes its database as 6_1_fill.odb of its own variant, and the
# stock final report and GDS steps run on that. Sign-off's parasitics of the
# slow and fast corners can be named here, otherwise the final stage's own
# extraction is read.
ECO_VARIANT   ?= eco
ECO_SLOW_SPEF ?=
ECO_FAST_SPEF ?=

# The ECO routes again every net with a marker in detailed routing's last
# report. More nets can be named here, separated by commas.
ECO_REROUTE_NETS ?=
ECO_RESULTS    = $(FLOW_WORK)/results/sky130hd/fcf/$(ECO_VARIANT)
ECO_LOGS       = $(FLOW_WORK)/logs/sky130hd/fcf/$(ECO_VARIANT)
BACKEND_ECO_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_eco.tcl \
	$(FLOW_ROOT)/flow/fcf_pin_access.py \
	$(FLOW_ROOT)/flow/fcf_route_final.tcl

# When the router finds a pin without access point (DRT-1231), the ECO lists
# that pin's net in eco_access_nets.txt and stops; it is then run again, up to
# four times in all, as long as each attempt lists a new net.
ECO_ACCESS_NETS = $(ECO_RESULTS)/eco_access_nets.txt
BACKEND_ECO_RUN = mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && rm -f $(ECO_ACCESS_NETS) && \
	for attempt in 1 2 3 4; do \
		listed=$$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l); \
		$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
			FCF_ECO_SOURCE=$(FLOW_RESULTS) \
			FCF_ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) FCF_ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
			FCF_ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" \
			RUN_SCRIPT=$(FLOW_ROOT)/flow/fcf_eco.tcl RUN_LOG_NAME_STEM=6_eco run && break; \
		if [ $$attempt = 4 ] || [ $$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
		echo "ECO attempt $$attempt stopped on a pin without access point, running again"; \
	done && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts grt route final eco

cts: place
	$(call flow_stage,cts,$(BACKEND_CTS_INPUTS),$(FLOW_STAMPS)/place,$(FLOW_RESULTS)/4_cts.odb,\
		$(BACKEND_ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(BACKEND_GRT_INPUTS),$(FLOW_STAMPS)/cts,$(FLOW_RESULTS)/5_1_grt.odb,\
		$(BACKEND_ORFS) do-grt)

route: grt
	$(call flow_stage,route,$(BACKEND_ROUTE_INPUTS),$(FLOW_STAMPS)/grt,$(FLOW_RESULTS)/5_route.odb,\
		$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call flow_stage,final,$(BACKEND_FINAL_INPUTS),$(FLOW_STAMPS)/route,$(FLOW_RESULTS)/6_final.gds,\
		$(BACKEND_ORFS) do-final do-gds)

# Runs only when asked, on the final database of the same work folder.
eco: final
	$(call flow_stage,eco,$(BACKEND_ECO_INPUTS),$(FLOW_STAMPS)/final,$(ECO_RESULTS)/6_final.gds,\
		$(BACKEND_ECO_RUN))
