# Clock tree, RAM clock advance and repair behind the tree

source flow/settings.tcl
source flow/figures.tcl
load_corners 7_detail_place 0

set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root in the middle of the spine, between the inner edges of the RAM columns
set half_width [expr {[[$block getDieArea] xMax] / 2}]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $half_width} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set core [$block getCoreArea]
set root_x [expr {($west_edge + $east_edge) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts [format "Clock root at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Root gates in four rows of four around the root, each with its enable flop to its west
set gates [get_cells u_clock_control.g_gate*.u_gate.u_cell]
if {[llength $gates] != 15} { die "found [llength $gates] root gates, not 15" }
foreach gate $gates {
    regexp {g_gate\[([0-9]+)\]} [get_full_name $gate] -> index
    set flop [get_cells "u_clock_control.enable_q\\\[$index\\\]*"]
    if {[llength $flop] != 1} { die "no single enable flop for root gate $index" }
    set x [expr {$root_x + round((($index % 4) - 1.5) * 30.0 * $dbu)}]
    set y [expr {$root_y + round((($index / 4) - 1.5) * 7.56 * $dbu)}]
    [$block findInst [get_full_name $gate]] setLocation $x $y
    [$block findInst [get_full_name $flop]] setLocation [expr {$x - round(18.0 * $dbu)}] $y
}
detailed_placement
estimate_parasitics -placement
repair_limits

# The RAM clock pins run about 1.0 ns ahead of the registers around them. The tree builder
# turns this latency into skew and then removes it from the constraints.
set_ram_clock_advance

# The tree by its plan (specification, Clock tree plan). Leaves drive at most 8 pins, the Liberty's
# fanout limit, and aim at 0.12 ns of slew at the slow corner. The levels take buf_2 at the leaves,
# buf_4 and buf_8 above them, and buf_1 where the tree balances a short branch; buf_16 and the
# delay cells stay out. Without the list and the slew the builder aimed at the Liberty's own 84 ps
# and put a buf_4 to buf_16 behind nearly every inferred clock gate. With 0.15 ns the latest
# register of release 1.4 sat at 3.026 ns, behind buf_1 and buf_2 cells at fanouts of 2 and 3
# that took 0.18 ns each, and 0.12 ns brings it to 2.895 ns.
set tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew 0.12
set_dont_use sg13g2_dlygate*
build_clock_tree -buf_list $tree_cells -sink_clustering_size 8 -max_slew $leaf_slew
unset_dont_use sg13g2_dlygate*

# A gated clock of a few sinks can be left without a buffer, which sign-off counts as no tree. A
# buf_2 drives the six flops or fewer of an inferred gate within the leaf slew.
set mended 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name clkbuf_small_$mended -net_name clk_small_$mended
    incr mended
}
puts "Buffered $mended gated clocks that had no tree"

# A clock port drives at most the Liberty's fanout of 8, as sign-off counts it from the port's
# driving cell. The builder can hang a small tree's whole first level on the port (host_clk's 85
# flops gave it 11 buffers), so such loads are split, west to east, behind buf_8s of their own.
foreach port {clk host_clk} {
    set net [$block findNet $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x [$iterm getName /]]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set pins {}
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            lappend pins [get_pins [lindex $load 1]]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkbuf_${port}_port_$group \
            -net_name ${port}_port_$group
    }
    puts "Split the [llength $loads] loads of port $port behind $groups buffers"
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $func_sdc

estimate_parasitics -placement
repair_limits
repair_timing -setup -skip_pin_swap -max_passes 5
repair_timing -recover_power 100

repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_figures 8_cts
save_stage 8_cts
