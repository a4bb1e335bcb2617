# Placed instance count

source flow/layout_views.tcl
read_def $::env(DEF_FILE)

# Count instances
set counts [dict create macros 0 taps 0 cells 0 fill 0 unplaced 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { dict incr counts unplaced }
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
    } else {
        dict incr counts cells
    }
}
if {[dict get $counts unplaced]} { error "instance_count: [dict get $counts unplaced] instances are not placed" }
puts [format "instance_count: %d placed instances, %d cells, %d macros, %d taps and endcaps, and %d fill cells not counted" \
    [expr {[dict get $counts cells] + [dict get $counts macros] + [dict get $counts taps]}] \
    [dict get $counts cells] [dict get $counts macros] [dict get $counts taps] [dict get $counts fill]]
