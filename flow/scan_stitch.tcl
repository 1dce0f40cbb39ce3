# Scan stitching by placement

source flow/settings.tcl
load_stage 5_place

set block [ord::get_db_block]

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            foreach {pattern input} {sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK sg13g2_buf_* A sg13g2_inv_* A} {
                if {[string match $pattern $cell]} {
                    set upstream [[$inst findITerm $input] getNet]
                    if {$upstream ne "NULL"} { set root [clock_root $upstream] }
                }
            }
        }
    }
    set clock_of($net) $root
    return $root
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Flops by clock
set flops {clk {} host_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $flops $root]} { die "flop [$inst getName] is clocked from '$root'" }
    dict lappend flops $root $inst
    set domain($inst) $root
}

# A synchronizer's first stage samples another clock, a tie cell or an asynchronous pin. A
# chain that ends there would carry a metastable bit into the tester.
proc first_stage {inst} {
    global domain
    if {[string match *stage1_q* [$inst getName]]} { return 1 }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    foreach bterm [$data getBTerms] {
        if {[$bterm getName] in {rst_n host_rst_n}} { return 1 }
    }
    set driver [driver_of $data]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
    expr {[info exists domain($source)] && $domain($source) ne $domain($inst)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each chain runs south down the west half of its strip and back north up the east half, so
# both ends are near the test pins on the north edge. Flops on one gated clock follow each other,
# so that most shift paths start and end on one leaf of the tree: between leaves the skew at the
# fast corner needed a hold buffer on about one shift path in ten.
proc order_strip {insts} {
    set members [dict create]
    foreach inst $insts {
        set clock [[$inst findITerm CLK] getNet]
        set key [expr {$clock eq "NULL" ? [$inst getName] : [$clock getName]}]
        dict lappend members $key $inst
    }
    set groups {}
    dict for {key group} $members {
        set xs [lmap inst $group { lindex [centre $inst] 0 }]
        set ys [lmap inst $group { lindex [centre $inst] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend groups [list $group $x $y]
    }
    set groups [lsort -real -index 1 $groups]
    set half [expr {[llength $groups] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $groups 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $groups $half end]]
    set order {}
    foreach entry $down {
        set placed [lmap inst [lindex $entry 0] { concat [list $inst] [centre $inst] }]
        foreach item [lsort -integer -decreasing -index 2 $placed] { lappend order [lindex $item 0] }
    }
    foreach entry $up {
        set placed [lmap inst [lindex $entry 0] { concat [list $inst] [centre $inst] }]
        foreach item [lsort -integer -increasing -index 2 $placed] { lappend order [lindex $item 0] }
    }
    return $order
}

proc strips {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts { concat [list $inst] [centre $inst] }]]
    set total [llength $placed]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]
    }
    return $groups
}

proc ensure_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $pin connect $net
    }
    return $net
}

# Hooks the last flop onto scan_out, through the port buffer that synthesis left on the tie
proc drive_scan_out {bterm net} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set tie [$input getNet]
            $input disconnect
            $input connect $net
            remove_idle_tie $tie
            return
        }
        $bterm disconnect
        remove_idle_tie $old
    }
    $bterm connect $net
}

proc remove_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
            && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

set chains [strips [dict get $flops clk] [expr {$scan_chains - 1}]]
lappend chains [dict get $flops host_clk]

set record [open $out/scan_chains.txt w]
set index 0
foreach group $chains {
    set order [order_strip $group]

    # Moves the nearest flop that may end a chain to the end
    if {[first_stage [lindex $order end]]} {
        for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
            if {![first_stage [lindex $order $at]]} break
        }
        if {$at < 0} { die "chain $index holds only synchronizer first stages" }
        set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    }

    set previous [ensure_net [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out [$block findBTerm "scan_out\[$index\]"] $previous

    set clock [expr {$index == $scan_chains - 1 ? "host_clk" : "clk"}]
    puts $record "chain $index $clock [llength $order] [join [lmap inst $order { $inst getName }] " "]"
    puts [format "chain %2d %-8s %5d flops, ends on %s" $index $clock [llength $order] [[lindex $order end] getName]]
    incr index
}
close $record

# Placement may have buffered a flop's own-output loop on its scan input. Once the scan input
# is stitched, such buffers and inverters drive nothing and go, chained ones included.
set removed 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
        set output [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
}
puts "Removed $removed buffers and inverters left without loads"

save_stage 6_scan_stitch
