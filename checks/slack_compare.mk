# Flow against sign-off slack, endpoint by endpoint, on the routed layout in both modes at the
# slow, typical and fast corners
#   make slack_compare [SIGNOFF_TIMING=...]
# Reads the sign-off's per-endpoint slack of an earlier make signoff or signoff run in
# SIGNOFF_TIMING (its timing folder, which holds MODE/CORNER/sta.tsv); fails if a file is missing
# or unreadable, or if an endpoint where the two differ by more than 0.03 ns has less than
# 0.10 ns of slack at sign-off.
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing
ENDPOINTS := $(FLOW_OUT)/endpoint_slacks
SLACK_MODES := func shift
SLACK_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

slack_pairs = $(foreach corner,$(SLACK_CORNERS),\
	--pair $(1)_$(word 1,$(subst :, ,$(corner)))_setup $(ENDPOINTS)/$(1)/$(word 1,$(subst :, ,$(corner)))_setup.txt \
	  $(SIGNOFF_TIMING)/$(1)/$(word 2,$(subst :, ,$(corner)))/sta.tsv max \
	--pair $(1)_$(word 1,$(subst :, ,$(corner)))_hold $(ENDPOINTS)/$(1)/$(word 1,$(subst :, ,$(corner)))_hold.txt \
	  $(SIGNOFF_TIMING)/$(1)/$(word 2,$(subst :, ,$(corner)))/sta.tsv min)

.PHONY: slack_compare
slack_compare: $(FLOW_OUT)/11_eco.odb
	@for mode in $(SLACK_MODES); do \
	  ENDPOINT_MODE=$$mode $(call layout,flow/endpoint_slacks.tcl,$(FLOW_OUT)/endpoint_slacks_$$mode.log) || \
	    { tail -20 $(FLOW_OUT)/endpoint_slacks_$$mode.log; exit 1; }; \
	done
	python3 scripts/slack_compare.py $(foreach mode,$(SLACK_MODES),$(call slack_pairs,$(mode)))
