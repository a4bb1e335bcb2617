# Floorplan and scan check

source flow/layout_views.tcl
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set failures 0

proc verdict {name passed detail} {
    puts "check_floorplan: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} { incr ::failures }
}
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# Read the level's outline
set outline_error ""
if {[catch {source flow/outline.tcl} message]} {
    set outline_error $message
    verdict outline 0 $outline_error
} else {
    puts "check_floorplan: level $level, outline [expr {[dict get $outline frozen] ? {frozen at RTL freeze} : {sized, not yet frozen}}]"
}

# Check starting utilization
# The core is the level's own, sized for 62 percent. It must hold the synthesized cells, with flops at the scan
# flop's area, and the macros at no more than the outline's figure.
set netlist_faults {}
set cell_area 0.0
set macro_area 0.0
set scan_area [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]) * $row_height}]
if {![info exists ::env(NETLIST)] || [catch {open $::env(NETLIST)} netlist]} {
    lappend netlist_faults "no netlist to read"
} else {
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s+\($} $line -> master_name]} continue
        if {$master_name eq "module"} continue
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend netlist_faults "unknown master $master_name"
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match DFFHQN* $master_name]} {
            set cell_area [expr {$cell_area + $scan_area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    close $netlist
    if {$cell_area == 0.0} { lappend netlist_faults "no cells read from $::env(NETLIST)" }
}
if {$outline_error ne ""} {
    verdict utilization 0 "no outline to compare with"
    verdict frozen_core 0 "no outline to compare with"
} else {
    set freeze_utilization [dict get $outline utilization]
    set utilization [expr {100 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
    verdict utilization [expr {![llength $netlist_faults] && $utilization <= $freeze_utilization + 0.5}] \
        [format "%.2f%% of the %s core, %.2f%% in its outline %s" $utilization $level $freeze_utilization [join $netlist_faults ", "]]
    set outline_faults {}
    foreach {area box width height} [list core $core $core_width $core_height die $die $die_width $die_height] {
        if {abs([$box dx] - $width * $dbu) > 1 || abs([$box dy] - $height * $dbu) > 1} {
            lappend outline_faults [format "%s is %s x %s um, outline %.3f x %.3f um" $area [microns [$box dx]] [microns [$box dy]] $width $height]
        }
    }
    verdict frozen_core [expr {![llength $outline_faults]}] [expr {[llength $outline_faults] ? [join $outline_faults ", "] : \
        [format "core %.3f x %.3f um, die %.3f x %.3f um as in the outline" $core_width $core_height $die_width $die_height]}]
}

# Check aspect ratio
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($ratio / 1.6 - 1) <= 0.01}] [format "core %s x %s um, %.4f to 1" [microns [$core dx]] [microns [$core dy]] $ratio]

# Check padding
# Clock gates and cells with five or more signal pins must have a free site on each side in their row.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded 0
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] left right inst
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals < 5 && ![string match ICG* [$master getName]]} continue
        incr padded
        set gap_left [expr {$index > 0 ? $left - [lindex $cells $index-1 1] : $site_width}]
        set gap_right [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $right : $site_width}]
        if {$gap_left < $site_width || $gap_right < $site_width} { lappend crowded [$inst getName] }
    }
}
verdict padding [expr {$padded > 0 && ![llength $crowded]}] \
    "$padded padded cells, [llength $crowded] without a free site beside them [lrange $crowded 0 2]"

# Find the macro rows
set context_banks {}
set state_banks {}
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {[regexp {g_bank\\?\[(\d+)} $name -> bank]} { dict set context_banks $bank $inst } else { lappend unnamed $name }
        }
        fakeregfile_128x64 {
            if {[regexp {g_queue\\?\[(\d+)} $name -> queue]} { dict set state_banks $queue $inst } else { lappend unnamed $name }
        }
    }
}
set queue_count [expr {[info exists ::env(NUM_QUEUES)] && [string is integer -strict $::env(NUM_QUEUES)] ? $::env(NUM_QUEUES) : 0}]
set banks_found [expr {[dict size $context_banks] == 8 && $queue_count >= 8 && $queue_count % 2 == 0 &&
                       [dict size $state_banks] == $queue_count && ![llength $unnamed]}]
verdict macro_count $banks_found "[dict size $context_banks] context banks of 8,\
    [dict size $state_banks] state banks of [expr {$queue_count ? $queue_count : {an unset queue count}}],\
    [llength $unnamed] without an index [lrange $unnamed 0 2]"

# Check macro boxes
# Every macro lies inside the core, and no two bounding boxes share any area. Abutting edges are allowed.
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict macros_inside [expr {[llength $macros] && ![llength $outside]}] \
    "[llength $macros] macros, [llength $outside] outside the core [lrange $outside 0 2]"
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend overlaps "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
        }
    }
}
verdict macro_overlap [expr {[llength $macros] && ![llength $overlaps]}] \
    "[llength $overlaps] overlapping pairs [join [lrange $overlaps 0 1] {, }]"

# Check context banks
# Four facing pairs on the north edge, MY on the left of R0, with a channel of 10 to 12 um.
set faults {}
for {set pair 0} {$pair < 4} {incr pair} {
    if {![dict exists $context_banks [expr {2 * $pair}]] || ![dict exists $context_banks [expr {2 * $pair + 1}]]} {
        lappend faults "pair $pair is missing a bank"
        continue
    }
    set left [dict get $context_banks [expr {2 * $pair}]]
    set right [dict get $context_banks [expr {2 * $pair + 1}]]
    set channel [expr {double([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} { lappend faults "pair $pair is [$left getOrient] [$right getOrient]" }
    if {$channel < 10.0 || $channel > 12.0} { lappend faults "pair $pair channel $channel um" }
    foreach inst [list $left $right] {
        if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} { lappend faults "[$inst getName] is off the north edge" }
    }
}
if {[dict exists $context_banks 7]} {
    set east_margin [expr {double([$core xMax] - [[[dict get $context_banks 7] getBBox] xMax]) / $dbu}]
    if {$east_margin < 14.0} { lappend faults "row ends $east_margin um from the east edge" }
}
verdict context_banks [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "four facing pairs on the north edge"}]

# Check state banks
# Facing pairs on the south edge, MY on the left of R0, graphics queues 0 and 1 the eastmost pair.
set faults {}
set spans {}
dict for {queue inst} $state_banks {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} { lappend faults "queue $queue is off the south edge" }
    lappend spans [list [$box xMin] [$box xMax] $queue [$inst getOrient]]
}
set spans [lsort -integer -index 0 $spans]
if {[llength $spans] < 2 || [llength $spans] % 2} { lappend faults "[llength $spans] state banks do not make pairs" }

# Measure channels
# A channel must keep the 14 um that routed clean. The macro stage then moves each bank by up to half an M5 track
# to set its pin column between two tracks, so one M5 pitch is allowed below 14 um (qarb routed clean at 13.992 um).
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set channel_limit [expr {14.0 - double($m5_pitch) / $dbu}]
set channels {}
for {set index 0} {$index + 1 < [llength $spans]} {incr index 2} {
    lassign [lindex $spans $index] - left_edge queue_left orient_left
    lassign [lindex $spans $index+1] right_edge - queue_right orient_right
    set channel [expr {double($right_edge - $left_edge) / $dbu}]
    lappend channels $channel
    if {$orient_left ne "MY" || $orient_right ne "R0"} { lappend faults "queues $queue_left and $queue_right are $orient_left $orient_right" }
    if {$channel < $channel_limit} { lappend faults [format "queues %d and %d have a %.3f um channel" $queue_left $queue_right $channel] }
}
if {[llength $spans] >= 2 && [lsort [list [lindex $spans end-1 2] [lindex $spans end 2]]] ne {0 1}} {
    lappend faults "the eastmost pair is not queues 0 and 1"
}

# Find the centre gap
# The centre gap is the widest space between two pairs, from an R0 bank to the next MY bank.
set gap_left 0
set gap_right 0
for {set index 2} {$index < [llength $spans]} {incr index 2} {
    set left_edge [lindex $spans $index-1 1]
    set right_edge [lindex $spans $index 0]
    if {$right_edge - $left_edge > $gap_right - $gap_left} {
        set gap_left $left_edge
        set gap_right $right_edge
    }
}
if {$gap_right <= $gap_left} { lappend faults "no gap between pairs" }
set channel_range [expr {[llength $channels] ? [format "%.3f to %.3f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]] : "none"}]
verdict state_banks [expr {![llength $faults]}] [format "%d pairs on the south edge, channels %s (at least %.3f um),\
    centre gap %s to %s um, %s um wide%s" [expr {[llength $spans] / 2}] $channel_range $channel_limit \
    [microns $gap_left] [microns $gap_right] [microns [expr {$gap_right - $gap_left}]] \
    [expr {[llength $faults] ? ", [join $faults {, }]" : ""}]]

# Check pin sides
# A south pin must not share any x with a state bank, and the clock and reset pins stand in the centre gap.
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        lappend faults "$name is not on an edge"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(cmd_|doorbell_|fabric_)} $name]} {
        set expected west
    } elseif {[regexp {^(gfx_|cmp_)} $name]} {
        set expected east
    } elseif {[regexp {^retire_} $name]} {
        set expected south
        if {$x < $die_middle} { lappend faults "$name is in the west half" }
    } elseif {[regexp {^core_(clk|rst_n)$} $name]} {
        set expected south
        if {abs($x - $die_middle) > 0.1 * [$die dx]} { lappend faults "$name is away from the centre" }
        if {[$box xMin] < $gap_left || [$box xMax] > $gap_right} { lappend faults "$name is outside the centre gap" }
    } elseif {[regexp {^scan_} $name]} {
        set expected south
        if {$x > $die_middle} { lappend faults "$name is in the east half" }
    } else {
        lappend faults "no edge known for $name"
        continue
    }
    if {$edge ne $expected} { lappend faults "$name is on the $edge edge" }
    if {$edge eq "south"} {
        foreach span $spans {
            if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} { lappend faults "$name is under queue [lindex $span 2]" }
        }
    }
    incr checked
}
verdict pin_sides [expr {$checked > 0 && [llength $spans] && ![llength $faults]}] \
    "$checked pins, [llength $faults] misplaced [lrange $faults 0 2]"

# Check routing layers
# Signal pins stay at or below M7 and supply pins are on M9, and the flow gives signals and clocks no layer above M7.
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set routing_level [[$box getTechLayer] getRoutingLevel]
            if {$supply ? $routing_level != 9 : $routing_level > 7} { lappend high [$bterm getName] }
        }
    }
}
set settings [open flow/place.tcl]
set layer_lines [regexp -all -inline -line {^set_routing_layers.*$} [read $settings]]
close $settings
set layer_faults {}
foreach line $layer_lines {
    foreach {option range} [lrange $line 1 end] {
        if {![regexp {^M(\d)-M(\d)$} $range -> low top]} { lappend layer_faults "unparsed range $range" } elseif {$top > 7} { lappend layer_faults "$option $range" }
    }
}
verdict routing_layers [expr {[llength $layer_lines] && ![llength $high] && ![llength $layer_faults]}] \
    "[llength $high] pins on a wrong layer, flow setting [join $layer_lines {; }] [join $layer_faults {, }]"

# Check reserved tracks
# Every fourth track of M6 and M7 must carry a blockage across the whole die.
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set full [expr {$horizontal ? [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] : [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
        if {$full} { dict set blocked [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] 1 }
    }
    set missing 0
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
        if {![dict exists $blocked [lindex $tracks $index]]} { incr missing }
    }
    verdict reserved_$layer_name [expr {[dict size $blocked] > 0 && !$missing}] \
        "[dict size $blocked] tracks blocked, $missing of every fourth track open"
}

# Check scan flops
# Every flop must be a scan flop with SE and SI connected.
set plain 0
set scan_flops {}
set open_pins 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { incr plain }
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open_pins }
        }
    }
}
verdict scan_flops [expr {[llength $scan_flops] && !$plain && !$open_pins}] \
    "[llength $scan_flops] scan flops, $plain plain flops, $open_pins open SE or SI pins"

# Find the next scan input
# Follows a net through buffers and inverters, which placement puts at ports and on long nets, and returns the
# scan inputs and scan outputs that it reaches.
set repeater {^(BUF|HB\dx|INV|CKINV)}
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp $::repeater $master_name]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            }
        }
    }
    return $loads
}

# Trace a clock pin to its port
# Walks back through buffers, inverters and clock gates. Anything else on the way is returned in place of a port.
set clock_ports {}
proc clock_port {net} {
    set path {}
    set port "no port within 64 cells"
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set port "an open clock net"
            break
        }
        if {[dict exists $::clock_ports $net]} {
            set port [dict get $::clock_ports $net]
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $drivers] != 1} {
            set port "[llength $drivers] drivers on [$net getName]"
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::repeater $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set port "[$inst getName] ($master_name)"
            break
        }
    }
    foreach step $path { dict set ::clock_ports $step $port }
    return $port
}

# Trace scan chains
# Each chain runs from scan_in to scan_out of the same index through SI and QN of its flops. Chains 0 to 14 hold
# core flops and chain 15 the fabric domain.
set chain_count 16
set on_chain {}
set chain_faults {}
set clock_faults {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain < $chain_count - 1 ? "core_clk" : "fabric_clk"}]
    set flops {}
    set clocks {}
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "no net on scan_in\[$chain\]"
        lappend chains {}
        continue
    }
    set net [$input getNet]
    set last "scan_in\[$chain\]"
    while 1 {
        set loads [scan_loads $net]
        if {![llength $loads]} {
            lappend chain_faults "chain $chain breaks after [llength $flops] flops, at $last"
            break
        }
        if {[llength $loads] > 1} {
            lappend chain_faults "chain $chain forks after $last"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $load" }
            break
        }
        if {[dict exists $on_chain $load]} {
            lappend chain_faults "chain $chain runs into [$load getName] of chain [dict get $on_chain $load]"
            break
        }
        dict set on_chain $load $chain
        lappend flops $load
        set clock [clock_port [[$load findITerm CLK] getNet]]
        dict incr clocks $clock
        if {$clock ne $expected_clock} { lappend clock_faults "[$load getName] of chain $chain is clocked from $clock" }
        set last [$load getName]
        set net [[$load findITerm QN] getNet]
    }
    if {![llength $flops]} { lappend chain_faults "chain $chain holds no flop" }
    lappend chains $flops
    puts "check_floorplan: chain $chain, [llength $flops] flops, clocks $clocks"
}
set lengths [lmap flops $chains { llength $flops }]
verdict scan_chains [expr {![llength $chain_faults]}] [format "%d chains traced, %d to %d flops%s" $chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 3] {, }]" : ""}]]

# Check chain membership
set unchained [lmap inst $scan_flops { if {[dict exists $on_chain $inst]} continue; $inst getName }]
verdict chain_membership [expr {[llength $scan_flops] && ![llength $unchained] && [dict size $on_chain] == [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [dict size $on_chain] on a chain, [llength $unchained] on none [lrange $unchained 0 1]"

# Check chain clocks
verdict chain_clocks [expr {[dict size $on_chain] && ![llength $clock_faults]}] \
    "chains 0 to [expr {$chain_count - 2}] on core_clk and chain [expr {$chain_count - 1}] on fabric_clk,\
    [llength $clock_faults] flops on another clock [lrange $clock_faults 0 1]"

# Compare with the stitch list
# The stitch stage writes the order that it made. A chain that differs was changed after stitching.
set list_faults {}
set list_name [expr {[info exists ::env(OUT_DIR)] ? "$::env(OUT_DIR)/stitched_chains.txt" : ""}]
if {$list_name eq "" || [catch {open $list_name} listing]} {
    lappend list_faults "no stitch list to read"
} else {
    set listed {}
    while {[gets $listing line] >= 0} {
        if {[string match #* $line]} continue
        if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            lappend list_faults "unparsed line '$line'"
            break
        }
        dict lappend listed $chain $name
    }
    close $listing
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set traced [lmap flop [lindex $chains $chain] { string map {\\ {}} [$flop getName] }]
        set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
        if {$traced ne $expected} { lappend list_faults "chain $chain differs ([llength $traced] traced, [llength $expected] listed)" }
    }
}
verdict chain_list [expr {![llength $list_faults]}] \
    [expr {[llength $list_faults] ? [join [lrange $list_faults 0 3] ", "] : "every chain in the order of $list_name"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
