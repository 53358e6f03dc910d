# ==============================================================================
# report_vt.tcl : Vt shares by cell count and area
# ==============================================================================
# Taps, fill and decap are left out, as are the macros.

set count [dict create R 0 L 0 SL 0]
set area  [dict create R 0.0 L 0.0 SL 0.0]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
    dict incr count $vt
    dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cells 0
set total 0.0
foreach vt {R L SL} {
    incr cells [dict get $count $vt]
    set total [expr {$total + [dict get $area $vt]}]
}

set report [open $result/vt.txt w]
puts $report [format "%-6s %8s %7s %10s %7s" vt cells share area_um2 share]
foreach {vt name} {SL SLVT L LVT R RVT} {
    puts $report [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $name [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] \
        [expr {100.0 * [dict get $area $vt] / $total}]]
}
puts $report [format "%-6s %8d %7s %10.1f" total $cells "" $total]
close $report
