# ==============================================================================
# metal_eco.tcl : metal-only ECO on the spare base
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1
source $::env(DELTA)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

define_scene shift_ss -mode shift -liberty [corner_libraries ss]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: net $name is not in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: instance $name is not in the database"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
extract_wires eco2_before
report_stage eco2_before

proc slack_table {} {
    set figures {}
    foreach {label scene side} {setup_func_ss ss max hold_func_ff ff min setup_shift_ss shift_ss max
                                hold_shift_ff shift_ff min} {
        dict set figures $label [slack_ps $scene $side]
    }
    return $figures
}
set slack_before [slack_table]

proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}
set states_before [instance_states $block]

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
            list [[$pin getInst] getName] [[$pin getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins $block]

# ------------------------------------------------------------------------------
# Free spares by type
# ------------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output
# is open.
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set tied 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $master $inst
    }
}
foreach master [lsort [dict keys $free]] {
    puts [format "metal_eco: %-24s %3d free" $master [llength [dict get $free $master]]]
}

# ------------------------------------------------------------------------------
# Anchors of each change gate
# ------------------------------------------------------------------------------
# A gate is drawn to the drivers of the base nets that it reads and to the
# pins that its output is to reach. Gates that touch only other new gates
# follow those once they are placed.
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: new net $name already exists"
    }
}

proc driver_point {net_name} {
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "metal_eco: net $net_name has no driver"
}

set sinks {}
foreach change $eco_reconnect {
    lassign $change inst_name pin net_name
    dict lappend sinks $net_name [centre [find_inst $inst_name]]
}

set placed {}
set assigned {}
set order {}
set pending $eco_gates
set distances {}
for {set pass 0} {[llength $pending] && $pass < 20} {incr pass} {
    set waiting {}
    foreach gate $pending {
        lassign $gate name master pins
        set points {}
        set unplaced 0
        foreach {pin net_name} $pins {
            if {[dict exists $placed $net_name]} {
                lappend points {*}[dict get $placed $net_name]
            } elseif {[lsearch -exact $eco_nets $net_name] >= 0} {
                incr unplaced
            } else {
                lappend points [driver_point $net_name]
            }
            if {[dict exists $sinks $net_name]} {
                lappend points {*}[dict get $sinks $net_name]
            }
        }
        if {![llength $points] || ($unplaced && $pass < 10 && [llength $points] < 2)} {
            lappend waiting $gate
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

        if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
            error "metal_eco: no free spare of $master for $name"
        }
        set best ""
        set best_distance 1e18
        foreach spare [dict get $free $master] {
            lassign [centre $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
        dict set assigned $name $best
        lappend order $name
        lappend distances [list $name [$best getName] $master [microns $best_distance]]
        foreach {pin net_name} $pins {
            dict lappend placed $net_name [centre $best]
        }
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "metal_eco: gates without an anchor: [lmap gate $pending {lindex $gate 0}]"
}

# ------------------------------------------------------------------------------
# Reconnection in metal
# ------------------------------------------------------------------------------
# Only spare inputs and outputs and the listed base pins move between nets;
# no cell is added, removed, moved or resized.
# Spares and their tie nets are kept from repair by dont_touch, which also
# bars reconnection, so it is lifted around each move and set again.
proc with_touch {inst script} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $held
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    set nets [lsearch -all -inline -not -exact [list $old $net] NULL]
    set held [lmap item $nets {$item isDoNotTouch}]
    foreach item $nets {
        $item setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach item $nets flag $held {
        $item setDoNotTouch $flag
    }
}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach gate $eco_gates {
    lassign $gate name master pins
    set spare [dict get $assigned $name]
    with_touch $spare {
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_eco: $master has no pin $pin"
        }
        move_pin $iterm [find_net $net_name]
    }
    }
}
foreach change $eco_reconnect {
    lassign $change inst_name pin net_name
    set inst [find_inst $inst_name]
    with_touch $inst {
        move_pin [$inst findITerm $pin] [find_net $net_name]
    }
}

set states_after [instance_states $block]
if {$states_after ne $states_before} {
    error "metal_eco: a cell was added, removed, moved or resized"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again between M2
# and M7, so M1 and the supply layers keep their shapes.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap pin [$net getITerms] {
        list [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend rerouted $net
    }
}

global_route -start_incremental
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/eco2_congestion.rpt
detailed_route \
    -output_drc $stage_dir/eco2_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/eco2_antenna.rpt]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
extract_wires eco2
report_stage eco2 [list rerouted [llength $rerouted] antennas $antenna_count]
set slack_after [slack_table]

set report [open $stage_dir/eco2_figures.txt w]
puts $report "Spares used, with the distance from the mean of the pins they serve (um)"
foreach entry $distances {
    lassign $entry name spare master distance
    puts $report [format "  %-8s %-34s %-24s %6.2f" $name $spare $master $distance]
}
puts $report "Nets rerouted: [llength $rerouted]"
set used [open $stage_dir/eco2_used.txt w]
foreach entry $distances {
    puts $used [lindex $entry 1]
}
close $used
foreach net $rerouted {
    puts $report "  [$net getName]"
}
puts $report "Slack before and after (ps)"
foreach label [dict keys $slack_before] {
    puts $report [format "  %-16s %8.1f %8.1f" $label [dict get $slack_before $label] [dict get $slack_after $label]]
}
close $report

# Worst paths through the change, at SS in setup and at FF in hold
set paths $stage_dir/eco2_paths.rpt
file delete $paths
foreach change $eco_reconnect {
    lassign $change inst_name pin net_name
    report_checks -path_delay max -scenes ss -through [get_pins $inst_name/$pin] -digits 1 >> $paths
    report_checks -path_delay min -scenes ff -through [get_pins $inst_name/$pin] -digits 1 >> $paths
}

save_stage eco2
puts "metal_eco: [llength $eco_gates] spares used, [llength $eco_reconnect] base pins moved, [llength $rerouted] nets rerouted"
