# Layout, slow-corner views and functional constraints with propagated clocks

source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $def_file $spef_file] {
    if {$file ne "" && ![file isfile $file]} { die "missing $file" }
}

set_thread_count $threads
read_views
read_def $def_file
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} { die "$def_file holds no netlist" }

set ::clock_tree_built 1
read_constraints $func_sdc

# A SPEF that names nets the layout lacks is the wrong one, so every warning of the reader stops
if {$spef_file ne ""} {
    with_output_to_variable messages [list read_spef $spef_file]
    puts -nonewline $messages
    if {[regexp -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages fault]} { die "$spef_file: $fault" }
    with_output_to_variable annotation report_parasitic_annotation
    if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        die "$spef_file leaves nets without parasitics: [string trim $annotation]"
    }
    set parasitics "extracted ($spef_file)"
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Early and late arrival of the rising edge of a clock at a pin, in ns
proc clock_arrival {pin clock} {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 4 $name]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        die "no rising $clock edge at $name: [string trim $text]"
    }
    list $early $late
}

proc is_block {inst} { expr {[get_property $inst ref_name] in $::macro_masters} }

# Clock pins of the flops and of the RAMs on a clock
proc register_clock_pins {clock} {
    set flops {}
    set rams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[is_block [$pin instance]]} { lappend rams $pin } else { lappend flops $pin }
    }
    if {![llength $flops]} { die "no flop is clocked by $clock" }
    list $flops $rams
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc open_report {} {
    set path $::env(CHECK_REPORT)
    file mkdir [file dirname $path]
    open $path w
}

# Line to the report and the log
proc say {channel text} {
    puts $channel $text
    puts $text
}
