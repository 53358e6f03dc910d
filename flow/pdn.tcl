# ==============================================================================
# pdn.tcl : rails, M8 and M9 mesh under the bumps, macro straps
# ==============================================================================

set result $::env(RESULT)

read_db $::env(INPUT)
source [file dirname [info script]]/libraries.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and M9 straps
# ------------------------------------------------------------------------------
# The ASIC's bumps stand on a 40 um grid for each net, VDD from (20, 20) um of
# the die corner and VSS half a pitch further in both directions. Straps at a
# seventh of that pitch, VDD first, put three straps of each net wholly under
# each of its own 16 um bumps, the middle one right under the bump centre.
set bump_pitch 40.0
set vdd_bump_x 20.0
set m9_pitch   [expr {$bump_pitch / 7}]
set core_x     [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set m9_offset  [expr {fmod($vdd_bump_x - $core_x, $m9_pitch)}]

# The rails rise in stacked vias straight to M9, so M3 to M7 stay free for
# signals outside the macros. Cuts at a 78 nm pitch keep the V6 and V7
# spacing, and the tool widens that to the V8 rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2 -cut_pitch 0.078

# ------------------------------------------------------------------------------
# M8 mesh
# ------------------------------------------------------------------------------
# M8 carries the current across between the bump columns. One line runs
# midway between each pair of rails, nets alternating, so no line sits over
# a rail's via stack and every bump has lines of its own net under it. At
# 0.13 um each line keeps the spacing to the stacks on both sides.
set row_height 0.27
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width 0.13 -pitch [expr {2 * $row_height}] \
    -offset [expr {$row_height / 2}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------
# The macros take their supply on M4 stripes. M5 straps cross those stripes,
# and M6 and M7 carry them up to the M8 mesh. The M6 straps stand 5 um apart
# to leave M6 tracks for the signals that cross the record banks. V6 cuts need
# a 78 nm pitch to keep their spacing rule.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12  -pitch 1.92  -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 4.992 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 4.0   -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $result/pdn.odb
write_def $result/pdn.def
