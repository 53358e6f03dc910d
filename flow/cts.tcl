# ==============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 0

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform's clock estimate (51 ohm/um) is far above M5, which carries the
# trunks, and it makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# Built with the SRAMs on their net, the tree puts them on a macro branch of
# their own, clocked well ahead of the registers. They are taken off here and
# hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Buffers only, so that every leaf keeps the polarity of its root and an SRAM
# can hang on any leaf. The slew aim (the clock-pin limit of the typical
# corner, met here at the slow one) and the bound on skew are options of the
# tree builder's own, given with the tool settings.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12_ASAP7_75t_L \
    {*}$::env(CTS_OPTIONS)

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM takes the leaf nearest its clock pin among the leaves grown from
# its own net, so that it is clocked with the registers around it.
proc tree_leaves {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set registers 0
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUFx*_ASAP7_75t_* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $current
            }
        }
        set front $next
    }
    return $leaves
}

foreach {pin root} $macro_clocks {
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        set pin_x [$box xMin]
        set pin_y [$box yMin]
    }
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf under [$root getName] for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts [format "macro clock: %-40s on %-30s %6.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree is marked as built.
read_constraints 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# scan_en reaches every flop, but both modes hold it by case analysis, and
# repair leaves the net of a port so held as it is. The case analysis is
# lifted for the repair and comes back with the constraints.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
read_constraints 1
report_net scan_en > $stage_dir/scan_en.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is closed at the slow corner and hold at the fast one in one pass.
# The hold margin covers the gap to extracted wires.
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $stage_dir/cts_placement.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_stage cts
save_stage cts
