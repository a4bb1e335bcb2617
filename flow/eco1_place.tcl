# Status merge ECO, placement

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/edited.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Keep the fill for later
# The fill is taken out so that the new cells find room, and the final step puts back every filler that no new cell
# covers, under its own name.
set fill [open $::env(OUT_DIR)/fill.txt w]
set fillers 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    puts $fill "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
    incr fillers
}
close $fill
remove_fillers
puts "eco1_place: $fillers fillers listed and taken out"

# Lock the start cells
set new_cells {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_merge_* [$inst getName]]} {
        lappend new_cells $inst
        continue
    }
    lappend start_cells [list $inst [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
}
puts "eco1_place: [llength $start_cells] start cells locked, [llength $new_cells] new cells to place"

# Seed each new cell at its neighbours
# A new cell starts at the mean of the placed pins on its nets. New cells that feed one another are seeded in
# rounds, each round using the cells that the last one placed.
proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set seeded {}
for {set round 0} {$round < 4 && [llength $seeded] < [llength $new_cells]} {incr round} {
    foreach inst $new_cells {
        if {$inst in $seeded} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[string match eco1_merge_* [$neighbour getName]] && $neighbour ni $seeded} continue
                lassign [pin_center $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set target([$inst getName]) [list $x $y]
        lappend seeded $inst
    }
}
if {[llength $seeded] < [llength $new_cells]} { error "eco1_place: only [llength $seeded] of [llength $new_cells] new cells seeded" }

# Legalize the new cells
# Only the new cells are free to move. Rule 7b's padding applies to the new cells as to every other.
source flow/padding.tcl
detailed_placement
check_placement -verbose

# Report how far each new cell landed from its seed
set worst 0.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $new_cells {
    lassign $target([$inst getName]) x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($units)}]
    if {$distance > $worst} { set worst $distance }
    puts [format "eco1_place: %s %s at (%.3f, %.3f), %.2f um from its seed" [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / double($units)}] [expr {$placed_y / double($units)}] $distance]
}
puts [format "eco1_place: farthest new cell %.2f um from its seed" $worst]

# Check and release the start cells
# Every start cell must keep its place and master. Their placement status goes back to what it was.
set moved 0
foreach entry $start_cells {
    lassign $entry inst status location master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        puts "eco1_place: start cell [$inst getName] moved or changed"
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} { error "eco1_place: $moved start cells moved" }
puts "eco1_place: no start cell moved"

# Write the placed database
write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
puts "eco1_place: wrote $::env(OUT_DIR)/placed.odb and placed.def"
