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
# Each flop counts at the size of its scan twin, because the scan swap comes
# right after this stage and 54% is the utilization with scan in.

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

set utilization 0.54
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The core is twice as wide as tall, but never under 88 um, which holds the
# 84 um macros upright with a strip of rows above them.
set site_width 0.054
set row_height 0.27
set rows   [expr {int(ceil(max(88.0, sqrt($core_area / 2.0)) / $row_height / 2.0)) * 2}]
set height [expr {$rows * $row_height}]
set sites  [expr {int(ceil($core_area / $height / $site_width))}]
set width  [expr {$sites * $site_width}]

# 2.16 um is a whole number of rows and of M4 tracks, so macros placed on
# rows also have their pins on track.
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ------------------------------------------------------------------------------
# Regions, west to east
# ------------------------------------------------------------------------------
# Shares of the core width as planned. A macro block that cannot hold its
# macros and a 15 um pin channel takes the room from the interpolator.

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

set coef_macro   16.72
set record_macro  8.36
set channel      16.0
set halo          1.2

set input_width  [snap [expr {0.08 * $width}] $site_width]
set coef_width   [snap [expr {max(0.26 * $width, 2 * $coef_macro + $channel)}] $site_width]
set record_width [snap [expr {max(0.17 * $width, 2 * $record_macro + $channel)}] $site_width]
set unroll_width [snap [expr {0.06 * $width}] $site_width]

# u_coef_hi and the lo banks stand back to back. A gap of two halos keeps
# their M4 shapes apart and leaves no row piece between them that would need
# taps of its own.
set block_gap [expr {ceil(2 * $halo / $site_width) * $site_width}]

set coef_west   [expr {$margin + $input_width}]
set coef_east   [expr {$coef_west + $coef_width}]
set record_west [expr {$coef_east + $block_gap}]
set record_east [expr {$record_west + $record_width}]
set unroll_east [expr {$record_east + $unroll_width}]

puts [format "Regions: input %.2f, coefficients %.2f, gap %.2f, records %.2f, unroller %.2f, interpolator and output %.2f um" \
    $input_width $coef_width $block_gap $record_width $unroll_width [expr {$width - ($unroll_east - $margin)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pins of both macro kinds lie on their west edge, so each lo macro is
# mirrored to face its hi partner across the channel. All stand on the south
# core edge. Bank 1 sits one 2.16 um step above bank 0.

proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no macro instance matches $pattern"
}

set south   $margin
set bank1_y [expr {$south + ceil(42.0 / 2.16) * 2.16}]

place_macro -exact -macro_name [macro_named *u_coef_lo*] -orientation MY \
    -location [list $coef_west $south]
place_macro -exact -macro_name [macro_named *u_coef_hi*] -orientation R0 \
    -location [list [expr {$margin + [snap [expr {$coef_east - $margin - $coef_macro}] $site_width]}] $south]

set bank_hi_x [expr {$margin + [snap [expr {$record_east - $margin - $record_macro}] $site_width]}]
place_macro -exact -macro_name [macro_named *u_bank0_lo*] -orientation MY \
    -location [list $record_west $south]
place_macro -exact -macro_name [macro_named *u_bank0_hi*] -orientation R0 \
    -location [list $bank_hi_x $south]
place_macro -exact -macro_name [macro_named *u_bank1_lo*] -orientation MY \
    -location [list $record_west $bank1_y]
place_macro -exact -macro_name [macro_named *u_bank1_hi*] -orientation R0 \
    -location [list $bank_hi_x $bank1_y]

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

odb::dbDoubleProperty_create $block ring_pins_from $coef_west
odb::dbDoubleProperty_create $block ring_pins_to   $coef_east
odb::dbDoubleProperty_create $block core_pins_from $record_east
odb::dbDoubleProperty_create $block core_pins_to   [expr {min($unroll_east + 0.4 * $width, $margin + $width)}]
source [file dirname [info script]]/pins.tcl

# ------------------------------------------------------------------------------
# Rows, taps and layers
# ------------------------------------------------------------------------------
# Taps every 25 um keep every cell well inside the 30 um tap rule. Rows end
# 1.2 um from a macro, which also clears the gaps between stacked macros.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

set_routing_layers -signal M2-M7 -clock M4-M7

write_db  $result/floorplan.odb
write_def $result/floorplan.def
