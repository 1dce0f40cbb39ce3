# Hand-off views of the routed design: abstract LEF, SDC and one Liberty model a corner
# Each corner runs in its own session (VIEW_CORNER), because with several corners loaded the
# fast model takes the slow clock-to-output and hides hold misses at the top.

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} { die "unknown corner $corner" }
lassign [dict get $corners $corner] cell_lib macro_corner

set_thread_count $threads
read_db $out/11_eco.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
# The top drives the ports with its own cells, so the model is written from a copy of the
# constraints without the driving cell, which would count into every input arc
set views $out/views
file mkdir $views
set source [open $func_sdc]
set copy [open $views/func_no_driver_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_constraints $views/func_no_driver_$corner.sdc

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_sdc -map_hpins $views/$top.sdc
}
