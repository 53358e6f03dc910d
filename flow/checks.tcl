# ==============================================================================
# checks.tcl : endpoints, macros and supply pins
# ==============================================================================
# Each check stops the stage with an error. The stage sets cells_legal.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------
# Unconstrained endpoints, ports without delay, unclocked registers, loops.
# The first flop of each chain is the one exception: its SI pin hangs on
# scan_in, which the functional constraints cut on purpose.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

set faults {}
foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\S+)/SI$} $line -> flop]} {
        set net [[[$block findInst $flop] findITerm SI] getNet]
        # Once placed, the port reaches SI through its port buffer
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] getType] eq "CORE"
                    && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            }
        }
        if {[llength [$net getBTerms]] && [string match {scan_in\[*\]} [[lindex [$net getBTerms] 0] getName]]} {
            continue
        }
    }
    if {![string match "Warning: There are * unconstrained endpoints." $line]} {
        lappend faults $line
    }
}
if {[llength $faults]} {
    error "check_setup is not clean: [lindex $faults 0]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Inside the core, on the rows and sites, upright or mirrored, no overlap.
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set site   [$row getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]

set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step_x || ([$box yMin] - [$core yMin]) % $step_y} {
        lappend faults "$name is off the placement grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] illegal macro placements"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Every supply pin on a net of its own kind, and each net in one piece.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are not connected"
}
# Cells off their rows cannot touch the rails yet, so before detailed
# placement only the grid itself is checked.
if {$cells_legal} {
    check_power_grid -net VDD
    check_power_grid -net VSS
} else {
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
}
