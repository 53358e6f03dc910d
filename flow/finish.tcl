# ==============================================================================
# finish.tcl : netlist, parasitics, abstract and constraints for hand-off
# ==============================================================================

source [file dirname [info script]]/backend.tcl
load_stage $::env(INPUT) 1

set design feldspar_fti

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps and fill carry no logic and stay out of the netlist.
set physical_only {}
foreach vt {R L SL} {
    foreach size {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_only ${size}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical_only $stage_dir/$design.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every routing layer in use is blocked over the whole block, so the top can
# reach the pins only from outside.
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the corner files hold the same
# values. Each corner still gets its own file, named as the top expects.
extract_wires ${design}_ss
foreach corner {tt ff} {
    file copy -force $stage_dir/${design}_ss.spef $stage_dir/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# One file for each mode, as signed off
foreach mode {func shift} {
    set_mode $mode
    write_sdc $stage_dir/${design}_$mode.sdc
}
set_mode func

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
report_stage finish

# Worst setup path of every unit
set result $stage_dir
source $flow_dir/report_units.tcl
