# ==============================================================================
# pins.tcl : port edges from the data flow
# ==============================================================================
# Needs the region bounds of floorplan.tcl, kept in the block as properties.

set block [ord::get_db_block]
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
