# ==============================================================================
# scan_swap.tcl : flops to their scan twins
# ==============================================================================
# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on scan_en. Both
# keep the inverted output QN and the same D and CLK pins. SI stays open until
# the chains are stitched after global placement.

set result $::env(RESULT)

read_db $::env(INPUT)
source [file dirname [info script]]/libraries.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

# The twin has two more pins, which swapMaster refuses, so each flop is made
# anew under its own name and wired pin by pin.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        puts "Not scannable: [$inst getName] ($master)"
        incr left
    }
}
if {$left} {
    error "$left registers have no scan twin"
}
puts "Scan swap: $swapped flops now scan flops"

write_db  $result/scan.odb
write_def $result/scan.def
