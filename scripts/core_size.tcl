# Core size for the starting utilization

# Sum cell areas
# Plain flops are counted at the area of SDFHx1, which replaces them after the floorplan.
set utilization_target 0.62
set aspect_ratio 1.6
set scan_area [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + double($scan_area) / $dbu / $dbu}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$flop_count == 0 || $macro_area == 0.0} {
    error "core_size: found $flop_count flops and $macro_area um2 of macros, so the netlist is not the synthesized design"
}

# Size core
set core_area [expr {($cell_area + $macro_area) / $utilization_target}]
set row_height 0.27
set site_width 0.054
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core_size: cells %.1f um2 (%d flops at scan area), macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "core_size: core %.3f x %.3f um, starting utilization %.2f%%" $core_width $core_height [expr {100 * $start_utilization}]]
