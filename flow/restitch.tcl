# Scan chain order by leaf buffer

source flow/corner_views.tcl
read_db $::env(OUT_DIR)/cts.odb
source flow/checks.tcl

set block [ord::get_db_block]
set core_chains 15

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the chains that stitching left
# The chain list gives each chain's flops, so the domain of every chain stays as stitched. A chain starts at the
# net that feeds its first SI now, after the port buffer, and ends at the buffer that drives its scan output.
set list_file [open $::env(OUT_DIR)/stitched_chains.txt]
set members {}
foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "restitch: bad line '$line'" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "restitch: no instance $name" }
    dict lappend members $chain $inst
}
close $list_file

set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set flops [dict get $members $chain]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set output ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getInst] }
    }
    if {$head eq "NULL" || $output eq ""} { error "restitch: chain $chain has no start or no output buffer" }
    lappend chains [list $flops $head $output]
}
set core_flops [concat {*}[lmap entry [lrange $chains 0 end-1] { lindex $entry 0 }]]
set fabric_flops [lindex $chains end 0]
set total [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {[llength $core_flops] + [llength $fabric_flops] != $total} {
    error "restitch: the chains hold [expr {[llength $core_flops] + [llength $fabric_flops]}] of $total scan flops"
}
puts "restitch: read [llength $core_flops] core and [llength $fabric_flops] fabric flops from 16 chains"

# Group flops by leaf buffer
# A flop's leaf is the cell that drives its clock pin.
proc leaf_of {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "restitch: nothing drives the clock of [$flop getName]"
}

# Order flops of one domain
# Leaves are sorted west to east and cut into strips of equal flop count, one strip a chain. In each strip the
# leaves of the west half go north and those of the east half come back south, so that both ends of the chain lie
# near the scan pins on the south edge. The flops of one leaf stay together.
proc order_domain {flops strips} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[leaf_of $flop] getName] $flop
    }
    set entries {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend entries [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $members]
    }
    set entries [lsort -integer -index 0 $entries]
    set sorted [concat {*}[lmap entry $entries { lindex $entry 3 }]]

    set count [llength $sorted]
    set chains {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lrange $sorted $first $last]

        # Split the strip by leaf
        set strip_leaves {}
        foreach flop $members {
            dict lappend strip_leaves [[leaf_of $flop] getName] $flop
        }
        set strip_entries {}
        dict for {leaf leaf_flops} $strip_leaves {
            set sum_x 0
            set sum_y 0
            foreach flop $leaf_flops {
                lassign [centre $flop] x y
                incr sum_x $x
                incr sum_y $y
            }
            set size [llength $leaf_flops]
            lappend strip_entries [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $leaf $leaf_flops]
        }
        set strip_entries [lsort -integer -index 0 $strip_entries]
        set half [expr {[llength $strip_entries] / 2}]
        set north [lsort -integer -index 1 [lrange $strip_entries 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip_entries $half end]]

        set order {}
        foreach entry $north {
            set keyed [lmap flop [lindex $entry 3] { list [lindex [centre $flop] 1] $flop }]
            lappend order {*}[lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
        }
        foreach entry $south {
            set keyed [lmap flop [lindex $entry 3] { list [lindex [centre $flop] 1] $flop }]
            lappend order {*}[lmap item [lsort -integer -decreasing -index 0 $keyed] { lindex $item 1 }]
        }

        # Keep synchronizer first stages off both ends
        # A first stage that drove scan_out would feed more than the next stage of its synchronizer. One that took
        # scan_in first put the port's arc in the timing model 6 ps off the block's, so the chain starts elsewhere too.
        set plain [lsearch -all -not -regexp [lmap flop $order { $flop getName }] {\.stage1(\\?\[\d+\\?\])?\$}]
        if {[llength $plain] < 2} { error "restitch: a chain holds fewer than two flops that are no synchronizer first stage" }
        set first [lindex $plain 0]
        set last [lindex $plain end]
        set middle [lreplace $order $last $last]
        set middle [lreplace $middle $first $first]
        lappend chains [concat [list [lindex $order $first]] $middle [list [lindex $order $last]]]
    }
    return $chains
}

set new_chains [concat [order_domain $core_flops $core_chains] [order_domain $fabric_flops 1]]

# Stitch again
# SI of each flop takes the QN net of the flop before it, and the last QN drives the chain's output buffer.
set links 0
set leaf_changes 0
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
    set flops [lindex $new_chains $chain]
    set previous [lindex $chains $chain 1]
    set previous_leaf ""
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        set leaf [[leaf_of $flop] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
        set previous_leaf $leaf
        incr links
    }
    set output_input [[lindex $chains $chain 2] findITerm A]
    $output_input disconnect
    $output_input connect $previous
    puts [format "restitch: chain %2d %5d flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts "restitch: $links links, $leaf_changes of them between leaves"

# Remove buffers left without loads
# Repair may have buffered an old scan link, and such a buffer or inverter pair now drives nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
            set driver [lindex [$input_net getITerms] 0]
            if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                error "restitch: [$input_net getName] is left with only [[$driver getInst] getName]"
            }
        }
        incr removed
        set found 1
    }
}
puts "restitch: removed $removed buffers and inverters without loads"

# Write the chain list
set list_file [open $::env(OUT_DIR)/scan_chains.txt w]
puts $list_file "# chain position instance, from scan_in to scan_out, written by flow/restitch.tcl"
for {set chain 0} {$chain < [llength $new_chains]} {incr chain} {
    set position 0
    foreach flop [lindex $new_chains $chain] {
        puts $list_file "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $list_file

write_db $::env(OUT_DIR)/restitched.odb
