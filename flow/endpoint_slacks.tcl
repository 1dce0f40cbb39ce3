# Worst slack of every timing endpoint of the routed layout after the ECO, as the flow reads it,
# for the comparison with sign-off's per-endpoint slack (scripts/slack_compare.py): setup and hold
# at the slow, typical and fast corners, in the mode that ENDPOINT_MODE names (func or shift).
# The typical corner takes the kit's typical Liberty and the extraction rules' own capacitance,
# as sign-off does; the slow and fast corners are those of the layout stages.

source flow/settings.tcl
source flow/figures.tcl
set mode [expr {[info exists ::env(ENDPOINT_MODE)] ? $::env(ENDPOINT_MODE) : "func"}]
if {$mode ni {func shift}} { die "ENDPOINT_MODE is $mode, not func or shift" }
set typ_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}

set_thread_count $threads
define_corners slow typ fast
read_db $out/11_eco.odb
foreach corner {slow typ fast} lib [list $slow_lib $typ_lib $fast_lib] \
    macro_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    read_liberty -corner $corner $lib
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
}
set ::clock_tree_built 1
set_corner_rc {slow typ fast}
extract_corners endpoints_$mode
# The constraints come after the parasitics: their port budgets take the register at the mean
# clock arrival as reference, and chosen on estimated wires it was another register than
# sign-off's (on the ECO's layout the output ports' hold read 0.27 ns worse than sign-off's)
read_constraints constraints/$mode.sdc

set folder $out/endpoint_slacks/$mode
file mkdir $folder
foreach corner {slow typ fast} {
    foreach {delay kind} {max setup min hold} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 4 > $folder/${corner}_$kind.txt
    }
}
puts "Endpoint slacks of mode $mode written to $folder"
