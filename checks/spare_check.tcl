# ==============================================================================
# spare_check.tcl
# Spare groups of a final layout
# ==============================================================================
# Reads INPUT (final database), GROUP_TABLE (the spare stage's table of group
# centres) and, after a metal-only change, USED_SPARES, a file that names one
# spare instance a line that the change has taken.

set reach  20.0
set radius 3.0

set group_cells {
    inv   INVx1     2
    nand2 NAND2xp5  3
    nor2  NOR2xp33  3
    and2  AND2x2    1
    or2   OR2x2     1
    nand3 NAND3xp33 1
    nor3  NOR3xp33  1
    aoi21 AOI21xp5  1
    oai21 OAI21xp5  1
    aoi22 AOI22xp5  1
    xor2  XOR2xp5   1
    buf   BUFx2     1
    tielo TIELOx1   1
}

set failures 0
proc judge {ok item detail} {
    puts [format "%-4s  %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc stop {message} {
    puts "spare_check: FAIL: $message"
    exit 1
}

# A few names of the offenders, for the report line
proc first_names {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    join $shown ", "
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {INPUT GROUP_TABLE} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "$name is unset or names no file"
    }
}
if {[catch {read_db $::env(INPUT)} message]} {
    stop "can't read $::env(INPUT): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set groups {}
set handle [open $::env(GROUP_TABLE)]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(grid|control)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> name kind region x y]} {
        stop "line $number of $::env(GROUP_TABLE) is not 'group kind region x y': $line"
    }
    if {[dict exists $groups $name]} {
        stop "group $name stands twice in $::env(GROUP_TABLE)"
    }
    dict set groups $name [list $x $y]
}
close $handle
if {![dict size $groups]} {
    stop "$::env(GROUP_TABLE) holds no group"
}

set used {}
if {[info exists ::env(USED_SPARES)] && [string trim $::env(USED_SPARES)] ne ""} {
    if {![file isfile $::env(USED_SPARES)]} {
        stop "USED_SPARES names no file: $::env(USED_SPARES)"
    }
    set handle [open $::env(USED_SPARES)]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(spare_\S+)\s*$} $line -> name]} {
            stop "line $number of $::env(USED_SPARES) names no spare instance: $line"
        }
        dict set used $name 1
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Groups complete and placed
# ------------------------------------------------------------------------------
set kinds [join [lmap {kind cell count} $group_cells {set kind}] |]
set cell_of {}
foreach {kind cell count} $group_cells {
    dict set cell_of $kind $cell
}
set found {}
set unnamed {}
set strangers {}
set wrong_cell {}
set far {}
set loose {}
set largest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp "^spare_(.+)_($kinds)_(\[0-9\]+)\$" $name -> group kind n]} {
        lappend unnamed $name
        continue
    }
    if {![dict exists $groups $group]} {
        lappend strangers $name
        continue
    }
    dict lappend found $group [list $kind $n $inst]

    set cell [dict get $cell_of $kind]
    if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} {
        lappend wrong_cell "$name ([[$inst getMaster] getName])"
    }
    lassign [dict get $groups $group] gx gy
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    set largest [expr {max($largest, $distance)}]
    if {$distance > $radius} {
        lappend far [format "%s %.2f um" $name $distance]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
}

set incomplete {}
dict for {group centre} $groups {
    set items {}
    if {[dict exists $found $group]} {
        set items [dict get $found $group]
    }
    foreach {kind cell count} $group_cells {
        set numbers [lsort -integer [lmap item $items {
            if {[lindex $item 0] ne $kind} continue
            lindex $item 1
        }]]
        set wanted {}
        for {set n 1} {$n <= $count} {incr n} {
            lappend wanted $n
        }
        if {$numbers ne $wanted} {
            lappend incomplete "$group $kind [expr {[llength $numbers] ? [join $numbers ,] : "none"}]"
        }
    }
}

judge [expr {![llength $unnamed] && ![llength $strangers]}] names \
    "[llength $unnamed] spares without a kind and number, [llength $strangers] outside the table[expr {[llength $unnamed] + [llength $strangers] ? ": [first_names [concat $unnamed $strangers]]" : ""}]"
judge [expr {![llength $incomplete]}] groups_complete \
    "[dict size $groups] groups of 18[expr {[llength $incomplete] ? ", short or over: [first_names $incomplete]" : ""}]"
judge [expr {![llength $wrong_cell]}] cells \
    "[llength $wrong_cell] spares of another cell[expr {[llength $wrong_cell] ? ": [first_names $wrong_cell]" : ""}]"
judge [expr {![llength $far]}] distance \
    [format "largest %.2f um from a group centre, at most %.1f um%s" $largest $radius \
        [expr {[llength $far] ? ", over: [first_names $far]" : ""}]]
judge [expr {![llength $loose]}] fixed \
    "[llength $loose] spares not fixed[expr {[llength $loose] ? ": [first_names $loose]" : ""}]"

# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------
# Each input of an unused spare is on its group's tie net and each output is
# open. A used spare drives a load and takes at least one input off the tie
# net, and may keep others on it as constants.
proc other_pins {net} {
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

set missing_used [lmap name [dict keys $used] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]
set tie_faults {}
set open_faults {}
set used_faults {}
set used_count 0
dict for {group items} $found {
    set tie_name spare_${group}_low
    set tie_net [$block findNet $tie_name]
    set tie_cell [$block findInst spare_${group}_tielo_1]
    if {$tie_net eq "NULL"} {
        lappend tie_faults "$tie_name missing"
        continue
    }
    if {$tie_cell eq "NULL" || [[$tie_cell findITerm L] getNet] ne $tie_net} {
        lappend tie_faults "$tie_name not driven by its group's tie cell"
    }
    set members {}
    foreach item $items {
        dict set members [[lindex $item 2] getName] 1
    }
    if {![dict exists $used spare_${group}_tielo_1]} {
        foreach iterm [$tie_net getITerms] {
            if {![dict exists $members [[$iterm getInst] getName]]} {
                lappend tie_faults "$tie_name reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [$tie_net getBTerms]]} {
            lappend tie_faults "$tie_name reaches a port"
        }
    }

    foreach item $items {
        lassign $item kind n inst
        if {$kind eq "tielo"} continue
        set name [$inst getName]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        if {[dict exists $used $name]} {
            incr used_count
            set off_tie 0
            foreach iterm $inputs {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend used_faults "$name/[[$iterm getMTerm] getName] open"
                } elseif {$net ne $tie_net} {
                    incr off_tie
                }
            }
            if {!$off_tie} {
                lappend used_faults "$name has every input tied"
            }
            foreach iterm $outputs {
                if {[other_pins [$iterm getNet]] == 0} {
                    lappend used_faults "$name/[[$iterm getMTerm] getName] drives nothing"
                }
            }
            continue
        }
        foreach iterm $inputs {
            if {[$iterm getNet] ne $tie_net} {
                lappend tie_faults "$name/[[$iterm getMTerm] getName] off $tie_name"
            }
        }
        foreach iterm $outputs {
            if {[other_pins [$iterm getNet]] > 0} {
                lappend open_faults "$name/[[$iterm getMTerm] getName] connected"
            }
        }
    }
}

judge [expr {![llength $tie_faults]}] tied \
    "[llength $tie_faults] faults on the tie nets[expr {[llength $tie_faults] ? ": [first_names $tie_faults]" : ""}]"
judge [expr {![llength $open_faults]}] open_outputs \
    "[llength $open_faults] outputs of unused spares connected[expr {[llength $open_faults] ? ": [first_names $open_faults]" : ""}]"
judge [expr {![llength $used_faults] && ![llength $missing_used]}] used \
    "$used_count spares listed as used[expr {[llength $used_faults] + [llength $missing_used] ? ", faults: [first_names [concat $missing_used $used_faults]]" : ""}]"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
set centres [dict values $groups]
set beyond {}
set worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [centre $inst] x y
    set best 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $reach} {
        lappend beyond [format "%s at (%.2f, %.2f)" [$inst getName] $x $y]
    }
}
judge [expr {![llength $beyond]}] reach \
    [format "largest distance %.2f um to a group centre, at most %.1f um%s" $worst $reach \
        [expr {[llength $beyond] ? ", [llength $beyond] cells beyond: [first_names $beyond]" : ""}]]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "spare_check: FAIL ($failures items)"
    exit 1
}
puts "spare_check: PASS"
exit 0
