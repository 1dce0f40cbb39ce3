# Hand-off views of the routed design for one corner (VIEW_CORNER): Liberty model and SPEF, and
# at the slow corner the abstract LEF. Each corner runs in its own session, because with several
# corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top.

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
# Cell Liberty, RAM Liberty and the sign-off's capacitance spread of each corner. The kit's fast
# RAM view is characterized at -55 C and its fast cell view at -40 C; the fast model uses both.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corners $corner]} { die "unknown corner $corner" }
lassign [dict get $corners $corner] cell_lib macro_corner spread

set_thread_count $threads
read_db $out/11_eco.odb
read_liberty $platform/lib/$cell_lib.lib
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

# Parasitics of this corner, as sign-off extracts them
restore_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/nominal_$corner.spef
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $spread PF/" $views/nominal_$corner.spef > $views/${top}_$corner.spef
file delete $views/nominal_$corner.spef
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
