# ==============================================================================
# eco_reset.mk
# Reset-exit netlist ECO of the band-power revision
# ==============================================================================

# The Makefile includes this file after backend.mk for a revision that sets
# ECO_RESET = 1. Its layout is then built from the RTL before the reset-exit
# mend, this pass (variant eco_reset, fcf_eco_reset_exits.tcl) puts the mend
# into the final stage's routed database, and the first ECO pass starts from
# the pass's result. The revision lists the stamp of this pass among its ECO
# settings (FLOW_ECO_EXTRA), so the ECO passes rerun when it does.
ECO_RESET_VARIANT = eco_reset
ECO_RESET_RESULTS = $(FLOW_WORK)/results/sky130hd/fcf/$(ECO_RESET_VARIANT)

ECO_RESET_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/eco_reset.mk \
	$(FLOW_ROOT)/flow/fcf_eco_reset_exits.tcl \
	$(FLOW_ROOT)/flow/fcf_route_pre.tcl \
	$(FLOW_ROOT)/flow/fcf_eco_route.tcl \
	$(FLOW_ROOT)/flow/fcf_pin_access.py \
	$(FLOW_ROOT)/flow/fcf_edge_check.tcl \
	$(FLOW_ROOT)/flow/fcf_route_final.tcl

# A pin without access point (DRT-1231) lists its net and stops the pass,
# which then runs again, as the other passes do (eco_run in backend.mk).
ECO_RESET_RUN = mkdir -p $(ECO_RESET_RESULTS) $(FLOW_WORK)/logs/sky130hd/fcf/$(ECO_RESET_VARIANT) && \
	rm -f $(ECO_RESET_RESULTS)/eco_access_nets.txt && \
	for attempt in 1 2 3 4; do \
		listed=$$(cat $(ECO_RESET_RESULTS)/eco_access_nets.txt 2>/dev/null | wc -l); \
		$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_RESET_VARIANT) FCF_ECO_SOURCE=$(FLOW_RESULTS) \
			RUN_SCRIPT=$(FLOW_ROOT)/flow/fcf_eco_reset_exits.tcl RUN_LOG_NAME_STEM=6_eco run && break; \
		if [ $$attempt = 4 ] || [ $$(cat $(ECO_RESET_RESULTS)/eco_access_nets.txt 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
		echo "ECO $(ECO_RESET_VARIANT) attempt $$attempt stopped on a pin without access point, running again"; \
	done && \
	cp $(ECO_RESET_RESULTS)/6_1_fill.sdc $(ECO_RESET_RESULTS)/6_final.sdc && \
	$(BACKEND_ORFS) FLOW_VARIANT=$(ECO_RESET_VARIANT) do-6_report

.PHONY: eco-reset

eco-reset: final
	$(call flow_stage,eco_reset,$(ECO_RESET_INPUTS),$(FLOW_STAMPS)/final,$(ECO_RESET_RESULTS)/6_final.odb,\
		$(ECO_RESET_RUN))

# The first pass reads this pass's result and sign-off's extraction of it
eco-a: eco-reset

ifdef ECO_A_PARASITICS
ECO_A_PARASITICS = $(call eco_parasitics,eco_source,$(ECO_RESET_RESULTS)) &&
endif
BACKEND_ECO_RUN = $(ECO_A_PARASITICS) \
	$(call eco_run,$(ECO_VARIANT),$(ECO_RESET_RESULTS),$(ECO_SLOW_SPEF),$(ECO_FAST_SPEF),)
