# ============================================================================
# image.tcl : picture of a top-level stage from its DEF
# ============================================================================
# Run in the open layout viewer, offscreen: IMAGE_DEF in, IMAGE_PNG out,
# IMAGE_WIDTH in pixels (1600 unless given).

set kit_flavours {R L SL}
source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef [file join $kit_lef_dir fakeram7_128x64.lef]
read_lef $::env(LANE_LEF)
read_def $::env(IMAGE_DEF)

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}

# Supply straps would hide the cells, so only the signal layers are drawn
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file normalize $::env(IMAGE_PNG)]
