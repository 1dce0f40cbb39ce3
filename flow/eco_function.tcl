# Functional ECO on the base layout's routed database, with every start cell locked

source flow/settings.tcl
source flow/figures.tcl

set start $::env(ECO_START)
set edits $::env(ECO_EDITS)
set base_chains $::env(ECO_BASE_CHAINS)
set fanout_limit 8
set leaf_buffer sg13g2_buf_8

# The start database opens as a stage of its own folder
set flow_out $out
set out [file dirname $start]
load_corners [file rootname [file tail $start]]
set out $flow_out
set reports $out/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Start cells: their names and places, for the lock and the record
set start_cells {}
set start_master_of {}
# Fill and decap cells are not counted: the sign-off's [frozen] check leaves them out too
proc physical_only {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]}
}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    dict set start_cells [$inst getName] [$inst getLocation]
    dict set start_master_of [$inst getName] [$inst getMaster]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set start_nets [$net getName] 1 }
}
remove_fillers
global_route -start_incremental

# Edits
set new_cells {}
set new_flops {}
set new_gates {}
set touched [dict create]
set eco_nets [dict create]
set eco_count 0

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { die "ECO: no instance $name in the layout" }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { die "ECO: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
        dict set ::eco_nets [$net getName] 1
    }
    return $net
}

proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        pin { return [output_net [find_inst $name] $pin] }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { die "ECO: no port net $name" }
            return [$bterm getNet]
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                dict set ::eco_nets $name 1
            }
            return $net
        }
        default { die "ECO: unknown reference $reference" }
    }
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { die "ECO: [$inst getName] has no pin $pin" }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc create_inst {name master} {
    global new_cells
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { die "ECO: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} { die "ECO: cannot create $name" }
    lappend new_cells $inst
    return $inst
}

proc eco_cell {name master connections} {
    set inst [create_inst $name $master]
    foreach {pin reference} $connections { attach $inst $pin [resolve $reference] }
}

# A new gate drives its flops through a buffer beside them, as the tree builder gave the old gates
proc eco_gate {name enable clock} {
    global new_gates scan_enable leaf_buffer leaf_buffers
    set inst [create_inst $name sg13g2_slgcp_1]
    attach $inst GATE [resolve $enable]
    attach $inst SCE $scan_enable
    set gclk [resolve [list new ${name}_gclk]]
    $gclk setSigType CLOCK
    attach $inst GCLK $gclk
    set buffer [create_inst ${name}_buffer $leaf_buffer]
    attach $buffer A $gclk
    set leaf [resolve [list new ${name}_leaf]]
    $leaf setSigType CLOCK
    attach $buffer X $leaf
    lappend leaf_buffers $buffer
    lappend new_gates [list $inst [resolve $clock]]
}

set leaf_buffers {}

# A new flop starts with its scan input on its own output, as after the scan swap
proc eco_flop {name master clock} {
    global new_flops scan_enable
    set inst [create_inst $name $master]
    attach $inst SCE $scan_enable
    set output [output_net $inst Q]
    attach $inst SCD $output
    lappend new_flops [list $inst $clock]
}

proc eco_connect {name pin reference} {
    attach [find_inst $name] $pin [resolve $reference]
}

source $edits
puts "ECO edits: [llength $new_cells] cells, of which [llength $new_flops] flops and [llength $new_gates] clock gates"

# New gates hang on their neighbour's clock net; their own flops on their output
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    expr {$count + [llength [$net getBTerms]] * 0}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# Hangs the pins on a clock net. Where the net has no room within the fanout limit, they go one
# level up the tree, onto the net that feeds the net's buffer, which keeps the new branch as deep
# as its neighbours; only where that is full too does a leaf buffer there take them.
proc hang_on_clock {net pins} {
    global fanout_limit leaf_buffer leaf_buffers eco_count
    set count [llength $pins]
    if {$count > $fanout_limit} { die "ECO: [llength $pins] clock pins for one leaf" }
    set chain [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set driver [driver_iterm [lindex $chain end]]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        lappend chain [[[$driver getInst] findITerm A] getNet]
    }
    set level 0
    foreach candidate $chain {
        if {[load_count $candidate] + $count <= $fanout_limit} {
            foreach pin $pins { attach [$pin getInst] [[$pin getMTerm] getName] $candidate }
            puts "[llength $pins] clock pins on [$candidate getName], $level level(s) above the neighbour's net"
            return
        }
        incr level
    }
    foreach candidate $chain {
        if {[load_count $candidate] + 1 <= $fanout_limit} {
            incr eco_count
            set buffer [create_inst eco_pf_leaf_$eco_count $leaf_buffer]
            attach $buffer A $candidate
            set leaf [resolve [list new eco_pf_leaf_${eco_count}_clk]]
            $leaf setSigType CLOCK
            attach $buffer X $leaf
            foreach pin $pins { attach [$pin getInst] [[$pin getMTerm] getName] $leaf }
            lappend leaf_buffers $buffer
            puts "Leaf buffer [$buffer getName] on [$candidate getName] for [llength $pins] clock pins"
            return
        }
    }
    die "ECO: no room on the clock tree for [llength $pins] pins near [$net getName]"
}

# Places each new cell at the mean place of the placed cells it connects with, a few rounds, so
# that cells between new cells settle too. On a net of the layout that the cell reads, only the
# net's driver counts: the net's other loads lie wherever the layout put them.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spread_new_cells {cells rounds} {
    global eco_nets
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
                if {[llength [$net getITerms]] > 40} continue
                set layout_input [expr {[$iterm isInputSignal] && ![dict exists $eco_nets [$net getName]]}]
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    if {$layout_input && ![$other isOutputSignal]} continue
                    lassign [centre_of $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
spread_new_cells $new_cells 6

proc move_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# An input on a signal that a buffer tree of the layout carries takes the tree's nearest net
proc buffer_tree {net} {
    for {set step 0} {$step < 30} {incr step} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} { lappend nets $output }
        }
    }
    return $nets
}
set rehomed 0
foreach inst $new_cells {
    lassign [centre_of $inst] cx cy
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $eco_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        set tree [buffer_tree $net]
        if {[llength $tree] < 2} continue
        set best $net
        set best_distance 1e12
        foreach candidate $tree {
            set driver [driver_iterm $candidate]
            # Only the layout's own nets: a buffer of the patch on the same signal may be the
            # pin's own cell, and its output would close a loop
            if {$driver eq "NULL" || [dict exists $eco_nets [$candidate getName]]} continue
            if {[lsearch -exact $new_cells [$driver getInst]] >= 0 || [load_count $candidate] >= $fanout_limit} continue
            lassign [centre_of [$driver getInst]] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
        if {$best ne $net} {
            attach $inst [[$iterm getMTerm] getName] $best
            incr rehomed
        }
    }
}
puts "Inputs moved to the nearest net of their buffer tree: $rehomed"

# Taps: where the copied cells read a net of the layout with more loads than the fanout limit
# leaves room for, one buffer beside the driver takes them all, and the layout's net gains one
# load. Other nets take the copied loads directly and stay open to the repairs. (A tap on every
# net read more than 50 um from its driver took 1,872 buffers, more than the goal of cells added
# leaves for the whole ECO.)
set dbu [$block getDbUnitsPerMicron]
set tap_distance 1e15
set tap_buffer sg13g2_buf_2
set taps {}
set tapped [dict create]
set direct [dict create]
set crowded {}
set new_loads [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $eco_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        dict lappend new_loads [$net getName] $iterm
    }
}
dict for {name pins} $new_loads {
    set net [$block findNet $name]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        # A port's net: its loads stay on it
        dict set direct $name 1
        continue
    }
    lassign [centre_of [$driver getInst]] dx dy
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [centre_of [$pin getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set old_loads [expr {[load_count $net] - [llength $pins]}]
    set far [expr {abs($cx - $dx) + abs($cy - $dy) > $tap_distance}]
    if {!$far && $old_loads + [llength $pins] <= $fanout_limit} {
        dict set direct $name 1
        continue
    }
    if {$old_loads + 1 > $fanout_limit} {
        # No room for a tap either: the net stays open to the repairs
        lappend crowded $name
        dict set direct $name 1
        continue
    }
    incr eco_count
    set tap [create_inst eco_pf_tap_$eco_count $tap_buffer]
    attach $tap A $net
    set tap_net [resolve [list new eco_pf_tap_${eco_count}_X]]
    attach $tap X $tap_net
    foreach pin $pins { attach [$pin getInst] [[$pin getMTerm] getName] $tap_net }
    move_near $tap $dx $dy
    lappend taps $tap
    dict set tapped $name 1
}
puts "Layout nets read by copied cells: [dict size $new_loads]; tapped [llength $taps], read directly [dict size $direct], of which [llength $crowded] without room for a tap"
set movable {}
foreach inst $new_cells { if {[lsearch -exact $taps $inst] < 0} { lappend movable $inst } }
spread_new_cells $movable 3

# Gates: every new gate of one neighbour goes on that neighbour's clock net together
set by_clock [dict create]
foreach entry $new_gates {
    lassign $entry inst net
    dict lappend by_clock [$net getName] [$inst findITerm CLK]
}
# Each group of new gates takes a leaf buffer of its own, beside the driver of the net that it
# hangs from, so that the tree above gains one short load. (Six gates hung on a tree net directly
# raised that net's load from two pins to eight and made its registers, which had been at
# 2.662 ns, the latest of the block at 3.031 ns.)
proc hang_buffered {net pins} {
    global fanout_limit leaf_buffer leaf_buffers eco_count
    set chain [list $net]
    for {set level 0} {$level < 2} {incr level} {
        set driver [driver_iterm [lindex $chain end]]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        lappend chain [[[$driver getInst] findITerm A] getNet]
    }
    # The leaf buffer, the gate and the gate's buffer put three cells between the net and the new
    # registers, so the leaf buffer takes the net two levels above the neighbour's where there is
    # room (on the neighbour's net itself the new registers came out latest of the block,
    # at 3.002 ns)
    set level [expr {[llength $chain] - 1}]
    foreach candidate [lreverse $chain] {
        if {[load_count $candidate] + 1 <= $fanout_limit} {
            incr eco_count
            set buffer [create_inst eco_pf_leaf_$eco_count $leaf_buffer]
            attach $buffer A $candidate
            set leaf [resolve [list new eco_pf_leaf_${eco_count}_clk]]
            $leaf setSigType CLOCK
            attach $buffer X $leaf
            foreach pin $pins { attach [$pin getInst] [[$pin getMTerm] getName] $leaf }
            set driver [driver_iterm $candidate]
            if {$driver ne "NULL"} {
                lassign [centre_of [$driver getInst]] x y
                $buffer setLocation [expr {int($x)}] [expr {int($y)}]
                $buffer setPlacementStatus PLACED
            }
            lappend leaf_buffers $buffer
            puts "Leaf buffer [$buffer getName] for [llength $pins] clock pins on [$candidate getName], $level level(s) above the neighbour's net"
            return
        }
        incr level -1
    }
    die "ECO: no room on the clock tree for a leaf buffer near [$net getName]"
}
dict for {name pins} $by_clock {
    set groups [expr {([llength $pins] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $pins] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
        hang_buffered [$block findNet $name] [lrange $pins $first [expr {$first + $size - 1}]]
    }
}

# Flops on an old gate take the nearest leaf of its tree with a free sink
proc tree_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} { lappend leaves {*}[tree_leaves $output] }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* $master]} {
            incr flops
        }
    }
    if {$flops} { lappend leaves $net }
    return $leaves
}
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach entry $new_flops {
    lassign $entry inst clock
    lassign $clock kind name
    set pin [$inst findITerm CLK]
    switch $kind {
        newgate { attach $inst CLK [resolve [list new ${name}_leaf]] }
        gate {
            set gclk [[[find_inst $name] findITerm GCLK] getNet]
            lassign [centre_of $inst] fx fy
            set best ""
            set best_distance 1e12
            set nearest ""
            set nearest_distance 1e12
            foreach leaf [tree_leaves $gclk] {
                lassign [net_centre $leaf] x y
                set distance [expr {abs($x - $fx) + abs($y - $fy)}]
                if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
                if {[load_count $leaf] < $fanout_limit && $distance < $best_distance} { set best $leaf; set best_distance $distance }
            }
            if {$nearest eq ""} { die "ECO: gate $name has no tree" }
            # A free leaf farther than 20 um costs more than a leaf buffer beside the flop
            set leaf [expr {$best ne "" && $best_distance < $nearest_distance + 20000 ? $best : $nearest}]
            hang_on_clock $leaf [list $pin]
            # The flop moves beside the driver of its clock net, so that the leaf stays short
            set driver [driver_iterm [$pin getNet]]
            lassign [centre_of [$driver getInst]] x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
        }
        port { attach $inst CLK [resolve [list port $name]] }
    }
}
# Each new gate sits with its buffer in the middle of its flops, and the flops close halfway round
# them, so that the new branches stay short (drawn three quarters of the way, the flops found no
# free sites near and the legalizer moved some by 190 um)
proc move_to {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
proc loads_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach entry $new_gates {
    set gate [lindex $entry 0]
    set leaf [$block findNet "[$gate getName]_leaf"]
    lassign [loads_centre $leaf] x y
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [$iterm getInst]] fx fy
        move_to [$iterm getInst] [expr {$x + ($fx - $x) / 2}] [expr {$y + ($fy - $y) / 2}]
    }
    move_to [$block findInst "[$gate getName]_buffer"] $x $y
    move_to $gate $x $y
}
# A leaf buffer for single flops sits among what it drives; one for a group of gates stays beside
# the driver of the tree net above it
foreach buffer $leaf_buffers {
    if {[string match *_buffer [$buffer getName]]} continue
    set gates 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {$gates} continue
    lassign [loads_centre [[$buffer findITerm X] getNet]] x y
    move_to $buffer $x $y
}

# Scan: each new flop joins the chain of the nearest chain flop, after it, and then the chains
# are evened out at their ends, where chain i ends beside the start of chain i + 1
set chains {}
set source [open $base_chains]
while {[gets $source line] >= 0} {
    if {[llength $line] < 4} continue
    lassign $line word index clock count
    lappend chains [list $index $clock [lrange $line 4 end]]
}
close $source
set chain_count [llength $chains]
set chain_before {}
foreach chain $chains { lappend chain_before [llength [lindex $chain 2]] }

# Net that a scan input should sit on: a flop's output, reached through buffers and delay cells
proc reaches_from {pin net} {
    set current [$pin getNet]
    for {set step 0} {$step < 20 && $current ne "NULL"} {incr step} {
        if {$current eq $net} { return 1 }
        set driver [driver_iterm $current]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
        set current [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The pin at the end of each chain that takes the last flop's output toward scan_out
proc chain_tail {index last} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set sink $bterm
    for {set step 0} {$step < 20} {incr step} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { die "ECO: scan_out\[$index\] has no driver" }
        set inst [$driver getInst]
        if {$inst eq $last} { return $sink }
        set sink [$inst findITerm A]
        if {$sink eq "NULL"} { die "ECO: scan_out\[$index\] is driven by [$inst getName], not by its chain" }
        set net [$sink getNet]
    }
    die "ECO: scan_out\[$index\] does not reach its last flop"
}

set heads {}
set tails {}
set members {}
set chain_last {}
foreach chain $chains {
    lassign $chain index clock names
    set insts [lmap name $names { find_inst $name }]
    lappend heads [[[lindex $insts 0] findITerm SCD] getNet]
    lappend tails [chain_tail $index [lindex $insts end]]
    lappend members $insts
    lappend chain_last [lindex $insts end]
}

# Insertion after the nearest flop of a clk chain
foreach entry $new_flops {
    set inst [lindex $entry 0]
    lassign [centre_of $inst] fx fy
    set best_chain -1
    set best_at -1
    set best_distance 1e12
    for {set c 0} {$c < $chain_count} {incr c} {
        if {[lindex $chains $c 1] ne "clk"} continue
        set at 0
        foreach member [lindex $members $c] {
            lassign [centre_of $member] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} { set best_chain $c; set best_at $at; set best_distance $distance }
            incr at
        }
    }
    # A chain's last flop stays last: the path from it to scan_out may share cells with the logic
    set chain_length [llength [lindex $members $best_chain]]
    set at [expr {$best_at + 1 < $chain_length ? $best_at + 1 : $chain_length - 1}]
    lset members $best_chain [linsert [lindex $members $best_chain] $at $inst]
}
set chain_inserted {}
foreach insts $members before $chain_before { lappend chain_inserted [expr {[llength $insts] - $before}] }

# Even out the clk chains: each boundary passes flops between the end of one chain, just ahead
# of its last flop, and the start of the next. The last flops stay, so no chain end is rewired.
set clk_chains {}
for {set c 0} {$c < $chain_count} {incr c} { if {[lindex $chains $c 1] eq "clk"} { lappend clk_chains $c } }
set total 0
foreach c $clk_chains { incr total [llength [lindex $members $c]] }
set remaining $total
set left [llength $clk_chains]
foreach c [lrange $clk_chains 0 end-1] next [lrange $clk_chains 1 end] {
    set target [expr {int(round(double($remaining) / $left))}]
    set here [lindex $members $c]
    set there [lindex $members $next]
    set extra [expr {[llength $here] - $target}]
    set last [lindex $here end]
    set here [lrange $here 0 end-1]
    if {$extra > 0} {
        set there [concat [lrange $here end-[expr {$extra - 1}] end] $there]
        set here [lrange $here 0 end-$extra]
    } elseif {$extra < 0} {
        set here [concat $here [lrange $there 0 [expr {-$extra - 1}]]]
        set there [lrange $there [expr {-$extra}] end]
    }
    lappend here $last
    lset members $c $here
    lset members $next $there
    incr remaining -[llength $here]
    incr left -1
}

# Rewire only the scan inputs and chain ends that changed
set scan_rewired 0
for {set c 0} {$c < $chain_count} {incr c} {
    set insts [lindex $members $c]
    set previous [lindex $heads $c]
    foreach inst $insts {
        set pin [$inst findITerm SCD]
        if {![reaches_from $pin $previous]} {
            attach $inst SCD $previous
            incr scan_rewired
        }
        set previous [output_net $inst Q]
    }
    set tail [lindex $tails $c]
    set last [lindex $insts end]
    if {$last ne [lindex $chain_last $c]} { die "ECO: chain $c would end on another flop" }
    if {[$tail getNet] ne $previous} {
        if {[string match *dbBTerm* $tail]} {
            touch [$tail getNet]
            $tail disconnect
            $tail connect $previous
        } else {
            attach [$tail getInst] [[$tail getMTerm] getName] $previous
        }
        touch $previous
        incr scan_rewired
    }
}
set record [open $out/scan_chains.txt w]
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
    set insts [lindex $members $c]
    lassign [lindex $chains $c] index clock
    puts $record "chain $index $clock [llength $insts] [join [lmap inst $insts { $inst getName }] " "]"
    lappend lengths [llength $insts]
}
close $record
puts "Scan chains before [join $chain_before ,]"
puts "Scan chains with the new flops [join [lmap b $chain_before i $chain_inserted { expr {$b + $i} }] ,]"
puts "Scan chains after [join $lengths ,]; scan inputs and ends rewired: $scan_rewired"

# Cells left without loads go, and what they drove is left for the router
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match sg13g2_fill_* $name] || $name eq "sg13g2_antennanp"
            || [string match sg13g2_sdf* $name] || [string match sg13g2_dfr* $name]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            touch $net
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset touched [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
        if {[lsearch -exact $new_cells $inst] >= 0} { die "ECO: new cell [$inst getName] drives nothing" }
        odb::dbInst_destroy $inst
    }
}
puts "Removed [llength $removed] cells left without loads"

# Place the new cells; every start cell is locked. The copied logic, at the mean place of what it
# connects with, is spread by the placer among the locked cells by its wires and the room for
# routes (placed by the mean place alone, 2,800 copied cells heaped up between the register bank
# and the read data, and global routing overflowed there by 3,176 tracks). The new flops, gates,
# their buffers and the taps keep the places given above while it runs. Then the legalizer puts
# every new cell in a free site.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set placed_by_hand [concat [lmap entry $new_flops { lindex $entry 0 }] [lmap entry $new_gates { lindex $entry 0 }] $leaf_buffers $taps]
foreach inst $placed_by_hand { $inst setPlacementStatus FIRM }
global_placement -incremental -routability_driven -keep_resize_below_overflow 0
foreach inst $placed_by_hand { $inst setPlacementStatus PLACED }
detailed_placement

# The repairs change only the patch: start cells, and the layout's nets but those whose pins the
# ECO changed, are held by dont_touch while they run. A tapped net is held too: its tap stands in
# for the copied loads.
set open_nets [dict create]
dict for {name value} $touched {
    if {![dict exists $tapped $name]} { dict set open_nets $name 1 }
}
proc hold_layout {on} {
    global start_cells start_nets open_nets
    set block [ord::get_db_block]
    set held 0
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch $on }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $start_nets $name] && ![dict exists $open_nets $name] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch $on
            incr held
        }
    }
    if {$on} { puts "Held for the repairs: [dict size $start_cells] start cells, $held nets of the layout ([dict size $open_nets] left open)" }
}

# Repair of the new logic on placement estimates, before any wire is drawn
hold_layout 1
estimate_parasitics -placement
puts [format "Placed edits before repair: slow WNS %.3f ns" [worst_slack -max -scene slow]]
repair_limits
repair_setup_rebuilding -max_passes 5 -setup_margin 0.3
detailed_placement
hold_layout 0
check_placement -verbose

# Judged at placement first: ECO_STOP=placed saves the placed edits with their estimated timing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    estimate_parasitics -placement
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/11_eco_placed_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 \
        > $reports/11_eco_placed_hold.rpt
    puts [format "Placed edits: slow WNS %.3f ns, fast hold %.3f ns" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
    save_stage 11_eco_placed
    puts "ECO_STOP=placed: stopped after placement, without 11_eco"
    exit 1
}

# Every net whose pins changed or moved loses its wires and is routed again
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
set changed_cells {}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    if {![dict exists $start_cells [$inst getName]] || [$inst getMaster] ne [dict get $start_master_of [$inst getName]]} {
        lappend changed_cells $inst
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            dict set touched [$net getName] 1
            incr rerouted
        }
    }
}
puts "Nets to route again: $rerouted"
global_connect
global_route -end_incremental

# Repair again on the global routes, which show the detours that the placement estimate missed;
# still only the cells of the patch change
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "Global routes: slow WNS %.3f ns, fast hold %.3f ns" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
hold_layout 1
repair_limits
repair_setup_rebuilding -max_passes 5 -setup_margin 0.2
repair_hold
detailed_placement
hold_layout 0
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "Global routes after repair: slow WNS %.3f ns, fast hold %.3f ns" [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
# Judged at global route: ECO_STOP=global saves the routed-globally edits with their timing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/11_eco_global_setup.rpt
    save_stage 11_eco_global
    puts "ECO_STOP=global: stopped after global route, without 11_eco"
    exit 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/11_route_drc.rpt]
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route {*}$route_args

# Setup, limits and hold on the extracted wires, as in the base layout's last stage
set setup_margin 0.17
restore_cut_resistance
hold_layout 1
routed_repair [corner_rules slow] -rounds 3 -setup_margin $setup_margin -skip_hold \
    -repair_args {-skip_pin_swap} -route_args $route_args
set_ram_hold_margin
routed_repair [corner_rules fast] -rounds 3 -hold_margin $hold_margin -skip_design \
    -repair_args {-skip_pin_swap} -route_args $route_args
hold_layout 0

# Antennas on the rerouted nets
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $reports/11_antennas.rpt]
}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set markers [route_markers]
set wiring [wiring_faults]
puts "After the functional ECO: $markers router markers, $wiring wiring faults, $antennas antenna violations"
set summary [open $reports/11_route_status.txt w]
puts $summary "route_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary

# What the ECO changed against its start
set added 0
set moved 0
set kept 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} { incr added; continue }
    incr kept
    if {[$inst getLocation] ne [dict get $start_cells $name]} { incr moved }
}
# Every start cell that the ECO took away, for the sign-off's [frozen] except (make eco_frozen)
set listing [open $reports/11_eco_removed.txt w]
set gone {}
foreach name [dict keys $start_cells] { if {![dict exists $present $name]} { lappend gone $name } }
puts $listing [join [lsort $gone] \n]
close $listing
set changes [open $reports/11_eco_changes.txt w]
puts $changes "cells_patch [llength $new_cells]"
puts $changes "flops_added [llength $new_flops]"
puts $changes "clock_gates_added [llength $new_gates]"
puts $changes "leaf_buffers_added [llength $leaf_buffers]"
puts $changes "cells_added $added"
puts $changes "cells_removed [expr {[dict size $start_cells] - $kept}]"
puts $changes "start_cells_moved $moved"
puts $changes "nets_rerouted_first $rerouted"
puts $changes "scan_chains_before [join $chain_before ,]"
puts $changes "scan_chains_after [join $lengths ,]"
close $changes
puts "ECO: [llength $new_cells] patch cells, $added cells added in all, [expr {[dict size $start_cells] - $kept}] removed, $moved start cells moved"

set_ram_hold_margin 0.0
extract_corners 11_eco
stage_figures 11_eco
save_stage 11_eco
