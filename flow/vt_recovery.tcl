# ==============================================================================
# vt_recovery.tcl : data-path cells back to RVT after the ECO
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1

# Shift mode is timed for setup too, so that the table covers both modes at
# both corners.
define_scene shift_ss -mode shift -liberty [corner_libraries ss]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Figures for the table
# ------------------------------------------------------------------------------
# Cell leakage leaves out the SRAMs, whose typical-only views no swap touches.
proc stage_figures {tag} {
    global stage_dir flow_dir
    set result $stage_dir
    source $flow_dir/report_vt.tcl
    file rename -force $stage_dir/vt.txt $stage_dir/vt_$tag.txt

    set figures {}
    foreach vt {SL L R} {
        dict set figures cells_$vt [dict get $count $vt]
        dict set figures count_$vt [expr {100.0 * [dict get $count $vt] / $cells}]
        dict set figures area_$vt  [expr {100.0 * [dict get $area $vt] / $total}]
    }
    foreach {key scene side} {setup_func ss max hold_func ff min setup_shift shift_ss max hold_shift shift_ff min} {
        dict set figures wns_$key [slack_ps $scene $side]
        dict set figures tns_$key [tns_ps $scene $side]
    }
    # The power list holds internal, switching, leakage and total for the
    # whole design first, and the macros' four from index 16 on.
    set power [sta::design_power [sta::find_scene ss]]
    dict set figures leakage [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
    return $figures
}

proc drc_markers {name} {
    global stage_dir block
    drt::check_drc -output_file $stage_dir/${name}_drc.rpt
    return [llength [[$block findMarkerCategory DRC] getAllMarkers]]
}

# ------------------------------------------------------------------------------
# Closed database
# ------------------------------------------------------------------------------
extract_wires vt_before
report_stage vt_before
set before [stage_figures before]
set drc_before [drc_markers vt_before]

# Each check keeps its margin, or where the closed database is already
# short of it, at least its own slack.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)
set checks {}
foreach {scene side margin} [list ss max $setup_margin shift_ss max $setup_margin \
                                  ff min $hold_margin ss min $hold_margin shift_ff min $hold_margin] {
    lappend checks $scene $side [expr {min($margin, [slack_ps $scene $side])}]
}
set slew_limit [sta::max_slew_violation_count]
set cap_limit  [sta::max_capacitance_violation_count]

proc timing_met {} {
    global checks slew_limit cap_limit
    foreach {scene side floor} $checks {
        if {[slack_ps $scene $side] < $floor} {
            return 0
        }
    }
    expr {[sta::max_slew_violation_count] <= $slew_limit
          && [sta::max_capacitance_violation_count] <= $cap_limit}
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# A swap must leave the routes as they are, so the RVT twin must have the
# same size, pins and routing obstructions. Only the implant layers differ.
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [$term getName] [lsort $boxes]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
        lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shape [lsort $obstructions]
    return $shape
}

# The clock trees are built in LVT and stay so, as do the clock gates. A cell
# belongs to a tree when one of its outputs carries a clock.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[$inst isDoNotTouch]} continue

    set slack 1e30
    set on_tree 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        if {[llength [get_property $pin clocks]]} {
            set on_tree 1
        }
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$on_tree} {
        incr clock_cells
        continue
    }

    set twin [$db findMaster ${stem}R]
    if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} {
        puts "vt_recovery: [$inst getName] ([$master getName]) has no RVT twin of the same footprint"
        continue
    }
    lappend candidates [list $inst $master $twin [expr {$vt eq "SL" ? 0 : 1}] $slack]
}

# SLVT leaks about six times as much as LVT, so it goes first, and within
# each Vt the cells with the most slack go first.
set candidates [lsort -integer -index 3 [lsort -real -decreasing -index 4 $candidates]]
puts "vt_recovery: [llength $candidates] data-path cells in LVT or SLVT, $clock_cells clock tree cells kept"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# Every swap is timed at once on the extracted wires and taken back if any
# check fails. The wires stay valid because no pin moves.
set swapped {}
set undone  0
foreach candidate $candidates {
    lassign $candidate inst master twin
    $inst swapMaster $twin
    if {[timing_met]} {
        lappend swapped $inst $master
    } else {
        $inst swapMaster $master
        incr undone
    }
}
puts "vt_recovery: [expr {[llength $swapped] / 2}] swapped, $undone taken back"

# ------------------------------------------------------------------------------
# Fresh timing
# ------------------------------------------------------------------------------
# Extraction and timing start again from scratch. Should a check fail there
# after all, swaps are taken back, the last first, since those took the
# smallest slack.
extract_wires vt_recovery
while {![timing_met]} {
    if {![llength $swapped]} {
        error "vt_recovery: the checks fail with every swap taken back"
    }
    lassign [lrange $swapped end-1 end] inst master
    $inst swapMaster $master
    set swapped [lrange $swapped 0 end-2]
    incr undone
    puts "vt_recovery: [$inst getName] back to [$master getName] on fresh timing"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fill takes the implant of its neighbours, so it is placed again around the
# swapped cells. It carries only the rails, and no signal wire changes.
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
remove_fillers
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/vt_recovery_placement.rpt

# ------------------------------------------------------------------------------
# Power recovery by the repair
# ------------------------------------------------------------------------------
# The repair's own power recovery is left out. On the routed database it
# resizes and moves cells, which needs new routes, and held to the same
# footprints without moves it changes nothing.

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage vt_recovery
set drc_after [drc_markers vt_recovery]
if {$drc_after > $drc_before} {
    error "vt_recovery: $drc_after router check markers against $drc_before before the swaps"
}
set after [stage_figures after]
report_stage vt_recovery [list swapped [expr {[llength $swapped] / 2}] undone $undone drc $drc_after]

# ------------------------------------------------------------------------------
# Before and after
# ------------------------------------------------------------------------------
set table [open $stage_dir/vt_recovery.txt w]
puts $table [format "%-30s %10s %10s" figure before after]
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $table [format "%-30s %10d %10d" "$label cells" [dict get $before cells_$vt] [dict get $after cells_$vt]]
    puts $table [format "%-30s %9.1f%% %9.1f%%" "$label share of cells" [dict get $before count_$vt] [dict get $after count_$vt]]
    puts $table [format "%-30s %9.1f%% %9.1f%%" "$label share of area" [dict get $before area_$vt] [dict get $after area_$vt]]
}
foreach {key label} {
    wns_setup_func  "setup WNS, SS, func (ps)"
    tns_setup_func  "setup TNS, SS, func (ps)"
    wns_hold_func   "hold WNS, FF, func (ps)"
    tns_hold_func   "hold TNS, FF, func (ps)"
    wns_setup_shift "setup WNS, SS, shift (ps)"
    tns_setup_shift "setup TNS, SS, shift (ps)"
    wns_hold_shift  "hold WNS, FF, shift (ps)"
    tns_hold_shift  "hold TNS, FF, shift (ps)"
    leakage         "cell leakage, SS (uW)"
} {
    puts $table [format "%-30s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $table [format "%-30s %10d %10d" "router check markers" $drc_before $drc_after]
close $table
