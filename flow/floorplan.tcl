# Floorplan

source flow/layout_views.tcl
source flow/timing_views.tcl
read_verilog $::env(NETLIST)
link_design qarb
source flow/checks.tcl
read_constraints $::env(SDC_FILE)

# Set the level's core
# The core is sized for 62% starting utilization at an aspect ratio of 1.6 and frozen at the level's RTL freeze,
# and it stays so for every later netlist. The utilization check reports the current figure in it.
source flow/outline.tcl
puts "floorplan: level $level, core $core_width x $core_height um"

# Make die and rows
# The margin between core and die carries the pins and is a whole number of rows.
set margin $outline_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Reserve M6 and M7 tracks
# Every fourth track on M6 and M7, counted from the die origin, is blocked over the whole die for the chip's own routing.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    set index 0
    set count 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
        foreach y [$grid getGridY] {
            if {$index % 4 == 0} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
                incr count
            }
            incr index
        }
    } else {
        foreach x [$grid getGridX] {
            if {$index % 4 == 0} {
                odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
                incr count
            }
            incr index
        }
    }
    puts "floorplan: $count reserved tracks blocked on $layer_name"
}

write_db $::env(OUT_DIR)/floorplan.odb
