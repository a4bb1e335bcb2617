# Starting utilization

source flow/layout_views.tcl
read_def $::env(DEF_FILE)

# Sum areas
# Taps and endcaps are left out, so the figure is the synthesized cells, as swapped to scan flops, and the macros.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cell_area == 0.0 || $macro_area == 0.0} { error "utilization: no cells or no macros in $::env(DEF_FILE)" }
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2 (%d taps left out)" $cell_area $macro_area $core_area $taps]

# Hold the level's outline
# Each level's outline was sized for 62% starting utilization and stays as frozen at its RTL freeze. A smaller
# netlist gives a lower figure in it, which is reported beside the sizing figure. A netlist that would need more
# than that figure, a moved outline or a missing macro fails.
source flow/outline.tcl
set freeze_utilization [dict get $outline utilization]
set frozen [dict create die [list $die_width $die_height] core [list $core_width $core_height]]
puts "utilization: level $level, outline [expr {[dict get $outline frozen] ? {frozen at RTL freeze} : {sized, not yet frozen}}]"
set die [$block getDieArea]
set measured [dict create \
    die [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    core [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
set failures {}
foreach area {die core} {
    lassign [dict get $frozen $area] width height
    lassign [dict get $measured $area] measured_width measured_height
    puts [format "utilization: %s %.3f x %.3f um, outline %.3f x %.3f um" $area $measured_width $measured_height $width $height]
    if {abs($measured_width - $width) > 0.001 || abs($measured_height - $height) > 0.001} {
        lappend failures "the $area is not the frozen one"
    }
}

if {![info exists ::env(NUM_QUEUES)]} { error "utilization: NUM_QUEUES is not set" }
set queues $::env(NUM_QUEUES)
set expected [dict create fakeregfile_128x64 $queues fakeram_256x128 8]
dict for {master count} $expected {
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr found }
    }
    puts "utilization: $found $master macros, $count expected"
    if {$found != $count} { lappend failures "$found $master macros, not $count" }
}

if {$utilization > $freeze_utilization + 0.5} {
    lappend failures [format "%.2f%% exceeds the freeze figure" $utilization]
}
set passed [expr {![llength $failures]}]
puts [format "utilization: %s starting utilization %.2f%% in the outline, %.2f%% when it was sized%s" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization $freeze_utilization \
    [expr {$passed ? "" : ", [join $failures {, }]"}]]
if {!$passed} { error "utilization: the outline does not hold" }
