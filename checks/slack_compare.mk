# Flow against sign-off slack, endpoint by endpoint, on the routed layout in func mode
#   make slack_compare [SIGNOFF_TIMING=...]
# Reads the sign-off's per-endpoint slack of an earlier make signoff or signoff run in
# SIGNOFF_TIMING; fails if a file is missing or unreadable, or if an endpoint where the two differ
# by more than 0.03 ns has less than 0.10 ns of slack at sign-off.
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing/func
ENDPOINTS := $(FLOW_OUT)/endpoint_slacks

.PHONY: slack_compare
slack_compare: $(FLOW_OUT)/11_eco.odb
	$(call layout,flow/endpoint_slacks.tcl,$(FLOW_OUT)/endpoint_slacks.log) || { tail -20 $(FLOW_OUT)/endpoint_slacks.log; exit 1; }
	python3 scripts/slack_compare.py \
	  --pair slow_setup $(ENDPOINTS)/slow_setup.txt $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv max \
	  --pair slow_hold $(ENDPOINTS)/slow_hold.txt $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv min \
	  --pair fast_setup $(ENDPOINTS)/fast_setup.txt $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv max \
	  --pair fast_hold $(ENDPOINTS)/fast_hold.txt $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv min
