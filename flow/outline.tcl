# TOP FLOORPLAN NUMBERS
# The hub carries the broadcast and push buses along the die; its height follows from the
# horizontal tracks at its middle cut and is settled by the trial route of the top.
set hub_height 70.2
set slice_channel 9.936
set side_margin 5.04
set port_strip 10.26
set slice_margin 1.08

# Slice pins stay on the top's M3 and M5 tracks when slice widths and x positions are
# multiples of 0.144 um, and on sites when they are multiples of 0.432 um.
set width_step 0.432
set height_step 0.54

# SLICE OUTLINE
# Four slices and three channels span the die width, two slices, the hub and the strip its
# height, and the die is twice as wide as tall. That fixes the slice's width over its height.
proc slice_excess {} {
    global hub_height slice_channel side_margin port_strip
    set north_margin $side_margin
    expr {(2 * ($hub_height + $port_strip + $north_margin) - 3 * $slice_channel - 2 * $side_margin) / 4.0}
}

proc slice_outline {core_area} {
    global slice_margin width_step height_step
    set excess [slice_excess]
    set core_height [expr {(-$excess + sqrt($excess * $excess + 4.0 * $core_area)) / 2.0}]
    set height [flow::snap [expr {$core_height + 2 * $slice_margin}] $height_step]
    set width [flow::snap [expr {$height + $excess}] $width_step]
    list $width $height
}

# TOP OUTLINE
proc top_outline {slice_width slice_height} {
    global slice_channel side_margin
    set width [expr {4 * $slice_width + 3 * $slice_channel + 2 * $side_margin}]
    list $width [expr {$width / 2.0}]
}
