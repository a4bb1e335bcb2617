# Hand-off views

source flow/corner_views.tcl
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
read_db $final/qarb.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Write the abstract
# Every layer in use is closed over the die, which keeps the file small.
write_abstract_lef -bloat_occupied_layers $views/qarb_closed.lef

# Free the reserved tracks in the abstract
# The closed M6 and M7 are replaced by blocks between the reserved tracks, so that the abstract shows every fourth
# track free and the rest of both layers taken. Each block keeps one spacing from the reserved track's wire.
set microns [$tech getDbUnitsPerMicron]
set stripes {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set edges [list [expr {$horizontal ? [$die yMin] : [$die xMin]}]]
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
        set track [lindex $tracks $index]
        lappend edges [expr {$track - $keep}] [expr {$track + $keep}]
    }
    lappend edges [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set rects {}
    foreach {from to} $edges {
        if {$to <= $from} continue
        set box [expr {$horizontal ? [list [$die xMin] $from [$die xMax] $to] : [list $from [$die yMin] $to [$die yMax]]}]
        lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {double($value) / $microns} }]]
    }
    dict set stripes $layer_name $rects
}
set closed [open $views/qarb_closed.lef]
set lef [open $views/qarb.lef w]
set in_obstructions 0
set layer ""
set replaced 0
while {[gets $closed line] >= 0} {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} { set in_obstructions 1 }
    if {$in_obstructions && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
        puts $lef $line
        if {[dict exists $stripes $layer]} {
            puts $lef [join [dict get $stripes $layer] \n]
            incr replaced
        }
        continue
    }
    if {$in_obstructions && [dict exists $stripes $layer] && [lindex $words 0] eq "RECT"} continue
    if {[lindex $words 0] eq "END"} { set layer "" }
    puts $lef $line
}
close $closed
close $lef
file delete $views/qarb_closed.lef
if {$replaced != 2} { error "views: the closed abstract had $replaced of the layers M6 and M7" }
puts "views: wrote $views/qarb.lef with [llength [dict get $stripes M6]] M6 and [llength [dict get $stripes M7]] M7 blocks"

# Check the abstract
# No blockage on M6 or M7 may cover a reserved track.
set lef [open $views/qarb.lef]
set layer ""
set covered 0
set blocks 0
set in_obstructions 0
while {[gets $lef line] >= 0} {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} { set in_obstructions 1 }
    if {!$in_obstructions} continue
    if {[lindex $words 0] eq "LAYER"} { set layer [lindex $words 1] }
    if {[lindex $words 0] ne "RECT" || $layer ni {M6 M7}} continue
    lassign [lmap value [lrange $words 1 4] { expr {round($value * [$tech getDbUnitsPerMicron])} }] xmin ymin xmax ymax
    incr blocks
    set layer_object [$tech findLayer $layer]
    set horizontal [expr {[$layer_object getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer_object]
    set tracks [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set half [expr {[$layer_object getWidth] / 2}]
    set low [expr {$horizontal ? $ymin : $xmin}]
    set high [expr {$horizontal ? $ymax : $xmax}]
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
        set track [lindex $tracks $index]
        if {$track - $half < $high && $track + $half > $low} { incr covered; break }
    }
}
close $lef
puts "views: $blocks blockages on M6 and M7 in the abstract, $covered cover a reserved track"
if {!$blocks || $covered} { error "views: the abstract does not show the reserved tracks free" }
