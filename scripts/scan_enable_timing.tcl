# Scan enable timing

set corners {slow fast}
set groups {flops "scan flops" gates "clock gates"}
set shift_period 10000.0

proc fail {reason} {
    puts "scan_enable_timing: FAIL $reason"
    exit 1
}

# State the window left to the chip
# With zero input delay at the port, the setup slack is the latest that scan_en may change after the shift clock
# edge at the block's ports, and the hold slack the earliest that it may change before that edge.
proc window {setup hold} {
    if {$hold >= 0} {
        set start [format "%.1f ps before" $hold]
    } else {
        set start [format "%.1f ps after" [expr {-$hold}]]
    }
    format "scan_en may change from %s to %.1f ps after the shift clock edge at the ports" $start $setup
}

# Tabulate the corner logs
# Each corner is timed in a session of its own, and this step reads back its rows and its verdict. A log that lacks
# either stops the table.
if {[info exists ::env(STEP)]} {
    if {$::env(STEP) ne "table"} { fail "no step $::env(STEP)" }
    if {![info exists ::env(LOGS)] || ![llength $::env(LOGS)]} { fail "no corner logs given in LOGS" }
    set rows {}
    set verdicts {}
    set verdict_lines {}
    foreach log $::env(LOGS) {
        if {![file readable $log]} { fail "cannot read $log" }
        set file [open $log]
        set lines [split [read $file] \n]
        close $file
        set found {}
        set verdict ""
        foreach line $lines {
            if {[string match "scan_enable_timing: row *" $line]} {
                if {![regexp {^scan_enable_timing: row (\w+) (\w+) (\d+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line \
                    -> corner group count latest earliest setup hold]} {
                    fail "unparsed row in $log: $line"
                }
                if {$corner ni $corners || ![dict exists $groups $group]} { fail "unknown row in $log: $line" }
                if {[dict exists $rows $corner $group]} { fail "two $corner rows for the [dict get $groups $group]" }
                dict set rows $corner $group [list $count $latest $earliest $setup $hold]
                lappend found $corner
            } elseif {[regexp {^scan_enable_timing: (PASS|FAIL) at the (\w+) corner} $line -> verdict verdict_corner]} {
                dict set verdicts $verdict_corner $verdict
                dict set verdict_lines $verdict_corner $line
            }
        }
        if {$verdict eq ""} { fail "$log has no verdict" }
        if {[llength $found] != [dict size $groups] || [llength [lsort -unique $found]] != 1} {
            fail "$log gives $verdict with [llength $found] result rows, not one for each of the [dict size $groups] groups"
        }
        if {$verdict_corner ne [lindex $found 0]} { fail "$log gives rows for [lindex $found 0] but its verdict for $verdict_corner" }
    }
    foreach corner $corners {
        if {![dict exists $rows $corner]} { fail "no log of the $corner corner" }
    }

    puts "scan_enable_timing: scan_en arrival in ps with zero input delay at the port, slack against the [format %.0f $shift_period] ps shift period"
    puts [format "scan_enable_timing: %-6s %-12s %6s %8s %9s %12s %11s" Corner Group Pins Latest Earliest "Setup slack" "Hold slack"]
    foreach corner $corners {
        dict for {group label} $groups {
            lassign [dict get $rows $corner $group] count latest earliest setup hold
            puts [format "scan_enable_timing: %-6s %-12s %6d %8.1f %9.1f %12.1f %11.1f" $corner $label $count $latest $earliest $setup $hold]
        }
    }
    set failed {}
    set setup {}
    set hold {}
    foreach corner $corners {
        if {[dict get $verdicts $corner] eq "FAIL"} {
            lappend failed $corner
            puts [dict get $verdict_lines $corner]
        }
        foreach group [dict keys $groups] {
            lappend setup [lindex [dict get $rows $corner $group] 3]
            lappend hold [lindex [dict get $rows $corner $group] 4]
        }
    }
    if {[llength $failed]} { fail "at the [join $failed { and }] corner[expr {[llength $failed] > 1 ? "s" : ""}]" }
    set setup [tcl::mathfunc::min {*}$setup]
    set hold [tcl::mathfunc::min {*}$hold]
    puts "scan_enable_timing: [window $setup $hold]"
    puts [format "scan_enable_timing: PASS at both corners, least setup slack %.1f ps, least hold slack %.1f ps" $setup $hold]
    exit 0
}

# Check the inputs
foreach name {CORNER ODB_FILE SPEF_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni $corners} { fail "no corner $corner" }
foreach name {ODB_FILE SPEF_FILE} {
    if {![file readable $::env($name)]} { fail "at the $corner corner, cannot read $::env($name)" }
}

# Read one corner's views
set tag [dict get {slow SS fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files $libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend liberty_files $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend liberty_files $libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend liberty_files $libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend liberty_files $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend liberty_files $libraries/fakeram_256x128.lib $libraries/fakeregfile_128x64.lib
define_corners $corner
foreach file $liberty_files {
    if {![file readable $file]} { fail "at the $corner corner, cannot read $file" }
    read_liberty -corner $corner $file
}

# Read the routed layout
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
puts "scan_enable_timing: read $::env(ODB_FILE) at the $corner corner"

# Trace scan_en through its tree
# Buffers, the kit's delay cells and inverters are followed, and an SE pin counts only behind an even number of
# inverters. Hold repair may resize a buffer of the tree to a delay cell. Any other load is a fault, because nothing
# here would time it.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "at the $corner corner, no net on port scan_en" }
set faults {}
set reached {}
set seen {}
set tree_cells {BUF 0 HB 0 INV 0}
set queue [list [list [$port getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name "[string map {\\ {}} [$inst getName]]/$pin"
        if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
            dict incr tree_cells $kind
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]] }
        } elseif {$pin eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
            if {$inverted} {
                lappend faults "$name is reached through an odd number of inverters"
            } else {
                dict set reached $name 1
            }
        } else {
            lappend faults "scan_en reaches $name of $master"
        }
    }
}
puts "scan_enable_timing: scan_en reaches [dict size $reached] SE pins through [dict get $tree_cells BUF] buffers,\
 [dict get $tree_cells HB] delay cells and [dict get $tree_cells INV] inverters"

# Find every SE pin
set members {flops {} gates {}}
set unreached {flops 0 gates 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set group flops
    } elseif {[string match ICG* $master]} {
        set group gates
    } else {
        continue
    }
    set name "[string map {\\ {}} [$inst getName]]/SE"
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
        lappend faults "$master has no SE pin"
        continue
    }
    dict lappend members $group [list $name $iterm [$inst findITerm CLK]]
    if {![dict exists $reached $name]} {
        dict incr unreached $group
        if {[dict get $unreached flops] + [dict get $unreached gates] <= 10} {
            set net [$iterm getNet]
            puts "scan_enable_timing: $name is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], off the scan_en tree"
        }
    }
}
dict for {group label} $groups {
    if {[dict get $unreached $group]} {
        lappend faults "SE of [dict get $unreached $group] of [llength [dict get $members $group]] $label not reached from scan_en through buffers, delay cells and inverter pairs"
    }
}
set flop_count [llength [dict get $members flops]]
set gate_count [llength [dict get $members gates]]
puts "scan_enable_timing: $flop_count scan flops (SDFH) and $gate_count clock gates (ICG), [expr {$flop_count + $gate_count}] SE pins"
if {[dict size $reached] != $flop_count + $gate_count} {
    lappend faults "[dict size $reached] SE pins reached for $flop_count scan flops and $gate_count clock gates"
}
if {!$flop_count || !$gate_count} { lappend faults "the layout has $flop_count scan flops and $gate_count clock gates" }

# Time scan_en as data
# Source the shift clocks alone. The shift mode constraints hold scan_en at 1 and give it a budget against a
# reference pin, which can't be replaced afterwards. Resets stay inactive as in shift mode.
set qarb_mode shift
source constraints/clocks.sdc
source constraints/port_loads.sdc
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock fabric_clk -add_delay [get_ports scan_en]
read_spef -corner $corner $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
puts "scan_enable_timing: timed with $::env(SPEF_FILE), zero input delay and a BUFx2 driver on scan_en"

# Report the worst path end at a pin
proc report_path {label check pin} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay [dict get {setup max hold min} $check] -to $pin \
        -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
        lappend ::faults "no $check path to [get_full_name $pin]"
        return
    }
    foreach field {slack data_arrival_time data_required_time margin target_clk_delay target_clk_time} {
        set $field [expr {[$worst $field] * 1e12}]
    }
    set clock [get_name [$worst target_clk]]
    if {$check eq "setup"} {
        if {abs($target_clk_time - $::shift_period) > 0.5} {
            lappend ::faults "the setup check at [get_full_name $pin] is against a $target_clk_time ps edge"
        }
        set other [expr {$target_clk_time + $target_clk_delay - $margin - $data_required_time}]
        puts [format "scan_enable_timing: %s setup slack %.1f ps at %s, arrival %.1f + setup %.1f against period %.0f + %s latency %.1f - uncertainty %.1f" \
            $label $slack [get_full_name $pin] $data_arrival_time $margin $target_clk_time $clock $target_clk_delay $other]
    } else {
        set other [expr {$data_required_time - $target_clk_delay - $margin}]
        puts [format "scan_enable_timing: %s hold slack %.1f ps at %s, arrival %.1f against hold %.1f + %s latency %.1f + uncertainty %.1f" \
            $label $slack [get_full_name $pin] $data_arrival_time $margin $clock $target_clk_delay $other]
    }
}

# Tell a timed value
# The timer gives INF or -INF for a pin that no path reaches, which Tcl reads as a number.
proc finite {values} {
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e20} { return 0 }
    }
    return 1
}

# Read each SE pin's arrival
# The late arrival is the later of the rising and falling edges, because scan_en rises to start a shift and
# falls to end it. A pin without an arrival, or without its setup and hold checks, is untimed.
set results {}
dict for {group label} $groups {
    set latest {-1e30 ""}
    set earliest {1e30 ""}
    set setup {1e30 ""}
    set hold {1e30 ""}
    set clock_early 1e30
    set clock_late -1e30
    set untimed 0
    foreach member [dict get $members $group] {
        lassign $member name iterm clock_iterm
        set pin [sta::db_to_sta_pin $iterm]
        set values {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
            lappend values [get_property $pin $property]
        }
        if {![finite $values]} {
            incr untimed
            if {$untimed <= 10} { puts "scan_enable_timing: $name is untimed" }
            continue
        }
        lassign $values max_rise max_fall min_rise min_fall setup_slack hold_slack
        set late [expr {max($max_rise, $max_fall)}]
        set early [expr {min($min_rise, $min_fall)}]
        if {$late > [lindex $latest 0]} { set latest [list $late $pin] }
        if {$early < [lindex $earliest 0]} { set earliest [list $early $pin] }
        if {$setup_slack < [lindex $setup 0]} { set setup [list $setup_slack $pin] }
        if {$hold_slack < [lindex $hold 0]} { set hold [list $hold_slack $pin] }
        set clock_pin [sta::db_to_sta_pin $clock_iterm]
        set clock_values [list [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
        if {![finite $clock_values]} {
            lappend faults "[get_full_name $clock_pin] has no clock arrival"
            continue
        }
        set clock_early [expr {min($clock_early, [lindex $clock_values 0])}]
        set clock_late [expr {max($clock_late, [lindex $clock_values 1])}]
    }
    if {$untimed} { lappend faults "SE of $untimed of [llength [dict get $members $group]] $label untimed" }
    if {[lindex $latest 1] eq ""} {
        lappend faults "no $label SE pin is timed"
        continue
    }

    # Report the group
    set timed [expr {[llength [dict get $members $group]] - $untimed}]
    puts [format "scan_enable_timing: %s, %d SE pins timed, latest %.1f ps at %s, earliest %.1f ps at %s" $label $timed \
        [lindex $latest 0] [get_full_name [lindex $latest 1]] [lindex $earliest 0] [get_full_name [lindex $earliest 1]]]
    puts [format "scan_enable_timing: %s, clock arrival at CLK from %.1f ps early to %.1f ps late" $label $clock_early $clock_late]
    foreach extreme [list [lindex $latest 1] [lindex $earliest 1]] {
        set clock_pin [get_pins -of_objects [$extreme instance] -filter "lib_pin_name == CLK"]
        puts [format "scan_enable_timing: %s, clock arrival at %s %.1f ps early, %.1f ps late" $label [get_full_name $clock_pin] \
            [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
    }
    report_path $label setup [lindex $setup 1]
    report_path $label hold [lindex $hold 1]
    if {[lindex $setup 0] < 0} {
        lappend faults [format "%s setup slack %.1f ps, latest arrival plus setup misses the shift period" $label [lindex $setup 0]]
    }
    dict set results $group [list [llength [dict get $members $group]] [lindex $latest 0] [lindex $earliest 0] \
        [lindex $setup 0] [lindex $hold 0]]
}

# Give the rows and the verdict
dict for {group figures} $results {
    puts [format "scan_enable_timing: row %s %s %d %.1f %.1f %.1f %.1f" $corner $group {*}$figures]
}
foreach fault $faults {
    puts "scan_enable_timing: fault $fault"
}
if {[llength $faults]} {
    fail "at the $corner corner, [lindex $faults 0][expr {[llength $faults] > 1 ? " and [expr {[llength $faults] - 1}] more faults" : ""}]"
}
set setup [tcl::mathfunc::min {*}[lmap figures [dict values $results] { lindex $figures 3 }]]
set hold [tcl::mathfunc::min {*}[lmap figures [dict values $results] { lindex $figures 4 }]]
puts "scan_enable_timing: [window $setup $hold]"
puts [format "scan_enable_timing: PASS at the %s corner, %d SE pins timed, least setup slack %.1f ps, least hold slack %.1f ps" \
    $corner [expr {$flop_count + $gate_count}] $setup $hold]
