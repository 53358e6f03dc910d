# ==============================================================================
# views.tcl : Liberty timing view of the block at one corner
# ==============================================================================

source [file dirname [info script]]/backend.tcl

set design feldspar_fti
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# One corner per session
# ------------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output.
# The constraints come without their driving cells, which would otherwise be
# counted into every arc of the model.
read_db $::env(INPUT)
read_corners [list $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

write_timing_model -scene $corner -library_name ${design}_$corner \
    $stage_dir/${design}_$corner.lib
