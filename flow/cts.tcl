# Clock tree

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/placed.odb
source flow/checks.tcl
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
source flow/clock_rules.tcl

# Estimate clock wires on M5
# The platform's clock wire estimate takes 51 mohm/um, four times the M6 and M7 trunks and over twice M5. With
# clock gates that made the builder balance gated branches against a trunk far slower than routed, and the routed
# tree came out stratified by gate depth.
set_wire_rc -clock -layer M5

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

# Find the registers that drive each SRAM
# Address, data and enable pins are followed back to the registers that launch them.
set sram_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set registers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        if {[get_full_name $cell] eq ""} continue
        set register [sta::sta_to_db_inst $cell]
        if {[regexp {^(SDF|DFF)} [[$register getMaster] getName]]} { lappend registers $register }
    }
    dict set sram_drivers [$inst getName] $registers
    puts "cts: [$inst getName] is driven by [llength $registers] registers"
}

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
# Each SRAM gets a buffer of its own beside its clock pins, so it arrives with the registers that drive its
# address and data pins. The path from such a register's clock pin is followed up through buffers and clock gates
# until it reaches the SRAM's own clock tree, and the SRAM is fed from the net at that point: the input of the
# register's leaf buffer, or the input of the clock gate in front of it. Behind a gate that puts the SRAM ahead
# of its registers by the gate and its subtree, which the hold into the SRAM needs and the setup into it pays.
# An SRAM clock pin loads 25 fF, as much as a leaf of some 50 registers, so the buffer is the tree's largest
# whatever the size of that leaf buffer. A copy of a BUFx4 leaf came 25 ps late and took the skew over 60 ps.
set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# List the nets of a clock tree
# Follows buffers only, so that a net behind a clock gate belongs to the gate's own tree.
proc tree_nets {net_name} {
    set queue [list [[ord::get_db_block] findNet $net_name]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Find where a register's clock joins a tree
# Returns the cell whose input net lies in the tree: the leaf buffer, a buffer above it, or a clock gate.
proc tree_entry {register nets} {
    set iterm [$register findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set iterm [$driver findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set iterm [$driver findITerm CLK]
        } else {
            return ""
        }
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [dict exists $nets [$input_net getName]]} { return $driver }
    }
    return ""
}

set index 0
set sram_buffers {}
foreach entry $hung {
    lassign $entry inst pins net_name
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [tree_nets $net_name]

    # Collect the entries of the driving registers
    set entries {}
    foreach register [dict get $sram_drivers [$inst getName]] {
        set entry [tree_entry $register $nets]
        if {$entry ne ""} { dict incr entries [$entry getName] }
    }
    if {![dict size $entries]} { error "cts: no register that drives [$inst getName] joins the tree of $net_name" }

    # Take the nearest entry
    # Distance counts to the nearest pin of the net that would feed the SRAM's buffer.
    set best ""
    set best_distance 0
    foreach name [dict keys $entries] {
        set candidate [$block findInst $name]
        set input [expr {[regexp {^ICG} [[$candidate getMaster] getName]] ? "CLK" : "A"}]
        foreach iterm [[[$candidate findITerm $input] getNet] getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    set input [expr {[regexp {^ICG} [[$best getMaster] getName]] ? "CLK" : "A"}]
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm $input] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $inst $buffer $nets]
    puts [format "cts: %s hung beside %s %s of %d entries, %.1f um away" [$inst getName] \
        [regsub {_ASAP7.*} [[$best getMaster] getName] ""] [$best getName] [dict size $entries] \
        [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    incr index
}
detailed_placement

# Time against the tree
# Port budgets count from the mean clock arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Plan the SRAM latency
# Each SRAM is planned to arrive sram_lead ahead of the median arrival of its driving registers at the slow
# corner, so that hold into its pins needs few buffers. That lead is the SRAMs' share of the 60 ps skew, and setup
# into the SRAMs pays for it. An SRAM that comes later than planned takes the next faster step: a stronger buffer,
# and then the net one buffer higher in its tree, until it arrives in time or reaches the top of its tree.
# The climb stops below a clock gate's output. That net is driven by the queue's ICGx1 alone, and an SRAM buffer
# with its wire there delayed every register behind the gate by some 37 ps, which also moved the plan itself later.
set sram_lead 10.0
set sram_tolerance 5.0
set sram_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
proc gate_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Start every SRAM buffer at the weakest size
foreach entry $sram_buffers {
    [lindex $entry 1] swapMaster [$db findMaster [lindex $sram_sizes 0]]
}
estimate_parasitics -placement

for {set round 0} {$round < 16} {incr round} {
    set moved 0
    foreach entry $sram_buffers {
        lassign $entry inst buffer nets
        set arrivals {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend arrivals [pin_arrival $iterm] }
        }
        set arrival [tcl::mathfunc::max {*}$arrivals]
        set target [expr {[median [lmap register [dict get $sram_drivers [$inst getName]] {
            pin_arrival [$register findITerm CLK] }]] - $sram_lead}]
        set size [lsearch $sram_sizes [[$buffer getMaster] getName]]
        puts [format "cts: round %d %s arrives at %.1f ps through %s, planned %.1f ps" $round [$inst getName] \
            $arrival [regsub {_ASAP7.*} [lindex $sram_sizes $size] ""] $target]
        if {$arrival <= $target + $sram_tolerance} continue

        # Take the next faster step
        if {$size < [llength $sram_sizes] - 1} {
            $buffer swapMaster [$db findMaster [lindex $sram_sizes [expr {$size + 1}]]]
            incr moved
            continue
        }
        set feed [[$buffer findITerm A] getNet]
        set parent ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set above [[[$iterm getInst] findITerm A] getNet]
                if {[dict exists $nets [$above getName]] && ![gate_output $above]} { set parent $above }
            }
        }
        if {$parent eq ""} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        $buffer swapMaster [$db findMaster [lindex $sram_sizes 0]]
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# Take back steps that overshoot
# The steps above only speed an SRAM up, and one step can land it well ahead of its plan (a BUFx6f 14 ps early where
# the BUFx4 was 8 ps late). An SRAM ahead of its plan by more than the tolerance is the earliest sink of the block
# and sets the skew, so it goes back one size at a time while that brings it nearer to its plan.
set settled {}
for {set round 0} {$round < 4} {incr round} {
    set trials {}
    foreach entry $sram_buffers {
        lassign $entry inst buffer nets
        if {[dict exists $settled [$inst getName]]} continue
        set size [lsearch $sram_sizes [[$buffer getMaster] getName]]
        if {$size <= 0} continue
        set target [expr {[median [lmap register [dict get $sram_drivers [$inst getName]] {
            pin_arrival [$register findITerm CLK] }]] - $sram_lead}]
        set arrivals {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend arrivals [pin_arrival $iterm] }
        }
        set arrival [tcl::mathfunc::max {*}$arrivals]
        if {$arrival >= $target - $sram_tolerance} continue
        lappend trials [list $inst $buffer $size $target $arrival]
        $buffer swapMaster [$db findMaster [lindex $sram_sizes [expr {$size - 1}]]]
    }
    if {![llength $trials]} break
    estimate_parasitics -placement
    foreach trial $trials {
        lassign $trial inst buffer size target before
        set arrivals {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend arrivals [pin_arrival $iterm] }
        }
        set after [tcl::mathfunc::max {*}$arrivals]
        if {abs($after - $target) < abs($before - $target)} {
            puts [format "cts: %s goes back to %s, %.1f ps for %.1f, planned %.1f ps" [$inst getName] \
                [regsub {_ASAP7.*} [lindex $sram_sizes [expr {$size - 1}]] ""] $after $before $target]
        } else {
            $buffer swapMaster [$db findMaster [lindex $sram_sizes $size]]
            dict set settled [$inst getName] 1
        }
    }
    estimate_parasitics -placement
}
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
