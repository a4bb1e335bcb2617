# Flow checks

# Read constraints strictly
# Every query in the constraints must find something, and every endpoint must be timed, so a constraint that
# matches nothing or a path that none covers stops the flow. The one exception is an asynchronous input: a port
# without an input delay passes only where the constraints bound it by a maximum delay that ignores clock latency
# to named pins, give the same pins a hold false path from it, and it reaches no other endpoint. Those pins are then
# the only endpoints that may stand without a clocked check.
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
    # Record bounds from ports
    # The exceptions are recorded as they are set, so a command that removes one would make the record stale.
    set ::checks_bounds [dict create]
    set ::checks_hold_free [dict create]
    set recorders {set_max_delay set_false_path}
    foreach command $recorders {
        rename $command ::checks_$command
        proc ::$command {args} [format {
            checks_record_exception %1$s $args
            ::checks_%1$s {*}$args
        } $command]
    }
    set removers {unset_path_exceptions}
    foreach command $removers {
        rename $command ::checks_$command
        proc ::$command {args} [format {error "constraints: %1$s is not accepted, since the check records exceptions as they are set"} $command]
    }
    set failed [catch {read_sdc $file} message]
    foreach command [concat $queries $recorders $removers] {
        rename ::$command {}
        rename ::checks_$command ::$command
    }
    if {$failed} { error $message }

    # Asynchronous inputs
    set async_inputs {}
    set async_endpoints {}
    dict for {port targets} $::checks_bounds {
        if {![dict exists $::checks_hold_free $port]} continue
        set targets [lsort -unique $targets]
        if {$targets ne [lsort -unique [dict get $::checks_hold_free $port]]} continue
        set reached {}
        foreach pin [get_fanout -from [get_ports $port] -endpoints_only] { lappend reached [get_full_name $pin] }
        set stray {}
        foreach pin [lsort -unique $reached] {
            if {$pin ni $targets} { lappend stray $pin }
        }
        if {[llength $stray]} {
            error "constraints: $port is bounded to [join $targets {, }] but also reaches [join $stray {, }]"
        }
        lappend async_inputs $port
        lappend async_endpoints {*}$targets
    }

    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
    puts $report
    set gaps 0
    set section ""
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
            if {[regexp {^input ports? missing set_input_delay$} $what]} {
                set section inputs
            } elseif {[regexp {^unconstrained endpoints?$} $what]} {
                set section endpoints
            } else {
                set section other
                incr gaps $count
            }
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name] || $section eq ""} {
            error "constraints: check_setup line not understood: $line"
        }
        switch $section {
            inputs {
                if {$name ni $async_inputs} { puts "checks: input $name has no input delay and no asynchronous bound"; incr gaps }
            }
            endpoints {
                if {$name ni $async_endpoints} { puts "checks: endpoint $name is unconstrained"; incr gaps }
            }
            other { puts "checks: $line" }
        }
    }
    if {$gaps} {
        error "constraints: check_setup found $gaps gaps"
    }
    if {[llength $async_inputs]} {
        puts "checks: asynchronous inputs [join $async_inputs {, }] bounded to [join $async_endpoints {, }] alone"
    }
    puts "checks: constraints of $file read, every endpoint constrained"
}

# Record an exception from ports
# Only a bound or a hold false path from ports to pins, through nothing, is recorded.
proc checks_record_exception {command arguments} {
    set from {}
    set to {}
    set flags {}
    set valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $valued} {
            set value [lindex $arguments [incr i]]
            switch -- $word {
                -from { set from $value }
                -to { set to $value }
                default { lappend flags $word }
            }
        } elseif {[string match -* $word]} {
            lappend flags $word
        }
    }
    if {![llength $from] || ![llength $to]} return
    if {[llength [lsearch -all -inline -regexp $flags {through|rise|fall|comment}]]} return
    if {$command eq "set_max_delay" && "-ignore_clock_latency" ni $flags} return
    if {$command eq "set_false_path" && ("-hold" ni $flags || "-setup" in $flags)} return
    foreach object $to {
        if {[sta::object_type $object] ne "Pin"} return
    }
    set pins [lmap object $to { get_full_name $object }]
    set record [expr {$command eq "set_max_delay" ? "::checks_bounds" : "::checks_hold_free"}]
    foreach object $from {
        if {[sta::object_type $object] ne "Port"} continue
        dict lappend $record [get_full_name $object] {*}$pins
    }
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
