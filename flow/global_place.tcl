# ==============================================================================
# global_place.tcl : timing-driven global placement and scan chains
# ==============================================================================

set result $::env(RESULT)

read_db $::env(INPUT)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# A first pass without timing gives the pins their places on their edges.
# Outside the macros the rows are under half full, so a target density of
# 0.6 keeps the datapath together. A derivative in a smaller outline sets its
# own (PLACE_DENSITY).
set density 0.60
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
}
global_placement -skip_io -density $density
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/pins.tcl

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
global_connect
set cells_legal 0
source [file dirname [info script]]/checks.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
source [file dirname [info script]]/report_vt.tcl

write_db  $result/global_place.odb
write_def $result/global_place.def
write_verilog -remove_cells {TAPCELL*} $result/global_place.v
