# Views, layers and floorplan targets shared by the layout stages

set top attitude_engine
set out $::env(FLOW_OUT)
set threads $::env(FLOW_THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sign-off reads the flow platform's copies of the technology and cell LEF, whose generated via
# rules are named differently from the kit's, so the layout uses the same ones
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set rc_file $platform/setRC.tcl
set func_sdc constraints/func.sdc

# Floorplan targets
set site CoreSite
set utilization 0.52
set aspect 1.5
set die_margin 5.04
set column_setback 20.0
set macro_halo 10.0
set back_to_back_gap 10.0

# Scan cells: plain flop and its scan twin
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1
set scan_chains 16

# Routing
set signal_layers Metal2-Metal5

proc read_views {} {
    global tech_lef cell_lef slow_lib kit macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_timing_views
}

proc read_timing_views {} {
    global slow_lib kit macro_masters
    read_liberty $slow_lib
    foreach macro $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

# Reads an SDC and stops on any name that matches nothing or a command that does nothing
proc read_constraints {sdc} {
    with_output_to_variable messages [list read_sdc $sdc]
    puts -nonewline $messages
    set faults [regexp -all -inline -line {^.*(?:not found|does nothing|STA-0471).*$} $messages]
    if {[llength $faults]} {
        die "$sdc: [llength $faults] constraints match nothing\n[join $faults \n]"
    }
}

# Opens the database of an earlier stage with its timing views and constraints
proc load_stage {stage {sdc ""}} {
    global out threads rc_file func_sdc
    if {$sdc eq ""} { set sdc $func_sdc }
    set_thread_count $threads
    read_db $out/$stage.odb
    read_timing_views
    read_constraints $sdc
    source $rc_file
}

# From the clock tree on, stages time the slow and the fast corner together. With built 1 the
# constraints are read with propagated clocks and port budgets taken from the tree.
proc load_corners {stage {built 1}} {
    global out threads rc_file func_sdc slow_lib fast_lib kit macro_masters
    set_thread_count $threads
    define_corners slow fast
    read_db $out/$stage.odb
    foreach corner {slow fast} lib [list $slow_lib $fast_lib] macro_corner {slow_1p08V_125C fast_1p32V_m55C} {
        read_liberty -corner $corner $lib
        foreach macro $macro_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
        }
    }
    set ::clock_tree_built $built
    read_constraints $func_sdc
    source $rc_file
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
}

proc die {message} {
    puts stderr "Error: $message"
    exit 1
}
