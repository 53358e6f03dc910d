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

# The rails, the top mesh and the fill would cover everything else, so they
# are left out to show the macros, the logic and its routing.
save_image -width 800 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/V7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M9 false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE_PNG)
