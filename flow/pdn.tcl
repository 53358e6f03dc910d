# ==============================================================================
# pdn.tcl : rails, top mesh and macro straps
# ==============================================================================

set result $::env(RESULT)

read_db $::env(INPUT)
source [file dirname [info script]]/libraries.tcl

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
# The rails on M1 and M2 rise in stacked vias straight to the M9 straps, so
# M3 to M7 stay free for signals outside the macros. Each rail meets an M9
# strap of its own net every 9.6 um. Two cuts per via keep the stacks small.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 9.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2

# ------------------------------------------------------------------------------
# M8 mesh
# ------------------------------------------------------------------------------
# An M8 strap right above a rail of the other net would cut that rail off
# from M9, so each strap is 0.36 um wide and centred on a rail of its own
# net. A pitch of 17 row pairs puts both nets on their own rails.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.36 -pitch 9.18 -offset 0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro straps
# ------------------------------------------------------------------------------
# The macros take their supply on M4 stripes. M5 straps cross those stripes,
# and M6 and M7 carry them up to the M8 mesh. V6 cuts need a 78 nm pitch to
# keep their spacing rule.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12  -pitch 1.92  -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 2.496 -offset 0.5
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
