# ==============================================================================
# config_bandpower_backend.mk
# Settings of the band-power revision's ECO stages in the project's make
# ==============================================================================

# The Makefile includes this file for REVISION=bandpower and lists it with
# config_bandpower_eco.mk in FLOW_ECO_EXTRA, so that the ECO stages' hash
# covers it. Settings of fcf_eco.tcl itself are in config_bandpower_eco.mk.

# The third pass routes again the nets with markers in a fresh check of the
# whole die on the second pass's result (flow/backend.mk, third pass).
ECO_C_FRESH_MARKERS := 1
