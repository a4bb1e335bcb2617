# Late clock branch for the clock tree report

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Delay one register's clock
# Six buffers in front of one flop's clock pin put it far behind the rest of the tree.
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
}
if {$flop eq ""} { error "bad_clock_tree: no scan flop" }
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set box [$flop getBBox]
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "late_clock_buffer_$index"]
    set output [odb::dbNet_create $block "late_clock_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
}
$clock_pin connect $net
puts "bad_clock_tree: six buffers put before [$flop getName]/CLK"

write_db $::env(BAD_ODB)
