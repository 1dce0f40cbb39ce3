# Tool commands of the flow: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# synth OUT_DIR SDC THREADS RTL_FILES
synth = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# layout SCRIPT LOG: the stage script, with the tool's own steps under neutral names
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# equiv WORK_DIR NETLIST HINTS RTL_FILES: proof of a netlist against the RTL with scan held off.
# EQUIV_VIA names the synthesized netlist of the hints where NETLIST keeps other internal names
# (a functional ECO's layout): the proof then goes RTL to that netlist to NETLIST.
EQUIV_VIA ?=
equiv = EQUIV_VIA=$(EQUIV_VIA) tools/equiv.sh $(1) $(2) $(3) $(4)
