# Release 1.3: the power floor as a functional ECO on the signed-off base layout
#   make eco              base layout, patched copy, its synthesis and the ECO layout with its views
#   make eco_sources      patched copy of rtl/, model/, tb/ and tests/ under build/eco/src
#   make eco_synth        synthesis of the patched copy
#   make eco_slack_compare  flow against sign-off slack on the ECO's layout
#   make eco_frozen       the ECO's removed cells written under [frozen] except in its sign-off file
# The base layout is built in build/flow as before; the ECO's folder build/eco/flow takes the
# same stage names from its ECO stage on, so that the final and view stages serve both.

ECO_NAME := power_floor
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_REGISTERS := eco/$(ECO_NAME).registers
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW := $(ECO_DIR)/flow
BASE_FLOW := $(BUILD)/flow
BASE_NETLIST := $(BUILD)/synth/$(TOP).v
ECO_SOURCE_FILES = $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort) design.json
ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)

.PHONY: eco eco_sources eco_synth eco_layout

eco_sources: $(ECO_DESIGN)
$(ECO_DESIGN): FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $(ECO_DIR)/sources.stamp --output $@ $(ECO_PATCH) scripts/eco_sources.py $(ECO_SOURCE_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  python3 scripts/eco_sources.py $(ECO_PATCH) $(ECO_SRC) $@ > $(ECO_DIR)/sources.log 2>&1 || { cat $(ECO_DIR)/sources.log; exit 1; }; \
	  $(STAMP) --commit $(ECO_DIR)/sources.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# The patched copy goes through the same synthesis script
eco_synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$(python3 scripts/rtl_files.py $(ECO_DESIGN))"

eco_layout: eco_synth
	@$(MAKE) --no-print-directory ECO_BUILD=1 FLOW_OUT=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(python3 scripts/rtl_files.py $(ECO_DESIGN))" all

eco: all
	@$(MAKE) --no-print-directory eco_layout

# Inside the ECO's own make: the ECO stage replaces the base's last layout stage
ifeq ($(ECO_BUILD),1)
export ECO_START := $(BASE_FLOW)/11_eco.odb
export ECO_EDITS := $(FLOW_OUT)/eco_edits.tcl
export ECO_BASE_CHAINS := $(BASE_FLOW)/scan_chains.txt

$(FLOW_OUT)/eco_edits.tcl: $(NETLIST) FORCE
	@mkdir -p $(FLOW_OUT)
	@cp $(BASE_FLOW)/floorplan.txt $(FLOW_OUT)/floorplan.txt
	@$(STAMP) $(FLOW_OUT)/eco_edits.stamp --output $@ scripts/eco_patch.py $(ECO_REGISTERS) $(BASE_NETLIST) $(NETLIST) \
	  $(BASE_FLOW)/final/$(TOP).v; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  python3 scripts/eco_patch.py $(BASE_NETLIST) $(NETLIST) $(BASE_FLOW)/final/$(TOP).v $(ECO_LIBS) \
	    --registers $(ECO_REGISTERS) --out $@ > $(FLOW_OUT)/eco_patch.txt 2>&1 || { tail -5 $(FLOW_OUT)/eco_patch.txt; exit 1; }; \
	  $(STAMP) --commit $(FLOW_OUT)/eco_edits.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	@head -2 $(FLOW_OUT)/eco_patch.txt

$(FLOW_OUT)/11_eco.odb: $(FLOW_OUT)/eco_edits.tcl FORCE
	@$(call stage,11_eco,flow/eco_function.tcl,$(ECO_START) $(ECO_EDITS) $(ECO_BASE_CHAINS) flow/figures.tcl)
endif

# Sign-off of the ECO's configuration, and the own checks on the ECO's layout, each in folders of
# its own. The sign-off's drop results of the ECO feed the drop maps.
ECO_SIGNOFF_LOG := $(BUILD)/signoff_eco_run.log
ECO_CHECKS := $(ECO_DIR)/checks
ECO_FINAL := $(ECO_FLOW)/final/$(TOP)

.PHONY: eco_signoff_run eco_own_checks eco_frozen
ECO_REMOVED := $(ECO_FLOW)/reports/11_eco_removed.txt
eco_frozen: eco
	python3 scripts/eco_frozen.py $(ECO_REMOVED) signoff/$(TOP)_eco.toml

eco_signoff_run: eco
	@python3 scripts/eco_frozen.py $(ECO_REMOVED) signoff/$(TOP)_eco.toml --check
	@signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_LOG) 2>&1; status=$$?; \
	tail -40 $(ECO_SIGNOFF_LOG); \
	if [ $$status -ne 0 ] || ! tail -1 $(ECO_SIGNOFF_LOG) | grep -q '^SIGNOFF PASS '; then \
	  echo "eco_signoff_run: the sign-off did not end in SIGNOFF PASS (exit $$status)"; exit 1; fi

eco_own_checks: eco
	@$(MAKE) --no-print-directory ECO_BUILD=1 FLOW_OUT=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(python3 scripts/rtl_files.py $(ECO_DESIGN))" \
	  DEF=$(ECO_FINAL).def SPEF=$(ECO_FINAL).spef CLOCK_NETLIST=$(ECO_FINAL).v CLOCK_CHECKS=$(ECO_CHECKS)/clock \
	  GATESIM_NETLIST=$(ECO_FINAL).v GATESIM_CHAINS=$(ECO_FLOW)/scan_chains.txt GATESIM_OUT=$(ECO_CHECKS)/gatesim \
	  POWER_NETLIST=$(ECO_FINAL).v POWER_DEF=$(ECO_FINAL).def POWER_SPEF=$(ECO_FINAL).spef POWER_DIR=$(ECO_CHECKS)/power \
	  IR_DIR=$(BUILD)/signoff/$(TOP)_eco/ir EQUIV_VIA=$(ECO_NETLIST) own_checks

# Flow against sign-off slack on the ECO's layout (checks/slack_compare.mk), from the sign-off's
# timing folder of the ECO's configuration unless ECO_SIGNOFF_TIMING names another
ECO_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)_eco/timing
.PHONY: eco_slack_compare
eco_slack_compare: eco_synth
	@$(MAKE) --no-print-directory ECO_BUILD=1 FLOW_OUT=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$$(python3 scripts/rtl_files.py $(ECO_DESIGN))" SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING) slack_compare

# Where the ECO put its cells, against the base layout
.PHONY: eco_picture
ECO_PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
eco_picture: $(ECO_FLOW)/eco_cells.png
$(ECO_FLOW)/eco_cells.png: $(ECO_FINAL).def $(BASE_FLOW)/final/$(TOP).def scripts/eco_picture.py
	$${PYTHON_EXE:-python3} scripts/eco_picture.py $(BASE_FLOW)/final/$(TOP).def $(ECO_FINAL).def $@ \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --title "Release 1.3: cells of the power floor ECO on release 1.2's layout"
