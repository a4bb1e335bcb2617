# Rule 7 report

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    error "rule7_report: ODB_FILE is not set or cannot be read"
}
read_db $::env(ODB_FILE)
source flow/clock_rules.tcl
puts "rule7_report: read $::env(ODB_FILE)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {rule passed detail} {
    puts "rule7_report: [expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} { incr ::failures }
}
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# List the layer shapes of a via
# A via of a net's wire or of a special wire yields the boxes of its layers, moved to where it stands.
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# List the shapes of a net's wire
# Each item is {layer xmin ymin xmax ymax kind}, where kind is via for the layer shapes of a via, patch for the
# router's small area patches and wire for the rest.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$via eq "NULL"} { error "rule7_report: a via of [$net getName] has no definition" }
            lassign [$shape getViaXY] x y
            foreach box [via_boxes $via $x $y] { lappend shapes [concat $box via] }
        } else {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} { error "rule7_report: a wire of [$net getName] has no layer" }
            set kind [expr {[$iterator isPatch] ? "patch" : "wire"}]
            lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kind]
        }
    }
    return $shapes
}

# Rule 7a: trunk layers and spacing
# Trunk wires run on M6 and M7 under the double-spacing rule. On the layers below they may hold only the via
# stacks down to their pins, with patches and jogs shorter than the access limit. Leaf wires run on M2 to M5, with
# nothing on any other layer but vias into the pins.
set access_limit [expr {round(0.5 * $dbu)}]
lassign [clock_nets] trunk leaf
set rule [$block findNonDefaultRule clock_trunk]
set rule_faults {}
if {$rule eq "NULL"} {
    lappend rule_faults "no rule clock_trunk in the database"
} else {
    foreach layer_name {M6 M7} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            lappend rule_faults "clock_trunk has no $layer_name spacing"
        } elseif {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
            lappend rule_faults "clock_trunk spaces $layer_name at [microns [$layer_rule getSpacing]] um, under twice [microns [$layer getSpacing]] um"
        }
    }
}
set trunk_faults {}
set trunk_length [dict create]
set access_pieces 0
foreach net $trunk {
    if {[$net getNonDefaultRule] ne $rule} { lappend trunk_faults "[$net getName] lacks clock_trunk" }
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { lappend trunk_faults "[$net getName] is not routed" }
    foreach shape $shapes {
        lassign $shape layer xmin ymin xmax ymax kind
        if {$kind eq "via"} continue
        set length [expr {max($xmax - $xmin, $ymax - $ymin)}]
        dict incr trunk_length $layer $length
        if {$layer in {M6 M7}} continue
        if {$kind eq "patch" || $length < $access_limit} {
            incr access_pieces
        } else {
            lappend trunk_faults "[$net getName] has [microns $length] um on $layer"
        }
    }
}
set leaf_faults {}
set leaf_length [dict create]
foreach net $leaf {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { lappend leaf_faults "[$net getName] is not routed" }
    foreach shape $shapes {
        lassign $shape layer xmin ymin xmax ymax kind
        if {$kind eq "via" && $layer ni {M6 M7}} continue
        set length [expr {max($xmax - $xmin, $ymax - $ymin)}]
        dict incr leaf_length $layer $length
        if {$layer ni {M2 M3 M4 M5}} { lappend leaf_faults "[$net getName] has a $kind of [microns $length] um on $layer" }
    }
}
verdict 7a_rule [expr {![llength $rule_faults]}] [expr {[llength $rule_faults] ? [join $rule_faults ", "] : "clock_trunk spaces M6 and M7 at twice their spacing"}]
verdict 7a_trunk [expr {[llength $trunk] && ![llength $trunk_faults]}] \
    "[llength $trunk] trunk nets, wire by layer [dict map {layer length} $trunk_length { microns $length }], $access_pieces pieces below M6 at pins and via stacks, [llength $trunk_faults] faults [lrange $trunk_faults 0 4]"
verdict 7a_leaf [expr {[llength $leaf] && ![llength $leaf_faults]}] \
    "[llength $leaf] leaf nets, wire by layer [dict map {layer length} $leaf_length { microns $length }], [llength $leaf_faults] faults [lrange $leaf_faults 0 4]"

# Rule 7b: padding
# A padded cell needs one free site on each side in its row. Fillers count as free, and taps, macros and other
# cells as neighbours.
set rows [$block getRows]
if {![llength $rows]} { error "rule7_report: the database has no rows" }
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_cells {}
foreach row $rows {
    dict set row_cells [[$row getBBox] yMin] {}
}
set padded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    if {![$inst isPlaced]} { error "rule7_report: [$inst getName] is not placed" }
    set box [$inst getBBox]
    set pad 0
    if {![$master isBlock]} {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        set pad [expr {$signals >= 5 || [string match ICG* [$master getName]]}]
        incr padded $pad
    }
    if {[$master isBlock]} {
        dict for {y cells} $row_cells {
            if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend row_cells $y [list [$box xMin] [$box xMax] 0 [$inst getName]] }
        }
    } elseif {[dict exists $row_cells [$box yMin]]} {
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $pad [$inst getName]]
    } else {
        error "rule7_report: [$inst getName] stands on no row"
    }
}
set crowded {}
dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set reach -1
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] left right pad name
        if {$pad && $index > 0 && $left - $reach < $site_width} { lappend crowded "$name (west)" }
        if {$pad && $index < $count - 1 && [lindex $cells $index+1 0] - $right < $site_width} { lappend crowded "$name (east)" }
        set reach [expr {max($reach, $right)}]
    }
}
verdict 7b_padding [expr {$padded && ![llength $crowded]}] \
    "$padded padded cells, [llength $crowded] sides without a free site [lrange $crowded 0 4]"

# Rule 7c: reserved tracks
# Every fourth track of M6 and M7, counted from the first, must stay free of wires, vias and pins over the whole
# die. A shape breaks the rule where it covers any part of the track's own wire.
set reserved {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "rule7_report: no tracks on $layer_name" }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set lines {}
    for {set index 0} {$index < [llength $tracks]} {incr index 4} { lappend lines [lindex $tracks $index] }
    dict set reserved $layer_name [list $horizontal [expr {[$layer getWidth] / 2}] $lines]
    puts "rule7_report: $layer_name has [llength $tracks] tracks, [llength $lines] reserved"
}
proc on_reserved {layer xmin ymin xmax ymax} {
    if {![dict exists $::reserved $layer]} { return "" }
    lassign [dict get $::reserved $layer] horizontal half lines
    set low [expr {$horizontal ? $ymin : $xmin}]
    set high [expr {$horizontal ? $ymax : $xmax}]
    set index [lsearch -sorted -integer -bisect $lines [expr {$high + $half - 1}]]
    if {$index >= 0 && [lindex $lines $index] - $half < $high && [lindex $lines $index] + $half > $low} {
        return [lindex $lines $index]
    }
    return ""
}
set blocked {}
set checked 0
foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
        lassign $shape layer xmin ymin xmax ymax kind
        if {$layer ni {M6 M7}} continue
        incr checked
        set line [on_reserved $layer $xmin $ymin $xmax $ymax]
        if {$line ne ""} { lappend blocked "[$net getName] $kind on $layer at [microns $line]" }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                set boxes [via_boxes $via $x $y]
            } else {
                set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
            foreach box $boxes {
                lassign $box layer xmin ymin xmax ymax
                if {$layer ni {M6 M7}} continue
                incr checked
                set line [on_reserved $layer $xmin $ymin $xmax $ymax]
                if {$line ne ""} { lappend blocked "[$net getName] special shape on $layer at [microns $line]" }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
            incr checked
            set line [on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$line ne ""} { lappend blocked "pin [$bterm getName] on $layer at [microns $line]" }
        }
    }
}
verdict 7c_tracks [expr {$checked > 0 && ![llength $blocked]}] \
    "$checked shapes on M6 and M7, [llength $blocked] on a reserved track [lrange $blocked 0 4]"

if {$failures} {
    puts "rule7_report: FAIL $failures checks"
    exit 1
}
puts "rule7_report: PASS every check"
