# Rule 7 faults for the rule 7 report

read_db $::env(ODB_FILE)
source flow/clock_rules.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the rule off one trunk net
lassign [clock_nets] trunk leaf
set net [lindex $trunk 0]
$net setNonDefaultRule NULL
puts "bad_rule7: [$net getName] has no double spacing"

# Draw a supply wire on a reserved M6 track
set layer [$tech findLayer M6]
set track [lindex [[$block findTrackGrid $layer] getGridY] 40]
set half [expr {[$layer getWidth] / 2}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire $layer 10000 [expr {$track - $half}] 20000 [expr {$track + $half}] STRIPE
puts "bad_rule7: VSS wire on the reserved M6 track at $track"

# Push one scan flop against its east neighbour
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set neighbour ""
    foreach other [$block getInsts] {
        if {[string match FILLER* [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
        if {$neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin]} { set neighbour $other }
    }
    if {$neighbour eq ""} continue
    $inst setLocation [expr {[[$neighbour getBBox] xMin] - [$box dx]}] [$box yMin]
    puts "bad_rule7: [$inst getName] moved against [$neighbour getName]"
    break
}

write_db $::env(BAD_ODB)
