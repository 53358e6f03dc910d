# ==============================================================================
# floorplan.tcl : outline, macros, pins, rows and taps
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set result   $::env(RESULT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(NETLIST)
link_design feldspar_fti
source [file dirname [info script]]/constraints.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline, the regions and the macro origins are frozen inputs, so a new
# netlist never moves them. The cell area is still reported, each flop at the
# size of its scan twin, because the scan swap comes right after this stage.
# OUTLINE_FILE names a derivative's own outline; release 1.0's is the default.
set outline_file [file dirname [info script]]/outline.tcl
if {[info exists ::env(OUTLINE_FILE)] && $::env(OUTLINE_FILE) ne ""} {
    set outline_file $::env(OUTLINE_FILE)
}
source $outline_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin $outline_margin
set width  $outline_core_width
set height $outline_core_height
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $outline_die_width $outline_die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set region_text {}
foreach {region west east} $outline_regions {
    lappend region_text [format "%s %.2f" $region [expr {$east - $west}]]
}
puts "Regions: [join $region_text {, }] um"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pins of both macro kinds lie on their west edge, so each lo macro is
# mirrored to face its hi partner across the channel.

proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no macro instance matches $pattern"
}

foreach {macro x y orientation} $outline_macros {
    place_macro -exact -macro_name [macro_named *$macro*] -orientation $orientation \
        -location [list $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The bounds go into the block, so the placement stage can place the pins
# again within the same stretches.

odb::dbDoubleProperty_create $block ring_pins_from [lindex $outline_ring_pins 0]
odb::dbDoubleProperty_create $block ring_pins_to   [lindex $outline_ring_pins 1]
odb::dbDoubleProperty_create $block core_pins_from [lindex $outline_core_pins 0]
odb::dbDoubleProperty_create $block core_pins_to   [lindex $outline_core_pins 1]
source [file dirname [info script]]/pins.tcl

# ------------------------------------------------------------------------------
# Rows, taps and layers
# ------------------------------------------------------------------------------
# Taps every 25 um keep every cell well inside the 30 um tap rule. Rows end
# 1.2 um from a macro, which also clears the gaps between stacked macros.
set halo 1.2
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

set_routing_layers -signal M2-M7 -clock M4-M7

write_db  $result/floorplan.odb
write_def $result/floorplan.def
