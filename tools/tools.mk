# Tool commands of the flow: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# synth OUT_DIR SDC THREADS RTL_FILES
synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# layout SCRIPT LOG
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# reference OUT TOP RTL_FILES (scan outputs removed)
reference = $(SYNTH_TOOL) ref --top $(2) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
	--remove-port scan_out -o $(1) $(3)

equiv = $(EQUIV_TOOL) --config $(1)
