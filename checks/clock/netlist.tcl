# Verilog netlist of a layout stage's DEF, for the gating check before the final netlist exists

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
