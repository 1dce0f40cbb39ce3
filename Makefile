# attitude_engine: synthesis and layout stages
#   make synth | floorplan | scan_swap | grid | place | scan_stitch | detail_place
# Every stage reads the database of the one before, so a change reruns from that stage on.

TOP := attitude_engine
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_OUT ?= $(BUILD)/flow
THREADS ?= 8
export FLOW_OUT
export FLOW_THREADS := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# RTL in compile order, package first
RTL_FILES ?= $(shell python3 scripts/rtl_files.py)
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
export FLOW_NETLIST := $(NETLIST)
SDC := constraints/func.sdc constraints/shift.sdc

include tools/tools.mk

STAGES := 2_floorplan 3_scan_swap 4_grid 5_place 6_scan_stitch 7_detail_place
STAGE_INPUTS := flow/settings.tcl constraints/func.sdc

.PHONY: synth floorplan scan_swap grid place scan_stitch detail_place flow checks picture equiv floorplan_check early clean_flow
synth: $(NETLIST)
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan_swap: $(FLOW_OUT)/3_scan_swap.odb
grid: $(FLOW_OUT)/4_grid.odb
place: $(FLOW_OUT)/5_place.odb
scan_stitch: $(FLOW_OUT)/6_scan_stitch.odb
detail_place: $(FLOW_OUT)/7_detail_place.odb
flow: detail_place

$(NETLIST): $(RTL_FILES) design.json constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synth,$(SYNTH_DIR),constraints/func.sdc,$(THREADS),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/count_cells.py $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

$(FLOW_OUT)/2_floorplan.odb: flow/floorplan.tcl $(NETLIST) $(STAGE_INPUTS)
	mkdir -p $(FLOW_OUT)
	$(call layout,flow/floorplan.tcl,$(FLOW_OUT)/2_floorplan.log) || (tail -20 $(FLOW_OUT)/2_floorplan.log; exit 1)

$(FLOW_OUT)/3_scan_swap.odb: flow/scan_swap.tcl $(FLOW_OUT)/2_floorplan.odb $(STAGE_INPUTS)
	$(call layout,flow/scan_swap.tcl,$(FLOW_OUT)/3_scan_swap.log) || (tail -20 $(FLOW_OUT)/3_scan_swap.log; exit 1)

$(FLOW_OUT)/4_grid.odb: flow/grid.tcl $(FLOW_OUT)/3_scan_swap.odb $(STAGE_INPUTS)
	$(call layout,flow/grid.tcl,$(FLOW_OUT)/4_grid.log) || (tail -20 $(FLOW_OUT)/4_grid.log; exit 1)

$(FLOW_OUT)/5_place.odb: flow/place.tcl $(FLOW_OUT)/4_grid.odb $(STAGE_INPUTS)
	$(call layout,flow/place.tcl,$(FLOW_OUT)/5_place.log) || (tail -20 $(FLOW_OUT)/5_place.log; exit 1)

$(FLOW_OUT)/6_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_OUT)/5_place.odb $(STAGE_INPUTS)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_OUT)/6_scan_stitch.log) || (tail -20 $(FLOW_OUT)/6_scan_stitch.log; exit 1)

$(FLOW_OUT)/7_detail_place.odb: flow/detail_place.tcl $(FLOW_OUT)/6_scan_stitch.odb $(STAGE_INPUTS)
	$(call layout,flow/detail_place.tcl,$(FLOW_OUT)/7_detail_place.log) || (tail -20 $(FLOW_OUT)/7_detail_place.log; exit 1)

# Constraints in both modes, macros and supplies, after global placement and after legalization
checks: $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/7_detail_place.odb flow/check_design.tcl constraints/shift.sdc
	for mode in func shift; do \
	  CHECK_STAGE=5_place CHECK_SDC=constraints/$$mode.sdc $(call layout,flow/check_design.tcl,$(FLOW_OUT)/check_5_place_$$mode.log) || \
	    { tail -20 $(FLOW_OUT)/check_5_place_$$mode.log; exit 1; }; \
	  CHECK_STAGE=7_detail_place CHECK_SDC=constraints/$$mode.sdc CHECK_PLACED=1 $(call layout,flow/check_design.tcl,$(FLOW_OUT)/check_7_detail_place_$$mode.log) || \
	    { tail -20 $(FLOW_OUT)/check_7_detail_place_$$mode.log; exit 1; }; \
	done

picture: $(FLOW_OUT)/placed.png
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/7_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/7_detail_place.def PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || (tail -20 $(FLOW_OUT)/picture.log; exit 1)

# Placed netlist against the RTL
equiv: $(FLOW_OUT)/7_detail_place.odb
	$(call equiv,$(FLOW_OUT)/equiv,$(FLOW_OUT)/7_detail_place.v,$(SYNTH_DIR)/hints,$(RTL_FILES))

# Outline, macros, keep-outs, pins, scan chains and layers of the placed design
floorplan_check: $(FLOW_OUT)/7_detail_place.odb
	python3 scripts/check_floorplan.py $(FLOW_OUT)/7_detail_place.def $(FLOW_OUT)

# Constraints and taps of the placed design in every mode and corner
early: $(FLOW_OUT)/7_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/7_detail_place.def

clean_flow:
	rm -rf $(FLOW_OUT)

# Everything CI runs: model, unit benches, sign-off bench and mutants, reset check, flow checks
.PHONY: test
test:
	sh scripts/run_tests.sh
