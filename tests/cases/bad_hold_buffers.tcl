# Hold buffers that the report cannot find or classify

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Rename every hold buffer
# The buffers stay in place under a name that hold repair never gives, so the report finds none.
if {$::env(CASE) eq "renamed"} {
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold(\d+)$} [$inst getName] -> number]} continue
        $inst rename "delay_buffer_$number"
        incr count
    }
    if {!$count} { error "bad_hold_buffers: no hold buffer to rename" }
    puts "bad_hold_buffers: $count hold buffers renamed delay_buffer_N"

# Add a buffer that serves no endpoint
# A hold-named buffer on the first scan flop's output drives a net with no load, so no hold path runs through it.
} elseif {$::env(CASE) eq "unclassified"} {
    set flop ""
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { set flop $inst; break }
    }
    if {$flop eq "" || [[$flop findITerm QN] getNet] eq "NULL"} { error "bad_hold_buffers: no scan flop with a driven QN" }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] hold999999]
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block hold_dangling]
    set box [$flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "bad_hold_buffers: hold999999 added on [$flop getName]/QN with no load"
} else {
    error "bad_hold_buffers: no case $::env(CASE)"
}

write_db $::env(BAD_ODB)
