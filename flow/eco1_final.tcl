# Status merge ECO, fill, extraction and timing

source $::env(LAYOUT_HOOKS)
source flow/corner_views.tcl
read_db $::env(OUT_DIR)/placed.odb
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Take the new wiring into the placed database
# Each listed net's old wire is replaced by its entry in the spliced DEF, statement by statement, so that every other
# object of the database keeps its place and order.
set tech [ord::get_db_tech]
set file [open $::env(OUT_DIR)/routed.def]
set text [read $file]
close $file
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set file [open $::env(OUT_DIR)/eco1_nets.txt]
set listed [split [string trim [read $file]] \n]
close $file
set encoder [odb::dbWireEncoder]
set wired 0
foreach name $listed {
    set start [string first "\n    - $name " $nets_section]
    if {$start < 0} { error "eco1_final: no entry for $name in the spliced DEF" }
    set entry [string range $nets_section $start [expr {[string first ";" $nets_section $start] - 1}]]
    set routing [lindex [split $entry +] end]
    if {![regexp {^\s*ROUTED\s+(.*)$} $routing -> routing]} { error "eco1_final: net $name has no routing" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1_final: no net $name in the placed database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $encoder begin [odb::dbWire_create $net]
    foreach statement [split [regsub -all {\s+NEW\s+} [string trim $routing] "\x01"] \x01] {
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} { error "eco1_final: unknown layer in $name: $statement" }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "("} {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] new_x new_y close
                if {$close ne ")"} { error "eco1_final: point with an extension in $name: $statement" }
                if {$new_x ne "*"} { set x $new_x }
                if {$new_y ne "*"} { set y $new_y }
                $encoder addPoint $x $y
                incr index 4
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
                incr index 7
            } else {
                set via [$tech findVia $token]
                if {$via eq "NULL"} { error "eco1_final: unknown via or word $token in $name: $statement" }
                $encoder addTechVia $via
                incr index
            }
        }
    }
    $encoder end
    incr wired
}
puts "eco1_final: $wired nets took their new wiring into the placed database"

# Put back the fill
# Every filler of the start layout that no new cell overlaps returns under its own name and place, and the gaps
# that are left get new fillers.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[string match eco1_merge_* [$inst getName]]} { lappend new_boxes [$inst getBBox] }
}
set file [open $::env(OUT_DIR)/fill.txt]
set restored 0
set dropped 0
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master_name orient x y
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $new_boxes {
        if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} { set covered 1; break }
    }
    if {$covered} { incr dropped; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set added 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} { incr added }
}
puts "eco1_final: $restored fillers put back, $dropped under new cells left out, $added new fillers in the gaps"
check_placement -verbose

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_macros
check_supplies

# Check the wiring
# Each net routed again must join its kept M6 and M7 wiring and every pin, with no open or loop left.
set faults [count_wiring_faults]
puts "eco1_final: $faults wiring faults"
if {$faults} { error "eco1_final: the wiring has faults" }

# Write the layout
set final $::env(FINAL_DIR)
write_db $final/qarb.odb
write_def $final/qarb.def
write_verilog $final/qarb.v

# Extract and time the whole design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/qarb.spef
read_spef -corner slow $final/qarb.spef
read_spef -corner fast $final/qarb.spef
foreach corner {slow fast} {
    puts [format "timing: layout mode, %s corner, setup %.1f ps, hold %.1f ps" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_tns -digits 1

# Time the paths through the new cells
# Setup and hold are read at each new cell's output, at the slow and fast corners. A path through the edit that
# misses stops the stage, since only the edit's own nets may be repaired.
set worst_setup 1e9
set worst_hold 1e9
foreach inst [get_cells eco1_merge_*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < $worst_setup} { set worst_setup $setup; set worst_setup_pin [get_full_name $pin] }
        if {$hold < $worst_hold} { set worst_hold $hold; set worst_hold_pin [get_full_name $pin] }
    }
}
puts [format "eco1_final: through the new cells, setup %.1f ps at %s, hold %.1f ps at %s" \
    $worst_setup $worst_setup_pin $worst_hold $worst_hold_pin]
report_checks -through [get_pins $worst_setup_pin] -path_delay max -fields {slew cap fanout} -digits 1
report_checks -through [get_pins $worst_hold_pin] -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
if {$worst_setup < 0 || $worst_hold < 0} { error "eco1_final: a path through the edit misses" }
