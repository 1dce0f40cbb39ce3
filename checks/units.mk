# Placement by unit and the buses between units, RAMs and port groups
#   make unit_picture [UNIT_DEF=...] [UNIT_PNG=...]
#   make unit_buses [UNIT_PLACED=...] [UNIT_ROUTED=...], either of them may be empty
# The picture needs KLayout's Python module (klayout.db and klayout.lay) in python3.

UNIT_DEF ?= $(FLOW_OUT)/7_detail_place.def
UNIT_PNG ?= $(FLOW_OUT)/units.png
UNIT_TITLE ?= Placement by unit
UNIT_PLACED ?= $(FLOW_OUT)/7_detail_place.def
UNIT_ROUTED ?= $(FLOW_OUT)/final/$(TOP).def
UNIT_REPORT ?= $(FLOW_OUT)/unit_buses.txt
UNIT_FLOORPLAN ?= $(FLOW_OUT)/floorplan.txt
UNIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
UNIT_ARGS = $(foreach lef,$(UNIT_LEFS),--lef $(lef)) --floorplan $(UNIT_FLOORPLAN)

.PHONY: unit_picture unit_buses
unit_picture: $(UNIT_DEF) $(UNIT_FLOORPLAN)
	python3 scripts/unit_picture.py $(UNIT_DEF) $(UNIT_PNG) $(UNIT_ARGS) --title "$(UNIT_TITLE)"

# Each DEF is read with its own neighbour vote, so a bus keeps its name from placement to routing
unit_buses: $(UNIT_PLACED) $(UNIT_ROUTED) $(UNIT_FLOORPLAN)
	python3 scripts/unit_buses.py $(UNIT_ARGS) $(if $(UNIT_PLACED),--placed $(UNIT_PLACED)) \
	  $(if $(UNIT_ROUTED),--routed $(UNIT_ROUTED)) > $(UNIT_REPORT) || \
	{ rm -f $(UNIT_REPORT); exit 1; }
	cat $(UNIT_REPORT)
