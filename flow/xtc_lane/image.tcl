# ============================================================================
# image.tcl : picture of a lane stage from its DEF
# ============================================================================
# Run in the open layout viewer, offscreen: IMAGE_DEF in, IMAGE_PNG out,
# IMAGE_FLAVOURS the threshold flavours whose cells it holds.

if {[info exists ::env(IMAGE_FLAVOURS)]} {
    set kit_flavours $::env(IMAGE_FLAVOURS)
}
source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps would hide the cells, so only cells and pins are drawn
save_image -width 600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file normalize $::env(IMAGE_PNG)]
