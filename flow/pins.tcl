# Pin placement

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/macros.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Find the south row
# The state banks stand on the south edge. Pins go only where no bank stands: west of the row, in its centre gap
# and east of it. The centre gap is the widest gap between two pairs, since a pair's own channel may be wider.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$inst getOrient]]
    }
}
set spans [lsort -real -index 0 $spans]
set row_left [lindex $spans 0 0]
set row_right [lindex $spans end 1]
set widest 0.0
for {set index 1} {$index < [llength $spans]} {incr index} {
    if {[lindex $spans [expr {$index - 1}] 2] ne "R0"} continue
    set gap_left [lindex $spans [expr {$index - 1}] 1]
    set gap_right [lindex $spans $index 0]
    if {$gap_right - $gap_left > $widest} {
        set widest [expr {$gap_right - $gap_left}]
        set centre_left $gap_left
        set centre_right $gap_right
    }
}
puts [format "pins: south row %.3f to %.3f, centre gap %.3f to %.3f" $row_left $row_right $centre_left $centre_right]

proc port_names {patterns} {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

# Place west pins
set_io_pin_constraint -region left:* -pin_names [port_names {cmd_* doorbell_* fabric_clk fabric_rst_n}]

# Place east pins
# The graphics port takes the lower half, next to the graphics queues, and the compute port the upper half.
set half [expr {$die_height / 2}]
set_io_pin_constraint -region right:0-$half -pin_names [port_names {gfx_*}]
set_io_pin_constraint -region right:$half-$die_height -pin_names [port_names {cmp_*}]

# Place south pins
set_io_pin_constraint -region bottom:[expr {$centre_left + 1}]-[expr {$centre_right - 1}] \
    -pin_names [port_names {core_clk core_rst_n}]
set_io_pin_constraint -region bottom:[expr {$row_right + 1}]-[expr {$die_width - 2}] -pin_names [port_names {retire_*}]

# Place scan pins
# They go west of the row where it leaves room, else into the centre gap beside the clock pins.
if {$row_left - 3 >= 5.0} {
    set_io_pin_constraint -region bottom:2-[expr {$row_left - 1}] -pin_names [port_names {scan_*}]
} else {
    set_io_pin_constraint -region bottom:[expr {$centre_left + 0.5}]-[expr {$centre_right - 0.5}] -pin_names [port_names {scan_*}]
    puts "pins: scan pins in the centre gap"
}

place_pins -hor_layers M4 -ver_layers M5

write_db $::env(OUT_DIR)/pins.odb
