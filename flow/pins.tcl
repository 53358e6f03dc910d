# ==============================================================================
# pins.tcl : port edges from the data flow
# ==============================================================================
# Needs the region bounds of floorplan.tcl, kept in the block as properties.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Pins from a table
# ------------------------------------------------------------------------------
# A grade that is a drop-in for an earlier layout takes every signal pin from
# that layout's table (PIN_TABLE), so the pins never move with the netlist.
# A derivative of another width (PIN_TABLE_EDGES = "west east") takes only the
# west and east pins from it, at the same heights, and places the north pins
# in the table's order over its own stretches (flow/pins_north.tcl).
set table_edges {}
if {[info exists ::env(PIN_TABLE_EDGES)]} {
    set table_edges $::env(PIN_TABLE_EDGES)
}
if {$table_edges ne "" && $table_edges ne "west east"} {
    error "PIN_TABLE_EDGES is '$table_edges'; only 'west east' is known"
}
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne "" && $table_edges ne ""} {
    source [file dirname [info script]]/pins_north.tcl
} elseif {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set tech [ord::get_db_tech]
    set table [open $::env(PIN_TABLE)]
    set from_table {}
    while {[gets $table line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 7} {
            error "unparsed line in $::env(PIN_TABLE): $line"
        }
        lassign $line name direction layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$::env(PIN_TABLE) names $name, which the design lacks"
        }
        if {[$bterm getIoType] ne $direction} {
            error "$name is [$bterm getIoType] in the design and $direction in $::env(PIN_TABLE)"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$::env(PIN_TABLE) names layer $layer_name, which the technology lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        lappend from_table $name
    }
    close $table

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] ni $from_table} {
            error "[$bterm getName] has no row in $::env(PIN_TABLE)"
        }
    }
    puts "Pins from table: [llength $from_table]"
} else {
    set ring_from [odb::dbDoubleProperty_find $block ring_pins_from]
    set ring_to   [odb::dbDoubleProperty_find $block ring_pins_to]
    set core_from [odb::dbDoubleProperty_find $block core_pins_from]
    set core_to   [odb::dbDoubleProperty_find $block core_pins_to]

    proc port_names {patterns} {
        lmap port [get_ports $patterns] { get_full_name $port }
    }

    # West edge, memory controller
    set_io_pin_constraint -region left:* -pin_names [port_names {desc_* seg_*}]

    # East edge, averaging and decimation
    set_io_pin_constraint -region right:* -pin_names [port_names {out_*}]

    # North edge, register ring above the coefficient block
    set_io_pin_constraint -region top:[$ring_from getValue]-[$ring_to getValue] \
        -pin_names [port_names {ring_*}]

    # North edge, core clock, reset and test above the datapath
    set_io_pin_constraint -region top:[$core_from getValue]-[$core_to getValue] \
        -pin_names [port_names {clk rst_n test_mode scan_en scan_in* scan_out*}]

    place_pins -hor_layers M4 -ver_layers M5
}
