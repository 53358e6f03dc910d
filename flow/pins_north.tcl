# ==============================================================================
# pins_north.tcl : west and east pins from a table, north pins in its order
# ==============================================================================
# Sourced by pins.tcl for a derivative of another width at the same height
# (PIN_TABLE_EDGES = "west east"). PIN_TABLE is the earlier layout's table,
# PIN_TABLE_OUTLINE that layout's outline file (release 1.0's by default).
#
#   West and east: every pin at the table's layer, size and height; an east
#   pin moves with the east edge of the die, by the difference in die width.
#   North: each group of pins (ring and core, as in pins.tcl) keeps the
#   table's order from west to east. A pin's position in its stretch is
#   carried over in proportion from the earlier stretch to the block's own,
#   centred on an M5 track, and pins stay at least as far apart as their
#   closest pair in the table. A group that no longer fits stops the stage.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set reference_outline [file dirname [info script]]/outline.tcl
if {[info exists ::env(PIN_TABLE_OUTLINE)] && $::env(PIN_TABLE_OUTLINE) ne ""} {
    set reference_outline $::env(PIN_TABLE_OUTLINE)
}

# ------------------------------------------------------------------------------
# Table and the earlier layout's stretches
# ------------------------------------------------------------------------------
# In an interpreter of its own, so that its variables can't replace the
# block's own outline variables
set reference [interp create]
$reference eval [list source $reference_outline]
set reference_ring_pins [$reference eval {set outline_ring_pins}]
set reference_core_pins [$reference eval {set outline_core_pins}]
interp delete $reference
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set rows {}
set table_die {}
set table [open $::env(PIN_TABLE)]
while {[gets $table line] >= 0} {
    if {[regexp {^# Die in DEF units: (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> dx0 dy0 dx1 dy1]} {
        set table_die [list $dx0 $dy0 $dx1 $dy1]
        continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 7} {
        error "unparsed line in $::env(PIN_TABLE): $line"
    }
    lappend rows $line
}
close $table
if {$table_die eq ""} {
    error "$::env(PIN_TABLE) gives no die area"
}
lassign $table_die tx0 ty0 tx1 ty1
if {$ty0 != [$die yMin] || $ty1 != [$die yMax] || $tx0 != [$die xMin]} {
    error "$::env(PIN_TABLE) has die $table_die; only its width may differ from the block's"
}
set shift_east [expr {[$die xMax] - $tx1}]

proc edge_of_row {row} {
    upvar tx0 tx0 tx1 tx1 ty1 ty1
    lassign $row name direction layer x0 y0 x1 y1
    if {$x0 <= $tx0} { return west }
    if {$x1 >= $tx1} { return east }
    if {$y1 >= $ty1} { return north }
    error "$name lies on no west, east or north edge in $::env(PIN_TABLE)"
}

proc make_pin {name direction layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$::env(PIN_TABLE) names $name, which the design lacks"
    }
    if {[$bterm getIoType] ne $direction} {
        error "$name is [$bterm getIoType] in the design and $direction in $::env(PIN_TABLE)"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "$::env(PIN_TABLE) names layer $layer_name, which the technology lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# West and east
# ------------------------------------------------------------------------------
set placed {}
set north {}
foreach row $rows {
    lassign $row name direction layer x0 y0 x1 y1
    switch [edge_of_row $row] {
        west  { make_pin $name $direction $layer $x0 $y0 $x1 $y1 }
        east  { make_pin $name $direction $layer [expr {$x0 + $shift_east}] $y0 [expr {$x1 + $shift_east}] $y1 }
        north { lappend north $row; continue }
    }
    lappend placed $name
}

# ------------------------------------------------------------------------------
# North, in the table's order over the block's own stretches
# ------------------------------------------------------------------------------
set ring_from [[odb::dbDoubleProperty_find $block ring_pins_from] getValue]
set ring_to   [[odb::dbDoubleProperty_find $block ring_pins_to] getValue]
set core_from [[odb::dbDoubleProperty_find $block core_pins_from] getValue]
set core_to   [[odb::dbDoubleProperty_find $block core_pins_to] getValue]
set groups [list \
    ring [concat $reference_ring_pins $ring_from $ring_to] \
    core [concat $reference_core_pins $core_from $core_to]]

# Centres of the M5 tracks across the die
set tracks {}
foreach row $north {
    set layer_name [lindex $row 2]
    break
}
set grid [$block findTrackGrid [$tech findLayer $layer_name]]
if {$grid eq "NULL"} {
    error "the block has no track grid on $layer_name"
}
set tracks [lsort -integer [$grid getGridX]]

proc track_at_or_after {tracks x} {
    foreach track $tracks {
        if {$track >= $x} {
            return $track
        }
    }
    error "no pin track at or east of $x"
}

foreach {group stretches} $groups {
    lassign $stretches old_from old_to new_from new_to
    set members {}
    foreach row $north {
        set is_ring [string match ring_* [lindex $row 0]]
        if {($group eq "ring") == $is_ring} {
            lappend members $row
        }
    }
    set members [lsort -integer -index 3 $members]
    if {![llength $members]} {
        error "no north pin of the $group group in $::env(PIN_TABLE)"
    }

    # Closest pair in the table, centre to centre
    set spacing ""
    set previous ""
    foreach row $members {
        set centre [expr {([lindex $row 3] + [lindex $row 5]) / 2}]
        if {$previous ne "" && ($spacing eq "" || $centre - $previous < $spacing)} {
            set spacing [expr {$centre - $previous}]
        }
        set previous $centre
    }
    if {$spacing eq ""} {
        set spacing 0
    }

    set scale [expr {($new_to - $new_from) / double($old_to - $old_from)}]
    set last ""
    set count 0
    foreach row $members {
        lassign $row name direction layer x0 y0 x1 y1
        set half [expr {($x1 - $x0) / 2}]
        set centre [expr {($x0 + $x1) / 2.0}]
        set wanted [expr {[to_dbu $new_from] + ($centre - [to_dbu $old_from]) * $scale}]
        set at [track_at_or_after $tracks [expr {round($wanted)}]]
        if {$last ne "" && $at < $last + $spacing} {
            set at [track_at_or_after $tracks [expr {$last + $spacing}]]
        }
        if {$at - $half < [to_dbu $new_from] || $at + $half > [to_dbu $new_to]} {
            error "north pin $name at [expr {$at / double($dbu)}] um leaves the $group stretch $new_from to $new_to"
        }
        make_pin $name $direction $layer [expr {$at - $half}] $y0 [expr {$at + $half}] $y1
        lappend placed $name
        set last $at
        incr count
    }
    puts [format "North %s pins: %d in the table's order over %.3f to %.3f um, scale %.3f" \
        $group $count $new_from $new_to $scale]
}

# ------------------------------------------------------------------------------
# Every signal pin placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        error "[$bterm getName] has no row in $::env(PIN_TABLE)"
    }
}
puts "Pins from table: [llength $placed], west and east at the table's heights, east moved by [expr {$shift_east / double($dbu)}] um"
