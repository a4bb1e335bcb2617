# Flow checks

# Read constraints strictly
# Every query in the constraints must find something, and every endpoint must be timed, so a constraint that
# matches nothing or a path that none covers stops the flow.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::checks_$query
        proc ::$query {args} [format {
            set found [::checks_%1$s {*}$args]
            if {![llength $found] && "-of_objects" ni $args && "-quiet" ni $args} {
                error "constraints: %1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checks_$query ::$query
    }
    if {$failed} { error $message }
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
    puts $report
    if {[regexp {[1-9]\d* (unconstrained|unclocked|input|output|combinational)} $report]} {
        error "constraints: check_setup found gaps"
    }
    puts "checks: constraints of $file read, every endpoint constrained"
}

# Check macros
# Every macro must lie inside the core on the manufacturing grid, overlap no other macro and be fixed in place.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "checks: macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "checks: macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "checks: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "checks: macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "checks: $faults macro faults" }
    puts "checks: [expr {[llength $boxes] / 2}] macros legal"
}

# Check supplies
# Every supply pin of every instance must be on VDD or VSS, and both grids must reach every pin.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                incr faults
            }
        }
    }
    if {$faults} { error "checks: $faults supply pins unconnected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { error "checks: $net grid is broken: $message" }
    }
    puts "checks: every supply pin is on its grid"
}
