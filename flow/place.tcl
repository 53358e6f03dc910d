# ==============================================================================
# place.tcl : design repair, legal placement and placed timing
# ==============================================================================

set result $::env(RESULT)

read_db $::env(INPUT)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each port that switches gets a buffer of its own, placed at its pin, so the
# load seen from outside and the port paths stay the same whatever logic is
# behind the port. The clock ports get the roots of their trees instead.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
set cells_legal 1
source [file dirname [info script]]/checks.tcl

# ------------------------------------------------------------------------------
# Placed timing at the slow corner
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result/electrical.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $result/paths.txt
report_checks -path_delay max -group_path_count 2000 -format end > $result/endpoints.txt
source [file dirname [info script]]/report_units.tcl
source [file dirname [info script]]/report_vt.tcl

write_db  $result/place.odb
write_def $result/place.def
