# Abstract track check

foreach name {LEF_FILE ODB_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "lef_tracks: $name is not set or cannot be read"
    }
}
read_db $::env(ODB_FILE)
puts "lef_tracks: read $::env(ODB_FILE)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {item passed detail} {
    puts "lef_tracks: [expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} { incr ::failures }
}
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
proc sample {items} {
    if {![llength $items]} { return "" }
    return ": [join [lrange $items 0 3] ", "][expr {[llength $items] > 4 ? ", ..." : ""}]"
}
proc to_dbu {value} {
    if {![string is double -strict $value]} { error "lef_tracks: '$value' is not a number" }
    expr {round($value * $::dbu)}
}

# Read the abstract
# Only the statements that an abstract of this block holds are taken. Any other line stops the check, because a
# shape that was skipped could lie on a reserved track.
proc unparsed {number text} { error "lef_tracks: line $number of the abstract is not understood: $text" }
set pins [dict create]
set shapes {}
set macros {}
set size {}
set state top
set number 0
set lef [open $::env(LEF_FILE)]
while {[gets $lef line] >= 0} {
    incr number
    set text [string trim [lindex [split $line #] 0]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} [string map {; " "} $text]]
    set key [lindex $words 0]
    switch -- $state {
        top {
            switch -- $key {
                VERSION - BUSBITCHARS - DIVIDERCHAR {}
                UNITS { set state units }
                MACRO { lappend macros [lindex $words 1]; set state macro }
                END { if {$words ne "END LIBRARY"} { unparsed $number $text } }
                default { unparsed $number $text }
            }
        }
        units {
            switch -- $key {
                DATABASE {}
                END { set state top }
                default { unparsed $number $text }
            }
        }
        macro {
            switch -- $key {
                CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY {}
                ORIGIN { if {[to_dbu [lindex $words 1]] || [to_dbu [lindex $words 2]]} { unparsed $number $text } }
                SIZE {
                    if {[lindex $words 2] ne "BY"} { unparsed $number $text }
                    set size [list [to_dbu [lindex $words 1]] [to_dbu [lindex $words 3]]]
                }
                PIN {
                    set pin [lindex $words 1]
                    dict set pins $pin [dict create direction "" use SIGNAL]
                    set state pin
                }
                OBS { set layer ""; set state obs }
                END { set state top }
                default { unparsed $number $text }
            }
        }
        pin {
            switch -glob -- $key {
                DIRECTION { dict set pins $pin direction [lindex $words 1] }
                USE { dict set pins $pin use [lindex $words 1] }
                SHAPE - ANTENNA* - TAPERRULE - PROPERTY {}
                PORT { set layer ""; set state port }
                END { set state macro }
                default { unparsed $number $text }
            }
        }
        port - obs {
            switch -- $key {
                LAYER {
                    set layer [lindex $words 1]
                    if {[$tech findLayer $layer] eq "NULL"} { unparsed $number $text }
                    set rule_width ""
                    set rule_spacing ""
                    foreach {option value} [lrange $words 2 end] {
                        switch -- $option {
                            DESIGNRULEWIDTH { set rule_width [to_dbu $value] }
                            SPACING { set rule_spacing [to_dbu $value] }
                            default { unparsed $number $text }
                        }
                    }
                }
                RECT {
                    set values [lrange $words 1 end]
                    if {[lindex $values 0] eq "MASK"} { set values [lrange $values 2 end] }
                    if {$layer eq "" || [llength $values] != 4} { unparsed $number $text }
                    lassign [lmap value $values { to_dbu $value }] x1 y1 x2 y2
                    set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                    set owner [expr {$state eq "port" ? $pin : ""}]
                    lappend shapes [list $layer {*}$box $owner $rule_width $rule_spacing]
                }
                CLASS { if {$state ne "port"} { unparsed $number $text } }
                END { set state [expr {$state eq "port" ? "pin" : "macro"}] }
                default { unparsed $number $text }
            }
        }
    }
}
close $lef
if {$state ne "top"} { error "lef_tracks: the abstract ends inside a $state section" }
# The abstract carries the level's name, which is the block's own at qarb.
set macro_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [$block getName]}]
if {$macros ne [list $macro_name]} { error "lef_tracks: the abstract holds the macros {$macros}, not $macro_name alone" }
set obstruction_count [llength [lsearch -all -index 5 -exact $shapes ""]]
puts "lef_tracks: read $::env(LEF_FILE), [dict size $pins] pins, $obstruction_count obstruction shapes"

# Compare the outline
set outline [list [$die dx] [$die dy]]
verdict outline [expr {$size eq $outline}] "abstract [microns [lindex $size 0]] x [microns [lindex $size 1]] um, die [microns [$die dx]] x [microns [$die dy]] um"

# Count the reserved tracks
# Every fourth track from the first, in the order of the track grid, as the floorplan blocks them.
set reserved {}
set others {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "lef_tracks: no tracks on $layer_name" }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    if {![llength $tracks]} { error "lef_tracks: no tracks on $layer_name" }
    set index 0
    foreach track $tracks {
        if {$index % 4 == 0} { dict lappend reserved $layer_name $track } else { dict lappend others $layer_name $track }
        incr index
    }
}

# Index the obstructions
# Each layer's obstructions are cut into bands across the routing direction. A band holds the merged spans that
# the obstructions cover along the tracks.
proc along_cross {horizontal xmin ymin xmax ymax} {
    expr {$horizontal ? [list $ymin $ymax $xmin $xmax] : [list $xmin $xmax $ymin $ymax]}
}
foreach layer_name {M6 M7} {
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set boxes {}
    foreach shape $shapes {
        lassign $shape layer xmin ymin xmax ymax owner
        if {$layer eq $layer_name && $owner eq ""} { lappend boxes [along_cross $horizontal $xmin $ymin $xmax $ymax] }
    }
    set cuts [lsort -integer -unique [concat [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 1 }]]]
    set ::band_cuts($layer_name) $cuts
    for {set index 0} {$index < [llength $cuts]} {incr index} { set spans($index) {} }
    foreach box $boxes {
        lassign $box low high from to
        set first [lsearch -sorted -integer -exact $cuts $low]
        set last [lsearch -sorted -integer -exact $cuts $high]
        for {set index $first} {$index < $last} {incr index} { lappend spans($index) [list $from $to] }
    }
    for {set index 0} {$index < [llength $cuts]} {incr index} {
        set merged {}
        foreach span [lsort -integer -index 0 $spans($index)] {
            lassign $span from to
            if {[llength $merged] && $from <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }
        set ::bands($layer_name,$index) $merged
    }
    array unset spans
}

# Whether the obstructions cover a box
# low and high run across the tracks, from and to along them.
proc under_obstruction {layer_name low high from to} {
    set cuts $::band_cuts($layer_name)
    if {![llength $cuts] || $low < [lindex $cuts 0] || $high > [lindex $cuts end]} { return 0 }
    set index [lsearch -sorted -integer -bisect $cuts $low]
    while {$index < [llength $cuts] - 1 && [lindex $cuts $index] < $high} {
        set inside 0
        foreach span $::bands($layer_name,$index) {
            if {[lindex $span 0] <= $from && [lindex $span 1] >= $to} { set inside 1; break }
        }
        if {!$inside} { return 0 }
        incr index
    }
    return 1
}

# Check the reserved tracks
# The chip's wire on a reserved track runs the whole outline at the layer's minimum width. Every obstruction and
# pin shape must keep the technology's spacing from that wire, and an obstruction without DESIGNRULEWIDTH is
# spaced by its full width, as a router reads it.
set results {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$layer getWidth] / 2}]
    lassign [along_cross $horizontal [$die xMin] [$die yMin] [$die xMax] [$die yMax]] - - outline_from outline_to
    set lines [lsort -integer [dict get $reserved $layer_name]]
    set covered [dict create]
    set crowded [dict create]
    set offenders {}
    foreach shape $shapes {
        lassign $shape shape_layer xmin ymin xmax ymax owner rule_width rule_spacing
        if {$shape_layer ne $layer_name} continue
        lassign [along_cross $horizontal $xmin $ymin $xmax $ymax] low high from to
        set run [expr {min($to, $outline_to) - max($from, $outline_from)}]
        if {$run <= 0} continue
        set width [expr {$rule_width ne "" ? $rule_width : min($xmax - $xmin, $ymax - $ymin)}]
        set keep [expr {$rule_spacing ne "" ? $rule_spacing : [$layer getSpacing [expr {max($width, 2 * $half)}] $run]}]
        set index [expr {max(0, [lsearch -sorted -integer -bisect $lines [expr {$low - $half - $keep}]])}]
        for {} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {$line - $half - $keep >= $high} break
            if {$line + $half + $keep <= $low} continue
            set kind [expr {$owner eq "" ? "obstruction" : "pin $owner"}]
            if {$line - $half < $high && $line + $half > $low} {
                dict set covered $line 1
                lappend offenders "$kind over the track at [microns $line]"
            } else {
                dict set crowded $line 1
                set gap [expr {$low >= $line ? $low - $line - $half : $line - $half - $high}]
                lappend offenders "$kind [microns $gap] um from the track at [microns $line] ([microns $keep] needed)"
            }
        }
    }
    set taken [llength [dict keys [dict merge $covered $crowded]]]
    set free [expr {[llength $lines] - $taken}]
    verdict ${layer_name}_reserved [expr {[llength $lines] && !$taken}] \
        "$free of [llength $lines] reserved tracks free, [dict size $covered] covered, [dict size $crowded] within spacing[sample $offenders]"

    # Check the other tracks
    set open {}
    foreach track [dict get $others $layer_name] {
        if {![under_obstruction $layer_name [expr {$track - $half}] [expr {$track + $half}] $outline_from $outline_to]} {
            lappend open [microns $track]
        }
    }
    set blocked [expr {[llength [dict get $others $layer_name]] - [llength $open]}]
    verdict ${layer_name}_others [expr {![llength $open]}] \
        "$blocked of [llength [dict get $others $layer_name]] other tracks blocked over the outline[sample $open]"
    dict set results $layer_name [list [expr {[llength $lines] + [llength [dict get $others $layer_name]]}] \
        [llength $lines] $free [dict size $covered] $blocked]
}

# List the shapes of a via
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# Collect the block's own M6 and M7 shapes
# Signal wires and their vias, supply wires and via stacks, and any fill.
set wiring {}
set kinds [dict create]
proc take {kind name box} {
    if {[lindex $box 0] ni {M6 M7}} return
    lappend ::wiring [concat $box [list "$kind $name"]]
    dict incr ::kinds "[lindex $box 0] $kind"
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {$via eq "NULL"} { error "lef_tracks: a via of [$net getName] has no definition" }
                lassign [$shape getViaXY] x y
                foreach box [via_boxes $via $x $y] { take "signal via" [$net getName] $box }
            } else {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} { error "lef_tracks: a wire of [$net getName] has no layer" }
                take "signal wire" [$net getName] [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {$via eq "NULL"} { error "lef_tracks: a supply via of [$net getName] has no definition" }
                lassign [$sbox getViaXY] x y
                foreach box [via_boxes $via $x $y] { take "supply via" [$net getName] $box }
            } else {
                take "supply wire" [$net getName] [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    take fill "" [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            take pin [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
puts "lef_tracks: own shapes by kind: [join [lmap {key count} [lsort -stride 2 -index 0 $kinds] { format "%s %d" $key $count }] ", "]"

# Check the own shapes
foreach layer_name {M6 M7} {
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set count 0
    set outside {}
    foreach item $wiring {
        lassign $item layer xmin ymin xmax ymax owner
        if {$layer ne $layer_name} continue
        incr count
        if {![under_obstruction $layer_name {*}[along_cross $horizontal $xmin $ymin $xmax $ymax]]} {
            lappend outside "$owner ([microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax])"
        }
    }
    verdict ${layer_name}_wiring [expr {$count && ![llength $outside]}] \
        "[expr {$count - [llength $outside]}] of $count own shapes under an obstruction[sample $outside]"
    dict lappend results $layer_name $count [expr {$count - [llength $outside]}]
}

# Print the track table
puts "lef_tracks: layer  tracks  reserved  free  covered  others blocked  own shapes  under obstruction"
dict for {layer_name row} $results {
    lassign $row tracks lines free covered blocked count under
    puts [format "lef_tracks: %-5s  %6d  %8d  %4d  %7d  %14d  %10d  %17d" $layer_name $tracks $lines $free $covered $blocked $count $under]
}

# Compare the pins with the layout
set mismatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} { lappend mismatched "$name missing"; continue }
    set drawn {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set listed [lmap shape [lsearch -all -inline -index 5 -exact $shapes $name] { lrange $shape 0 4 }]
    if {[lsort $drawn] ne [lsort $listed]} { lappend mismatched "$name shapes differ" }
    if {[$bterm getIoType] ne [dict get $pins $name direction]} { lappend mismatched "$name is [dict get $pins $name direction]" }
}
foreach name [dict keys $pins] {
    if {[$block findBTerm $name] eq "NULL"} { lappend mismatched "$name not in the layout" }
}
verdict pins_layout [expr {![llength $mismatched]}] \
    "[dict size $pins] pins against [llength [$block getBTerms]] ports, [llength $mismatched] differ[sample $mismatched]"

# Sort the signal pins by edge
# The specification's pin edges, with retire on the east half and scan on the west half of the south edge.
set edge_rules {
    cmd_* west {} doorbell_* west {} fabric_clk west {} fabric_rst_n west {}
    gfx_* east {} cmp_* east {}
    retire_* south east core_clk south {} core_rst_n south {} scan_* south west
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set edges [dict create]
set astray {}
set supplies [dict create]
dict for {name pin} $pins {
    set boxes [lsearch -all -inline -index 5 -exact $shapes $name]
    if {![llength $boxes]} { lappend astray "$name has no shape"; continue }
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    if {[dict get $pin use] in {POWER GROUND}} {
        dict set supplies $name [list [dict get $pin use] $layers [llength $boxes]]
        continue
    }
    set xmin [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set ymin [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
    set xmax [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set ymax [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
    set edge inside
    if {$xmin == [$die xMin]} { set edge west } elseif {$xmax == [$die xMax]} { set edge east } \
        elseif {$ymin == [$die yMin]} { set edge south } elseif {$ymax == [$die yMax]} { set edge north }
    foreach layer $layers { dict incr edges "$edge $layer" }
    set wanted ""
    foreach {pattern rule_edge half} $edge_rules {
        if {[string match $pattern $name]} { set wanted [list $rule_edge $half]; break }
    }
    if {$wanted eq ""} { lappend astray "$name has no edge in the specification"; continue }
    lassign $wanted rule_edge half
    if {$edge ne $rule_edge} { lappend astray "$name on $edge, not $rule_edge"; continue }
    if {$half eq "east" && $xmin < $centre} { lappend astray "$name west of the centre" }
    if {$half eq "west" && $xmax > $centre} { lappend astray "$name east of the centre" }
}
foreach edge {west east south north inside} {
    set counts [lmap key [lsort [dict keys $edges "$edge *"]] { format "%d on %s" [dict get $edges $key] [lindex $key 1] }]
    if {[llength $counts]} { puts "lef_tracks: $edge edge signal pins: [join $counts ", "]" }
}
verdict pins_edges [expr {[dict size $edges] && ![llength $astray]}] \
    "[llength $astray] signal pins off their edge[sample $astray]"

# Check the supply pins
set faults {}
dict for {name supply} $supplies {
    lassign $supply use layers count
    puts "lef_tracks: supply pin $name ($use): $count shapes on [join $layers ", "]"
    if {$layers ne "M9"} { lappend faults "$name on $layers" }
}
foreach use {POWER GROUND} {
    if {$use ni [lmap supply [dict values $supplies] { lindex $supply 0 }]} { lappend faults "no $use pin" }
}
verdict supply_pins [expr {![llength $faults]}] "[dict size $supplies] supply pins, [llength $faults] faults[sample $faults]"

if {$failures} {
    puts "lef_tracks: FAIL $failures checks"
    exit 1
}
puts "lef_tracks: PASS every check"
