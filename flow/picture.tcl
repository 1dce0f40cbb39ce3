# Placement picture from a stage's DEF (openroad with an offscreen display)
# Environment: PICTURE_DEF, PICTURE_PNG

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# A routed picture keeps the signal wires and hides the fill cells, which cover the rows
if {[info exists ::env(PICTURE_ROUTED)]} {
    set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Instances/Physical/Fill\ cell}
} else {
    set hidden {Nets/* Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2 Layers/Metal5}
}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
