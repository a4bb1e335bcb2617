# Status merge ECO, netlist edit

source flow/corner_views.tcl
read_db $::env(START_ODB)
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
puts [format "eco1_edit: start %s, setup %.1f ps, hold %.1f ps" $::env(START_ODB) \
    [corner_slack slow max] [corner_slack fast min]]

# Read the nets to reuse
# The match step found them in the start netlist by simulation: each port's packet free (or busy) and each request
# bit's keep term, the bit without its pick. The proof after the edit confirms them.
source $::env(MATCH_PLAN)
set block [ord::get_db_block]
set queues $::env(NUM_QUEUES)

proc register {name} {
    set found [get_cells -quiet "${name}\$*"]
    if {[llength $found] != 1} { error "eco1_edit: [llength $found] registers match $name" }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1_edit: [$inst getName]/$pin is not connected" }
    return $net
}
proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco1_edit: no net $name" }
    return $net
}

# Find slack at each reused net
# A new load on a net whose setup slack at the slow corner is under 100 ps is taken through a new buffer, so that
# the paths through the net keep their timing.
set worst_path_ps 100.0
proc net_slack {net} {
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins $name]
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Make cells and nets
# Every new object carries the prefix eco1_merge_, and cells end in _gate or _buffer, so no cell shares a
# name with a net.
set added {}
set new_nets {}
set changed_nets {}
proc new_net {name} {
    global new_nets
    set net [odb::dbNet_create [ord::get_db_block] eco1_merge_$name]
    if {$net eq "NULL"} { error "eco1_edit: cannot make net eco1_merge_$name" }
    lappend new_nets $net
    return $net
}
proc new_cell {master name connections} {
    global added changed_nets new_nets
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco1_edit: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell eco1_merge_$name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        if {$net ni $new_nets && $net ni $changed_nets} { lappend changed_nets $net }
    }
    lappend added $inst
    return $inst
}

# Estimate where a new gate will sit
# The placement seeds a gate at the pin, among those on its reused nets, from which the other nets are nearest in
# sum. A reused net whose nearest pin lies more than 15 um from that point would carry a long new branch, which a
# flop's output cannot drive within the slew limit, so that load is taken through a buffer too.
set far_um 15.0
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[string match eco1_merge_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points [list $x $y] }
    }
    return $points
}
proc nearest {points x y} {
    set best 1e18
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}
proc far_nets {nets} {
    global far_um
    set best {}
    foreach net $nets {
        foreach candidate [pin_points $net] {
            lassign $candidate x y
            set cost 0
            foreach other $nets { set cost [expr {$cost + [nearest [pin_points $other] $x $y]}] }
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
        }
    }
    lassign $best - x y
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set far {}
    foreach net $nets {
        if {[nearest [pin_points $net] $x $y] > $far_um * $units} { lappend far $net }
    }
    return $far
}

# Take a load through a buffer where the net is on a worst path or the load is far
# Slack is read for every reused net before the first edit, since new cells are unplaced until the next step.
set buffered {}
proc reused {net name {far 0}} {
    global worst_path_ps buffered start_slack
    set slack $start_slack([$net getName])
    if {$slack >= $worst_path_ps && !$far} { return $net }
    set copy [new_net ${name}_buffered]
    new_cell BUFx2_ASAP7_75t_L ${name}_buffer [list A $net Y $copy]
    lappend buffered [format "%s (%.1f ps%s)" [$net getName] $slack [expr {$far ? ", far" : ""}]]
    return $copy
}

# Read slack at the reused nets
set reused_nets {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend reused_nets [pin_net [register "u_decode.status_request_queue\\\[$bit\\\]"] QN]
    foreach port {0 1} {
        lappend reused_nets [pin_net [register "u_status.status_data\\\[[expr {256 * $port + $bit}]\\\]"] QN]
    }
}
foreach port {0 1} {
    lappend reused_nets [pin_net [register "u_status.g_port\\\[$port\\\].packet_error"] QN]
    if {[info exists packet_busy($port)]} {
        lappend reused_nets [existing_net $packet_busy($port)]
    } else {
        lappend reused_nets [existing_net $packet_free($port)]
    }
}
for {set queue 0} {$queue < $queues} {incr queue} {
    lappend reused_nets [pin_net [register "u_status.requested\\\[$queue\\\]"] QN] [existing_net $keep_term($queue)]
}
foreach net $reused_nets {
    set start_slack([$net getName]) [net_slack $net]
}
puts "eco1_edit: slack read at [array size start_slack] reused nets"

# Build each port's held match
# A port holds a status packet of the requested queue when its packet register is busy and not taken, holds no
# error, and its queue field equals the request's queue. Both registers give QN, so the compare of the inverted bits
# is the compare of the bits.
set request_queue {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend request_queue [pin_net [register "u_decode.status_request_queue\\\[$bit\\\]"] QN]
}
foreach port {0 1} {
    set matches {}
    for {set bit 0} {$bit < 5} {incr bit} {
        set data [register "u_status.status_data\\\[[expr {256 * $port + $bit}]\\\]"]
        set far [far_nets [list [pin_net $data QN] [lindex $request_queue $bit]]]
        set data_net [reused [pin_net $data QN] p${port}_queue$bit [expr {[pin_net $data QN] in $far}]]
        set queue_net [reused [lindex $request_queue $bit] p${port}_request$bit [expr {[lindex $request_queue $bit] in $far}]]
        set match [new_net p${port}_match$bit]
        new_cell XNOR2x1_ASAP7_75t_L p${port}_match${bit}_gate [list A $data_net B $queue_net Y $match]
        lappend matches $match
    }

    if {[info exists packet_busy($port)]} {
        set busy [reused [existing_net $packet_busy($port)] p${port}_busy]
    } else {
        set free [reused [existing_net $packet_free($port)] p${port}_free]
        set busy [new_net p${port}_busy]
        new_cell INVx1_ASAP7_75t_L p${port}_busy_gate [list A $free Y $busy]
    }
    set no_error [reused [pin_net [register "u_status.g_port\\\[$port\\\].packet_error"] QN] p${port}_no_error]

    set low [new_net p${port}_match_low]
    new_cell AND3x1_ASAP7_75t_L p${port}_match_low_gate [list A [lindex $matches 0] B [lindex $matches 1] C [lindex $matches 2] Y $low]
    set held($port) [new_net p${port}_held]
    new_cell AND5x1_ASAP7_75t_L p${port}_held_gate \
        [list A [lindex $matches 3] B [lindex $matches 4] C $low D $busy E $no_error Y $held($port)]
    puts "eco1_edit: port $port held match built"
}

# Gate each request bit's next state
# The new next state is the old one, cleared where the bit is set and its pick takes it (the keep term is low), and
# where the bit is clear and the port holds the queue's packet. That blocks a request's set in the picking cycle and
# while the packet waits, and a request in the cycle that the packet is taken still sets the bit.
for {set queue 0} {$queue < $queues} {incr queue} {
    set port [expr {$queue < 2 ? 0 : 1}]
    set bit [register "u_status.requested\\\[$queue\\\]"]
    set state [reused [pin_net $bit QN] q${queue}_state]
    set keep [reused [existing_net $keep_term($queue)] q${queue}_keep]
    set old_next [pin_net $bit D]

    set unheld [new_net q${queue}_unheld]
    new_cell NAND2x1_ASAP7_75t_L q${queue}_unheld_gate [list A $held($port) B $state Y $unheld]
    set next [new_net q${queue}_next]
    [$bit findITerm D] disconnect
    new_cell OA211x2_ASAP7_75t_L q${queue}_next_gate [list A1 $keep A2 $state B $unheld C $old_next Y $next]
    [$bit findITerm D] connect $next
    puts "eco1_edit: queue $queue request bit gated, old next state [$old_next getName] now feeds eco1_merge_q${queue}_next_gate"
}

# Remove gates that nothing reads
# Only a net that lost a load can leave its driver unread, and the edit moves loads only from the request bits'
# old next-state nets, each of which now feeds its new gate.
set removed {}
foreach net $changed_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend removed [[$iterm getInst] getName] }
        }
    }
}
if {[llength $removed]} { error "eco1_edit: unread gates left: $removed" }

# Connect supplies
add_global_connection -net VDD -inst_pattern {eco1_merge_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {eco1_merge_.*} -pin_pattern {^VSS$} -ground
global_connect

# Report the edit
set routed_nets [concat $new_nets $changed_nets]
puts "eco1_edit: buffered loads on [llength $buffered] nets: [join $buffered {, }]"
puts "eco1_edit: [llength $added] cells added, [llength $removed] removed, [llength $new_nets] nets added, [llength $changed_nets] nets changed"
set summary [open $::env(OUT_DIR)/eco1_edit.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_added [llength $new_nets]"
puts $summary "nets_changed [llength $changed_nets]"
close $summary
set listing [open $::env(OUT_DIR)/eco1_nets.txt w]
foreach net $routed_nets { puts $listing [$net getName] }
close $listing

# Write the edited database and netlist
write_db $::env(OUT_DIR)/edited.odb
write_verilog $::env(OUT_DIR)/edited.v
puts "eco1_edit: wrote $::env(OUT_DIR)/edited.odb and edited.v"
