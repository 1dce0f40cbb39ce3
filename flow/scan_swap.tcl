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

save_stage 3_scan_swap
