# ==============================================================================
# scan_stitch.tcl : nine scan chains stitched by placement
# ==============================================================================
# Sourced once the cells are placed. Chains 0 to 7 share the clk flops to
# within one flop of each other, chain 8 takes every ring_clk flop.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------
set domain [dict create]
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set domain [$inst getName] $clock
        }
    }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan flop $name is clocked by neither clk nor ring_clk"
    }
    if {[dict get $domain $name] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend ring_flops $inst
    }
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose output may
# feed only the second stage. A flop whose data comes, through buffers and
# inverters, from a port or from the other domain can be such a stage, so it
# never ends a chain. Nor does a flop that already drives a port.

proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

proc can_end_chain {inst} {
    global domain
    set out [[$inst findITerm QN] getNet]
    if {$out ne "NULL" && [llength [$out getBTerms]]} {
        return 0
    }
    set source [data_source $inst]
    if {$source eq "port"} {
        return 0
    }
    if {$source ne "none" && [dict exists $domain [$source getName]]} {
        set name [$inst getName]
        return [expr {[dict get $domain [$source getName]] eq [dict get $domain $name]}]
    }
    return 1
}

# ------------------------------------------------------------------------------
# Order by place
# ------------------------------------------------------------------------------
# A chain runs south in the west half of its column and back north in the east
# half, snaking across bands of four rows, so both ends lie near the north
# edge where the scan ports are.

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops southward} {
    global dbu
    set band [expr {int(1.08 * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? $x : -$x}]
        lappend keyed [list [expr {$southward ? -$row : $row}] $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc by_x {flops} {
    lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] {
        lindex $item 1
    }
}

proc column_chain {flops} {
    set flops [by_x $flops]
    set half  [expr {[llength $flops] / 2}]
    concat [snake [lrange $flops 0 $half-1] 1] [snake [lrange $flops $half end] 0]
}

set chains {}
set core_flops [by_x $core_flops]
set count [llength $core_flops]
set first 0
for {set k 0} {$k < 8} {incr k} {
    set size [expr {$count / 8 + ($k < $count % 8)}]
    lappend chains [column_chain [lrange $core_flops $first [expr {$first + $size - 1}]]]
    incr first $size
}
lappend chains [column_chain $ring_flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each stage inverts (SDFH has only QN), so a chain of odd length delivers
# scan_in inverted at scan_out. The list of chains records that parity for the
# shift test.

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set record [open $result/scan_chains.txt w]
puts $record [format "%-6s %-9s %6s %s" chain clock flops scan_out]

for {set k 0} {$k < 9} {incr k} {
    set chain [lindex $chains $k]
    if {![llength $chain]} {
        error "scan chain $k has no flops"
    }

    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {[can_end_chain [lindex $chain $last]]} break
    }
    if {$last < 0} {
        error "scan chain $k has no flop that may end it"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set port [$block findBTerm "scan_in\[$k\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    set clock [expr {$k < 8 ? "clk" : "ring_clk"}]
    set parity [expr {[llength $chain] % 2 ? "inverted" : "true"}]
    puts $record [format "%-6d %-9s %6d %s" $k $clock [llength $chain] $parity]
    dict set stitched $k $chain
}

puts $record ""
dict for {k chain} $stitched {
    set position 0
    foreach inst $chain {
        puts $record "$k [incr position] [$inst getName]"
    }
}
close $record
