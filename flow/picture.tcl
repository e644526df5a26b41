set stage $::env(STAGE)
set out $::env(LEVEL_DIR)
file mkdir $out/pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $out/$stage.def

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
proc picture {name options} {
    global width
    set words {}
    foreach {control value} $options { lappend words -display_option [list $control $value] }
    save_image -width $width {*}$words $name
}

# CELLS AND BLOCKS
picture $out/pictures/$stage.png {Nets/Power false Nets/Ground false Tracks/* false}

# SUPPLY GRID
picture $out/pictures/${stage}_grid.png {Layers/* false Layers/M5 true Layers/M6 true Layers/M7 true
    Layers/M8 true Layers/M9 true Tracks/* false}
