# Abstract with an obstruction over a reserved track

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Pick a reserved M7 track
# Grid index 400 is a multiple of four, so the floorplan reserved it.
set layer [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $layer] getGridX] 400]
if {$track eq ""} { error "bad_lef_tracks: M7 has fewer than 401 tracks" }
set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set rect [format "      RECT %.3f 20.000 %.3f 22.000 ;" \
    [expr {double($track - $keep) / $dbu}] [expr {double($track + $keep) / $dbu}]]

# Fill the gap around it for 2 um
set source [open $::env(LEF_FILE)]
set copy [open $::env(BAD_LEF) w]
set in_obstructions 0
set added 0
while {[gets $source line] >= 0} {
    puts $copy $line
    set words [string trim $line]
    if {[string match "OBS*" $words]} { set in_obstructions 1 }
    if {$in_obstructions && !$added && [string match "LAYER M7 *" $words]} {
        puts $copy $rect
        set added 1
    }
}
close $source
close $copy
if {!$added} { error "bad_lef_tracks: no M7 obstructions in $::env(LEF_FILE)" }
puts "bad_lef_tracks: M7 obstruction over the reserved track at [format %.3f [expr {double($track) / $dbu}]] um, y 20 to 22 um"
