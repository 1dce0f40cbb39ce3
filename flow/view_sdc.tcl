# Constraints of one mode (VIEW_MODE) as the routed design reads them, with the clock tree built

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set sdc constraints/$mode.sdc
if {![file exists $sdc]} { die "no constraints for mode $mode" }

set_thread_count $threads
read_db $out/11_eco.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $sdc
file mkdir $out/views
write_sdc -map_hpins $out/views/${top}_$mode.sdc
