# Worst slack of every timing endpoint of the routed layout in func mode, as the flow reads it
# after the ECO (slow and fast corner, setup and hold), for the comparison with sign-off's
# per-endpoint slack (scripts/slack_compare.py)

source flow/settings.tcl
source flow/figures.tcl
load_corners 11_eco
extract_corners endpoints
set folder $out/endpoint_slacks
file mkdir $folder
foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
        report_checks -path_delay $delay -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 4 > $folder/${corner}_$kind.txt
    }
}
puts "Endpoint slacks written to $folder"
