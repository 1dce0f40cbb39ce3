# Clock gating, insertion delay, port register skew and utilization of the final layout
#   make clock_checks [DEF=...] [NETLIST=...] [SPEF=...]
# After the clock tree, before routing:
#   make build/checks/clock/8_cts.v
#   make clock_checks DEF=build/flow/8_cts.def NETLIST=build/checks/clock/8_cts.v SPEF=

# The final layout is timed on its extracted parasitics. SPEF= (empty) takes the placement
# estimate, as for the clock tree stage.
DEF ?= build/flow/final/attitude_engine.def
SPEF ?= build/flow/final/attitude_engine.spef
CLOCK_CHECKS := $(BUILD)/checks/clock
MIN_GATED ?= 0.90
MAX_INSERTION_NS ?= 3.0
MAX_PORT_SKEW_NS ?= 0.300

# The top Makefile's NETLIST is the synthesized one, so the routed netlist is the default here
# unless NETLIST is given on the command line or in the environment
ifeq ($(filter command environment,$(firstword $(origin NETLIST))),)
CLOCK_NETLIST := build/flow/final/attitude_engine.v
else
CLOCK_NETLIST := $(NETLIST)
endif

CLOCK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# clock_layout_check SCRIPT NAME: an STA script on the layout, its report in $(CLOCK_CHECKS)
clock_layout_check = mkdir -p $(CLOCK_CHECKS) && \
	CHECK_DEF=$(DEF) CHECK_SPEF=$(SPEF) CHECK_REPORT=$(CLOCK_CHECKS)/$(2).txt \
	MAX_INSERTION_NS=$(MAX_INSERTION_NS) MAX_PORT_SKEW_NS=$(MAX_PORT_SKEW_NS) \
	openroad -no_init -exit -threads $(THREADS) $(1) > $(CLOCK_CHECKS)/$(2).log 2>&1 || \
	{ tail -5 $(CLOCK_CHECKS)/$(2).log; exit 1; }; cat $(CLOCK_CHECKS)/$(2).txt

.PHONY: clock_checks check_gating check_insertion check_port_skew check_utilization
clock_checks: check_gating check_insertion check_port_skew check_utilization

check_gating:
	@mkdir -p $(CLOCK_CHECKS)
	python3 checks/clock/gating.py --min-gated $(MIN_GATED) $(CLOCK_NETLIST) $(CLOCK_LEFS) > $(CLOCK_CHECKS)/gating.txt; \
	status=$$?; cat $(CLOCK_CHECKS)/gating.txt; exit $$status

check_insertion:
	@$(call clock_layout_check,checks/clock/insertion.tcl,insertion)

check_port_skew:
	@$(call clock_layout_check,checks/clock/port_skew.tcl,port_skew)

check_utilization:
	@mkdir -p $(CLOCK_CHECKS)
	python3 checks/clock/utilization.py $(DEF) $(FLOW_OUT)/floorplan.txt $(CLOCK_LEFS) > $(CLOCK_CHECKS)/utilization.txt; \
	status=$$?; cat $(CLOCK_CHECKS)/utilization.txt; exit $$status

# Netlist of an earlier stage, written from its DEF. Make it without NETLIST on the command line,
# which would turn the synthesis rule onto the same file.
$(CLOCK_CHECKS)/%.v: $(FLOW_OUT)/%.def
	@mkdir -p $(CLOCK_CHECKS)
	CHECK_DEF=$< CHECK_NETLIST=$@ openroad -no_init -exit checks/clock/netlist.tcl > $(CLOCK_CHECKS)/$*_netlist.log 2>&1 || \
	{ tail -5 $(CLOCK_CHECKS)/$*_netlist.log; rm -f $@; exit 1; }
