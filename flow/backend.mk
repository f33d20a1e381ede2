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
ECO_REPORTS    = $(FLOW_WORK)/reports/sky130hd/fcf/$(ECO_VARIANT)
BACKEND_ECO_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_eco.tcl \
	$(FLOW_ROOT)/flow/fcf_pin_access.py \
	$(FLOW_ROOT)/flow/fcf_edge_check.tcl \
	$(FLOW_ROOT)/flow/fcf_route_final.tcl

# A second pass (variant eco_b) starts from the first one's result. Its
# router works only on the markers that a fresh check of the whole die finds
# there, since the first pass's router also spends its iterations on the
# output macros' edges, which the rewrite then clears (run r15: 27 markers
# after the second pass's router, against 227 after the first). ECO_B_SLOW_SPEF
# and ECO_B_FAST_SPEF can name sign-off's parasitics of the first pass, as in
# run r16.
ECO_B_VARIANT   = eco_b
ECO_B_SLOW_SPEF ?=
ECO_B_FAST_SPEF ?=
ECO_B_RESULTS   = $(FLOW_WORK)/results/sky130hd/fcf/$(ECO_B_VARIANT)
ECO_B_MARKERS   = $(ECO_REPORTS)/6_eco_markers.rpt

# $(1) variant, $(2) source results, $(3) slow SPEF, $(4) fast SPEF,
# $(5) further variables.
# When the router finds a pin without access point (DRT-1231), the ECO lists
# that pin's net in eco_access_nets.txt and stops; it is then run again, up to
# four times in all, as long as each attempt lists a new net.
define eco_run
	mkdir -p $(FLOW_WORK)/results/sky130hd/fcf/$(1) $(FLOW_WORK)/logs/sky130hd/fcf/$(1) && \
	rm -f $(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_access_nets.txt && \
	for attempt in 1 2 3 4; do \
		listed=$$(cat $(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_access_nets.txt 2>/dev/null | wc -l); \
		$(BACKEND_ORFS) FLOW_VARIANT=$(1) FCF_ECO_SOURCE=$(2) \
			FCF_ECO_SLOW_SPEF=$(3) FCF_ECO_FAST_SPEF=$(4) \
			FCF_ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" $(5) \
			RUN_SCRIPT=$(FLOW_ROOT)/flow/fcf_eco.tcl RUN_LOG_NAME_STEM=6_eco run && break; \
		if [ $$attempt = 4 ] || [ $$(cat $(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_access_nets.txt 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
		echo "ECO attempt $$attempt stopped on a pin without access point, running again"; \
	done && \
	cp $(FLOW_WORK)/results/sky130hd/fcf/$(1)/6_1_fill.sdc $(FLOW_WORK)/results/sky130hd/fcf/$(1)/6_final.sdc && \
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

BACKEND_ECO_RUN = $(call eco_run,$(ECO_VARIANT),$(FLOW_RESULTS),$(ECO_SLOW_SPEF),$(ECO_FAST_SPEF),)

BACKEND_ECO_B_RUN = FCF_EDGE_ALL=1 FCF_EDGE_DB=$(ECO_RESULTS)/6_final.odb FCF_EDGE_REPORTS=$(ECO_REPORTS) \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/fcf_edge_check.tcl && \
	$(call eco_run,$(ECO_B_VARIANT),$(ECO_RESULTS),$(ECO_B_SLOW_SPEF),$(ECO_B_FAST_SPEF),FCF_ECO_ROUTE_REPORT=$(ECO_B_MARKERS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts grt route final eco-a eco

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
eco-a: final
	$(call flow_stage,eco,$(BACKEND_ECO_INPUTS),$(FLOW_STAMPS)/final,$(ECO_RESULTS)/6_final.gds,\
		$(BACKEND_ECO_RUN))

eco: eco-a
	$(call flow_stage,eco_b,$(BACKEND_ECO_INPUTS),$(FLOW_STAMPS)/eco,$(ECO_B_RESULTS)/6_final.gds,\
		$(BACKEND_ECO_B_RUN))
