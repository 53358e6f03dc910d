# ==============================================================================
# spare_map.tcl : the change of a metal-only ECO mapped onto spare types
# ==============================================================================
# Run as: gatesyn tools/spare_map.tcl RESULT_DIR PATCH_V PATCH_SDC SPARE_TYPE...
# PLATFORM_DIR comes from the environment (tools/tools.mk).

lassign $argv result patch sdc
set spare_types [lrange $argv 3 end]
set libs $::env(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries: RVT, the spares' flavour
# ------------------------------------------------------------------------------
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz] 0]
}

# ------------------------------------------------------------------------------
# Cells: the spare types only
# ------------------------------------------------------------------------------
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $spare_types} {
        lappend barred $name
    }
}
set_dont_use $barred
set_port_buffer -none

# ------------------------------------------------------------------------------
# Mapping for delay, against a tight virtual clock and the outputs' loads
# ------------------------------------------------------------------------------
read_rtl -top eco2_patch $patch
link_design
read_sdc $sdc
synthesize -goal speed
write_netlist $result/patch_mapped.v
report_cell_usage -flat > $result/patch_cells.txt
