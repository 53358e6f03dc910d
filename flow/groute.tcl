# ==============================================================================
# groute.tcl : global routing and repair on routed estimates
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 holds the rails and the cell pins), and M8 and
# M9 are left to the power mesh. Clock nets start at M4 to keep their
# resistance low.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Any overflow stops the stage here, ahead of detailed routing.
global_route \
    -congestion_report_file $stage_dir/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage groute_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $stage_dir/groute_placement.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_stage groute
save_stage groute
