# Layout hooks of the router

# Keep nets to a layer range
proc restrict_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Repair design rules at the ports too
# Ports held constant by case analysis are repaired as well, so scan_en and the held resets get their repeaters.
proc repair_design_rules {} {
    repair_design -case_ports
}

# Bound the clock tree
# The tree builder spends skew on data paths unless a skew limit is given, and inverters would flip the SRAMs'
# clock relative to the leaf buffers that they hang beside.
proc clock_tree_options {} {
    return {-no_inverters -max_skew 40}
}

# Count router violations
# Mends the markers that the route left and returns the count that remains.
proc count_route_violations {} {
    finish_route
}

# Count wiring faults
proc count_wiring_faults {} {
    check_wiring
}

# List nets with wiring faults
# The checker prints each fault as its kind, net, layer and place, and returns only the count, so the nets are
# read back from a log of its output.
proc wiring_fault_nets {log} {
    log_begin $log
    set count [check_wiring -verbose]
    log_end
    set file [open $log]
    set nets {}
    foreach line [split [read $file] \n] {
        if {[regexp {^[A-Z][a-z ]* (\S+) M\d+ \(} $line -> net]} { lappend nets $net }
    }
    close $file
    set nets [lsort -unique $nets]
    if {$count && ![llength $nets]} { error "wiring_fault_nets: $count faults but no net named in $log" }
    return $nets
}

# Check a route without routing
# The checker writes its markers to the report and returns nothing, so they are counted there.
proc check_route {report} {
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { error "check_route: no report $report" }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Repair a routed design
# Each round reroutes and extracts only what it changed. Hold is repaired up to the margin given, in ps.
proc repair_routed {rules {hold_margin 0}} {
    repair_routed_timing -rounds 3 -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
        -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap}
}
