# ==============================================================================
# backend.mk
# Restartable flow stages of fcf from CTS to GDS
# ==============================================================================

ifeq ($(origin flow_stage),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# Until config.mk includes config_backend.mk, a run can name a config that
# includes both.
BACKEND_CONFIG ?= $(FLOW_CONFIG)

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BACKEND_CONFIG) \
	FCF_RTL=$(FLOW_RTL) \
	WORK_HOME=$(FLOW_WORK) \
	FCF_VIEWS=$(FLOW_WORK)/views \
	NUM_CORES=$(FLOW_CORES)

BACKEND_COMMON_INPUTS = $(FLOW_CONFIGS) \
	$(FLOW_ROOT)/flow/config_backend.mk \
	$(FLOW_ROOT)/flow/fcf_padding.tcl \
	$(FLOW_ROOT)/flow/fcf_stage_report.tcl

BACKEND_CTS_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_cts_pre.tcl \
	$(FLOW_ROOT)/flow/fcf_cts_post.tcl \
	$(sort $(wildcard $(FLOW_ROOT)/constraints/*))

BACKEND_GRT_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ROOT)/flow/fcf_route_pre.tcl \
	$(FLOW_ROOT)/flow/fcf_grt_pre.tcl \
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
# A revision can name further settings of its ECO passes in FLOW_ECO_EXTRA,
# and settings that only the third pass reads in FLOW_ECO_C_EXTRA.
FLOW_ECO_EXTRA ?=
FLOW_ECO_C_EXTRA ?=
# The first two passes run fcf_eco.tcl and what it calls; only the third
# pass runs the antenna rounds (fcf_eco_antenna.tcl, fcf_extract.tcl), so a
# change to those reruns the third pass alone.
BACKEND_ECO_INPUTS = $(BACKEND_COMMON_INPUTS) \
	$(FLOW_ECO_EXTRA) \
	$(FLOW_ROOT)/flow/backend.mk \
	$(FLOW_ROOT)/flow/fcf_eco.tcl \
	$(FLOW_ROOT)/flow/fcf_detours.py \
	$(FLOW_ROOT)/flow/fcf_feed_split.py \
	$(FLOW_ROOT)/flow/fcf_net_path.tcl \
	$(FLOW_ROOT)/flow/fcf_guides.tcl \
	$(FLOW_ROOT)/flow/fcf_eco_route.tcl \
	$(FLOW_ROOT)/flow/fcf_pin_access.py \
	$(FLOW_ROOT)/flow/fcf_edge_check.tcl \
	$(FLOW_ROOT)/flow/fcf_route_final.tcl
BACKEND_ECO_C_INPUTS = $(BACKEND_ECO_INPUTS) \
	$(FLOW_ECO_C_EXTRA) \
	$(FLOW_ROOT)/flow/fcf_eco_antenna.tcl \
	$(FLOW_ROOT)/flow/fcf_extract.tcl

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
# $(5) further variables, $(6) commands on the written result before the
# final report.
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
	$(if $(6),$(6) &&) \
	cp $(FLOW_WORK)/results/sky130hd/fcf/$(1)/6_1_fill.sdc $(FLOW_WORK)/results/sky130hd/fcf/$(1)/6_final.sdc && \
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# With ECO_SIGNOFF_PARASITICS=1 (the Makefile's default), each pass whose
# SPEF files are not named reads sign-off's extraction of its source
# database, since the final stage's own extraction differed from sign-off's
# by 0.25 ns on the worst path of run r15. $(1) name of the sign-off folder,
# $(2) results folder.
ECO_SIGNOFF_PARASITICS ?= 0
ECO_PARASITICS_DIR     ?= $(FLOW_ROOT)/build/signoff
# The check fails on open nets (run r16), which the pass then routes again,
# so its verdict does not stop the pass; the SPEF files must be there.
define eco_parasitics
	{ $(SIGNOFF) run $(CONFIG) --only parasitics -j $(FLOW_CORES) --out $(ECO_PARASITICS_DIR)/$(1) \
		-D base=$(FLOW_RESULTS) -D results=$(2) || \
		echo "ECO: the sign-off parasitics check of $(2) did not pass, its extraction is read all the same"; } && \
	test -s $(ECO_PARASITICS_DIR)/$(1)/parasitics/ss_100C_1v60.spef && \
	test -s $(ECO_PARASITICS_DIR)/$(1)/parasitics/ff_n40C_1v95.spef
endef
ifeq ($(ECO_SIGNOFF_PARASITICS),1)
ifeq ($(ECO_SLOW_SPEF)$(ECO_FAST_SPEF),)
ECO_SLOW_SPEF    = $(ECO_PARASITICS_DIR)/eco_source/parasitics/ss_100C_1v60.spef
ECO_FAST_SPEF    = $(ECO_PARASITICS_DIR)/eco_source/parasitics/ff_n40C_1v95.spef
ECO_A_PARASITICS = $(call eco_parasitics,eco_source,$(FLOW_RESULTS)) &&
endif
ifeq ($(ECO_B_SLOW_SPEF)$(ECO_B_FAST_SPEF),)
ECO_B_SLOW_SPEF    = $(ECO_PARASITICS_DIR)/eco_b_source/parasitics/ss_100C_1v60.spef
ECO_B_FAST_SPEF    = $(ECO_PARASITICS_DIR)/eco_b_source/parasitics/ff_n40C_1v95.spef
ECO_B_PARASITICS   = $(call eco_parasitics,eco_b_source,$(ECO_RESULTS)) &&
endif
endif

# Antenna rounds in the second pass (none by default). A round repairs after
# the pass's router and routes again in the same session, and that router
# starts from its partial state: in trial r19 one round put in 323 diodes for
# 139 nets, and the router went from 126 markers to 7,102 at its first
# iteration and was at 314 after thirteen, when the trial was stopped (r12,
# in the first pass: 767 diodes, 639 markers).
ECO_B_ANTENNA_ROUNDS ?= 0

BACKEND_ECO_RUN = $(ECO_A_PARASITICS) \
	$(call eco_run,$(ECO_VARIANT),$(FLOW_RESULTS),$(ECO_SLOW_SPEF),$(ECO_FAST_SPEF),)

# A third pass (variant eco_c) repairs antennas on the second pass's routed
# result before its own router, and routes again the nets of the second
# pass's last router report and those near them. Trial r20, the same pass on
# r17's second pass: 138 antenna nets in sign-off before, 22 after
# check_antennas of the pass, router at 37 markers against 30.
ECO_C_VARIANT   = eco_c
ECO_C_SLOW_SPEF ?=
ECO_C_FAST_SPEF ?=
ECO_B_REPORTS   = $(FLOW_WORK)/reports/sky130hd/fcf/$(ECO_B_VARIANT)
# With ECO_C_FRESH_MARKERS = 1 (the band-power revision, in
# config_bandpower_backend.mk), the third pass instead takes the markers that
# a fresh check of the whole die finds on the second pass's written result,
# as the second pass does on the first's. The second pass's router report is
# written before the edge pin access rewrite: in run r39 it held 8 markers
# at the output macros' edges besides one short, and the third pass that
# routed those nets again stood at 107 markers after 18 iterations, the last
# of them 53 minutes on one worker.
ECO_C_FRESH_MARKERS ?=
ifeq ($(ECO_C_FRESH_MARKERS),1)
ECO_C_MARKER_DIR = $(FLOW_WORK)/reports/sky130hd/fcf/eco_c_source
ECO_C_MARKERS = mkdir -p $(ECO_C_MARKER_DIR) && \
	FCF_EDGE_ALL=1 FCF_EDGE_DB=$(ECO_B_RESULTS)/6_final.odb FCF_EDGE_REPORTS=$(ECO_C_MARKER_DIR) \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/fcf_edge_check.tcl &&
ECO_C_ROUTE_REPORT = $(ECO_C_MARKER_DIR)/6_eco_markers.rpt
else
ECO_C_MARKERS =
ECO_C_ROUTE_REPORT = $(ECO_B_REPORTS)/6_eco_drc.rpt
endif
ECO_C_RESULTS   = $(FLOW_WORK)/results/sky130hd/fcf/$(ECO_C_VARIANT)
ifeq ($(ECO_SIGNOFF_PARASITICS),1)
ifeq ($(ECO_C_SLOW_SPEF)$(ECO_C_FAST_SPEF),)
ECO_C_SLOW_SPEF    = $(ECO_PARASITICS_DIR)/eco_c_source/parasitics/ss_100C_1v60.spef
ECO_C_FAST_SPEF    = $(ECO_PARASITICS_DIR)/eco_c_source/parasitics/ff_n40C_1v95.spef
ECO_C_PARASITICS   = $(call eco_parasitics,eco_c_source,$(ECO_B_RESULTS)) &&
endif
endif

# Antenna rounds on the third pass's written result, each in a session of
# its own (fcf_eco_antenna.tcl), until check_antennas finds no net and no
# net stands over its slew, capacitance or fanout limit. The pass's repair
# before its router left 18 nets in run r21, 10 of them routed afresh after
# it and 8 SRAM inputs beyond its ten diodes. Each round judges the edits
# of the one before, so the loop ends on a round that finds nothing to mend.
# In a trial on run r23's third pass the rounds found 19, 4, 2 and then no
# antenna nets, in 13, 7, 7 and 1 minutes at 4 threads.
ECO_C_ANTENNA_ROUNDS ?= 6
# A round that stops on a pin without access point (DRT-1231) lists the
# pin's net and runs again, up to four times in all, as long as each attempt
# lists a new net, as the pass itself does (eco_run). In a trial of run r36
# the revision's first antenna round stopped so.
# $(1) variant
define eco_antenna_rounds
	rm -f $(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_antenna_done.txt \
		$(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_antenna_access_nets_*.txt && \
	for round in $$(seq 1 $(ECO_C_ANTENNA_ROUNDS)); do \
		access=$(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_antenna_access_nets_$$round.txt; \
		for attempt in 1 2 3 4; do \
			listed=$$(cat $$access 2>/dev/null | wc -l); \
			$(BACKEND_ORFS) FLOW_VARIANT=$(1) FCF_ECO_ANTENNA_ROUND=$$round \
				RUN_SCRIPT=$(FLOW_ROOT)/flow/fcf_eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna_$$round run && break; \
			if [ $$attempt = 4 ] || [ $$(cat $$access 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
			echo "ECO antenna round $$round attempt $$attempt stopped on a pin without access point, running again"; \
		done; \
		if [ -f $(FLOW_WORK)/results/sky130hd/fcf/$(1)/eco_antenna_done.txt ]; then break; fi; \
	done
endef

BACKEND_ECO_C_RUN = $(ECO_C_PARASITICS) $(ECO_C_MARKERS) \
	$(call eco_run,$(ECO_C_VARIANT),$(ECO_B_RESULTS),$(ECO_C_SLOW_SPEF),$(ECO_C_FAST_SPEF),FCF_ECO_ROUTE_REPORT=$(ECO_C_ROUTE_REPORT) FCF_ECO_ANTENNA_FIRST=1,$(call eco_antenna_rounds,$(ECO_C_VARIANT)))

BACKEND_ECO_B_RUN = $(ECO_B_PARASITICS) \
	FCF_EDGE_ALL=1 FCF_EDGE_DB=$(ECO_RESULTS)/6_final.odb FCF_EDGE_REPORTS=$(ECO_REPORTS) \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/fcf_edge_check.tcl && \
	$(call eco_run,$(ECO_B_VARIANT),$(ECO_RESULTS),$(ECO_B_SLOW_SPEF),$(ECO_B_FAST_SPEF),FCF_ECO_ROUTE_REPORT=$(ECO_B_MARKERS) FCF_ECO_ANTENNA_ROUNDS=$(ECO_B_ANTENNA_ROUNDS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: cts grt route final eco-a eco-b eco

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

eco-b: eco-a
	$(call flow_stage,eco_b,$(BACKEND_ECO_INPUTS),$(FLOW_STAMPS)/eco,$(ECO_B_RESULTS)/6_final.gds,\
		$(BACKEND_ECO_B_RUN))

eco: eco-b
	$(call flow_stage,eco_c,$(BACKEND_ECO_C_INPUTS),$(FLOW_STAMPS)/eco_b,$(ECO_C_RESULTS)/6_final.gds,\
		$(BACKEND_ECO_C_RUN))
