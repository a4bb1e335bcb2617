# Clock tree

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/placed.odb
source flow/checks.tcl
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/clock_rules.tcl

# Give the mesh layers a resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set routing layers
# Clock nets that reach no register are trunk and go to M6 and M7. Leaf nets get M2 to M5 by name below.
set_routing_layers -signal M2-M7 -clock M6-M7

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
source flow/padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Take the SRAMs off the tree
# The tree builder would give the SRAMs a tree of their own that arrives well ahead of the registers. Their clock
# pins are hung on the register tree once it stands.
set hung {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_nets {}
    foreach iterm [$inst getITerms] {
        set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
        if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock] && [$iterm getNet] ne "NULL"} {
            dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    if {[dict size $clock_nets] != 1} { error "cts: [$inst getName] has [dict size $clock_nets] clock nets" }
    set net [lindex [dict values $clock_nets] 0]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            lappend pins [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
    lappend hung [list $inst $pins [$net getName]]
}
puts "cts: [llength $hung] SRAMs taken off the clock nets"

# Build the trees
# Buffers only, so that every sink keeps the polarity of its root.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none {*}[clock_tree_options]

# Split leaf nets at macros
# Leaf nets stay on M2 to M5 and every macro blocks M1 to M4, so a leaf with registers on both sides of a macro
# is routed around the macro's end. Around a context bank that came to over 100 um of wire and clock edges of
# 76 ps at the typical corner, which the tree's own estimate never sees. The registers beyond the macro get a
# copy of their leaf buffer, fed from the same net. Every macro stands on the north or south edge, so only a
# leaf that crosses one from west to east needs this.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getName] [$inst getBBox]] }
}
lassign [clock_nets] trunk queue
set splits 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach entry $macro_boxes {
        lassign $entry macro box
        set west {}
        set east {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {$y <= [$box yMin] || $y >= [$box yMax]} continue
            if {$x < [$box xMin]} { lappend west $iterm } elseif {$x > [$box xMax]} { lappend east $iterm }
        }
        if {![llength $west] || ![llength $east]} continue
        set far [expr {$driver_x < ([$box xMin] + [$box xMax]) / 2 ? $east : $west}]
        set leaf_buffer [$driver getInst]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_split_buffer_$splits"]
        set split_net [odb::dbNet_create $block "clock_split_$splits"]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        puts "cts: [$net getName] crossed $macro, [llength $far] registers moved to [$buffer getName]"
        incr splits
        lappend queue $net $split_net
        break
    }
}
puts "cts: $splits leaf nets split at macros"

# Hang the SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf buffer
# of its own clock, so it arrives with the registers of that leaf. An SRAM clock pin loads 25 fF, as much as a
# leaf of some 50 registers, so the buffer is the tree's largest whatever the size of that leaf buffer. A copy of
# a BUFx4 leaf came 25 ps late and took the skew over 60 ps.
set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
proc leaf_drivers {net_name} {
    set queue [list [[ord::get_db_block] findNet $net_name]]
    set drivers {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
            }
        }
    }
    return $drivers
}

set index 0
foreach entry $hung {
    lassign $entry inst pins net_name
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach driver [leaf_drivers $net_name] {
        if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf buffer of $net_name for [$inst getName]" }
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hung beside leaf %s, %.1f um away" [$inst getName] [$best getName] \
        [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    incr index
}
detailed_placement

# Time against the tree
# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose

apply_clock_rules

# Connect supplies of new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_db $::env(OUT_DIR)/cts.odb
