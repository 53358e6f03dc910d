# ==============================================================================
# spare_base.tcl : spare groups on the derivative's final layout
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1
source $::env(OUTLINE_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

set physical_only {^(TAPCELL|FILLER|DECAP)}

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp $::physical_only [$master getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc region_of {x} {
    foreach {region west east} $::outline_regions {
        if {$x >= $west && $x < $east} {
            return $region
        }
    }
    return outside
}

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# AND2 and OR2 gate a term in one stage. The tie-low cell holds every input of
# its group low until a metal-only change takes the cell.
set group_cells {
    inv   INVx1     2
    nand2 NAND2xp5  3
    nor2  NOR2xp33  3
    and2  AND2x2    1
    or2   OR2x2     1
    nand3 NAND3xp33 1
    nor3  NOR3xp33  1
    aoi21 AOI21xp5  1
    oai21 OAI21xp5  1
    aoi22 AOI22xp5  1
    xor2  XOR2xp5   1
    buf   BUFx2     1
    tielo TIELOx1   1
}
set cells_per_group 0
set group_area      0.0
foreach {kind cell count} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spare_base: no cell ${cell}_ASAP7_75t_R in the kit"
    }
    dict set masters $kind $master
    incr cells_per_group $count
    set group_area [expr {$group_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Derivative as signed off
# ------------------------------------------------------------------------------
# Wires are read before extraction, which drops the router's patches.
proc wire_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set entries {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            lappend entries [$wire getOpcode $i] [$wire getData $i]
        }
        dict set shapes [$net getName] $entries
    }
    return $shapes
}

proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

# Local density as the derivation measured it: cell area by the region that
# holds the cell's centre, over the region's row area
proc region_density {} {
    set figures {}
    foreach {region west east} $::outline_regions {
        dict set figures $region [list 0.0 0.0 0]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        set master [$inst getMaster]
        set region [region_of [microns [lindex [centre $inst] 0]]]
        if {$region eq "outside"} {
            error "spare_base: [$inst getName] lies outside every region"
        }
        lassign [dict get $figures $region] area rows count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict set figures $region [list $area $rows [incr count]]
    }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        foreach {region west east} $::outline_regions {
            set overlap [expr {min([microns [$box xMax]], $east) - max([microns [$box xMin]], $west)}]
            if {$overlap <= 0} continue
            lassign [dict get $figures $region] area rows count
            dict set figures $region [list $area [expr {$rows + $overlap * [microns [$box dy]]}] $count]
        }
    }
    return $figures
}

set wires_before [wire_shapes]
set states_before [instance_states]

extract_wires spares_before
report_stage spares_before
file rename -force $stage_dir/vt.txt $stage_dir/vt_before.txt
set density_before [region_density]

set start_cells 0
set start_area  0.0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    incr start_cells
    set master [$inst getMaster]
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Grid of groups
# ------------------------------------------------------------------------------
# Columns stand in the row stretches at the core's middle height, cut at the
# region bounds: the input strip, both channels, the unroller and the
# interpolator. The gap and the strips above the macros have no rows there.
set reach         20.0
set radius        3.0
set pitch_x       13.0
set pitch_y       22.0
set least_stretch [expr {2 * $radius / sqrt(2)}]

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set core       [$block getCoreArea]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set middle     [expr {([$core yMin] + [$core yMax]) / 2}]

set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $middle || [$box yMax] <= $middle} continue
    foreach {region west east} $outline_regions {
        set x0 [expr {max([microns [$box xMin]], $west)}]
        set x1 [expr {min([microns [$box xMax]], $east)}]
        if {$x1 - $x0 >= $least_stretch} {
            lappend stretches [list $region $x0 $x1]
        }
    }
}
set stretches [lsort -real -index 1 $stretches]

# The lowest row of groups stands half a pitch above the core's south edge,
# the highest level with the coefficient macros' north edge. The strip above
# those macros has no group of its own, and from that height the groups of
# the input strip and the coefficient channel reach it.
set coefficient_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[region_of [microns [lindex [centre $inst] 0]]] ne "coefficient"} continue
    set coefficient_top [expr {max($coefficient_top, [microns [[$inst getBBox] yMax]])}]
}
if {$coefficient_top == 0.0} {
    error "spare_base: no macro in the coefficient region"
}
set group_rows [expr {max(2, round(($core_north - $core_south) / $pitch_y))}]
set lowest     [expr {$core_south + $pitch_y / 2}]
set step       [expr {($coefficient_top - $lowest) / ($group_rows - 1)}]

set groups {}
set number 0
set top_groups {}
foreach stretch $stretches {
    lassign $stretch region x0 x1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        for {set k 0} {$k < $group_rows} {incr k} {
            set name [format g%02d [incr number]]
            dict set groups $name [list grid $region $x [expr {$lowest + $k * $step}]]
        }
        lappend top_groups [list $name $x0 $x1]
    }
}

# ------------------------------------------------------------------------------
# Reach of the grid
# ------------------------------------------------------------------------------
set cell_points {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    lassign [centre $inst] x y
    lappend cell_points [microns $x] [microns $y]
}

# Cells beyond reach of every centre
proc out_of_reach {groups} {
    global cell_points reach
    set centres [lmap {name item} $groups {lrange $item 2 3}]
    set missed {}
    set worst 0.0
    foreach {x y} $cell_points {
        set best 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$best > $reach} {
            lappend missed $x $y
        }
        set worst [expr {max($worst, $best)}]
    }
    list $missed $worst
}

# Cells that no grid group reaches pull one top-row group to the end of its
# stretch that faces them, in the full-width rows along the north edge. Of
# those moves, the one that leaves the fewest cells out of reach is taken.
set north_south 1e9
set north_top   0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} continue
    set north_south [expr {min($north_south, [microns [$box yMin]])}]
    set north_top   [expr {max($north_top, [microns [$box yMax]])}]
}
set north_middle [expr {($north_south + $north_top) / 2}]

lassign [out_of_reach $groups] missed worst
set grid_missed [expr {[llength $missed] / 2}]
puts [format "spare_base: %d cells out of reach of the grid, largest distance %.2f um" $grid_missed $worst]
set moves {}
if {$grid_missed} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap {x y} $missed {set x}]] / double($grid_missed)}]
    set best {}
    foreach top $top_groups {
        lassign $top name x0 x1
        lassign [dict get $groups $name] kind region x y
        set moved_x [expr {$mean_x < $x ? $x0 : $x1}]
        set trial [dict replace $groups $name [list $kind [region_of $moved_x] $moved_x $north_middle]]
        lassign [out_of_reach $trial] trial_missed trial_worst
        set score [list [expr {[llength $trial_missed] / 2}] $trial_worst]
        if {![llength $best] || [lindex $score 0] < [lindex $best 0]
            || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
            set best [list {*}$score $name $trial $x $y $moved_x]
        }
    }
    lassign $best left worst name groups x y moved_x
    if {$left} {
        error "spare_base: moving one top-row group leaves $left cells out of reach, so a group must be added"
    }
    lappend moves $name $x $y $moved_x $north_middle
    puts [format "spare_base: %s moved from (%.3f, %.3f) to (%.3f, %.3f) to reach the %d cells that the grid leaves out" \
        $name $x $y $moved_x $north_middle $grid_missed]
}

# ------------------------------------------------------------------------------
# Control groups
# ------------------------------------------------------------------------------
# One group is aimed at the centroid of each control unit's flip-flops in the
# region that holds the unit's flip-flop of least setup slack. A change there
# has the least slack to spend on wire, and a unit split over two regions
# would otherwise get its group between them, on a macro.
set control_units {regfile snapshot_core snapshot_ring ring_node readout_seq record_writer}
foreach unit $control_units {
    set flops {}
    set worst ""
    set worst_slack 1e30
    foreach inst [$block getInsts] {
        if {![regexp "^u_${unit}\[./\]" [$inst getName]]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lassign [centre $inst] x y
        lappend flops [list [microns $x] [microns $y]]
        set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst [region_of [microns $x]]
        }
    }
    if {![llength $flops]} {
        error "spare_base: u_$unit has no flip-flop"
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign $flop x y
        if {[region_of $x] eq $worst} {
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts [format "spare_base: u_%-14s worst setup slack %.1f ps in the %s region, %d of %d flip-flops there" \
        $unit $worst_slack $worst [llength $xs] [llength $flops]]
    dict set groups $unit [list control [region_of $x] $x $y]
    dict set unit_flops $unit [llength $xs]
}

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------
set added_cells [expr {[dict size $groups] * $cells_per_group}]
set added_area  [expr {[dict size $groups] * $group_area}]
if {$added_cells > int(0.03 * $start_cells)} {
    error "spare_base: $added_cells spare cells are over 3% of the $start_cells placed cells"
}
if {$added_area > 0.015 * $start_area} {
    error [format "spare_base: %.1f um2 of spares is over 1.5%% of the %.1f um2 of cells" $added_area $start_area]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Spans taken on every row, by the row's lower edge: cells and taps in one
# table, fill and decap in another, since a group's window is cleared of them.
set taken {}
set fill_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            dict lappend fill_spans $y [list [$box xMin] [$box xMax] $inst]
        } else {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}

proc rows_within {x0 y0 x1 y1} {
    set rows {}
    foreach item $::row_boxes {
        lassign $item rx0 ry0 rx1 ry1 row
        if {$rx1 > $x0 && $rx0 < $x1 && $ry1 > $y0 && $ry0 < $y1} {
            lappend rows $item
        }
    }
    return $rows
}

# Free spans of a row piece
proc free_spans {row_box occupied} {
    lassign $row_box rx0 ry0 rx1
    set spans {}
    set from $rx0
    foreach interval [lsort -integer -index 0 $occupied] {
        lassign $interval x0 x1
        if {$x1 <= $from || $x0 >= $rx1} continue
        if {$x0 > $from} {
            lappend spans [list $from $x0]
        }
        set from [expr {max($from, $x1)}]
    }
    if {$from < $rx1} {
        lappend spans [list $from $rx1]
    }
    return $spans
}

# Nearest free site to the centre, over every free span
proc nearest_place {master cx cy rows occupied} {
    global radius dbu
    set width  [$master getWidth]
    set height [$master getHeight]
    set best {}
    foreach row_box $rows {
        lassign $row_box rx0 y rx1 ry1 row
        set site [[$row getSite] getWidth]
        set spans {}
        if {[dict exists $occupied $y]} {
            set spans [dict get $occupied $y]
        }
        foreach span [free_spans $row_box $spans] {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            set low  [expr {$x0 + (($site - ($x0 - $rx0) % $site) % $site)}]
            set high [expr {$x1 - $width - (($x1 - $width - $rx0) % $site)}]
            if {$high < $low} continue
            set snapped [expr {$rx0 + (($cx - $width / 2 - $rx0) / $site) * $site}]
            foreach x [list $snapped [expr {$snapped + $site}]] {
                set x [expr {min(max($x, $low), $high)}]
                set d [expr {hypot($x + $width / 2.0 - $cx, $y + $height / 2.0 - $cy)}]
                if {![llength $best] || $d < [lindex $best 0]} {
                    set best [list $d $row $x $y]
                }
            }
        }
    }
    if {![llength $best] || [lindex $best 0] > $radius * $dbu} {
        return {}
    }
    return $best
}

# ------------------------------------------------------------------------------
# Group placement
# ------------------------------------------------------------------------------
# A cell wholly inside a group's window has its centre within the radius.
# Widest cells go first, so that the narrow ones fill the gaps near the
# centre.
set half [to_dbu [expr {$radius / sqrt(2)}]]
set order {}
foreach {kind cell count} $group_cells {
    for {set n 1} {$n <= $count} {incr n} {
        lappend order [list $kind $n [[dict get $masters $kind] getWidth]]
    }
}
set order [lsort -integer -decreasing -index 2 $order]

proc try_group {cx cy} {
    global taken fill_spans order masters half radius dbu
    set reach_dbu [expr {round($radius * $dbu)}]
    if {![llength [rows_within $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]]} {
        return {}
    }
    set rows [rows_within [expr {$cx - $reach_dbu}] [expr {$cy - $reach_dbu}] \
                          [expr {$cx + $reach_dbu}] [expr {$cy + $reach_dbu}]]
    set occupied {}
    foreach row_box $rows {
        set y [lindex $row_box 1]
        if {[dict exists $occupied $y]} continue
        set spans {}
        if {[dict exists $taken $y]} {
            set spans [dict get $taken $y]
        }
        if {[dict exists $fill_spans $y]} {
            foreach span [dict get $fill_spans $y] {
                lassign $span x0 x1
                set inside [expr {$x1 > $cx - $half && $x0 < $cx + $half
                                  && $y + $::row_height > $cy - $half && $y < $cy + $half}]
                if {!$inside} {
                    lappend spans [list $x0 $x1]
                }
            }
        }
        dict set occupied $y $spans
    }
    set places {}
    foreach entry $order {
        lassign $entry kind n
        set master [dict get $masters $kind]
        set place [nearest_place $master $cx $cy $rows $occupied]
        if {![llength $place]} {
            return {}
        }
        lassign $place d row x y
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
        lappend places [list $kind $n $row $x $y]
    }
    return $places
}

# Each group stands at the point of a row nearest its aim where all its cells
# fit within the radius. A control unit's centroid can fall on a macro or in
# the rowless margin round it, or among cells so dense, or so near another
# group, that the window has too few free sites. Points are tried on a
# lattice of one row pitch.
proc candidate_points {x y} {
    set step  0.27
    set limit 12.0
    set steps [expr {int($limit / $step)}]
    set points {}
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set d [expr {hypot($i * $step, $j * $step)}]
            if {$d > $limit} continue
            lappend points [list $d [expr {$x + $i * $step}] [expr {$y + $j * $step}]]
        }
    }
    lsort -real -index 0 $points
}

global_route -start_incremental

set spares {}
set fill_removed 0
set aims {}
dict for {name item} $groups {
    lassign $item kind region x y
    set places {}
    foreach point [candidate_points $x $y] {
        lassign $point d px py
        set places [try_group [to_dbu $px] [to_dbu $py]]
        if {[llength $places]} break
    }
    if {![llength $places]} {
        error "spare_base: group $name has no place within 12 um of ($x, $y)"
    }
    if {$d > 0} {
        puts [format "spare_base: group %s aimed at (%.3f, %.3f) stands at (%.3f, %.3f), %.2f um away" \
            $name $x $y $px $py $d]
    }
    dict set aims $name [list $x $y $d]
    dict set groups $name [list $kind [region_of $px] $px $py]

    # Fill out of the window
    set cx [to_dbu $px]
    set cy [to_dbu $py]
    dict for {y spans} $fill_spans {
        if {$y + $row_height <= $cy - $half || $y >= $cy + $half} continue
        set kept {}
        foreach span $spans {
            lassign $span x0 x1 inst
            if {$x1 > $cx - $half && $x0 < $cx + $half} {
                odb::dbInst_destroy $inst
                incr fill_removed
            } else {
                lappend kept $span
            }
        }
        dict set fill_spans $y $kept
    }

    # Spares and their tie nets are held from repair. A metal-only change
    # must release a cell and its tie net before it reconnects a pin.
    set tie_net [odb::dbNet_create $block spare_${name}_low]
    foreach place $places {
        lassign $place cell_kind n row x y
        set master [dict get $masters $cell_kind]
        set inst [odb::dbInst_create $block $master spare_${name}_${cell_kind}_$n]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        # FIRM is the database's name for FIXED
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($cell_kind eq "tielo" && [$iterm isOutputSignal])} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend spares [list $inst $name]
    }
    $tie_net setDoNotTouch 1
}
global_connect
puts "spare_base: $fill_removed fill and decap cells taken out of [dict size $groups] windows"

# Distances from where the groups stand
set distances {}
foreach spare $spares {
    lassign $spare inst name
    lassign [dict get $groups $name] kind region x y
    lassign [centre $inst] sx sy
    set d [expr {hypot([microns $sx] - $x, [microns $sy] - $y)}]
    if {$d > $radius} {
        error [format "spare_base: %s lies %.3f um from its group's centre" [$inst getName] $d]
    }
    lappend distances $d
}
lassign [out_of_reach $groups] missed worst_reach
if {[llength $missed]} {
    error "spare_base: [expr {[llength $missed] / 2}] cells lie farther than $reach um from every group"
}
check_placement -verbose -report_file_name $stage_dir/spares_placement.rpt

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------
# Only the tie nets are new, but the router may still move a neighbour's wire
# to clear a short with a new pin, so every wire is compared afterwards.

# Entries of a router report, which is written only when it has some
proc violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

file delete $stage_dir/spares_congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/spares_congestion.rpt
set overflow [violations $stage_dir/spares_congestion.rpt]
if {$overflow} {
    error "spare_base: the global route of the tie nets ends with $overflow gcell edges over capacity"
}

detailed_route \
    -output_drc $stage_dir/spares_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
set route_markers [violations $stage_dir/spares_drc.rpt]
set antenna_count [check_antennas -report_file $stage_dir/spares_antenna.rpt]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/spares_placement.rpt

# ------------------------------------------------------------------------------
# Changes against the derivative
# ------------------------------------------------------------------------------
set wires_after [wire_shapes]
set other_nets {}
set tie_routed 0
dict for {net shape} $wires_after {
    if {[string match spare_*_low $net]} {
        incr tie_routed
        continue
    }
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
        lappend other_nets $net
    }
}
dict for {net shape} $wires_before {
    if {![dict exists $wires_after $net]} {
        lappend other_nets $net
    }
}
set clock_nets 0
set changed [open $stage_dir/spares_other_nets.txt w]
foreach name $other_nets {
    set carries ""
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength [get_property $pin clocks]]} {
                set carries " clock"
                incr clock_nets
            }
        }
    }
    puts $changed "$name$carries"
}
close $changed

set states_after [instance_states]
set moved   0
set resized 0
set removed 0
dict for {name state} $states_before {
    if {![dict exists $states_after $name]} {
        incr removed
        continue
    }
    lassign $state master x y orient
    lassign [dict get $states_after $name] new_master new_x new_y new_orient
    if {$master ne $new_master} {
        incr resized
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
        incr moved
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches.
save_stage spares
drt::check_drc -output_file $stage_dir/spares_check_drc.rpt
set drc_count [llength [[$block findMarkerCategory DRC] getAllMarkers]]

extract_wires spares
report_stage spares [list drc $drc_count antennas $antenna_count groups [dict size $groups] \
                         added [llength $spares] other_nets [llength $other_nets]]
file rename -force $stage_dir/vt.txt $stage_dir/vt_after.txt
set density_after [region_density]

# Groups, read by the spare check
set table [open $stage_dir/spares_groups.txt w]
puts $table "# group kind region x_um y_um"
dict for {name item} $groups {
    lassign $item kind region x y
    puts $table [format "%-14s %-8s %-13s %8.3f %8.3f" $name $kind $region $x $y]
}
close $table

# Every spare, for the choice of cells in a metal-only change
set table [open $stage_dir/spares_cells.txt w]
puts $table [format "%-34s %-22s %-14s %8s %8s %8s" instance cell group x_um y_um from_um]
foreach spare $spares distance $distances {
    lassign $spare inst name
    lassign [centre $inst] sx sy
    puts $table [format "%-34s %-22s %-14s %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        $name [microns $sx] [microns $sy] $distance]
}
close $table

# Spares by region and type
set table [open $stage_dir/spares_by_region.txt w]
set kinds [lmap {kind cell count} $group_cells {set kind}]
puts $table [format "%-13s %6s [join [lmap kind $kinds {format %5s $kind}] { }] %6s" region groups total]
foreach {region west east} $outline_regions {
    set line [format "%-13s %6d" $region [llength [lmap {name item} $groups {
        if {[lindex $item 1] ne $region} continue
        set name
    }]]]
    set total 0
    foreach {kind cell count} $group_cells {
        set found 0
        foreach spare $spares {
            lassign $spare inst name
            if {[lindex [dict get $groups $name] 1] eq $region && [string match spare_${name}_${kind}_* [$inst getName]]} {
                incr found
            }
        }
        append line [format " %5d" $found]
        incr total $found
    }
    puts $table [format "%s %6d" $line $total]
}
close $table

# Local density by region
set table [open $stage_dir/spares_density.txt w]
puts $table [format "%-13s %8s %8s %10s %10s %9s %10s %9s" region west east row_um2 before_um2 before after_um2 after]
foreach {region west east} $outline_regions {
    lassign [dict get $density_before $region] area_before rows
    lassign [dict get $density_after $region] area_after
    puts $table [format "%-13s %8.3f %8.3f %10.1f %10.1f %8.1f%% %10.1f %8.1f%%" $region $west $east $rows \
        $area_before [expr {$rows > 0 ? 100.0 * $area_before / $rows : 0.0}] \
        $area_after  [expr {$rows > 0 ? 100.0 * $area_after / $rows : 0.0}]]
}
close $table

# Figures before and after
proc summary_field {file key} {
    set handle [open $file]
    set line [read $handle]
    close $handle
    set words [lrange $line 1 end]
    dict get $words $key
}

set before $stage_dir/spares_before.summary
set after  $stage_dir/spares.summary
set table [open $stage_dir/spares_figures.txt w]
puts $table [format "%-36s %10s %10s" figure before after]
foreach {key label} {
    setup_wns_ss   "setup WNS, SS, func (ps)"
    setup_tns_ss   "setup TNS, SS, func (ps)"
    hold_wns_ff    "hold WNS, FF, func (ps)"
    hold_tns_ff    "hold TNS, FF, func (ps)"
    hold_wns_shift "hold WNS, FF, shift (ps)"
    slvt           "SLVT share of cells"
    rvt            "RVT share of cells"
} {
    puts $table [format "%-36s %10s %10s" $label [summary_field $before $key] [summary_field $after $key]]
}
puts $table ""
puts $table [format "%-36s %10d" "groups" [dict size $groups]]
puts $table [format "%-36s %10d" "grid groups" [llength [lmap {name item} $groups {
    if {[lindex $item 0] ne "grid"} continue
    set name
}]]]
puts $table [format "%-36s %10d" "cells out of reach of the plain grid" $grid_missed]
foreach {name x y moved_x moved_y} $moves {
    puts $table [format "%-36s %10s" "top-row group moved" $name]
    puts $table [format "%-36s %10s" "  from (um)" [format "%.3f %.3f" $x $y]]
    puts $table [format "%-36s %10s" "  to (um)" [format "%.3f %.3f" $moved_x $moved_y]]
}
puts $table [format "%-36s %10.2f" "largest cell distance to a centre (um)" $worst_reach]
puts $table [format "%-36s %10d" "start cells (placed, no fill)" $start_cells]
puts $table [format "%-36s %10d" "spare cells added" [llength $spares]]
puts $table [format "%-36s %9.2f%%" "  share of start cells" [expr {100.0 * [llength $spares] / $start_cells}]]
puts $table [format "%-36s %10.1f" "start cell area (um2)" $start_area]
puts $table [format "%-36s %10.1f" "spare cell area added (um2)" $added_area]
puts $table [format "%-36s %9.2f%%" "  share of start area" [expr {100.0 * $added_area / $start_area}]]
puts $table [format "%-36s %10.3f" "largest spare distance (um)" [tcl::mathfunc::max {*}$distances]]
puts $table [format "%-36s %10.3f" "mean spare distance (um)" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
puts $table [format "%-36s %10d" "fill and decap cells taken out" $fill_removed]
puts $table [format "%-36s %10d" "start cells moved" $moved]
puts $table [format "%-36s %10d" "start cells resized" $resized]
puts $table [format "%-36s %10d" "start cells removed" $removed]
puts $table [format "%-36s %10d" "tie nets routed" $tie_routed]
puts $table [format "%-36s %10d" "other nets with changed wires" [llength $other_nets]]
puts $table [format "%-36s %10d" "  of them clock nets" $clock_nets]
puts $table [format "%-36s %10d" "router markers, routing" $route_markers]
puts $table [format "%-36s %10d" "router markers, check" $drc_count]
puts $table [format "%-36s %10d" "antenna violations" $antenna_count]
close $table

dict for {unit count} $unit_flops {
    lassign [dict get $aims $unit] x y d
    lassign [dict get $groups $unit] kind region gx gy
    puts [format "spare_base: u_%-14s %4d flops, centroid (%.3f, %.3f), group at (%.3f, %.3f)" $unit $count $x $y $gx $gy]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$moved || $resized || $removed} {
    error "spare_base: start cells changed: $moved moved, $resized resized, $removed removed"
}
if {$route_markers || $drc_count} {
    error "spare_base: $route_markers markers after routing and $drc_count in the check"
}
if {$tie_routed != [dict size $groups]} {
    error "spare_base: $tie_routed of [dict size $groups] tie nets routed"
}
