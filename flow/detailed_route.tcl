# Detailed routing

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/global_route.odb
source $platform/setRC.tcl
source flow/clock_rules.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
apply_clock_rules

# Signal nets named in a violation report
# Each marker's sources line names nets and instances. Supply nets are left out, since they are not routed here.
proc violation_nets {report} {
    set file [open $report]
    set nets {}
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { lappend nets $name }
        }
    }
    close $file
    set nets [lsort -unique $nets]
    if {![llength $nets]} { error "violation_nets: no signal net named in $report" }
    return $nets
}

# Route in detail
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas
# The kit's LEF has no antenna rules, so this finds nothing unless the kit gains some.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas]
}

# Count what is left
set violations [count_route_violations]

# Reroute nets with violations left
# The router's own rounds can leave a marker where a wire reaches a block's pin at the block's edge beside the
# block's supply shapes (seen at the state banks' M4 pins at 16 queues). Each signal net named in a marker loses its
# wire and is routed again once, so that the router picks its pin access afresh. A route that is still dirty stops.
if {$violations} {
    set marked [violation_nets $::env(OUT_DIR)/route_drc.rpt]
    puts "detailed_route: rerouting [llength $marked] nets named in $violations violations: $marked"
    global_route -start_incremental
    foreach name $marked {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "detailed_route: no net $name from the violation report" }
        odb::dbWire_destroy [$net getWire]
    }
    apply_clock_rules
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [count_route_violations]
}

# Reroute nets with wiring faults
# The router can leave a ring of wire that its own cleanup does not open (once on a scan enable net). Such a net
# loses its wire and is routed again.
set faulted [wiring_fault_nets $::env(OUT_DIR)/wiring_faults.log]
if {[llength $faulted]} {
    puts "detailed_route: rerouting [llength $faulted] nets with wiring faults: $faulted"
    global_route -start_incremental
    foreach name $faulted { odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire] }
    apply_clock_rules
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [count_route_violations]
}
set faults [count_wiring_faults]
puts "detailed_route: $violations violations, $faults wiring faults, $antennas antenna violations"

# Keep a dirty route apart
# Only a clean route becomes the checkpoint, so a later make never takes a dirty one for done.
if {$violations || $faults || $antennas} {
    write_db $::env(OUT_DIR)/routed_dirty.odb
    error "detailed_route: the route is not clean, see routed_dirty.odb and route_drc.rpt"
}
write_db $::env(OUT_DIR)/routed.odb
