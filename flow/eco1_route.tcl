# Status merge ECO, routing with every other net held

# Read the placed layout
# This scratch session starts from the DEF, since the hold below stops the router when it starts from the database.
source flow/layout_views.tcl
source $::env(LAYOUT_HOOKS)
read_def $::env(OUT_DIR)/placed.def
set block [ord::get_db_block]

# Read the nets to route
set file [open $::env(OUT_DIR)/eco1_nets.txt]
set listed [lsort -unique [split [string trim [read $file]] \n]]
close $file
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1_route: no net $name" }
    set to_route($name) $net
}
puts "eco1_route: [array size to_route] new and changed nets to route"

# Keep the upper layers of the routed nets
# A listed net that reaches M6 or M7 keeps those wires and its V5, V6 and V7 vias exactly. Its wiring below M6 falls
# into parts that each join the kept wiring at one or more V5 vias. Each part becomes a net of its own for this
# session, with its pins and an anchor pin on M5 at each of its V5 vias, so that the new route of each part ends
# where the kept via stands and the net stays a tree. The anchors are taken off before the layout is written.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m5 [[ord::get_db_tech] findLayer M5]
set anchors {}
set parts {}
set kept_nets 0
proc touches {a b} {
    foreach box_a $a {
        lassign $box_a layer_a ax0 ay0 ax1 ay1
        foreach box_b $b {
            lassign $box_b layer_b bx0 by0 bx1 by1
            if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}
proc find {i} {
    upvar root root
    while {$root($i) != $i} { set i $root($i) }
    return $i
}
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}
foreach name [lsort [array names to_route]] {
    set net $to_route($name)
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Sort the old wiring into upper shapes and lower pieces
    set upper {}
    set pieces {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco1_route: net $name has a generated via" }
            lassign [$shape getViaXY] x y
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            if {$bottom eq "M5"} {
                lappend pieces [list anchor [via_boxes $via $x $y] [list $via $x $y]]
                lappend upper [list via $via $x $y]
            } elseif {$bottom in {M6 M7}} {
                lappend upper [list via $via $x $y]
            } else {
                lappend pieces [list wire [via_boxes $via $x $y] {}]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$layer in {M6 M7}} {
                lappend upper [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend pieces [list wire [list $box] {}]
            }
        }
    }
    odb::dbWire_destroy $wire
    if {![llength $upper]} continue

    # Join the lower pieces and the old pins into parts
    set old_pins {}
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {[string match eco1_merge_* [[$iterm getInst] getName]]} {
            lappend new_pins $iterm
            continue
        }
        set boxes {}
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pieces [list pin $boxes $iterm]
    }
    set count [llength $pieces]
    for {set i 0} {$i < $count} {incr i} { set root($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touches [lindex $pieces $i 1] [lindex $pieces $j 1]]} { set root([find $i]) [find $j] }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} { dict lappend groups [find $i] $i }
    array unset root

    # Give each new pin to the nearest part
    set part_pins [dict create]
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        dict for {group members} $groups {
            foreach i $members {
                foreach piece_box [lindex $pieces $i 1] {
                    lassign $piece_box - x0 y0 x1 y1
                    set distance [expr {max($x0 - $px, 0, $px - $x1) + max($y0 - $py, 0, $py - $y1)}]
                    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $group] }
                }
            }
        }
        dict lappend part_pins [lindex $best 1] $iterm
    }

    # Make a net of each part
    # A part without pins joins two or more V5 vias, and its new route joins them again.
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $upper {
        if {[lindex $item 0] eq "wire"} {
            odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
        } elseif {[[[lindex $item 1] getBottomLayer] getName] ne "M5"} {
            lassign $item - via x y
            odb::dbSBox_create $special $via $x $y NONE
        }
    }
    set index 0
    dict for {group members} $groups {
        set iterms {}
        set vias {}
        foreach i $members {
            lassign [lindex $pieces $i] kind - object
            if {$kind eq "pin"} { lappend iterms $object }
            if {$kind eq "anchor"} { lappend vias $object }
        }
        if {[dict exists $part_pins $group]} { lappend iterms {*}[dict get $part_pins $group] }
        if {![llength $vias]} continue
        if {![llength $iterms] && [llength $vias] < 2} { error "eco1_route: net $name has a V5 via with no pin below it" }
        set part [odb::dbNet_create $block eco1_part_${name}_$index]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $part
        }
        foreach via_item $vias {
            lassign $via_item via x y
            set half [expr {[$m5 getWidth] / 2}]
            set anchor [odb::dbBTerm_create $part eco1_anchor_[llength $anchors]]
            $anchor setSigType SIGNAL
            $anchor setIoType INOUT
            set pin [odb::dbBPin_create $anchor]
            odb::dbBox_create $pin $m5 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            $pin setPlacementStatus FIRM
            lappend anchors $anchor
        }
        lappend parts [list $part $name]
        set to_route([$part getName]) $part
        incr index
    }
    if {[llength [$net getITerms]]} { error "eco1_route: net $name keeps pins outside its parts" }
    unset to_route($name)
    $net setSpecial
    incr kept_nets
}
puts "eco1_route: $kept_nets routed nets keep their M6 and M7 wiring, in [llength $parts] parts joined at [llength $anchors] anchors"

# Hold every other net
# Each other signal net becomes a special net, and its wire is copied shape by shape into special wiring with the
# same boxes and vias. The router then treats it as fixed metal and cannot move it, which a plain route would do to
# neighbours and clock trunks whatever their wire type.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists to_route([$net getName])]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco1_route: $held nets held as special wiring, $shapes shapes copied"

# Route the listed nets on M2 to M5
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $::env(OUT_DIR)/held_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
    -droute_end_iter 64 -verbose 1

# Repair antennas
# The kit's LEF has no antenna rules, so this finds nothing unless the kit gains some. A repair by jumpers changes
# only the listed nets' wires.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(OUT_DIR)/held_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
        -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
}

# Count what is left
set violations [count_route_violations]
set faults [count_wiring_faults]

# Check the layers and the connections of the routed nets
set off_layer {}
set unrouted {}
foreach name [array names to_route] {
    set net $to_route($name)
    set pins 0
    foreach iterm [$net getITerms] { incr pins }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$pins > 1} { lappend unrouted $name }
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni {M2 M3 M4 M5}} {
            lappend off_layer $name
            break
        }
    }
}
puts "eco1_route: $violations violations, $faults wiring faults, $antennas antenna violations,\
    [llength $unrouted] nets unrouted, [llength $off_layer] nets off M2 to M5"
if {$violations || $faults || $antennas || [llength $unrouted] || [llength $off_layer]} {
    error "eco1_route: the held route is not clean (unrouted: $unrouted, off layers: $off_layer)"
}

# Take off the anchors
# Each part's wiring is written under its part net, and the splice puts it back under the net that it belongs to.
foreach anchor $anchors { odb::dbBTerm_destroy $anchor }
set file [open $::env(OUT_DIR)/eco1_parts.txt w]
foreach item $parts { puts $file [join [list [[lindex $item 0] getName] [lindex $item 1]]] }
close $file

# Write the scratch layout
# Only the listed nets' wiring is taken from it, into the placed DEF.
write_def $::env(OUT_DIR)/held_route.def
puts "eco1_route: wrote $::env(OUT_DIR)/held_route.def"
