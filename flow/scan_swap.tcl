# Scan flop swap

source flow/settings.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each scan input waits on the flop's own output until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $plain_flop} {
        # The twin has two more pins, so the flop is made anew under its own name
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block [$inst getName]_scan_q]
            [$inst findITerm Q] connect $output
        }
        [$inst findITerm SCD] connect $output
        [$inst findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[string match sg13g2_*df* $master] && $master ne $scan_flop} {
        die "flop [$inst getName] is a $master, which has no scan twin in this flow"
    }
}
puts "Swapped $swapped flops to $scan_flop"
if {$swapped == 0} { die "no flops swapped" }

# Synthesis ties the test enable of each clock gate that it infers low, which would shut those
# gates during shift: every gate's SCE goes to scan_en, and tie cells left without loads go
set gates 0
set moved 0
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
                if {![string match sg13g2_tielo* [$driver getName]]} {
                    die "clock gate [$inst getName] has SCE on [$net getName], driven by [$driver getName], not a tie cell"
                }
                lappend ties [$iterm getInst]
            }
        }
        $sce disconnect
    }
    $sce connect $scan_enable
    incr moved
}
set removed 0
foreach tie [lsort -unique $ties] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] { if {[$iterm getNet] ne "NULL"} { set net [$iterm getNet] } }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_enable} { incr tied }
}
puts "Clock gates: $gates, test enables moved to scan_en: $moved, tie cells removed: $removed"
if {$tied != 0} { die "$tied clock gates still have their test enable off scan_en" }

save_stage 3_scan_swap
