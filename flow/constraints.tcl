# ==============================================================================
# constraints.tcl : read the mode's SDC, refuse names that match nothing
# ==============================================================================

utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]

set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $sdc_log]
if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing in $::env(SDC)"
}
