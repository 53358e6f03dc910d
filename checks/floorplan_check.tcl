# ==============================================================================
# floorplan_check.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================
# Reads INPUT, a placed database with stitched chains. SYNC_FIRST, a regular
# expression, names the first stage of every synchronizer. OUTLINE_FILE and
# the CHECK_* variables replace release 1.0's outline and limits.

proc setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set outline_file      [setting OUTLINE_FILE [file join [file dirname [info script]] .. flow outline.tcl]]
set utilization_range [setting CHECK_UTILIZATION {50.0 60.0}]
set aspect_range      [setting CHECK_ASPECT {1.7 2.3}]
set min_core_height   88.0
set min_core_width    [setting CHECK_MIN_CORE_WIDTH 0]
set min_channel       [setting CHECK_MIN_CHANNEL 15.0]
set orientations      [setting CHECK_ORIENTATIONS {}]
set min_keepout       1.0
set stack_step        2.16
set chain_count       9
set ring_chain        8

set macro_counts {fakeram7_256x32 4 fakeram_256x128 2}
set pin_edges {
    {desc_*}     west
    {seg_*}      west
    {out_*}      east
    {clk}        north
    {ring_clk}   north
    {rst_n}      north
    {ring_rst_n} north
    {ring_*}     north
    {test_mode}  north
    {scan_*}     north
}

set failures 0
proc judge {ok item detail} {
    puts [format "%-4s  %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
proc bad_setting {message} {
    puts "floorplan_check: FAIL: $message"
    exit 1
}

foreach {name value count} [list CHECK_UTILIZATION $utilization_range 2 CHECK_ASPECT $aspect_range 2 \
        CHECK_MIN_CHANNEL $min_channel 1 CHECK_MIN_CORE_WIDTH $min_core_width 1] {
    if {[catch {llength $value} length] || $length != $count} {
        bad_setting "$name '$value' is not $count number(s)"
    }
    foreach number $value {
        if {![string is double -strict $number]} {
            bad_setting "$name '$value' is not $count number(s)"
        }
    }
    if {$count == 2 && [lindex $value 0] > [lindex $value 1]} {
        bad_setting "$name '$value' is not a range"
    }
}
if {[catch {llength $orientations}]} {
    bad_setting "CHECK_ORIENTATIONS '$orientations' is not a list"
}
foreach orientation $orientations {
    if {$orientation ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
        bad_setting "CHECK_ORIENTATIONS has an unknown orientation '$orientation'"
    }
}
if {![file isfile $outline_file]} {
    bad_setting "no outline file $outline_file"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {![info exists ::env(INPUT)] || ![file exists $::env(INPUT)]} {
    puts "floorplan_check: FAIL: no database in INPUT"
    exit 1
}
if {[catch {read_db $::env(INPUT)} message]} {
    puts "floorplan_check: FAIL: can't read $::env(INPUT): $message"
    exit 1
}
set sync_first {(^|[/.])meta($|[^A-Za-z0-9])}
if {[info exists ::env(SYNC_FIRST)]} {
    set sync_first $::env(SYNC_FIRST)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macros {}
set cells  {}
set physical_only {^(TAPCELL|FILLER|DECAP)}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp $physical_only [$master getName]]} {
        lappend cells $inst
    }
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect      [expr {$core_width / $core_height}]

set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [area_of $inst]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of $inst]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

lassign $utilization_range low high
judge [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), limits %s" $utilization $cell_area $macro_area $utilization_range]
lassign $aspect_range low high
judge [expr {$aspect >= $low && $aspect <= $high}] aspect \
    [format "core %.2f x %.2f um, width/height %.2f, limits %s" $core_width $core_height $aspect $aspect_range]
judge [expr {$core_height >= $min_core_height}] core_height \
    [format "%.2f um, at least %.0f" $core_height $min_core_height]
if {$min_core_width > 0} {
    judge [expr {$core_width >= $min_core_width - 0.0005}] core_width \
        [format "%.3f um, at least %.3f" $core_width $min_core_width]
}

# Frozen outline and macro origins
if {[catch {source $outline_file} message]} {
    bad_setting "can't read the outline $outline_file: $message"
}
foreach name {outline_margin outline_core_width outline_core_height outline_die_width
              outline_die_height outline_macros outline_ring_pins outline_core_pins} {
    if {![info exists $name]} {
        bad_setting "$outline_file sets no $name"
    }
}

proc near {a b} {
    expr {abs($a - $b) < 0.0005}
}

set frozen_core [list $outline_margin $outline_margin \
    [expr {$outline_margin + $outline_core_width}] [expr {$outline_margin + $outline_core_height}]]
set placed_core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set placed_die  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_ok 1
foreach placed $placed_core frozen $frozen_core {
    set core_ok [expr {$core_ok && [near $placed $frozen]}]
}
proc microns_text {values} {
    join [lmap value $values {format %.3f $value}] " "
}
judge $core_ok frozen_core "placed [microns_text $placed_core], frozen [microns_text $frozen_core] um"
set die_ok 1
foreach placed $placed_die frozen [list 0 0 $outline_die_width $outline_die_height] {
    set die_ok [expr {$die_ok && [near $placed $frozen]}]
}
judge $die_ok frozen_die \
    "placed [microns_text $placed_die], frozen [microns_text [list 0 0 $outline_die_width $outline_die_height]] um"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
foreach {macro x y orientation} $outline_macros {
    set found {}
    foreach inst $macros {
        if {[string match *$macro.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        judge 0 frozen_macro "$macro matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set placed_x [microns [$box xMin]]
    set placed_y [microns [$box yMin]]
    judge [expr {[near $placed_x $x] && [near $placed_y $y] && [$inst getOrient] eq $orientation}] frozen_macro \
        [format "%s at %.3f %.3f %s, frozen %.3f %.3f %s" $macro $placed_x $placed_y [$inst getOrient] $x $y $orientation]
}

dict for {name count} $macro_counts {
    set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $name]]
    judge [expr {$found == $count}] macro_count "$found of $name, expected $count"
}
judge [expr {[llength $macros] == 6}] macro_total "[llength $macros] macros"

# The lo halves are mirrored to face their hi partners. A derivative may
# allow other orientations, and the facing items below then judge the pairs.
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orientations ne ""} {
        judge [expr {$orient in $orientations}] orientation "$name $orient, allowed $orientations"
    } elseif {[regexp {u_(bank[01]|coef)_lo} $name]} {
        judge [expr {$orient eq "MY"}] orientation "$name $orient, expected MY"
    } elseif {[regexp {u_(bank[01]|coef)_hi} $name]} {
        judge [expr {$orient eq "R0"}] orientation "$name $orient, expected R0"
    } else {
        judge 0 orientation "$name is neither a lo nor a hi macro"
    }
}

# Each macro stands on the south core edge, or on top of one that does
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc overlap {low1 high1 low2 high2} {
    expr {min($high1, $high2) - max($low1, $low2) > 0}
}

set south [microns [$core yMin]]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set base "[format %.3f [expr {$y0 - $south}]] um above the core edge"
    set ok [expr {abs($y0 - $south) < 0.001}]
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other ne $inst && [overlap $x0 $x1 $ox0 $ox1] && abs($oy0 - $south) < 0.001
                && $y0 >= $oy1 && $y0 - $oy1 <= $stack_step + 0.001} {
            set ok 1
            set base "[format %.3f [expr {$y0 - $oy1}]] um above [$other getName]"
        }
    }
    judge $ok south_edge "[$inst getName] $base"
}

# Keep-outs: a halo, or rows that stop short of the macro. Cells are not
# judged, because a global placement may still overlap the keep-out before
# legalization moves them onto rows.
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep [list [expr {$x0 - $min_keepout}] [expr {$y0 - $min_keepout}] \
                   [expr {$x1 + $min_keepout}] [expr {$y1 + $min_keepout}]]
    lassign $keep k0 l0 k1 l1
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
        foreach side {xMin yMin xMax yMax} {
            if {[microns [$halo $side]] < $min_keepout} {
                set halo_ok 0
            }
        }
    }
    set rows_inside 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[overlap $k0 $k1 [microns [$box xMin]] [microns [$box xMax]]]
                && [overlap $l0 $l1 [microns [$box yMin]] [microns [$box yMax]]]} {
            incr rows_inside
        }
    }
    judge [expr {$halo_ok || $rows_inside == 0}] keepout \
        "[$inst getName]: halo [expr {$halo_ok ? "yes" : "no"}], rows within $min_keepout um $rows_inside"
}

# Channels between a macro's pin edge and the next macro it faces
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < ($x0 + $x1) / 2.0} {
            incr west
        } else {
            incr east
        }
    }
    expr {$west > $east ? "west" : "east"}
}

set faces [dict create]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set gap ""
    set facing ""
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {![overlap $y0 $y1 $oy0 $oy1]} continue
        set distance [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
            set gap $distance
            set facing [$other getName]
        }
    }
    dict set faces [$inst getName] $facing
    if {$facing eq ""} {
        judge 1 channel "[$inst getName] pins $side face no macro"
    } else {
        judge [expr {$gap >= $min_channel}] channel \
            [format "%s pins %s, %.2f um to %s, at least %.0f" [$inst getName] $side $gap $facing $min_channel]
    }
}

# Pairs under free orientations
if {$orientations ne ""} {
    foreach inst $macros {
        set name [$inst getName]
        if {![regexp {^(.*u_(?:bank[01]|coef))_(lo|hi)(.*)$} $name -> stem half rest]} {
            judge 0 facing "$name is neither a lo nor a hi macro"
            continue
        }
        set partner ${stem}_[expr {$half eq "lo" ? "hi" : "lo"}]$rest
        set faced [dict get $faces $name]
        set detail "$name faces [expr {$faced eq "" ? "no macro" : $faced}]"
        if {$faced ne $partner} {
            append detail ", not its partner $partner"
        }
        judge [expr {$faced eq $partner}] facing $detail
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc edge_of {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set die [[ord::get_db_block] getDieArea]
        if {[$box xMin] <= [$die xMin]} { lappend edges west }
        if {[$box xMax] >= [$die xMax]} { lappend edges east }
        if {[$box yMax] >= [$die yMax]} { lappend edges north }
        if {[$box yMin] <= [$die yMin]} { lappend edges south }
    }
    lsort -unique $edges
}

set pins_checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set edges [edge_of $bterm]
    if {$wanted eq "" || $edges ne $wanted} {
        judge 0 pin_edge "$name on '$edges', expected '$wanted'"
    }
    incr pins_checked
}
judge [expr {$pins_checked > 0}] pin_edges "$pins_checked signal pins checked"

# North pins within their frozen stretches
set north_groups [list ring $outline_ring_pins {ring_*} \
    core $outline_core_pins {clk rst_n test_mode scan_*}]
foreach {group stretch patterns} $north_groups {
    lassign $stretch from to
    set count 0
    set outside {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        incr count
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[microns [$box xMin]] < $from - 0.0005 || [microns [$box xMax]] > $to + 0.0005} {
                lappend outside $name
            }
        }
    }
    judge [expr {$count > 0 && [llength $outside] == 0}] pin_stretch \
        "$group pins: $count within $from to $to um[expr {[llength $outside] ? ", outside: [lrange $outside 0 4]" : ""}]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are traced backwards from each scan_out pin through buffers and
# inverters to scan_in, and clocks from each flop through the tree and its
# clock gates to a clock pin.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return [list none ""]
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set repeater {^(BUF|INV|HB[0-9]|CKINV)}

proc clock_of {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind eq "none"} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp $::repeater $master]} {
            set iterm [single_input $inst]
        } else {
            return "driven by $master"
        }
    }
    return "too deep"
}

set scan_flops {}
set other_registers 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr other_registers
    }
}
judge [expr {$other_registers == 0}] full_scan \
    "[llength $scan_flops] scan flops, $other_registers other registers"

set first_stages [lsearch -all -inline -regexp [lmap flop $scan_flops {$flop getName}] $sync_first]
judge [expr {[llength $first_stages] >= 2}] synchronizers \
    "[llength $first_stages] first stages match $sync_first"

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        judge 0 chain "scan_out\[$chain\] missing or open"
        lappend lengths 0
        continue
    }
    set net [$out getNet]
    set flops {}
    set broken ""
    set last ""
    while {1} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                set broken "starts at [$driver getName]"
            }
            break
        }
        if {$kind eq "none"} {
            set broken "net [$net getName] undriven"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [$driver getMTerm] ne "NULL"
                && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $on_chain [$inst getName]]} {
                set broken "[$inst getName] already on chain [dict get $on_chain [$inst getName]]"
                break
            }
            dict set on_chain [$inst getName] $chain
            if {$last eq ""} {
                set last $inst
            }
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp $repeater $master]} {
            set net [[single_input $inst] getNet]
        } else {
            set broken "net [$net getName] driven by $master"
            break
        }
        if {$net eq "NULL"} {
            set broken "open scan input"
            break
        }
    }
    lappend lengths [llength $flops]

    set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set strays 0
    foreach flop $flops {
        if {[clock_of $flop] ne $wanted} {
            incr strays
        }
    }
    set ends_on_sync [expr {$last ne "" && [regexp $sync_first [$last getName]]}]
    judge [expr {$broken eq "" && [llength $flops] > 0 && $strays == 0 && !$ends_on_sync}] chain \
        "$chain: [llength $flops] flops, $strays not on $wanted[expr {$ends_on_sync ? ", ends on synchronizer [$last getName]" : ""}][expr {$broken ne "" ? ", broken: $broken" : ""}]"
}

set core_lengths [lrange $lengths 0 [expr {$ring_chain - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge [expr {$spread <= 1}] chain_balance "chains 0 to [expr {$ring_chain - 1}] differ by $spread flops"
judge [expr {[dict size $on_chain] == [llength $scan_flops]}] chain_cover \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on the chains"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_signal [$tech findLayer M7]
set lowest  [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set names {}
foreach level [list $lowest $highest] {
    set layer [$tech findRoutingLayer $level]
    lappend names [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
judge [expr {$lowest >= 1 && $highest >= $lowest && $highest <= [$top_signal getRoutingLevel]}] \
    routing_layers "signals [join $names -], within M1-M7"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "floorplan_check: FAIL ($failures items)"
    exit 1
}
puts "floorplan_check: PASS"
exit 0
