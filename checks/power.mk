# Power of the gate-level runs over whole epochs, and maps of the sign-off's static drop
#   make check_power [NETLIST=... DEF=... SPEF=...] | check_ir_maps [IR_DIR=...] | power_checks | power_bad_inputs

# Three runs side by side, each simulation and each analysis on two threads
POWER_SIM_THREADS ?= 2
POWER_THREADS ?= 2
POWER_JOBS ?= 3

include tools/sim.mk tools/power.mk

power_default_goal := $(.DEFAULT_GOAL)

# The top Makefile's NETLIST is the synthesis output, so the final netlist is the default here
# unless NETLIST, DEF or SPEF is given on the command line or in the environment
power_input = $(if $(filter command line environment,$(origin $(1))),$($(1)),$(2))
POWER_NETLIST := $(call power_input,NETLIST,build/flow/final/attitude_engine.v)
POWER_DEF := $(call power_input,DEF,build/flow/final/attitude_engine.def)
POWER_SPEF := $(call power_input,SPEF,build/flow/final/attitude_engine.spef)

# The sign-off writes its per-segment solver files to ir/ in its run folder, which is
# build/signoff/attitude_engine for make signoff_run
IR_DIR ?= build/signoff/attitude_engine/ir
IR_OUT ?= $(POWER_DIR)/ir_maps

POWER_DIR ?= build/checks/power
POWER_RUNS := full_load partial_load idle
POWER_TOPS := attitude_engine_tb power_window
POWER_ARGS = +define+FUNCTIONAL --seed 1 +test=$(1)
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_SIM_SOURCES := rtl/attitude_pkg.sv tb/attitude_engine_tb.sv $(wildcard tb/*.svh) checks/power/power_window.sv
POWER_FILES := $(POWER_DIR)/files.f
POWER_REPORT = python3 checks/power/power_report.py $(1) --out $(1)/power.txt \
	--liberty-dir $(POWER_KIT)/sg13g2_sram/lib --netlist $(POWER_NETLIST) \
	--layout $(POWER_DEF) --commit "$$(git rev-parse --short HEAD)"

.PHONY: check_power power_runs check_ir_maps power_checks power_bad_inputs
.PRECIOUS: $(POWER_DIR)/%.sim.log $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.pins.saif $(POWER_DIR)/%.window

# Content stamps: the netlist is not a prerequisite, because the top Makefile has a synthesis
# rule for whatever NETLIST names
power_stamp = mkdir -p $(POWER_DIR) && { for file in $(2); do \
	  [ -f "$$file" ] || { echo "power: missing $$file" >&2; exit 1; }; done; \
	  sha256sum $(2); } > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

$(POWER_DIR)/simulation.stamp: FORCE
	@$(call power_stamp,$@,$(POWER_NETLIST) $(POWER_SIM_SOURCES) tools/power.mk tools/sim.mk)
	@printf '%s\n' $(POWER_MODELS) $(POWER_NETLIST) +incdir+tb $(POWER_SIM_SOURCES) | grep -v '\.svh$$' > $(POWER_FILES)

$(POWER_DIR)/layout.stamp: FORCE
	@$(call power_stamp,$@,$(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) checks/power/power.tcl checks/power/saif_pins.py constraints/func.sdc)

# Whole run on the netlist; it must pass
$(POWER_DIR)/%.sim.log: $(POWER_DIR)/simulation.stamp
	@echo "power: $* on $(POWER_NETLIST)"
	@$(call power_sim,$(POWER_FILES),$(POWER_TOPS),$(call POWER_ARGS,$*)) > $@.run 2>&1; status=$$?; \
	grep -E '^BENCH|^FIGURE power' $@.run | tail -4; \
	if [ $$status -ne 0 ] || ! python3 checks/power/window.py $@.run > /dev/null; then \
	  echo "power: $* failed at gate level (exit $$status), see $@.run"; exit 1; fi; \
	mv $@.run $@

# Window in ps on clk edges, from the strobe that opens it to the strobe that closes it
$(POWER_DIR)/%.window: $(POWER_DIR)/%.sim.log checks/power/window.py
	@python3 checks/power/window.py $< > $@.run && mv $@.run $@

# Net activity of the run over its window. The run is repeated and stops at the window's end.
$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.window
	@set -- $$(cat $<); \
	( $(call power_activity,$(POWER_FILES),$(POWER_TOPS),$(call POWER_ARGS,$*),$@.run,attitude_engine_tb.dut,$$1,$$2) ) \
	  > $(POWER_DIR)/$*.activity.log 2>&1 || { tail -5 $(POWER_DIR)/$*.activity.log; rm -f $@.run; exit 1; }; \
	mv $@.run $@

# Pin activity of every cell, then power at the typical corner
$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.window $(POWER_DIR)/layout.stamp
	@set -- $$(cat $(POWER_DIR)/$*.window); \
	python3 checks/power/saif_pins.py $(POWER_NETLIST) $< $@ --duration-ps $$(($$2 - $$1))

$(POWER_DIR)/%.power.log: $(POWER_DIR)/%.pins.saif $(POWER_DIR)/layout.stamp
	@POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< POWER_SCOPE=attitude_engine_tb/dut \
	POWER_SDC=constraints/func.sdc POWER_INSTANCES=$(POWER_DIR)/$*.instances.txt \
	openroad -no_init -exit -threads $(POWER_THREADS) checks/power/power.tcl > $@.run 2>&1 || \
	  { grep -v '^\[INFO ODB' $@.run | tail -5; exit 1; }; \
	mv $@.run $@

power_runs: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).sim.log $(POWER_DIR)/$(run).power.log)

check_power:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) power_runs
	@$(call POWER_REPORT,$(POWER_DIR))

# Both rails of the sign-off's ir check, drawn over the die with the feed points
check_ir_maps:
	python3 checks/power/ir_map.py $(IR_DIR) --out $(IR_OUT) \
	  --sources signoff/attitude_engine.toml --def $(POWER_DEF)

# Both checks run, and the target fails if either did
power_checks:
	@failed=""; \
	for check in check_power check_ir_maps; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "power checks failed:$$failed"; exit 1; fi; \
	echo "power checks passed on $(POWER_NETLIST)"

# Each script must fail on a broken copy of its input. The copies are made from the outputs of
# check_power and of the sign-off's ir check, so both must have run. A run passes here only when
# the script exits non-zero with its own message.
POWER_BAD := $(POWER_DIR)/bad
power_expect_fail = if $(1) > $(POWER_BAD)/$(2).log 2>&1; then \
	  echo "NOT CAUGHT $(2)"; exit 1; else echo "caught $(2): $$(grep -v '^\[INFO ODB' $(POWER_BAD)/$(2).log | grep -m 1 $(3))"; fi

power_bad_inputs:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/report $(POWER_BAD)/ir
	@for run in $(POWER_RUNS); do \
	  for file in $$run.sim.log $$run.power.log $$run.instances.txt; do \
	    cp $(POWER_DIR)/$$file $(POWER_BAD)/report/ || exit 1; done; done
	@sed -e 's/^BENCH PASS$$/BENCH FAIL: 1 errors/' $(POWER_DIR)/idle.sim.log > $(POWER_BAD)/failed.sim.log
	@$(call power_expect_fail,python3 checks/power/window.py $(POWER_BAD)/failed.sim.log,window_failed_run,'window:')
	@grep -v '^FIGURE power_to_ns' $(POWER_DIR)/idle.sim.log > $(POWER_BAD)/open.sim.log
	@$(call power_expect_fail,python3 checks/power/window.py $(POWER_BAD)/open.sim.log,window_not_closed,'window:')
	@head -c 2000000 $(POWER_DIR)/idle.nets.saif > $(POWER_BAD)/cut.nets.saif
	@set -- $$(cat $(POWER_DIR)/idle.window); \
	$(call power_expect_fail,python3 checks/power/saif_pins.py $(POWER_NETLIST) $(POWER_BAD)/cut.nets.saif $(POWER_BAD)/cut.pins.saif --duration-ps $$(($$2 - $$1)),saif_pins_cut,'saif_pins:')
	@set -- $$(cat $(POWER_DIR)/idle.window); \
	$(call power_expect_fail,python3 checks/power/saif_pins.py $(POWER_NETLIST) $(POWER_DIR)/idle.nets.saif $(POWER_BAD)/short.pins.saif --duration-ps $$(($$2 - $$1 + 7300)),saif_pins_window,'saif_pins:')
	@sed -e '0,/(TC \([0-9]*\))/s//(TC many)/' $(POWER_DIR)/idle.nets.saif > $(POWER_BAD)/unreadable.nets.saif
	@$(call power_expect_fail,python3 checks/power/saif_pins.py $(POWER_NETLIST) $(POWER_BAD)/unreadable.nets.saif $(POWER_BAD)/unreadable.pins.saif,saif_pins_unreadable,'saif_pins:')
	@$(call power_expect_fail,POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_BAD)/missing.pins.saif \
	  POWER_SCOPE=attitude_engine_tb/dut POWER_SDC=constraints/func.sdc POWER_INSTANCES=$(POWER_BAD)/missing.instances.txt \
	  openroad -no_init -exit -threads $(POWER_THREADS) checks/power/power.tcl,power_tcl_missing_saif,'Error')
	@cp $(POWER_BAD)/report/* $(POWER_BAD)/ && sed -i -e 's/^\(Clock  *[0-9.e+-]*  *\)[0-9.e+-]*/\1-nan/' $(POWER_BAD)/partial_load.power.log
	@$(call power_expect_fail,$(call POWER_REPORT,$(POWER_BAD)),report_unparsed_row,'power_report:')
	@cp $(POWER_BAD)/report/partial_load.power.log $(POWER_BAD)/ && sed -i -e '/POWER ram .*g_acc\[2\].*A_CLK edges/s/ edges / edges x /' $(POWER_BAD)/full_load.sim.log
	@$(call power_expect_fail,$(call POWER_REPORT,$(POWER_BAD)),report_unparsed_ram_line,'power_report:')
	@cp $(POWER_BAD)/report/full_load.sim.log $(POWER_BAD)/ && sed -i -e 's/^FIGURE power_strobes 1 3$$/FIGURE power_strobes 1 4/' $(POWER_BAD)/idle.sim.log
	@$(call power_expect_fail,$(call POWER_REPORT,$(POWER_BAD)),report_other_window,'power_report:')
	@cp $(POWER_BAD)/report/idle.sim.log $(POWER_BAD)/ && rm $(POWER_BAD)/partial_load.power.log
	@$(call power_expect_fail,$(call POWER_REPORT,$(POWER_BAD)),report_missing_run,'power_report:')
	@head -n 2000 $(POWER_NETLIST) > $(POWER_BAD)/truncated.v
	@$(call power_expect_fail,$(MAKE) --no-print-directory $(POWER_BAD)/sim/idle.sim.log POWER_DIR=$(POWER_BAD)/sim NETLIST=$(POWER_BAD)/truncated.v,simulation_truncated_netlist,'failed at gate level')
	@$(call power_expect_fail,$(MAKE) --no-print-directory $(POWER_BAD)/sim/idle.sim.log POWER_DIR=$(POWER_BAD)/sim NETLIST=$(POWER_BAD)/missing.v,simulation_missing_netlist,'missing')
	@for net in VDD VSS; do cp $(IR_DIR)/$$net.voltage.csv $(IR_DIR)/$$net.current.csv $(POWER_BAD)/ir/ || exit 1; done
	@head -c -200 $(IR_DIR)/VSS.voltage.csv > $(POWER_BAD)/ir/VSS.voltage.csv
	@$(call power_expect_fail,python3 checks/power/ir_map.py $(POWER_BAD)/ir --out $(POWER_BAD)/ir_maps --sources signoff/attitude_engine.toml,ir_map_cut_file,'ir_map:')
	@cp $(IR_DIR)/VSS.voltage.csv $(POWER_BAD)/ir/ && sed -i -e '2s/,[^,]*$$/,n\/a/' $(POWER_BAD)/ir/VDD.voltage.csv
	@$(call power_expect_fail,python3 checks/power/ir_map.py $(POWER_BAD)/ir --out $(POWER_BAD)/ir_maps --sources signoff/attitude_engine.toml,ir_map_unparsed_row,'ir_map:')
	@rm $(POWER_BAD)/ir/VDD.voltage.csv
	@$(call power_expect_fail,python3 checks/power/ir_map.py $(POWER_BAD)/ir --out $(POWER_BAD)/ir_maps --sources signoff/attitude_engine.toml,ir_map_missing_file,'ir_map:')
	@echo "power: every bad input was caught"

# The rules above must not become the default goal of the top Makefile
.DEFAULT_GOAL := $(power_default_goal)
