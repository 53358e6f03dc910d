# ==============================================================================
# backend.tcl : loading, reporting and saving of back-end stages
# ==============================================================================

set platform   $::env(PLATFORM_DIR)
set stage_dir  $::env(RESULT)
set flow_dir   [file dirname [info script]]
set libraries  $platform/lib/NLDM
set start_time [clock seconds]

file mkdir $stage_dir

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
# The SRAM views are typical only and serve every corner, derated by the
# constraints.
proc corner_libraries {corner} {
    global libraries
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            lappend files $libraries/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $libraries/fakeram7_256x32.lib $libraries/fakeram_256x128.lib
    return $files
}

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------
# Functional mode is timed at both corners. Shift mode is timed at the fast
# corner only, for hold on the chains, which functional mode never sees since
# it holds scan_en low.
proc read_constraints {built} {
    set ::clock_tree_built $built
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    if {$built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
}

proc load_stage {database built} {
    global platform
    read_db $database
    read_corners {ss ff}
    read_constraints $built
    define_scene shift_ff -mode shift -liberty [corner_libraries ff]
    source $platform/setRC.tcl
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit has one set of rules, so one file serves every scene.
proc extract_wires {name} {
    global platform stage_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/$name.spef
    read_spef $stage_dir/$name.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# One line a stage goes to the summary: setup at the slow corner, hold at the
# fast one, in ps.
proc slack_ps {scene side} {
    expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}
}

proc tns_ps {scene side} {
    expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}
}

proc report_stage {stage {extra {}}} {
    global stage_dir flow_dir start_time
    set report $stage_dir/$stage.rpt
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -scenes shift_ff -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_skew >> $report
    report_clock_latency >> $report
    report_design_area >> $report

    set result $stage_dir
    source $flow_dir/report_vt.tcl

    set line [format "%-13s setup_wns_ss %7.1f setup_tns_ss %9.1f hold_wns_ff %6.1f hold_tns_ff %8.1f hold_wns_shift %6.1f" \
        $stage [slack_ps ss max] [tns_ps ss max] [slack_ps ff min] [tns_ps ff min] [slack_ps shift_ff min]]
    append line [format " slew %d cap %d slvt %.1f%% rvt %.1f%% minutes %.1f" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [expr {100.0 * [dict get $count SL] / $cells}] [expr {100.0 * [dict get $count R] / $cells}] \
        [expr {([clock seconds] - $start_time) / 60.0}]]
    foreach {key value} $extra {
        append line [format " %s %s" $key $value]
    }
    puts $line
    set summary [open $stage_dir/$stage.summary w]
    puts $summary $line
    close $summary
}

# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------
proc save_stage {name} {
    global stage_dir
    write_db  $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}
