# ==============================================================================
# density_check.tcl
# Local density by region of a final layout
# ==============================================================================
# Reads INPUT (final database), OUTLINE_FILE (the outline whose regions it
# lays over the core) and DENSITY_LIMIT in percent. The density is measured
# as the outline was derived: the area of the cells whose centre lies in a
# region, taps, fill and decap aside, over the region's row area.

proc stop {message} {
    puts "density_check: FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {INPUT OUTLINE_FILE} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "$name is unset or names no file"
    }
}
if {![info exists ::env(DENSITY_LIMIT)] || ![string is double -strict $::env(DENSITY_LIMIT)]} {
    stop "DENSITY_LIMIT is not a number"
}
set limit $::env(DENSITY_LIMIT)

if {[catch {source $::env(OUTLINE_FILE)} message]} {
    stop "can't read $::env(OUTLINE_FILE): $message"
}
if {![info exists outline_regions] || [llength $outline_regions] % 3 || ![llength $outline_regions]} {
    stop "$::env(OUTLINE_FILE) sets no list of regions"
}
if {[catch {read_db $::env(INPUT)} message]} {
    stop "can't read $::env(INPUT): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Cells and rows by region
# ------------------------------------------------------------------------------
foreach {region west east} $outline_regions {
    dict set area  $region 0.0
    dict set rows  $region 0.0
    dict set count $region 0
}

set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set found ""
    foreach {region west east} $outline_regions {
        if {$x >= $west && $x < $east} {
            set found $region
            break
        }
    }
    if {$found eq ""} {
        lappend outside [$inst getName]
        continue
    }
    dict set area $found [expr {[dict get $area $found] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr count $found
}
if {[llength $outside]} {
    stop "[llength $outside] cells lie outside every region, the first [lindex $outside 0]"
}

foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {region west east} $outline_regions {
        set overlap [expr {min([microns [$box xMax]], $east) - max([microns [$box xMin]], $west)}]
        if {$overlap > 0} {
            dict set rows $region [expr {[dict get $rows $region] + $overlap * [microns [$box dy]]}]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# A region that holds cells but no rows fails, since its cells stand off the
# rows that the outline gave it.
set failures 0
puts [format "      %-13s %8s %8s %10s %10s %7s %8s" region west east cell_um2 row_um2 cells density]
foreach {region west east} $outline_regions {
    set cells [dict get $area $region]
    set free  [dict get $rows $region]
    if {$free > 0} {
        set density [expr {100.0 * $cells / $free}]
        set ok [expr {$density <= $limit}]
        set shown [format "%7.1f%%" $density]
    } else {
        set ok [expr {[dict get $count $region] == 0}]
        set shown "no rows"
    }
    puts [format "%-4s  %-13s %8.3f %8.3f %10.1f %10.1f %7d %8s" [expr {$ok ? "ok" : "FAIL"}] \
        $region $west $east $cells $free [dict get $count $region] $shown]
    if {!$ok} {
        incr failures
    }
}

if {$failures} {
    puts "density_check: FAIL ($failures regions over [format %.1f $limit]%)"
    exit 1
}
puts "density_check: PASS (every region at most [format %.1f $limit]%)"
exit 0
