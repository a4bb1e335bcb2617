# Bad floorplan for the floorplan check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Move a fixed macro
proc move_macro {inst dx} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus FIRM
}

# Turn one context bank
# Bank 2 is the left bank of its pair and must be MY. R0 turns its pins away from the channel.
set bank [$block findInst {u_context_store.g_bank\[2\].u_context_bank.u_ram}]
if {$bank eq "NULL"} { error "bad_floorplan: no context bank 2" }
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
puts "bad_floorplan: context bank 2 turned to R0"

# Move one output pin to the west edge
set port [$block findBTerm gfx_valid]
if {$port eq "NULL"} { error "bad_floorplan: no port gfx_valid" }
set old [lindex [$port getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 0 80000 200 80024
$pin setPlacementStatus PLACED
puts "bad_floorplan: gfx_valid moved to the west edge"

# Narrow one state bank channel
# Queues 2 and 3 are the westmost pair at every level. Queue 3 moves 2 um towards queue 2.
set left [$block findInst {g_queue\[2\].u_queue.u_state_bank.u_ram}]
set right [$block findInst {g_queue\[3\].u_queue.u_state_bank.u_ram}]
if {$left eq "NULL" || $right eq "NULL"} { error "bad_floorplan: no state bank of queue 2 or 3" }
set step [expr {2 * $dbu * ([[$left getBBox] xMin] < [[$right getBBox] xMin] ? -1 : 1)}]
move_macro $right $step
puts "bad_floorplan: state bank 3 moved 2 um towards state bank 2"

# Lay one context bank over its neighbour
set neighbour [$block findInst {u_context_store.g_bank\[6\].u_context_bank.u_ram}]
set bank [$block findInst {u_context_store.g_bank\[7\].u_context_bank.u_ram}]
if {$neighbour eq "NULL" || $bank eq "NULL"} { error "bad_floorplan: no context bank 6 or 7" }
move_macro $bank [expr {[[$neighbour getBBox] xMax] - $dbu - [[$bank getBBox] xMin]}]
puts "bad_floorplan: context bank 7 moved 1 um over context bank 6"

# Lift one context bank out of the core
set bank [$block findInst {u_context_store.g_bank\[0\].u_context_bank.u_ram}]
if {$bank eq "NULL"} { error "bad_floorplan: no context bank 0" }
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + $dbu}]
$bank setPlacementStatus FIRM
puts "bad_floorplan: context bank 0 lifted 1 um above the core"

# Move core_clk into the channel of queues 2 and 3
set port [$block findBTerm core_clk]
if {$port eq "NULL"} { error "bad_floorplan: no port core_clk" }
set old [lindex [$port getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $height
$pin setPlacementStatus PLACED
puts "bad_floorplan: core_clk moved into the channel of queues 2 and 3"

# Walk chain 0
# Returns the flop whose SI the net reaches, directly or through buffers and inverters.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB\dx|INV|CKINV)} $master_name]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    error "bad_floorplan: no scan input behind [$net getName]"
}
set input [$block findBTerm {scan_in[0]}]
if {$input eq "NULL"} { error "bad_floorplan: no port scan_in\[0\]" }
set first [next_flop [$input getNet]]
set flop $first
for {set position 0} {$position < 50} {incr position} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
}

# Clock the first flop of chain 0 from fabric_clk
set clock_pin [$first findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm fabric_clk] getNet]
puts "bad_floorplan: [$first getName] of chain 0 clocked from fabric_clk"

# Cut chain 0 at position 50
[$flop findITerm SI] disconnect
puts "bad_floorplan: SI of [$flop getName] at position 50 of chain 0 disconnected"

write_def $::env(BAD_DEF)
