# Average power over the window of one activity file, typical corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

proc die {message} {
    puts stderr "Error: $message"
    exit 1
}

foreach name {POWER_DEF POWER_SAIF POWER_SCOPE POWER_SDC POWER_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { die "$name is not set" }
}
foreach name {POWER_DEF POWER_SAIF POWER_SDC POWER_SPEF} {
    if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} { die "cannot read $::env($name)" }
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS extracted $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS placement estimate"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 6 > $::env(POWER_INSTANCES)
