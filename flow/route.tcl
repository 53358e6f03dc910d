# ==============================================================================
# route.tcl : detailed routing, antennas, fill and the routed database
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every row gap is filled, down to the half-site filler, as the layout rules
# expect. Fill takes the threshold implant of its neighbours, so each flavour
# has its own set.
set fillers {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/route_placement.rpt

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------
# Saved ahead of extraction, which drops the router's patches.
save_stage route
drt::check_drc -output_file $stage_dir/route_check_drc.rpt
set drc_count [llength [[[ord::get_db_block] findMarkerCategory DRC] getAllMarkers]]

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_wires route
report_stage route [list drc $drc_count antennas $antenna_count]
