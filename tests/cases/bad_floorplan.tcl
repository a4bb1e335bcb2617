# Bad floorplan for the floorplan check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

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

write_def $::env(BAD_DEF)
