# SLVT share

source flow/layout_views.tcl
if {[info exists ::env(DEF_FILE)]} {
    read_def $::env(DEF_FILE)
} else {
    source flow/timing_views.tcl
    read_verilog $::env(NETLIST)
    link_design qarb
}

# Count threshold flavours
# Cells are named by flavour (_L, _SL and _R). Macros, taps, endcaps and fillers are left out of the share.
set limit 32.0
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} { error "slvt_share: no flavour in master $name" }
    dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} { error "slvt_share: no cells" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d LVT, %d SLVT, %d RVT cells, SLVT share %.1f%% (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]
if {[dict get $counts R]} { error "slvt_share: RVT cells found" }
if {$share > $limit} { error "slvt_share: SLVT share over the limit" }
