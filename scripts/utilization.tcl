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

# Hold to the target
# Snapping the core to whole rows and sites moves the figure by a few hundredths of a percent.
set target 62.0
set passed [expr {abs($utilization - $target) <= 0.5}]
puts [format "utilization: %s starting utilization %.2f%%, target %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $utilization $target]
if {!$passed} { error "utilization: starting utilization off the target" }
