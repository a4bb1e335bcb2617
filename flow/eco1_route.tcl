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

# Hold every other net
# Each other signal net becomes a special net, and its wire is copied shape by shape into special wiring with the
# same boxes and vias. The router then treats it as fixed metal and cannot move it, which a plain route would do to
# neighbours and clock trunks whatever their wire type.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[info exists to_route([$net getName])]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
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

# Write the scratch layout
# Only the listed nets' wiring is taken from it, into the placed DEF.
write_def $::env(OUT_DIR)/held_route.def
puts "eco1_route: wrote $::env(OUT_DIR)/held_route.def"
