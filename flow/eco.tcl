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
# Each round reroutes only the nets that it changed and extracts them again. Hold is repaired to a margin of 5 ps,
# as at global routing: sign-off read one scan input's hold 3.4 ps below this step's figure, with its own extraction
# and derates, and failed it at -2.2 ps where this step saw +1.2 ps.
set hold_margin 5.0
if {$setup < 0 || $hold < $hold_margin} {
    repair_routed $rules $hold_margin
    apply_clock_rules
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/routed.spef
    read_spef -corner slow $::env(OUT_DIR)/routed.spef
    read_spef -corner fast $::env(OUT_DIR)/routed.spef
    puts [format "eco: repaired setup %.1f ps, hold %.1f ps" [corner_slack slow max] [corner_slack fast min]]
} else {
    puts "eco: nothing to repair"
}

# Find clock nets off their layers
# The router may climb to M6 to reach an SRAM's clock pin, or run a trunk along M5 for more than a pin's access.
# A trunk may keep pieces under half a micron below M6, at its pins and via stacks.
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
proc stray_clock_nets {} {
    lassign [clock_nets] trunk leaf
    set strays {}
    foreach net $leaf {
        set layers [wire_layers $net]
        if {"M6" in $layers || "M7" in $layers} { lappend strays $net }
    }
    foreach net $trunk {
        if {[low_pieces $net]} { lappend strays $net }
    }
    puts "eco: [llength $strays] clock nets off their layers [lmap net $strays { $net getName }]"
    return $strays
}

# Route nets again among the finished routes
proc reroute_nets {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    apply_clock_rules
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# List the nets beside a trunk's low pieces
# Every signal net of a cell within a micron and a half of such a piece is returned, and with with_clocks the
# clock nets of those cells as well.
proc nets_beside {net {scale 1} {with_clocks 0}} {
    set block [ord::get_db_block]
    set limit [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set margin [expr {3 * $limit * $scale}]
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {M6 M7}} continue
        if {max([$shape getDX], [$shape getDY]) < $limit} continue
        lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || $other eq $net} continue
                set type [$other getSigType]
                if {$type eq "SIGNAL" || ($with_clocks && $type eq "CLOCK")} { dict set nets [$other getName] $other }
            }
        }
    }
    return [dict values $nets]
}

# Reroute clock nets that left their layers
# Each round checks every clock net again, because a reroute can push a neighbouring trunk off its layers. A trunk
# that keeps its low piece through a round is routed again together with the signal nets beside that piece, which
# may hold the tracks that its pin needs: those within 1.5 um the first time, and a band 1.5 um wider each time the
# same trunk is found off its layers again, since the tracks that it needs can be held by nets further out.
# From the second time on, the clock nets of the cells in the band go with them. Where several gates' trunks meet in
# the east column, the double-spaced M6 and M7 tracks beside a pin can all be held by other trunks, and a trunk
# kept a 0.9 um M5 jog at its root buffer through six rounds that moved only signal nets.
proc settle_layers {} {
    set seen {}
    for {set round 0} {$round < 8} {incr round} {
        set strays [stray_clock_nets]
        if {![llength $strays] || $round == 7} break
        set nets $strays
        foreach net $strays {
            if {[dict exists $seen [$net getName]] && [low_pieces $net]} {
                set scale [dict get $seen [$net getName]]
                set beside [nets_beside $net $scale [expr {$scale >= 2}]]
                puts "eco: [$net getName] is routed again with [llength $beside] nets within [expr {1.5 * $scale}] um"
                lappend nets {*}$beside
            }
            dict incr seen [$net getName]
        }
        reroute_nets [lsort -unique $nets]
    }
    return [llength $strays]
}
settle_layers

# Reroute late gated subtrees
# A gate whose registers spread over the crowded east of the band gets a subtree trunk that the first global route
# takes far around on M6 and M7, at about 1.6 times the length that it takes once the rest is routed, and no estimate
# before routing sees that. Its registers then arrive some 30 ps after every other sink. While a clock's extracted
# skew at the slow corner exceeds skew_target, every net behind a gate in front of a sink that late is routed again.
# A tree within the target stands as it was routed. The layer rounds move trunks, so they run before this step and
# once more after it.
set skew_target 55.0
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set queue [list [list [[$block findBTerm $port] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
            } elseif {[regexp {^BUF} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $gate]
            } else {
                lappend sinks [list [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] $gate]
            }
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set rerouted {}
for {set round 0} {$round < 3} {incr round} {
    # Find the gates in front of late sinks
    set late {}
    foreach port {core_clk fabric_clk} {
        set sinks [clock_sinks $port]
        set arrivals [lmap sink $sinks { lindex $sink 0 }]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]
        puts [format "eco: %s skew %.1f ps over %d sinks at the slow corner" $port $skew [llength $sinks]]
        if {$skew <= $skew_target} continue
        foreach sink $sinks {
            lassign $sink arrival gate
            if {$arrival > $earliest + $skew_target && $gate ne "" && ![dict exists $rerouted [$gate getName]]} {
                dict incr late [$gate getName]
            }
        }
    }
    if {![dict size $late]} break

    # List the nets behind each gate
    set nets {}
    dict for {name count} $late {
        dict set rerouted $name 1
        set queue [list [[[$block findInst $name] findITerm GCLK] getNet]]
        set found 0
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets $net
            incr found
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend queue [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        # Take the trunk above the gate too
        # The nets from the clock's root buffer down to the gate's clock pin are the gate's share of the tree.
        set pin [[$block findInst $name] findITerm CLK]
        for {set depth 0} {$depth < 32} {incr depth} {
            set net [$pin getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            lappend nets $net
            incr found
            set pin [$driver findITerm A]
        }
        puts "eco: $name has $count late sinks, $found nets routed again"
    }
    set nets [lsort -unique $nets]
    reroute_nets $nets
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DIR)/routed.spef
    read_spef -corner slow $::env(OUT_DIR)/routed.spef
    read_spef -corner fast $::env(OUT_DIR)/routed.spef
    puts [format "eco: rerouted setup %.1f ps, hold %.1f ps" [corner_slack slow max] [corner_slack fast min]]
}

# Settle the layers once more
# The subtrees routed again can leave their layers in turn.
if {[dict size $rerouted]} { settle_layers }

# Repair what the clock reroutes moved
# Routing a clock net again moves its sinks' arrivals, and hold on short paths can fail by a few picoseconds. The
# routed repair runs once more then, and the layers are settled again after it.
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_DIR)/routed.spef
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef
if {[dict size $rerouted] && ([corner_slack slow max] < 0 || [corner_slack fast min] < $hold_margin)} {
    puts [format "eco: after the clock reroutes setup %.1f ps, hold %.1f ps" [corner_slack slow max] [corner_slack fast min]]
    repair_routed $rules $hold_margin
    apply_clock_rules
    settle_layers
}
if {[llength [stray_clock_nets]]} {
    puts "eco: clock nets are left off their layers"
}
extract_parasitics -ext_model_file $rules
write_spef $::env(OUT_DIR)/routed.spef
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef
foreach port {core_clk fabric_clk} {
    set arrivals [lmap sink [clock_sinks $port] { lindex $sink 0 }]
    puts [format "eco: %s skew %.1f ps at the end" $port [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts [format "eco: final setup %.1f ps, hold %.1f ps" [corner_slack slow max] [corner_slack fast min]]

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
