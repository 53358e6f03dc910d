# ==============================================================================
# functional_eco.tcl : functional ECO on the routed release database
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1
source $::env(DELTA)

# Stage name, which prefixes every result file
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Shift mode is timed for setup too, for the table of figures
define_scene shift_ss -mode shift -liberty [corner_libraries ss]

# ------------------------------------------------------------------------------
# Figures of a state
# ------------------------------------------------------------------------------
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
    foreach {key scene side} {setup_func ss max hold_func ff min setup_func_ff ff max hold_func_ss ss min
                              setup_shift shift_ss max hold_shift shift_ff min} {
        dict set figures wns_$key [slack_ps $scene $side]
    }
    set power [sta::design_power [sta::find_scene ss]]
    dict set figures leakage [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
    return $figures
}

proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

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

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
extract_wires ${eco}_before
report_stage ${eco}_before
set before [stage_figures before]

remove_fillers
set states_before [instance_states $block]
set pins_before   [net_pins $block]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "functional_eco: net $name is not in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional_eco: instance $name is not in the database"
    }
    return $inst
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "functional_eco: new net $name already exists"
    }
    odb::dbNet_create $block $name
}

set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no cell $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "functional_eco: new instance $name already exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "functional_eco: $master_name has no pin $pin"
        }
        $iterm connect [find_net $net]
    }
    lappend new_insts $inst
}

foreach change $eco_reconnect {
    lassign $change name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

set removed 0
foreach name $eco_removed {
    odb::dbInst_destroy [find_inst $name]
    incr removed
}

foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "functional_eco: [llength $new_insts] cells added, $removed removed, [llength $eco_reconnect] pins moved"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects to, on nets
# of a few pins only, so that clock, scan and reset trees don't pull it.
# Cells that touch only new cells follow those, pass by pass, and the last
# passes take nets of any size for cells that only such nets reach.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_by_pins {insts fixed} {
    set moving {}
    foreach inst $insts {
        dict set moving [$inst getName] 1
    }
    set placed {}
    set many_pins 16
    for {set pass 0} {$pass < 24 && [dict size $placed] < [llength $insts]} {incr pass} {
        if {$pass >= 20} {
            set many_pins 1000000
        }
        foreach inst $insts {
            if {[dict exists $placed [$inst getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
                if {[llength [$net getITerms]] > $many_pins} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $moving [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
                    if {[dict exists $fixed [$peer getName]] && [[$other getMTerm] getName] in {CLK SE}} continue
                    lassign [centre $peer] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    foreach pin [$bterm getBPins] {
                        set box [$pin getBBox]
                        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                }
            }
            if {![llength $xs]} continue
            set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    set unplaced [lmap inst $insts {
        if {[dict exists $placed [$inst getName]]} continue
        $inst getName
    }]
    if {[llength $unplaced]} {
        error "functional_eco: new cells without a placed neighbour: $unplaced"
    }
}

place_by_pins $new_insts {}

# ------------------------------------------------------------------------------
# Clock and scan enable leaves
# ------------------------------------------------------------------------------
# A leaf is a net of a tree that reaches start flop pins. A tree is followed
# from its root through buffers only, so a clock gate ends the tree of its
# input. The scan enable tree also holds inverter pairs, so only leaves of the
# root's polarity count. The new flops hang on the root until they are moved.
set new_flops {}
foreach item $eco_scan {
    dict set new_flops [lindex $item 0] 1
}

proc tree_leaves {root pin} {
    global new_flops
    set leaves {}
    set nets [list [list $root 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            } elseif {!$inverted && [[$iterm getMTerm] getName] eq $pin && [string match SDFH* [$master getName]]
                      && ![dict exists $new_flops [[$iterm getInst] getName]]} {
                dict set leaves [$net getName] $net
            }
        }
    }
    dict values $leaves
}

# Distance from a cell to the nearest pin of a net, driver or load
proc net_distance {inst net} {
    lassign [centre $inst] x y
    set best 1e18
    foreach iterm [$net getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst} continue
        lassign [centre $peer] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Each leaf takes at most a few new sinks, so that its slew and the arrival
# of its own flops barely change, unless every leaf of the tree is that full.
# A gate that drives its flops without buffers is a tree of one leaf.
set leaf_room 4

proc connect_to_leaf {inst pin root_name} {
    global leaf_room leaf_load leaves_of
    if {![dict exists $leaves_of $root_name/$pin]} {
        set leaves [tree_leaves [find_net $root_name] $pin]
        if {![llength $leaves]} {
            error "functional_eco: the tree of $root_name reaches no $pin pin"
        }
        dict set leaves_of $root_name/$pin $leaves
    }
    set ranked {}
    foreach leaf [dict get $leaves_of $root_name/$pin] {
        lappend ranked [list [net_distance $inst $leaf] $leaf]
    }
    set ranked [lsort -real -index 0 $ranked]
    set chosen [lindex $ranked 0 1]
    foreach item $ranked {
        set leaf [lindex $item 1]
        if {![dict exists $leaf_load [$leaf getName]] || [dict get $leaf_load [$leaf getName]] < $leaf_room} {
            set chosen $leaf
            break
        }
    }
    dict incr leaf_load [$chosen getName]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $chosen
    return [$chosen getName]
}

set leaf_load  {}
set leaves_of  {}
set clock_leaf {}
foreach item $eco_clock {
    lassign $item name root
    dict set clock_leaf $name [connect_to_leaf [find_inst $name] CLK $root]
}
# A new flop then moves to the middle of its leaf's start flops, so that its
# clock wire stays as short as theirs, and the new logic is placed again
# around the flops.
set flops {}
dict for {name leaf} $clock_leaf {
    set inst [find_inst $name]
    set xs {}
    set ys {}
    foreach iterm [[find_net $leaf] getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $new_flops [$peer getName]]} continue
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    dict set flops $name 1
}
set logic [lmap inst $new_insts {
    if {[dict exists $flops [$inst getName]]} continue
    set inst
}]
place_by_pins $logic $flops

set scan_enable [[$block findBTerm scan_en] getNet]
foreach item $eco_scan {
    lassign $item name
    connect_to_leaf [find_inst $name] SE [$scan_enable getName]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chains are read from the stitch record. Each new flop goes in at the
# nearest point of the chain that it is dealt to: ahead of the nearest flop
# or of the one after it, whichever adds less wire. The clk flops are dealt
# so that chains 0 to 7 still differ by one flop at most.
set chains {}
set record [open $::env(CHAINS)]
foreach line [split [read $record] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain [find_inst $name]
    }
}
close $record
if {[dict size $chains] != 9} {
    error "functional_eco: [dict size $chains] chains in $::env(CHAINS), 9 expected"
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest_in {inst chain} {
    set best 1e18
    set at 0
    set position 0
    foreach flop $chain {
        set d [distance $inst $flop]
        if {$d < $best} {
            set best $d
            set at $position
        }
        incr position
    }
    list $best $at
}

# Deal: the pairs of flop and chain are taken from the shortest distance up,
# while the chain has room.
set core_new {}
set ring_new {}
foreach item $eco_scan {
    lassign $item name clock
    if {$clock eq "clk"} {
        lappend core_new [find_inst $name]
    } elseif {$clock eq "ring_clk"} {
        lappend ring_new [find_inst $name]
    } else {
        error "functional_eco: $name has clock $clock"
    }
}
set total 0
for {set k 0} {$k < 8} {incr k} {
    incr total [llength [dict get $chains $k]]
}
incr total [llength $core_new]
set target [expr {$total / 8}]
set spare  [expr {$total % 8}]

set pairs {}
foreach inst $core_new {
    for {set k 0} {$k < 8} {incr k} {
        lappend pairs [list [lindex [nearest_in $inst [dict get $chains $k]] 0] $k $inst]
    }
}
set dealt {}
set room {}
for {set k 0} {$k < 8} {incr k} {
    dict set room $k [expr {$target - [llength [dict get $chains $k]]}]
}
foreach pass {0 1} {
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair d k inst
        if {[dict exists $dealt [$inst getName]]} continue
        if {[dict get $room $k] > 0} {
            dict incr room $k -1
            dict set dealt [$inst getName] [list $k $inst]
        } elseif {$pass == 1 && $spare > 0 && [dict get $room $k] == 0} {
            dict set room $k -1
            incr spare -1
            dict set dealt [$inst getName] [list $k $inst]
        }
    }
}
if {[dict size $dealt] != [llength $core_new]} {
    error "functional_eco: [expr {[llength $core_new] - [dict size $dealt]}] clk flops found no chain"
}
foreach inst $ring_new {
    dict set dealt [$inst getName] [list 8 $inst]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The new flop takes the scan input of the flop it goes ahead of, and feeds it.
proc insert_ahead {inst next} {
    set si [$next findITerm SI]
    set net [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $net
    $si connect [output_net $inst]
}

# A flop clocked through an inverter is the falling-edge stage of a reset
# synchronizer, whose scan successor must stay a start flop.
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

dict for {name item} $dealt {
    lassign $item k inst
    set chain [dict get $chains $k]
    lassign [nearest_in $inst $chain] d at
    set ahead $at
    if {$at + 1 < [llength $chain]} {
        set here  [lindex $chain $at]
        set after [lindex $chain [expr {$at + 1}]]
        set prev  [expr {$at > 0 ? [distance [lindex $chain [expr {$at - 1}]] $here] : 0}]
        set cost_ahead [expr {($at > 0 ? [distance [lindex $chain [expr {$at - 1}]] $inst] : 0) + $d - $prev}]
        set cost_after [expr {$d + [distance $inst $after] - [distance $here $after]}]
        if {$cost_after < $cost_ahead || ($at > 0 && [falling_edge [lindex $chain [expr {$at - 1}]]])} {
            set ahead [expr {$at + 1}]
        }
    }
    if {$ahead > 0 && [falling_edge [lindex $chain [expr {$ahead - 1}]]]} {
        error "functional_eco: $name would follow the falling-edge flop [[lindex $chain [expr {$ahead - 1}]] getName]"
    }
    insert_ahead $inst [lindex $chain $ahead]
    dict set chains $k [linsert $chain $ahead $inst]
}

set scan_table [open $stage_dir/${eco}_chains.txt w]
puts $scan_table [format "%-6s %-9s %6s %6s" chain clock before after]
foreach k [lsort -integer [dict keys $chains]] {
    set added 0
    foreach inst [dict get $chains $k] {
        if {[lsearch -exact $new_insts $inst] >= 0} {
            incr added
        }
    }
    set after [llength [dict get $chains $k]]
    puts $scan_table [format "%-6d %-9s %6d %6d" $k [expr {$k < 8 ? "clk" : "ring_clk"}] [expr {$after - $added}] $after]
}
puts $scan_table ""
dict for {k chain} $chains {
    set position 0
    foreach inst $chain {
        puts $scan_table "$k [incr position] [$inst getName]"
    }
}
close $scan_table

# ------------------------------------------------------------------------------
# Legalization of the new cells alone
# ------------------------------------------------------------------------------
# Every start cell stays locked until the layout is saved, so that neither
# legalization nor the repair's own placement of its buffers moves one.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $states_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

proc legalize {} {
    global stage_dir eco
    detailed_placement
    check_placement -verbose -report_file_name $stage_dir/${eco}_placement.rpt
}
legalize

# ------------------------------------------------------------------------------
# Repair on new cells
# ------------------------------------------------------------------------------
# Start cells and the nets that no new cell loads are held, so that the
# repair sizes and buffers only the new logic and the nets into it.
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
proc loads_new {net} {
    global new_names
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
            return 1
        }
        if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [loads_new $net]} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Timing on global routes of the changed nets, extracted wires elsewhere
proc touched_nets {} {
    global block states_before pins_before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set state [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
            dict set changed $name 1
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap pin [$net getITerms] {
            list [[$pin getInst] getName] [[$pin getMTerm] getName]
        }]]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin [$net getITerms] {
            if {[dict exists $changed [[$pin getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched} {
            lappend nets $net
        }
    }
    list $changed $nets
}

proc clear_wires {} {
    lassign [touched_nets] changed nets
    set cleared 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Gcell edges over capacity in the global route of the touched nets. The
# router writes the report only when some edge is over, as in global route.
proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

clear_wires
file delete $stage_dir/${eco}_congestion_placed.rpt $stage_dir/${eco}_congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/${eco}_congestion_placed.rpt
estimate_parasitics -global_routing
report_stage ${eco}_placed [list overflow [overflow_edges $stage_dir/${eco}_congestion_placed.rpt]]

# Scan enable is a constant in both modes, so no slew on its tree is timed.
# For the slew repair, shift mode lets it switch.
global_route -start_incremental
set_mode shift
unset_case_analysis [get_ports scan_en]
set_mode func
repair_design
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
foreach inst [$block getInsts] {
    if {![dict exists $states_before [$inst getName]]} {
        dict set new_names [$inst getName] 1
    }
}
legalize
clear_wires
global_route -end_incremental -congestion_report_file $stage_dir/${eco}_congestion.rpt
estimate_parasitics -global_routing
set overflow [overflow_edges $stage_dir/${eco}_congestion.rpt]
report_stage ${eco}_repaired [list overflow $overflow]

# Trial: the paths through the new logic on global routes, before the
# detailed route, setup at SS and hold at FF in both modes
proc new_output_pins {} {
    global block new_names
    set pins {}
    foreach name [dict keys $new_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

set trial_pins [new_output_pins]
set trial [open $stage_dir/${eco}_trial.txt w]
puts $trial [format "%-10s %-6s %10s" scene check slack_ps]
foreach {scene side check} {ss max setup shift_ss max setup ff min hold shift_ff min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -through $trial_pins -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $trial [format "%-10s %-6s %10s" $scene $check [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]]
}
close $trial
report_checks -path_delay max -scenes ss -through $trial_pins -format full_clock_expanded > $stage_dir/${eco}_trial_paths.rpt
report_checks -path_delay min -scenes ff -through $trial_pins -format full_clock_expanded >> $stage_dir/${eco}_trial_paths.rpt
if {$overflow} {
    error "functional_eco: the global route of the touched nets ends with $overflow gcell edges over capacity"
}

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
lassign [touched_nets] changed rerouted_nets
set rerouted [llength $rerouted_nets]

detailed_route \
    -output_drc $stage_dir/${eco}_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
set antenna_count [check_antennas -report_file $stage_dir/${eco}_antenna.rpt]

set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/${eco}_placement.rpt

# ------------------------------------------------------------------------------
# New cells back to RVT
# ------------------------------------------------------------------------------
# On extracted wires, each new LVT or SLVT cell takes its RVT twin where the
# checks keep their margins. The twins have the same footprint, so no wire
# changes.
extract_wires ${eco}_routed
set checks {}
foreach {scene side margin} [list ss max $::env(VT_SETUP_MARGIN) shift_ss max $::env(VT_SETUP_MARGIN) \
                                  ff min $::env(HOLD_MARGIN) ss min $::env(HOLD_MARGIN) \
                                  shift_ff min $::env(HOLD_MARGIN)] {
    lappend checks $scene $side [expr {min($margin, [slack_ps $scene $side])}]
}
proc timing_met {} {
    global checks
    foreach {scene side floor} $checks {
        if {[slack_ps $scene $side] < $floor} {
            return 0
        }
    }
    expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

set swapped 0
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem]} continue
    set twin [$db findMaster ${stem}R]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[timing_met]} {
        incr swapped
    } else {
        $inst swapMaster $master
    }
}
puts "functional_eco: $swapped new cells back to RVT"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
remove_fillers
filler_placement $fillers
global_connect
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
save_stage $eco
drt::check_drc -output_file $stage_dir/${eco}_check_drc.rpt
set drc_count [llength [[$block findMarkerCategory DRC] getAllMarkers]]
extract_wires $eco
set after [stage_figures after]

lassign [touched_nets] changed
set added 0
set resized 0
set moved 0
foreach name [dict keys $changed] {
    if {![dict exists $states_before $name]} {
        incr added
        continue
    }
    set inst [$block findInst $name]
    lassign [dict get $states_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        incr moved
        puts "functional_eco: start cell $name moved from $x $y $orient to $nx $ny [$inst getOrient]"
    }
}
set fill_pattern {^(FILLER|DECAP)}
set added_logic 0
foreach name [dict keys $changed] {
    if {[dict exists $states_before $name]} continue
    if {![regexp $fill_pattern [[[$block findInst $name] getMaster] getName]]} {
        incr added_logic
    }
}
report_stage $eco [list drc $drc_count antennas $antenna_count added $added_logic resized $resized \
                       moved $moved rerouted $rerouted rvt_swaps $swapped]

# Worst paths through the new logic
set new_pins [new_output_pins]
set report $stage_dir/${eco}_new_paths.rpt
report_checks -path_delay max -scenes ss -through $new_pins -format full_clock_expanded > $report
report_checks -path_delay min -scenes ff -through $new_pins -format full_clock_expanded >> $report
report_checks -path_delay min -scenes shift_ff -through $new_pins -format full_clock_expanded >> $report

# Clock arrival at the new sinks beside that at the start flops of the same
# leaf: latest at SS, earliest over the corners
proc arrival_range {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
         [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]
}

set sinks [open $stage_dir/${eco}_new_sinks.txt w]
puts $sinks [format "%-44s %-26s %8s %8s %17s %17s" flop leaf late_ss early leaf_late_ss leaf_early]
dict for {name leaf} $clock_leaf {
    set own [get_pins [[find_inst $name] getName]/CLK]
    set others {}
    foreach iterm [[find_net $leaf] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $new_names [$inst getName]] || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend others [get_pins [$inst getName]/CLK]
    }
    lassign [arrival_range [list $own]] late - early
    if {[llength $others]} {
        lassign [arrival_range $others] late_low late_high early_low early_high
        set leaf_late  [format "%7.1f-%-7.1f" $late_low $late_high]
        set leaf_early [format "%7.1f-%-7.1f" $early_low $early_high]
    } else {
        set leaf_late  "none"
        set leaf_early "none"
    }
    puts $sinks [format "%-44s %-26s %8.1f %8.1f %17s %17s" $name $leaf $late $early $leaf_late $leaf_early]
}
close $sinks

set table [open $stage_dir/${eco}_figures.txt w]
puts $table [format "%-30s %10s %10s" figure before after]
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $table [format "%-30s %10d %10d" "$label cells" [dict get $before cells_$vt] [dict get $after cells_$vt]]
    puts $table [format "%-30s %9.1f%% %9.1f%%" "$label share of cells" [dict get $before count_$vt] [dict get $after count_$vt]]
    puts $table [format "%-30s %9.1f%% %9.1f%%" "$label share of area" [dict get $before area_$vt] [dict get $after area_$vt]]
}
foreach {key label} {
    wns_setup_func    "setup WNS, SS, func (ps)"
    wns_setup_func_ff "setup WNS, FF, func (ps)"
    wns_hold_func     "hold WNS, FF, func (ps)"
    wns_hold_func_ss  "hold WNS, SS, func (ps)"
    wns_setup_shift   "setup WNS, SS, shift (ps)"
    wns_hold_shift    "hold WNS, FF, shift (ps)"
    leakage           "cell leakage, SS (uW)"
} {
    puts $table [format "%-30s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $table ""
puts $table [format "%-30s %10d" "logic cells added" $added_logic]
puts $table [format "%-30s %10d" "cells removed" $removed]
puts $table [format "%-30s %10d" "start cells resized" $resized]
puts $table [format "%-30s %10d" "start cells moved" $moved]
puts $table [format "%-30s %10d" "nets routed again" $rerouted]
puts $table [format "%-30s %10d" "new cells back to RVT" $swapped]
puts $table [format "%-30s %10d" "router check markers" $drc_count]
close $table

if {$moved} {
    error "functional_eco: $moved start cells moved"
}
