# Scan flop swap

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap plain flops for scan flops
# SDFHx1 has QN like DFFHQNx1, so D, CLK and QN move across unchanged and the threshold voltage is kept.
# SE goes to scan_en. SI takes the flop's own QN until the chains are stitched, which holds each flop in shift.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} $master_name -> flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} { [$scan_flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1"

# Put clock gates under scan_en
# Synthesis ties the test enable of every gate that it infers low. Each is moved to scan_en, so that shift mode
# clocks every flop behind it. Tie cells left without loads are removed.
set moved 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} { dict set ties [$net getName] $net }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
}
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]]} { error "scan: $name is driven by [$inst getName]" }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "scan: $moved clock gates moved to scan_en"

# Check no plain flop is left
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$left} { error "scan: $left plain flops left" }

write_db $::env(OUT_DIR)/scan.odb
