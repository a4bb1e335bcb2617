# Late clock branch for the clock tree report

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set clock $::env(CLOCK)

# Find a register of the clock
# Walk the tree from the port, so that the register is on that clock whatever the instance order.
set port [$block findBTerm $clock]
if {$port eq "NULL"} { error "bad_clock_tree: no port $clock" }
set flop ""
set queue [list [$port getNet]]
while {$flop eq "" && [llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set flop $inst
            break
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
}
if {$flop eq ""} { error "bad_clock_tree: no scan flop on $clock" }

# Delay its clock
# Six buffers in front of the flop's clock pin put it far behind the rest of its tree.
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
puts "bad_clock_tree: six buffers put before [$flop getName]/CLK on $clock"

write_db $::env(BAD_ODB)
