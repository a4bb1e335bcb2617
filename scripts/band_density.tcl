# Band density

source flow/layout_views.tcl
read_def $::env(DEF_FILE)

# Find the band
# The band lies between the top of the south macro row and the bottom of the north row, across the core.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
if {$band_bottom == [$core yMin] || $band_top == [$core yMax]} { error "band_density: no macro rows found" }

# Sum cell area in the band
# Each cell counts with the part of it inside the band. Taps and endcaps count, as they take sites.
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {max([$box yMin], $band_bottom)}]
    set high [expr {min([$box yMax], $band_top)}]
    if {$high <= $low} continue
    set cell_area [expr {$cell_area + double([$box dx]) * ($high - $low)}]
}
set band_area [expr {double([$core dx]) * ($band_top - $band_bottom)}]
puts [format "band_density: band %.2f to %.2f um, %.1f um2 of cells in %.1f um2, density %.1f%%" \
    [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$band_area / $dbu / $dbu}] [expr {100 * $cell_area / $band_area}]]
