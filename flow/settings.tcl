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

# Sign-off times the cells with the platform's Liberty too (revision 0.1.3). The kit's newer
# revision has other delay tables and a range of capacitance on each input, which the timer
# reads as more load on late edges and less on early ones. With it the flow read setup and hold
# slack below sign-off's on the same parasitics, by 0.14 ns on the worst slow setup path.
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set rc_file $platform/setRC.tcl
set func_sdc constraints/func.sdc

# The layout tool's own steps, by neutral names (tools/layout_hooks.tcl). The layout stages
# always get them; the checks and pictures that read these settings in openroad call none.
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# Extraction rules of the kit, which sign-off uses too. Sign-off reads wire capacitance 12% above
# these rules at the slow corner and 12% below at the fast one, so estimates and extraction
# spread it the same way.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88}

# Floorplan targets
set site CoreSite
set utilization 0.52
# The frozen outline already meets the die-area limit, so later RTL grows inside it. Its starting
# utilization may rise to this ceiling; the routed layouts of the 52% design used under 45% of
# the free core.
set utilization_ceiling 0.55
set aspect 1.5
set frozen_die_width 2437.44
set frozen_die_height 1636.74
set die_margin 5.04
set column_setback 20.0
set macro_halo 10.0
set back_to_back_gap 10.0

# Cells that no stage adds: scan flops (the scan stage swaps them in), latches, the plain clock
# gate and the gates' own cells, tristate drivers and flops with both outputs. The delay cells
# (sg13g2_dlygate*) serve hold repair; the tree stage leaves them out of the tree.
set dont_use_cells {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_*}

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

# The platform's wire values for estimates, with capacitance spread for each corner. Stages
# before the tree time the slow corner alone and take its values without a corner name.
proc set_corner_rc {corners} {
    global rc_file capacitance_spread
    set source [open $rc_file]
    set lines [split [read $source] \n]
    close $source
    foreach line $lines {
        if {[regexp {^(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command head capacitance tail]} {
            foreach corner $corners {
                set options [concat $head -capacitance [expr {$capacitance * [dict get $capacitance_spread $corner]}] $tail]
                if {[llength $corners] > 1} { lappend options -corner $corner }
                $command {*}$options
            }
        } elseif {[regexp {^set_layer_rc\s+-via} $line]} {
            set_layer_rc {*}[lrange $line 1 end]
        }
    }
}

# Cut resistances as the technology LEF states them; the platform's estimate values replace
# them in the database, and extraction reads them from there. The LEF is read line by line,
# because a single pattern across it runs from one cut layer's name into the via definitions
# that start with the same name and skips the layers in between.
proc restore_cut_resistance {} {
    global tech_lef
    set source [open $tech_lef]
    set lines [split [read $source] \n]
    close $source
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set restored {}
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            lappend restored $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getName] ni [dict keys $restored]} {
            die "$tech_lef gives cut layer [$layer getName] no resistance"
        }
    }
    puts "Cut resistances from the LEF: $restored"
}

# Extracts the routed wires and reads them for each corner with the sign-off's spread of
# capacitance, which only the unit of the SPEF file changes
proc extract_corners {name} {
    global out rcx_rules capacitance_spread
    restore_cut_resistance
    extract_parasitics -ext_model_file $rcx_rules
    set folder $out/parasitics
    file mkdir $folder
    write_spef $folder/${name}_nominal.spef
    foreach {corner factor} $capacitance_spread {
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $folder/${name}_nominal.spef > $folder/${name}_$corner.spef
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $factor PF" $folder/${name}_$corner.spef}]} {
            die "$folder/${name}_nominal.spef has no capacitance unit of 1 PF to spread"
        }
        read_spef -corner $corner $folder/${name}_$corner.spef
    }
}

# Extraction rules with every capacitance spread for one corner, for the routed repair, which
# extracts on its own
proc corner_rules {corner} {
    global out rcx_rules capacitance_spread
    file mkdir $out/parasitics
    set rules $out/parasitics/rules_$corner.rules
    exec python3 flow/spread_rules.py $rcx_rules [dict get $capacitance_spread $corner] $rules
    return $rules
}

# The RAM clock pins run 1.0 ns ahead of the registers around them (the specification's SRAM
# clock advance). Before the tree this is their ideal latency, so that placement and its repair
# see the RAM paths as the tree will make them; the tree builder then turns it into skew.
proc ram_clock_pins {} {
    set pins {}
    foreach ram [get_cells * -filter "ref_name =~ RM_*"] {
        lappend pins {*}[get_pins [get_full_name $ram]/*_CLK]
    }
    if {![llength $pins]} { die "no RAM clock pins" }
    return $pins
}
proc set_ram_clock_advance {} {
    set_clock_latency -1.0 [ram_clock_pins]
}

# Hold into the RAMs keeps a margin of its own: their hold times are long and the RAM clock
# advance that covers them shrinks at the fast corner. The pin uncertainty replaces the clock's
# 50 ps for those checks only.
set ram_hold_margin 0.1
proc set_ram_hold_margin {{margin ""}} {
    global ram_hold_margin
    if {$margin eq ""} { set margin $ram_hold_margin }
    set_clock_uncertainty -hold [expr {0.05 + $margin}] [ram_clock_pins]
}

# Hold elsewhere keeps the 0.05 ns that sign-off must read at every corner, plus 0.02 ns for
# the flow's optimism at the fast corner: on release 1.1's layout the flow read fast hold up to
# 0.017 ns above sign-off on the same endpoints (runs/release_1_1.rst, Flow against sign-off)
set hold_margin 0.07
proc repair_hold {} {
    global hold_margin
    set_ram_hold_margin
    repair_timing -hold -hold_margin $hold_margin
}

# Opens the database of an earlier stage with its timing views and constraints
proc load_stage {stage {sdc ""}} {
    global out threads func_sdc
    if {$sdc eq ""} { set sdc $func_sdc }
    set_thread_count $threads
    read_db $out/$stage.odb
    read_timing_views
    read_constraints $sdc
    set_corner_rc slow
}

# From the clock tree on, stages time the slow and the fast corner together. With built 1 the
# constraints are read with propagated clocks and port budgets taken from the tree.
proc load_corners {stage {built 1}} {
    global out threads func_sdc slow_lib fast_lib kit macro_masters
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
    set_corner_rc {slow fast}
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
