# Macro placement

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/floorplan.odb
source flow/checks.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 0.27

# Find macros by master
# The bank index is the number in the instance name, whatever separator synthesis used.
set context_banks {}
set state_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_bank\\?\[(\d+)} $name -> bank]} { error "macros: no bank index in $name" }
        dict set context_banks $bank $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {g_queue\\?\[(\d+)} $name -> queue]} { error "macros: no queue index in $name" }
        dict set state_banks $queue $inst
    }
}
set queue_count [dict size $state_banks]
puts "macros: [dict size $context_banks] context banks, $queue_count state banks"
if {[dict size $context_banks] != 8 || $queue_count % 2 != 0 || $queue_count < 8} {
    error "macros: expected 8 context banks and an even number of state banks"
}

# Place one macro
# x is kept to the manufacturing grid only, so that pairs can abut. y is on the row grid.
proc place_bank {inst x y orientation} {
    set x [expr {round($x * 1000) / 1000.0}]
    set y [expr {round($y / $::row_height) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# Place context banks
# Four facing pairs along the north edge, the left bank mirrored so that both face the channel with their pins.
# The row starts east of the ingress strip and stops short of the east edge, which holds the output ports.
set ingress_strip 30.0
set east_column 15.0
set context_channel 11.0
set context_master [[dict get $context_banks 0] getMaster]
set context_width [expr {double([$context_master getWidth]) / $dbu}]
set context_height [expr {double([$context_master getHeight]) / $dbu}]
set pair_width [expr {2 * $context_width + $context_channel}]
set row_left [expr {$core_left + $ingress_strip}]
set row_right [expr {$core_right - $east_column}]
set pair_gap [expr {($row_right - $row_left - 4 * $pair_width) / 3}]
if {$pair_gap < 0} { error "macros: the context bank row does not fit" }
set y [expr {floor(($core_top - $context_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
    place_bank [dict get $context_banks [expr {2 * $pair}]] $x $y MY
    place_bank [dict get $context_banks [expr {2 * $pair + 1}]] [expr {$x + $context_width + $context_channel}] $y R0
}

# Place state banks
# Facing pairs along the south edge. Compute queues run from the west, with a gap at the centre for the core clock
# pins, and the graphics queues 0 and 1 take the east end, next to the graphics port. Each bank has over 200 pins
# on its channel edge, so a channel carries over 400 wires north. At 8 um the router left over a thousand
# violations at the pins, and 14 um keeps the vertical tracks there about half used.
set state_width [expr {double([[[dict get $state_banks 0] getMaster] getWidth]) / $dbu}]

# Keep the pin column between M5 tracks
# The state bank's pins are 24 nm wide at its edge. Where an M5 track ran through them, the router climbed
# straight off every pin to M5, and the stubs of neighbouring pins and the supply bars left hundreds of
# violations. A bank is moved by at most half a track so that its pins lie midway between two M5 tracks.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_first [expr {double([lindex $m5_tracks 0]) / $dbu}]
set m5_pitch [expr {double([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / $dbu}]
proc off_track {x orientation} {
    set pin [expr {$orientation eq "MY" ? $x + $::state_width - 0.012 : $x + 0.012}]
    set steps [expr {round(($pin - $::m5_first - $::m5_pitch / 2) / $::m5_pitch)}]
    set middle [expr {$::m5_first + $::m5_pitch / 2 + $steps * $::m5_pitch}]
    return [expr {$x + $middle - $pin}]
}
set state_channel 14.0
set centre_gap 10.0
set pair_count [expr {$queue_count / 2}]
set order {}
for {set queue 2} {$queue < $queue_count} {incr queue} { lappend order $queue }
lappend order 0 1
set state_pair_width [expr {2 * $state_width + $state_channel}]

# Start the row at the west edge when the ingress strip leaves no room
# Above eight queues the pairs no longer fit east of the ingress strip with full channels, so the row starts at the
# core's west edge, under the ingress logic. A channel is never narrowed below the width that has routed clean.
set state_left $row_left
set slot [expr {($row_right - $state_left - $centre_gap) / $pair_count}]
if {$slot < $state_pair_width} {
    set state_left $core_left
    set slot [expr {($row_right - $state_left - $centre_gap) / $pair_count}]
    puts [format "macros: state bank row starts at the west edge, %.3f um per pair" $slot]
}
if {$slot < $state_pair_width} {
    error [format "macros: %d state bank pairs need %.3f um each with %.1f um channels, and the row leaves %.3f um" \
        $pair_count $state_pair_width $state_channel $slot]
}
set centre_pair [expr {$pair_count / 2}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [expr {$state_left + $pair * $slot + ($slot - $state_pair_width) / 2}]
    if {$pair >= $centre_pair} { set x [expr {$x + $centre_gap}] }
    place_bank [dict get $state_banks [lindex $order [expr {2 * $pair}]]] [off_track $x MY] $core_bottom MY
    place_bank [dict get $state_banks [lindex $order [expr {2 * $pair + 1}]]] \
        [off_track [expr {$x + $state_width + $state_channel}] R0] $core_bottom R0
}
set centre [expr {$state_left + $centre_pair * $slot + $centre_gap / 2}]
puts [format "macros: centre gap at x = %.3f" $centre]

check_macros

write_db $::env(OUT_DIR)/macros.odb
