# ==============================================================================
# shift.sdc : scan shift mode, times in ps, loads in fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The file is sourced again once the clock tree is built. A clock that exists
# with the right period is kept, because a port delay measured against a
# reference pin cannot be moved to a new clock object.
if {![llength [get_clocks -quiet clk]] || [get_property [get_clocks clk] period] != 10000} {
    create_clock -name clk -period 10000 [get_ports clk]
}
if {![llength [get_clocks -quiet ring_clk]] || [get_property [get_clocks ring_clk] period] != 10000} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_masters [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: the resets bypass their synchronizers and the macros are idle.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port has 4 ns in and out against the clock of the logic behind it.
# test_mode and scan_en reach both domains.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set core_in  [get_ports {rst_n desc_valid desc_data[*] seg_valid seg_data[*]
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {desc_ready seg_ready out_*
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_in  [get_ports {ring_rst_n ring_in_* scan_in[8]}]
set ring_out [get_ports {ring_out_* scan_out[8]}]
set test_in  [get_ports {test_mode scan_en}]

set_input_delay  {*}$core_edge -max 4000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out
set_input_delay  {*}$ring_edge -max 4000 $ring_in
set_input_delay  {*}$ring_edge -min 0    $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0    $ring_out
set_input_delay  {*}$core_edge -max 4000 $test_in
set_input_delay  {*}$core_edge -min 0    $test_in
set_input_delay  {*}$ring_edge -max 4000 $test_in -add_delay
set_input_delay  {*}$ring_edge -min 0    $test_in -add_delay

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# No chain crosses between the clocks. Functional crossings that stay live in
# this mode keep the bound of the functional mode against a 10 ns clock.

# Core to ring: no chain crosses, so the path settles within a ring period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: the tester runs the clocks apart, so a hold check has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: no chain crosses, so the path settles within a core period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: the tester runs the clocks apart, so a hold check has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
