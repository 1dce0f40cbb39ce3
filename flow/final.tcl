# Hand-off views of the routed design: DEF, netlist, typical parasitics and the merged GDS

source flow/settings.tcl
set_thread_count $threads
read_db $out/11_eco.odb
read_timing_views

set final $out/final
file mkdir $final
write_def $final/$top.def

# The netlist for simulation and power leaves out the cells without logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp} $final/$top.v

# Parasitics at the typical corner, for power
restore_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$top.spef

# The RAM views hold empty bit-cell helpers, which the merge may leave without layout
set sram_gds {}
foreach macro $macro_masters { lappend sram_gds $kit/sg13g2_sram/gds/$macro.gds }
stream_gds $platform/sg13g2.lyt [concat $platform/gds/sg13g2_stdcell.gds $sram_gds] \
    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} $final/$top.gds
