# attitude_engine: synthesis and layout stages
#   make synth | floorplan | scan_swap | grid | place | scan_stitch | detail_place
#   make cts | global_route | detail_route | eco | gds | views
#   make signoff (layout, the sign-off in full and the own checks; SIGNOFF_FLAGS=--record)

.DEFAULT_GOAL := all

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

# The project's own checks of the final layout, run by make signoff
-include checks/*.mk

# A stage runs when the content of its inputs changes, not their dates: each keeps the hashes
# of its inputs, the previous stage's database among them, in a stamp beside its output.
STAMP := python3 flow/stamp.py
STAGE_INPUTS := flow/settings.tcl constraints/func.sdc tools/tools.mk $(LAYOUT_HOOKS) flow/spread_rules.py

# stage NAME SCRIPT INPUTS
stage = $(STAMP) $(FLOW_OUT)/$(1).stamp --output $(FLOW_OUT)/$(1).odb $(2) $(3) $(STAGE_INPUTS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  $(call layout,$(2),$(FLOW_OUT)/$(1).log) || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }; \
	  $(STAMP) --commit $(FLOW_OUT)/$(1).stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

.PHONY: all views signoff signoff_run own_checks synth synth_check floorplan scan_swap grid place scan_stitch detail_place cts global_route detail_route eco final gds flow checks picture route_picture equiv final_equiv floorplan_check early power_sources clean_flow FORCE
synth: $(NETLIST)
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan_swap: $(FLOW_OUT)/3_scan_swap.odb
grid: $(FLOW_OUT)/4_grid.odb
place: $(FLOW_OUT)/5_place.odb
scan_stitch: $(FLOW_OUT)/6_scan_stitch.odb
detail_place: $(FLOW_OUT)/7_detail_place.odb
cts: $(FLOW_OUT)/8_cts.odb
global_route: $(FLOW_OUT)/9_global_route.odb
detail_route: $(FLOW_OUT)/10_detail_route.odb
eco: $(FLOW_OUT)/11_eco.odb
final: $(FLOW_OUT)/final/$(TOP).gds
gds: final
all: final views
VIEWS := $(FLOW_OUT)/views
views: $(VIEWS)/MANIFEST.txt
flow: detail_place

# Products stay operators, or are spelled out in the gates that the sign-off's RTL comparison
# reads, which lets it prove them, for about 7,100 more cells. The own proofs then start from
# that text, because the hints of synthesis fit it and not the operators.
SYNTH_PRODUCTS ?= operators
PRODUCT_MODULES := rtl/lane_multiplier.sv rtl/shared_multiplier.sv
ifeq ($(SYNTH_PRODUCTS),gates)
SYNTH_RTL := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(PRODUCT_MODULES)),$(SYNTH_DIR)/products/$(basename $(notdir $(file))).v,$(file)))
PRODUCT_STEP := python3 scripts/product_gates.py $(SYNTH_DIR)/products $(PRODUCT_MODULES) > /dev/null || exit 1;
else
SYNTH_RTL := $(RTL_FILES)
endif

SYNTH_INPUTS := $(RTL_FILES) design.json constraints/func.sdc tools/synth.tcl tools/tools.mk flow/count_cells.py \
	$(if $(PRODUCT_STEP),scripts/product_gates.py)

$(NETLIST): FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $(SYNTH_DIR)/synth.stamp --output $@ --output $(SYNTH_DIR)/counts.txt $(SYNTH_INPUTS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  $(PRODUCT_STEP) \
	  $(call synth,$(SYNTH_DIR),constraints/func.sdc,$(THREADS),$(SYNTH_RTL)) > $(SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  python3 flow/count_cells.py $(SYNTH_DIR)/cells.rpt $@ > $(SYNTH_DIR)/counts.txt || exit 1; \
	  $(STAMP) --commit $(SYNTH_DIR)/synth.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	@cat $(SYNTH_DIR)/counts.txt

$(FLOW_OUT)/2_floorplan.odb: $(NETLIST) FORCE
	@mkdir -p $(FLOW_OUT)
	@$(call stage,2_floorplan,flow/floorplan.tcl,$(NETLIST) flow/pins.txt)

$(FLOW_OUT)/3_scan_swap.odb: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(call stage,3_scan_swap,flow/scan_swap.tcl,$<)

$(FLOW_OUT)/4_grid.odb: $(FLOW_OUT)/3_scan_swap.odb FORCE
	@$(call stage,4_grid,flow/grid.tcl,$<)

$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/4_grid.odb FORCE
	@$(call stage,5_place,flow/place.tcl,$<)

$(FLOW_OUT)/6_scan_stitch.odb: $(FLOW_OUT)/5_place.odb FORCE
	@$(call stage,6_scan_stitch,flow/scan_stitch.tcl,$<)

$(FLOW_OUT)/7_detail_place.odb: $(FLOW_OUT)/6_scan_stitch.odb FORCE
	@$(call stage,7_detail_place,flow/detail_place.tcl,$<)

# Clock tree, routing and the last repairs time both corners with the figures' procs
$(FLOW_OUT)/8_cts.odb: $(FLOW_OUT)/7_detail_place.odb FORCE
	@$(call stage,8_cts,flow/cts.tcl,$< flow/figures.tcl)

$(FLOW_OUT)/9_global_route.odb: $(FLOW_OUT)/8_cts.odb FORCE
	@$(call stage,9_global_route,flow/global_route.tcl,$< flow/figures.tcl)

$(FLOW_OUT)/10_detail_route.odb: $(FLOW_OUT)/9_global_route.odb FORCE
	@$(call stage,10_detail_route,flow/detail_route.tcl,$< flow/figures.tcl)

# The ECO works on the routed database, and the hand-off views are written from its result
$(FLOW_OUT)/11_eco.odb: $(FLOW_OUT)/10_detail_route.odb FORCE
	@$(call stage,11_eco,flow/eco.tcl,$< flow/figures.tcl)

$(FLOW_OUT)/final/$(TOP).gds: $(FLOW_OUT)/11_eco.odb FORCE
	@$(STAMP) $(FLOW_OUT)/final.stamp --output $@ flow/final.tcl $< $(STAGE_INPUTS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  $(call layout,flow/final.tcl,$(FLOW_OUT)/final.log) || { tail -20 $(FLOW_OUT)/final.log; exit 1; }; \
	  $(STAMP) --commit $(FLOW_OUT)/final.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# Liberty model and SPEF for each corner (with the abstract LEF at slow), each corner in a
# session of its own
$(VIEWS)/$(TOP)_%.lib: $(FLOW_OUT)/11_eco.odb FORCE
	@mkdir -p $(VIEWS)
	@$(STAMP) $(VIEWS)/$*.stamp --output $@ --output $(VIEWS)/$(TOP)_$*.spef flow/views.tcl $< $(STAGE_INPUTS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  VIEW_CORNER=$* $(call layout,flow/views.tcl,$(VIEWS)/$*.log) || { tail -20 $(VIEWS)/$*.log; exit 1; }; \
	  $(STAMP) --commit $(VIEWS)/$*.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# Constraints of each mode with the clock tree built
$(VIEWS)/$(TOP)_%.sdc: $(FLOW_OUT)/11_eco.odb FORCE
	@mkdir -p $(VIEWS)
	@$(STAMP) $(VIEWS)/sdc_$*.stamp --output $@ flow/view_sdc.tcl constraints/$*.sdc $< $(STAGE_INPUTS); status=$$?; \
	if [ $$status -eq 1 ]; then \
	  VIEW_MODE=$* $(call layout,flow/view_sdc.tcl,$(VIEWS)/sdc_$*.log) || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }; \
	  $(STAMP) --commit $(VIEWS)/sdc_$*.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# Every view in one folder with its size and checksum, the commit and the layout
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,slow typ fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(TOP)_func.sdc $(TOP)_shift.sdc
$(VIEWS)/MANIFEST.txt: $(foreach corner,slow typ fast,$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
		$(FLOW_OUT)/final/$(TOP).gds FORCE
	@cp $(FLOW_OUT)/final/$(TOP).gds $(FLOW_OUT)/final/$(TOP).v $(VIEWS)/
	@python3 scripts/view_manifest.py $(VIEWS) $(FLOW_OUT)/final/$(TOP).def $(VIEW_FILES)

# The project's sign-off: the layout to GDS and its views, the sign-off command in full (about
# two hours), then the own checks of the final layout (clock tree, gate-level scan, reset and
# MBIST, power and drop maps, which read the sign-off's drop results, and the proof of the final
# netlist against the RTL). Every part runs, and the
# goal passes only if the sign-off ends in SIGNOFF PASS and every own check passes.
# SIGNOFF_FLAGS adds options such as --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff_run.log
signoff: all
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: SIGNOFF PASS and every own check passed"; \
	else echo "make signoff: FAILED, see $(SIGNOFF_LOG) and the own checks above"; fi; \
	exit $$status

own_checks: clock_checks gatesim_checks power_checks final_equiv

# The sign-off's jobs; the layout's thread count, which fixes the layout, stays THREADS
SIGNOFF_JOBS ?= $(THREADS)
signoff_run: final
	@mkdir -p $(BUILD)
	@signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	tail -40 $(SIGNOFF_LOG); \
	if [ $$status -ne 0 ] || ! tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS '; then \
	  echo "signoff_run: the sign-off did not end in SIGNOFF PASS (exit $$status)"; exit 1; fi

# Share of flops behind a clock gate, root or inferred
synth_check: $(NETLIST)
	python3 flow/count_cells.py --min-gated 0.90 $(SYNTH_DIR)/cells.rpt $(NETLIST)

# Constraints in both modes, macros and supplies, after global placement and after legalization
checks: $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/7_detail_place.odb flow/check_design.tcl constraints/shift.sdc
	for mode in func shift; do \
	  CHECK_STAGE=5_place CHECK_SDC=constraints/$$mode.sdc $(call layout,flow/check_design.tcl,$(FLOW_OUT)/check_5_place_$$mode.log) || \
	    { tail -20 $(FLOW_OUT)/check_5_place_$$mode.log; exit 1; }; \
	  CHECK_STAGE=7_detail_place CHECK_SDC=constraints/$$mode.sdc CHECK_PLACED=1 $(call layout,flow/check_design.tcl,$(FLOW_OUT)/check_7_detail_place_$$mode.log) || \
	    { tail -20 $(FLOW_OUT)/check_7_detail_place_$$mode.log; exit 1; }; \
	done

picture: $(FLOW_OUT)/placed.png
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/7_detail_place.odb FORCE
	@$(STAMP) $(FLOW_OUT)/picture.stamp --output $@ $(FLOW_OUT)/7_detail_place.def flow/picture.tcl; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/7_detail_place.def PICTURE_PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }; \
	  $(STAMP) --commit $(FLOW_OUT)/picture.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

route_picture: $(FLOW_OUT)/routed.png
$(FLOW_OUT)/routed.png: $(FLOW_OUT)/final/$(TOP).gds FORCE
	@$(STAMP) $(FLOW_OUT)/route_picture.stamp --output $@ $(FLOW_OUT)/final/$(TOP).def flow/picture.tcl; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_DEF=$(FLOW_OUT)/final/$(TOP).def PICTURE_PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/route_picture.log 2>&1 || { tail -20 $(FLOW_OUT)/route_picture.log; exit 1; }; \
	  $(STAMP) --commit $(FLOW_OUT)/route_picture.stamp; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# Placed netlist against the RTL
equiv: $(FLOW_OUT)/7_detail_place.odb
	$(call equiv,$(FLOW_OUT)/equiv,$(FLOW_OUT)/7_detail_place.v,$(SYNTH_DIR)/hints,$(SYNTH_RTL))

# The final netlist against the RTL, with the hints of synthesis. The sign-off's own comparison
# leaves the products to random cycles, and this proof covers them.
final_equiv: $(FLOW_OUT)/final/$(TOP).gds
	$(call equiv,$(FLOW_OUT)/final_equiv,$(FLOW_OUT)/final/$(TOP).v,$(SYNTH_DIR)/hints,$(SYNTH_RTL))

# Outline, macros, keep-outs, pins, scan chains and layers of the placed design
floorplan_check: $(FLOW_OUT)/7_detail_place.odb
	python3 scripts/check_floorplan.py $(FLOW_OUT)/7_detail_place.def $(FLOW_OUT)

# Constraints and taps of the placed design in every mode and corner
early: $(FLOW_OUT)/7_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/7_detail_place.def

# Supply feeds of the grid stage into the sign-off configuration
power_sources: $(FLOW_OUT)/4_grid.odb
	python3 scripts/power_sources.py $(FLOW_OUT) signoff/$(TOP).toml

clean_flow:
	rm -rf $(FLOW_OUT)

# Proofs for survivors of the mutation check that no test can catch (runs/mutants.rst):
# mutant 98, a lane's operands loaded while no operation is valid
.PHONY: mutant_proofs
mutant_proofs:
	python3 checks/mutants/operand_hold.py rtl $(BUILD)/mutants/operand_hold

# Everything CI runs: model, unit benches, sign-off bench and mutants, reset check, flow checks
.PHONY: test
test:
	sh scripts/run_tests.sh

# Cells added after synthesis, by cause, on a routed stage
breakdown: $(FLOW_OUT)/11_eco.odb
	BREAKDOWN_STAGE=11_eco $(call layout,flow/breakdown.tcl,$(FLOW_OUT)/breakdown.log) || { tail -20 $(FLOW_OUT)/breakdown.log; exit 1; }
	@cat $(FLOW_OUT)/reports/11_eco_breakdown.txt
