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

# Check starting utilization
# The core is the one frozen at RTL freeze, sized then for 62 percent. It must hold the synthesized cells, with
# flops at the scan flop's area, and the macros at no more than that figure.
set freeze_utilization 62.0
set frozen_core {248.616 155.520}
set netlist [open $::env(NETLIST)]
set cell_area 0.0
set macro_area 0.0
set scan_area [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]) * $row_height}]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s+\($} $line -> master_name]} continue
    if {$master_name eq "module"} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "check_floorplan: unknown master $master_name in $::env(NETLIST)" }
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
if {$cell_area == 0.0} { error "check_floorplan: no cells read from $::env(NETLIST)" }
set utilization [expr {100 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {$utilization <= $freeze_utilization + 0.5}] \
    [format "%.2f%% of the frozen core, %.2f%% at RTL freeze" $utilization $freeze_utilization]
lassign $frozen_core frozen_width frozen_height
verdict frozen_core [expr {abs([$core dx] - $frozen_width * $dbu) <= 1 && abs([$core dy] - $frozen_height * $dbu) <= 1}] \
    [format "core %s x %s um, frozen %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]

# Check aspect ratio
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($ratio - 1.6) <= 0.01}] [format "core %s x %s um, %.3f to 1" [microns [$core dx]] [microns [$core dy]] $ratio]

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
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {g_bank\\?\[(\d+)} $name -> bank]} { error "check_floorplan: no bank index in $name" }
            dict set context_banks $bank $inst
        }
        fakeregfile_128x64 {
            if {![regexp {g_queue\\?\[(\d+)} $name -> queue]} { error "check_floorplan: no queue index in $name" }
            dict set state_banks $queue $inst
        }
    }
}
verdict macro_count [expr {[dict size $context_banks] == 8 && [dict size $state_banks] >= 8}] \
    "[dict size $context_banks] context banks, [dict size $state_banks] state banks"

# Check context banks
# Four facing pairs on the north edge, MY on the left of R0, with a channel of 10 to 12 um.
set faults {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [dict get $context_banks [expr {2 * $pair}]]
    set right [dict get $context_banks [expr {2 * $pair + 1}]]
    set channel [expr {double([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} { lappend faults "pair $pair is [$left getOrient] [$right getOrient]" }
    if {$channel < 10.0 || $channel > 12.0} { lappend faults "pair $pair channel $channel um" }
    foreach inst [list $left $right] {
        if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} { lappend faults "[$inst getName] is off the north edge" }
    }
}
set east_margin [expr {double([$core xMax] - [[[dict get $context_banks 7] getBBox] xMax]) / $dbu}]
if {$east_margin < 14.0} { lappend faults "row ends $east_margin um from the east edge" }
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
for {set index 0} {$index < [llength $spans]} {incr index 2} {
    lassign [lindex $spans $index] - - queue_left orient_left
    lassign [lindex $spans $index+1] - - queue_right orient_right
    if {$orient_left ne "MY" || $orient_right ne "R0"} { lappend faults "queues $queue_left and $queue_right are $orient_left $orient_right" }
}
if {[lsort [list [lindex $spans end-1 2] [lindex $spans end 2]]] ne {0 1}} { lappend faults "the eastmost pair is not queues 0 and 1" }
verdict state_banks [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "facing pairs on the south edge"}]

# Check pin sides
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
    } elseif {[regexp {^scan_} $name]} {
        set expected south
        if {$x > $die_middle} { lappend faults "$name is in the east half" }
    } else {
        error "check_floorplan: no edge known for port $name"
    }
    if {$edge ne $expected} { lappend faults "$name is on the $edge edge" }
    if {$edge eq "south"} {
        foreach span $spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} { lappend faults "$name is under queue [lindex $span 2]" }
        }
    }
    incr checked
}
verdict pin_sides [expr {$checked > 0 && ![llength $faults]}] "$checked pins, [llength $faults] misplaced [lrange $faults 0 2]"

# Check routing layers
# Signal pins stay at or below M7 and supply pins are on M9, and the flow gives signals and clocks no layer above M7.
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply ? $level != 9 : $level > 7} { lappend high [$bterm getName] }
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
# Every flop must be a scan flop with SE and SI connected. Chains are stitched in a later stage and are not traced here.
set plain 0
set scan 0
set open_pins 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { incr plain }
    if {[string match SDFH* $master_name]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open_pins }
        }
    }
}
verdict scan_flops [expr {$scan > 0 && !$plain && !$open_pins}] "$scan scan flops, $plain plain flops, $open_pins open SE or SI pins"
puts "check_floorplan: NOTE scan chains are not stitched yet, so they are not traced"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
