# ==============================================================================
# picture.tcl : small PNG of the routed layout
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# At 640 px the wires hide the floorplan, so only the cells, the macros and
# the pins are drawn.
save_image -width 640 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE_PNG)
