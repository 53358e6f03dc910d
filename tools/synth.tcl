# ==============================================================================
# synth.tcl : flat gatesyn synthesis at the slow corner
# ==============================================================================
# Run as: gatesyn tools/synth.tcl RESULT_DIR SDC RTL_FILE...
# PLATFORM_DIR and THREADS come from the environment (tools/tools.mk).

lassign $argv result sdc
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# RVT comes first because the first library sets the units (ps, fF).
# The macro views are in ns and pF, so they go last.
foreach vt {RVT LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}
read_liberty $libs/fakeram7_256x32.lib
read_liberty $libs/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_256x32.lef
read_lef -library $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Flops map only to DFFHQNx*, whose scan twins SDFHx* replace them after
# the floorplan. The platform's thin *xp* cells stay barred against congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the source keeps its own cell and its own polarity, so
# that register-by-register checks against the source pair them one to one.
# An ECO also keeps every register of the frozen layout, listed one a line in
# KEEP_REGISTERS, where the proof of an unneeded bit would otherwise drop it.
if {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS) ne ""} {
    set_register_policy -also $::env(KEEP_REGISTERS) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top feldspar_fti {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated through their wrapper and stay, even where an
# enable turns out constant.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# A later change of the text can be built like this run, operator by
# operator, so that only what changed comes out different.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $result/stages {*}$like

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $result/synth.v
report_results > $result/synth_results.txt
report_cell_usage -flat > $result/synth_cells.txt
report_checks -path_count 20 > $result/synth_paths.txt
report_choices > $result/synth_choices.txt

# Vt shares by cell count and area, macros and tie cells left out
set count [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[string match TIE* $master]} continue
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
}
set cells 0
set total 0.0
foreach vt {R L SL} {
    incr cells [dict get $count $vt]
    set total [expr {$total + [dict get $area $vt]}]
}
set report [open $result/synth_vt.txt w]
puts $report [format "%-6s %8s %7s %10s %7s" vt cells share area_um2 share]
foreach {vt name} {SL SLVT L LVT R RVT} {
    puts $report [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $name [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] \
        [expr {100.0 * [dict get $area $vt] / $total}]]
}
puts $report [format "%-6s %8d %7s %10.1f" total $cells "" $total]
close $report
