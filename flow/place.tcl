# Global placement

source flow/settings.tcl
load_stage 4_grid

set_routing_layers -signal $signal_layers
set_ram_clock_advance
set_global_routing_layer_adjustment $signal_layers 0.3
set_dont_use $dont_use_cells

# Timing weights the nets, but repair waits for legal places: the placer's own repair on rough
# places added 12,000 buffers (9.8% of the area), most of which later repair would not need
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 5_place
