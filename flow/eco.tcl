# Routed repair

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/routed.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/clock_rules.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}

# Free the hold cells
# The kit's delay cells give hold repair up to the delay of two or three BUFx2 in one cell. Hold repair inserts them, and
# the repairs may also resize existing buffers to them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source flow/padding.tcl

# Time the route
# Both corners take the one set of extraction rules that the kit has.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_DIR)/routed.spef
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef
set setup [corner_slack slow max]
set hold [corner_slack fast min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair what misses
# Each round reroutes only the nets that it changed and extracts them again.
if {$setup < 0 || $hold < 0} {
    repair_routed $rules
    apply_clock_rules
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/routed.spef
    read_spef -corner slow $::env(OUT_DIR)/routed.spef
    read_spef -corner fast $::env(OUT_DIR)/routed.spef
    puts [format "eco: repaired setup %.1f ps, hold %.1f ps" [corner_slack slow max] [corner_slack fast min]]
} else {
    puts "eco: nothing to repair"
}

# Reroute clock nets that left their layers
# The router may climb to M6 to reach an SRAM's clock pin, or run a trunk along M5 for more than a pin's access.
# Such a net loses its wire and is routed again under its layer range. A trunk may keep pieces under half a micron
# below M6, at its pins and via stacks.
proc low_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set limit [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set count 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {M6 M7}} continue
        if {max([$shape getDX], [$shape getDY]) >= $limit} { incr count }
    }
    return $count
}

lassign [clock_nets] trunk leaf
set strays {}
foreach net $leaf {
    set layers [wire_layers $net]
    if {"M6" in $layers || "M7" in $layers} { lappend strays $net }
}
puts "eco: [llength $strays] leaf nets above M5 [lmap net $strays { $net getName }]"
set low_trunks {}
foreach net $trunk {
    if {[low_pieces $net]} { lappend low_trunks $net }
}
puts "eco: [llength $low_trunks] trunk nets below M6 [lmap net $low_trunks { $net getName }]"
set strays [concat $strays $low_trunks]
if {[llength $strays]} {
    global_route -start_incremental
    foreach net $strays { odb::dbWire_destroy [$net getWire] }
    apply_clock_rules
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set left {}
    foreach net $strays {
        if {$net in $low_trunks} {
            if {[low_pieces $net]} { lappend left [$net getName] }
        } elseif {"M6" in [wire_layers $net] || "M7" in [wire_layers $net]} {
            lappend left [$net getName]
        }
    }
    puts "eco: [llength $left] clock nets still off their layers $left"
}

# Check the route again
set violations [check_route $::env(OUT_DIR)/eco_drc.rpt]
set faults [count_wiring_faults]
puts "eco: $violations violations, $faults wiring faults"
if {$violations || $faults} { error "eco: the route is not clean" }

# Connect supplies of new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

write_db $::env(OUT_DIR)/eco.odb
