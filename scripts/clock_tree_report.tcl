# Clock tree report

source flow/corner_views.tcl
foreach name {ODB_FILE SPEF_FILE MODE} {
    if {![info exists ::env($name)]} { error "clock_tree_report: $name is not set" }
}
foreach name {ODB_FILE SPEF_FILE} {
    if {![file readable $::env($name)]} { error "clock_tree_report: cannot read $::env($name)" }
}
set mode $::env(MODE)
set sdc constraints/$mode.sdc
if {![file readable $sdc]} { error "clock_tree_report: no constraints for mode $mode" }
set insertion_limit 380.0
set skew_limit 60.0

# Read the routed layout
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
puts "clock_tree_report: read $::env(ODB_FILE), $::env(SPEF_FILE) and $sdc"

# Find the sinks of core_clk
# Sinks are the clock pins of registers and SRAMs. Clock gates stand inside the tree and are not sinks.
set flops [get_cells * -filter "ref_name =~ SDF*"]
set sinks [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
if {[llength $sinks] != [llength $flops]} { error "clock_tree_report: [llength $flops] scan flops but [llength $sinks] clock pins" }
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set cell [get_cells [$inst getName]]
    set clock_pins 0
    foreach pin [get_pins -of_objects $cell] {
        set lib_pin [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $pin lib_pin_name]]
        if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock]} {
            lappend sinks $pin
            incr clock_pins
        }
    }
    if {!$clock_pins} { error "clock_tree_report: [$inst getName] has no clock pin" }
}
puts "clock_tree_report: [llength $flops] flops and $macros SRAMs"
if {![llength $sinks]} { error "clock_tree_report: no register or SRAM clock pins found" }

# Time once before reading
# Warnings of the first timing update then go to the log and not into the arrivals read below.
report_worst_slack -max -digits 1

# Read each sink's arrival
# The rising edge's late arrival is taken at each corner, so insertion delay and skew both come from the side
# that setup sees.
set arrivals [dict create slow {} fast {}]
set counts [dict create core_clk 0 fabric_clk 0]
foreach pin $sinks {
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set found {}
        foreach line [split $text \n] {
            if {[string trim $line] eq ""} continue
            if {[regexp {^\((\w+) \^\) r ([-\d.]+):([-\d.]+) f} $line -> clock early late]} {
                lappend found $clock $late
            } elseif {![regexp {^\((\w+) v\) r ---:--- f} $line]} {
                error "clock_tree_report: unparsed line for [get_full_name $pin]: $line"
            }
        }
        if {[llength $found] != 2} { error "clock_tree_report: [get_full_name $pin] has no single rising clock arrival at $corner" }
        lassign $found clock late
        if {$clock eq "core_clk"} { dict lappend arrivals $corner [list $late [get_full_name $pin]] }
        if {$corner eq "slow"} { dict incr counts $clock }
    }
}
puts "clock_tree_report: [dict get $counts core_clk] core_clk sinks, [dict get $counts fabric_clk] fabric_clk sinks"
if {![dict get $counts core_clk]} { error "clock_tree_report: core_clk reaches no sink" }

# Judge each corner
set failures 0
foreach corner {slow fast} {
    set sorted [lsort -real -index 0 [dict get $arrivals $corner]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set passed [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
    if {!$passed} { incr failures }
    puts [format "clock_tree_report: %s %s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $latest $insertion_limit $skew $skew_limit]
    puts "clock_tree_report:   latest $latest_pin, earliest $earliest_pin at [format %.1f $earliest] ps"
}
if {$failures} {
    puts "clock_tree_report: FAIL $failures of 2 corners miss in mode $mode"
    exit 1
}
puts "clock_tree_report: PASS mode $mode"
