# Scan chain stitching

source flow/timing_views.tcl
read_db $::env(OUT_DIR)/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 15

# Trace a clock pin to its port
# Walks back through buffers, inverters and clock gates to the clock port that drives the pin.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort flops by domain
set domain_flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_flops $source]} { error "stitch: [$inst getName] is clocked from '$source'" }
    lassign [centre $inst] x y
    dict lappend domain_flops $source [list $x $y $inst]
}
set core_flops [dict get $domain_flops core_clk]
set fabric_flops [dict get $domain_flops fabric_clk]
puts "stitch: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops"
if {![llength $core_flops] || ![llength $fabric_flops]} { error "stitch: a domain has no flops" }

# Order one chain
# The flops of a strip go north along its west half and come back south along its east half, so that both ends
# of the chain lie near the scan pins on the south edge.
proc order_strip {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set north [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    set order [lmap flop [concat $north $south] { lindex $flop 2 }]

    # Keep synchronizer first stages off the chain's end
    # A first stage that drove scan_out would feed more than the next stage of its synchronizer.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {\.stage1(\\?\[\d+\\?\])?\$} [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "stitch: a chain holds only synchronizer first stages" }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# Cut core flops into strips
# Chains 0 to 14 take equal shares of the core flops, west to east.
set core_flops [lsort -integer -index 0 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip $fabric_flops]

# Find the port buffer of an output
# Synthesis drives every scan_out through a buffer from a tie cell.
proc port_driver {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "stitch: nothing drives $name"
}

set ties {}

# Stitch chains
# SI of each flop takes the QN net of the flop before it, so the chain inverts at every flop.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    # Start at the scan input
    # The placement stage buffers every port, this one too.
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "stitch: no net on port scan_in\[$chain\]" }
    set previous [$input getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Drive the scan output
    set output_buffer [port_driver "scan_out\[$chain\]"]
    set output_input [$output_buffer findITerm A]
    set tie_net [$output_input getNet]
    $output_input disconnect
    $output_input connect $previous
    if {$tie_net ne "NULL"} { dict set ties [$tie_net getName] $tie_net }
    puts [format "stitch: chain %2d %5d flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Remove unloaded tie cells
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    puts "stitch: removed tie net $name"
}

# Build the scan enable tree
# Loads are split in four by location until a group fits one buffer, so every branch has the same depth
# within one level.
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set group_size 48
set tree_buffers 0
proc split_half {loads} {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]
}
proc build_tree {loads} {
    if {[llength $loads] > $::group_size} {
        set children {}
        foreach part [split_half $loads] {
            if {[llength $part] > $::group_size} {
                foreach quarter [split_half $part] { lappend children [build_tree $quarter] }
            } else {
                lappend children [build_tree $part]
            }
        }
        set loads $children
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    set buffer [odb::dbInst_create $::block $::tree_master "scan_enable_buffer_$::tree_buffers"]
    set net [odb::dbNet_create $::block "scan_enable_$::tree_buffers"]
    incr ::tree_buffers
    [$buffer findITerm Y] connect $net
    foreach load $loads { [lindex $load 2] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $x $y [$buffer findITerm A]]
}

# Collect scan enable pins
# Buffers and inverter pairs that synthesis or placement put on scan_en are taken out, and their loads join the
# new tree. Every SE pin must lie behind an even number of inverters.
set scan_enable [$block findNet scan_en]
set enable_loads {}
set old_buffers 0
set removed {}
set queue [list [list $scan_enable 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            lappend removed $inst
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
            error "stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
        }
        lassign [centre $inst] x y
        $iterm disconnect
        lappend enable_loads [list $x $y $iterm]
    }
    if {$net ne $scan_enable} {
        odb::dbNet_destroy $net
    }
}
foreach inst [lsort -unique $removed] {
    odb::dbInst_destroy $inst
    incr old_buffers
}
puts "stitch: $old_buffers buffers taken off scan_en"
set root [build_tree $enable_loads]
[lindex $root 2] connect $scan_enable
puts "stitch: scan_en drives [llength $enable_loads] pins through $tree_buffers buffers"

# Write the chain list
set list_file [open $::env(OUT_DIR)/stitched_chains.txt w]
puts $list_file "# chain position instance, from scan_in to scan_out, written by flow/stitch.tcl"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach flop [lindex $chains $chain] {
        puts $list_file "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $list_file

write_db $::env(OUT_DIR)/stitched.odb
