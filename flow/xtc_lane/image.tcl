# ============================================================================
# image.tcl : picture of a lane stage from its DEF
# ============================================================================
# Run in the open layout viewer, offscreen: IMAGE_DEF in, IMAGE_PNG out.

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps would hide the cells, so only cells and pins are drawn
save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file normalize $::env(IMAGE_PNG)]
