# Layout steps that only the layout tool has. The flow's stages call them by these names, so that
# flow/ keeps to OpenROAD's commands; tools/tools.mk hands this file to every stage.

# Clock tree: the latency set on the RAM clock pins is built as skew and then taken out of the
# constraints. Buffers only: with inverters the tree put a pair behind most clock gates.
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -latency_as_skew -no_inverters
}

# Slew, load and fanout repair that also buffers the ports held by case analysis (scan_en, test_mode)
proc repair_limits {args} {
    repair_design {*}$args -case_ports
}

# Timing repair on the routed design: each round extracts with RULES, repairs, routes the changes
# again and keeps the round only if it gains
proc routed_repair {rules args} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] {*}$args
}

# Router markers that remain after mending; the count
proc route_markers {} {
    finish_route
}

# Opens, dead ends and rings found by metal alone; the count
proc wiring_faults {} {
    check_wiring
}

# The routed design merged with the GDS of its cells
proc stream_gds {lyt cells allow_empty file} {
    write_gds -tech $lyt -cells $cells -allow_empty $allow_empty $file
}

# Setup repair that may also rebuild cones of logic, for the ECO's copied cones
proc repair_setup_rebuilding {args} {
    repair_timing -setup -remap {*}$args
}
