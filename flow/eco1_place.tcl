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
# A new cell starts at the placed pin, among those on its nets, from which the other nets are nearest in sum, each
# net counted at its nearest placed pin. A mean of all pins would pull a cell between the far ends of a long net.
# Buffers are seeded after the gates that they feed, so that each lands at the pin of its net nearest its load, and
# driver pins are tried first. New cells that feed one another are seeded in rounds, each round using the cells that
# the last one placed.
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
        if {$round == 0 && [string match *_buffer [$inst getName]]} continue
        set net_pins {}
        set candidates {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set points {}
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[string match eco1_merge_* [$neighbour getName]] && $neighbour ni $seeded} continue
                set point [pin_center $other]
                lappend points $point
                if {[$other isOutputSignal]} {
                    set candidates [linsert $candidates 0 $point]
                } else {
                    lappend candidates $point
                }
            }
            if {[llength $points]} { lappend net_pins $points }
        }
        if {![llength $candidates]} continue
        set best {}
        foreach candidate $candidates {
            lassign $candidate cx cy
            set cost 0
            foreach points $net_pins {
                set nearest {}
                foreach point $points {
                    lassign $point px py
                    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                    if {![llength $nearest] || $distance < $nearest} { set nearest $distance }
                }
                incr cost $nearest
            }
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $cx $cy] }
        }
        lassign $best - x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set target([$inst getName]) [list $x $y]
        lappend seeded $inst
    }
}
if {[llength $seeded] < [llength $new_cells]} { error "eco1_place: only [llength $seeded] of [llength $new_cells] new cells seeded" }

# Read the held metal around the new cells
# Every wire that stays, on M1 and M2, within 8 um of a seed is read, so that no new cell lands where held metal
# shuts in its pins. The router cannot move those wires later.
source flow/padding.tcl
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {8 * $units}]
set routed_again {}
set file [open $::env(OUT_DIR)/eco1_nets.txt]
foreach name [split [string trim [read $file]] \n] { set again($name) 1 }
close $file
lassign {1e12 1e12 -1e12 -1e12} area_x0 area_y0 area_x1 area_y1
foreach name [array names target] {
    lassign $target($name) x y
    set area_x0 [expr {min($area_x0, $x - $reach)}]
    set area_y0 [expr {min($area_y0, $y - $reach)}]
    set area_x1 [expr {max($area_x1, $x + $reach)}]
    set area_y1 [expr {max($area_y1, $y + $reach)}]
}
set held_metal {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[info exists again([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M1 M2}} continue
        if {[$shape xMax] < $area_x0 || [$shape xMin] > $area_x1 || [$shape yMax] < $area_y0 || [$shape yMin] > $area_y1} continue
        lappend held_metal [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
puts "eco1_place: [llength $held_metal] held M1 and M2 shapes near the new cells"

# Map the free sites
# Each placed cell takes its width and its padding. A new cell must keep its own padding clear of them too.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters $padded
proc padding_of {inst} {
    global padded_masters
    return [expr {[[$inst getMaster] getName] in $padded_masters ? 1 : 0}]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
    lappend rows $row
    set taken([$row getName]) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED" || [string match eco1_merge_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
    set pad [expr {[padding_of $inst] * $site_width}]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
        lappend taken([$row getName]) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
}

# Sort the held metal by row
foreach row $rows {
    set row_box [$row getBBox]
    set metal([$row getName]) {}
    foreach shape_box $held_metal {
        lassign $shape_box layer mx0 my0 mx1 my1
        if {$my1 <= [$row_box yMin] || $my0 >= [$row_box yMax]} continue
        lappend metal([$row getName]) $shape_box
    }
}

# Place each new cell on the free site of least cost
# The cost is the distance from the seed plus 20 um for each held M2 wire across the cell or within a site of its
# sides, so that a site under held M2 is taken only where no clear one lies within reach. No site with held M1 over
# the cell is taken. A held wire beside a pin can break corner spacing, which the router does not check against held
# wiring. Sites are tried outward from the seed, so a search ends once distance alone is dearer.
proc site_cost {shapes x0 x1} {
    set crossings 0
    foreach shape_box $shapes {
        lassign $shape_box layer mx0 my0 mx1 my1
        if {$mx1 <= $x0 || $mx0 >= $x1} continue
        if {$layer eq "M1"} { return -1 }
        incr crossings
    }
    return $crossings
}
foreach inst $new_cells {
    lassign $target([$inst getName]) seed_x seed_y
    set width [[$inst getMaster] getWidth]
    set pad [expr {[padding_of $inst] * $site_width}]
    set best {}
    foreach row [lsort -command [list apply {{y a b} {
            expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}}} $seed_y] $rows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set row_distance [expr {abs($y - $seed_y)}]
        if {$row_distance > $reach || ([llength $best] && $row_distance >= [lindex $best 0])} continue
        set origin [expr {[$row_box xMin] + round(($seed_x - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            foreach x [lsort -unique [list [expr {$origin + $step * $site_width}] [expr {$origin - $step * $site_width}]]] {
                set distance [expr {abs($x + $width / 2 - $seed_x) + $row_distance}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set clear 1
                foreach span $taken([$row getName]) {
                    if {[lindex $span 1] > $x - $pad && [lindex $span 0] < $x + $width + $pad} { set clear 0; break }
                }
                if {!$clear} continue
                set crossings [site_cost $metal([$row getName]) [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
                if {$crossings < 0} continue
                set cost [expr {$distance + 20 * $units * $crossings}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $row $crossings] }
            }
            if {[llength $best] && abs($step * $site_width) + $row_distance >= [lindex $best 0] + $width} break
        }
    }
    if {![llength $best]} { error "eco1_place: no free site within 8 um for [$inst getName]" }
    lassign $best cost x y row crossings
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend taken([$row getName]) [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    puts [format "eco1_place: %s on row %s, %d held M2 wires across" [$inst getName] [$row getName] $crossings]
}

# Legalize the new cells
# Only the new cells are free to move, and the sites chosen above are legal, so the placer should keep them.
detailed_placement
check_placement -verbose

# Report how far each new cell landed from its seed
set worst 0.0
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
