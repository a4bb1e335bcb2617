# Hold slack step

foreach name {STEP RESULT_DIR} {
    if {![info exists ::env($name)]} { error "hold_step: $name is not set" }
}
set step $::env(STEP)
set result_dir $::env(RESULT_DIR)
set srams {fakeram_256x128 fakeregfile_128x64}
set header [join {endpoint cell pin slack_ps start start_type} \t]
set started [clock seconds]

proc fail {message} {
    puts "hold_step: FAIL $message"
    exit 1
}

if {$step in {estimate extracted}} {
    set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "layout"}]
    if {$mode ni {layout shift}} { error "hold_step: no mode $mode" }
    if {$step eq "estimate" && $mode ne "layout"} { error "hold_step: the estimate is taken in layout mode only" }
    set inputs [expr {$step eq "estimate" ? {ODB_FILE PLATFORM_DIR} : {ODB_FILE SPEF_FILE PLATFORM_DIR}}]
    foreach name $inputs {
        if {![info exists ::env($name)]} { error "hold_step: $name is not set" }
    }
    foreach name [lrange $inputs 0 end-1] {
        if {![file readable $::env($name)]} { error "hold_step: cannot read $::env($name)" }
    }
    set sdc constraints/$mode.sdc
    if {![file readable $sdc]} { error "hold_step: cannot read $sdc" }

    # Remove the old table
    # A run that stops early then leaves no table for compare to read.
    set result [expr {$step eq "estimate" ? "estimate.tsv" : $mode eq "shift" ? "extracted_shift.tsv" : "extracted.tsv"}]
    file delete -force $result_dir/$result

    # Read the fast corner alone
    set corner fast
    set libraries $::env(PLATFORM_DIR)/lib/NLDM
    define_corners $corner
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    foreach sram $srams { read_liberty -corner $corner $libraries/$sram.lib }
    read_db $::env(ODB_FILE)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Load parasitics
    # The estimate takes the wire values that global routing repaired hold with.
    if {$step eq "estimate"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        estimate_parasitics -global_routing
        set parasitics "global-route estimate"
    } else {
        read_spef -corner $corner $::env(SPEF_FILE)
        set parasitics $::env(SPEF_FILE)
    }
    report_worst_slack -min -digits 1
    puts "hold_step: timed $::env(ODB_FILE) with $sdc at the $corner corner on $parasitics"

    # List hold endpoints
    # Inputs of registers, clock gates and SRAMs come from the netlist, because the timer leaves an input that a
    # tie cell holds constant out of its own endpoint list, and such an input must still be counted.
    set data_pins {}
    set endpoints {}
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {![string match SDF* $cell] && ![string match ICG* $cell] && $cell ni $srams} continue
        if {![dict exists $data_pins $cell]} {
            set names {}
            foreach lib_pin [get_lib_pins */$cell/*] {
                if {[get_property $lib_pin direction] eq "input" && ![get_property $lib_pin is_clock]} {
                    lappend names [get_property $lib_pin name]
                }
            }
            dict set data_pins $cell $names
        }
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] in [dict get $data_pins $cell]} {
                dict set endpoints [get_full_name $pin] $pin
            }
        }
    }
    foreach port [all_outputs] { dict set endpoints [get_full_name $port] [sta::find_pin [get_full_name $port]] }

    # Add the timer's other endpoints
    # The timer also ends paths at cell outputs without a load and, in layout mode, at the write clock of the state
    # banks. Neither is a hold endpoint, so both are counted apart. Any other pin is kept, so that compare fails on
    # its class.
    set left_out {}
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {[dict exists $endpoints $name]} continue
        if {![$pin is_top_level_port]} {
            set kind "[get_property [$pin instance] ref_name]/[$pin port_name]"
            if {[get_property $pin direction] eq "output" &&
                ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
                dict incr left_out "unloaded output $kind"
                continue
            }
            if {[get_property $pin is_clock] && [get_property $pin slack_min] eq "INF"} {
                dict incr left_out "clock pin $kind"
                continue
            }
        }
        dict set endpoints $name $pin
    }
    puts "hold_step: [dict size $endpoints] hold endpoints listed"
    dict for {kind count} $left_out { puts "hold_step: timer endpoints left out, $kind: $count" }

    # Find the worst hold path to each endpoint
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count [llength [sta::endpoints]] \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
        set start [$path_end startpoint]
        dict set worst $name [list $slack [get_full_name $start] [expr {[$start is_top_level_port] ? "port" : "pin"}]]
    }
    puts "hold_step: [dict size $worst] worst hold paths found"

    # Write one row per endpoint
    # The worst path must agree with the endpoint's own hold slack, or the path search missed something.
    set rows {}
    set unchecked {}
    set worst_slack ""
    dict for {name pin} $endpoints {
        if {[regexp {\s} $name]} { fail "endpoint name '$name' holds white space" }
        if {[$pin is_top_level_port]} {
            set cell port
            set pin_name -
        } else {
            set cell [get_property [$pin instance] ref_name]
            set pin_name [$pin port_name]
        }
        set pin_slack [get_property $pin slack_min]
        if {![dict exists $worst $name]} {
            if {$pin_slack ne "INF"} { fail "$name has a hold slack of $pin_slack ps but no hold path" }
            lappend rows [join [list $name $cell $pin_name unconstrained - -] \t]
            set kind "[regsub {_ASAP7.*} $cell {}]/[regsub {\[\d+\]$} $pin_name {[n]}]"
            if {$cell eq "port"} { set kind "output port" }
            dict incr unchecked $kind
            continue
        }
        lassign [dict get $worst $name] slack start start_type
        if {$pin_slack eq "INF" || abs($pin_slack - $slack) > 0.01} {
            fail "$name has a worst hold path of [format %.3f $slack] ps but a hold slack of $pin_slack ps"
        }
        lappend rows [join [list $name $cell $pin_name [format %.3f $slack] $start $start_type] \t]
        if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} { set worst_slack [list $slack $name] }
    }
    if {$worst_slack eq ""} { fail "no endpoint has a hold check" }
    set checked [expr {[llength $rows] - [::tcl::mathop::+ 0 {*}[dict values $unchecked]]}]
    lassign $worst_slack slack name
    puts "hold_step: $checked endpoints with a hold check, worst [format %.1f $slack] ps at $name"
    dict for {kind count} $unchecked { puts "hold_step: endpoints without a hold check, $kind: $count" }

    # Write the table
    file mkdir $result_dir
    set file [open $result_dir/$result.new w]
    puts $file $header
    puts $file [join [lsort $rows] \n]
    close $file
    file rename -force $result_dir/$result.new $result_dir/$result
    puts "hold_step: wrote [llength $rows] endpoints to $result_dir/$result in [expr {[clock seconds] - $started}] s"
    exit 0
}

if {$step ne "compare"} { error "hold_step: no step $step" }

# Read a table
# Every row must parse, and an endpoint may appear once.
proc read_table {file} {
    if {![file readable $file]} { fail "cannot read $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {![llength $lines] || [lindex $lines 0] eq ""} { fail "$file is empty" }
    if {[lindex $lines 0] ne $::header} { fail "$file does not begin with the column line" }
    set table {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {![regexp {^(\S+)\t(\S+)\t(\S+)\t(-?\d+\.\d+|unconstrained)\t(\S+)\t(port|pin|-)$} $line -> \
            name cell pin slack start start_type]} {
            fail "unparsed line $number of [file tail $file]: $line"
        }
        if {($slack eq "unconstrained") != ($start_type eq "-")} {
            fail "line $number of [file tail $file] mixes a slack and no start: $line"
        }
        if {[dict exists $table $name]} { fail "$name appears twice in [file tail $file]" }
        set class [endpoint_class $cell $pin $start_type]
        if {$class eq ""} { fail "$name ($cell $pin, start $start) in [file tail $file] falls in no class" }
        dict set table $name [list $class $slack $start]
    }
    if {![dict size $table]} { fail "$file holds no endpoints" }
    puts "hold_step: read [dict size $table] endpoints from $file"
    return $table
}

# Classify an endpoint
# The class goes by the start of the worst path first and then by its end. An endpoint without a hold check has no
# start, so it goes by its end alone.
proc endpoint_class {cell pin start_type} {
    if {$start_type eq "port"} { return port }
    if {$cell eq "port"} { return output }
    if {$cell in $::srams} { return sram }
    if {[string match SDFH* $cell] && $pin eq "SI"} { return scan }
    if {[string match SDF* $cell] || [string match ICG* $cell]} { return other }
    return ""
}

# Match two tables
# Later stages can rename or add cells, so some endpoints may lack a partner, but no more than 1 percent of either.
proc match_tables {first first_file second second_file} {
    set matched {}
    set missing {}
    set sides [list $first $second $first_file $second_file $second $first $second_file $first_file]
    foreach {table other file other_file} $sides {
        set lost {}
        foreach name [dict keys $table] {
            if {![dict exists $other $name]} { lappend lost $name }
        }
        set share [expr {100.0 * [llength $lost] / [dict size $table]}]
        set examples [expr {[llength $lost] ? ", such as [join [lrange $lost 0 2] {, }]" : ""}]
        puts [format "hold_step: %d of %d endpoints of %s (%.2f %%) are not in %s%s" [llength $lost] [dict size $table] \
            [file tail $file] $share [file tail $other_file] $examples]
        if {$share > 1.0} { lappend missing "[format %.2f $share] % of [file tail $file] are not in [file tail $other_file]" }
    }
    if {[llength $missing]} { fail [join $missing "; "] }
    dict for {name entry} $second {
        if {[dict exists $first $name]} { dict set matched $name [list [dict get $first $name] $entry] }
    }
    return $matched
}

# Summarize a list of steps
# The 5th percentile is taken by nearest rank.
proc step_figures {steps} {
    set sorted [lsort -real $steps]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    set fifth [lindex $sorted [expr {max(0, int(ceil(0.05 * $count)) - 1)}]]
    list [lindex $sorted 0] $fifth $median [expr {[::tcl::mathop::+ 0.0 {*}$sorted] / $count}] [lindex $sorted end]
}

# Print one class row
# Endpoints and the misses count every endpoint of the class in the later table, the step only those with a check
# in both tables.
proc class_row {entry pairs later} {
    lassign $entry wanted label
    set ends 0
    set unchecked 0
    set steps {}
    set early_worst ""
    set late_worst ""
    set below_zero 0
    set below_five 0
    dict for {name entry} $later {
        lassign $entry class slack
        if {$class ne $wanted} continue
        incr ends
        if {$slack eq "unconstrained"} {
            incr unchecked
            continue
        }
        if {$late_worst eq "" || $slack < $late_worst} { set late_worst $slack }
        if {$slack < 0} { incr below_zero }
        if {$slack < 5} { incr below_five }
        if {![dict exists $pairs $name]} continue
        set early [lindex [dict get $pairs $name] 0 1]
        if {$early eq "unconstrained"} continue
        if {$early_worst eq "" || $early < $early_worst} { set early_worst $early }
        lappend steps [expr {$slack - $early}]
    }
    if {![llength $steps]} {
        puts [format "hold_step: %-22s %9d %8d %8d" $label $ends $unchecked 0]
        return [list $below_zero $late_worst]
    }
    puts [format "hold_step: %-22s %9d %8d %8d %8.1f %8.1f %7.1f %7.1f %7.1f %7.2f %7.1f %7d %7d" $label $ends \
        $unchecked [llength $steps] $early_worst $late_worst {*}[step_figures $steps] $below_zero $below_five]
    return [list $below_zero $late_worst]
}

set classes {{sram "SRAM inputs"} {scan "Scan links"} {port "Port input paths"} {other "Other register inputs"}
             {output "Output ports"}}
set columns [format "%-22s %9s %8s %8s %8s %8s %7s %7s %7s %7s %7s %7s %7s" Class Endpoints "No check" Compared \
    "Worst A" "Worst B" "Min" "5%" Median Mean Max "B < 0" "B < 5"]

# Read the three tables
set estimate_file $result_dir/estimate.tsv
set extracted_file $result_dir/extracted.tsv
set shift_file $result_dir/extracted_shift.tsv
set estimate [read_table $estimate_file]
set extracted [read_table $extracted_file]
set shift [read_table $shift_file]

# Check that every class is seen
foreach entry $classes {
    lassign $entry class label
    foreach {table file} [list $estimate $estimate_file $extracted $extracted_file] {
        set found 0
        dict for {name row} $table { if {[lindex $row 0] eq $class} { incr found; break } }
        if {!$found} { fail "no endpoint of class $label in [file tail $file]" }
    }
}

# Compare estimate and extraction
set pairs [match_tables $estimate $estimate_file $extracted $extracted_file]
set changed {}
set one_sided 0
dict for {name pair} $pairs {
    lassign $pair early late
    if {[lindex $early 0] ne [lindex $late 0]} { dict incr changed "[lindex $early 0] to [lindex $late 0]" }
    if {([lindex $early 1] eq "unconstrained") != ([lindex $late 1] eq "unconstrained")} { incr one_sided }
}
puts "hold_step: [dict size $pairs] endpoints in both tables, $one_sided with a hold check in one table only"
dict for {change count} $changed {
    puts "hold_step: $count endpoints change class from $change, counted by the extracted class"
}
puts "hold_step: hold slack at the fast corner in ps, A is the global-route estimate, B the extracted layout, step is B - A"
puts "hold_step: $columns"
set misses {}
set negative 0
foreach entry $classes {
    lassign [class_row $entry $pairs $extracted] below_zero late_worst
    if {$below_zero} { lappend misses "$below_zero [lindex $entry 1] (worst [format %.1f $late_worst] ps)" }
    incr negative $below_zero
}

# Compare shift mode with layout mode
# Only scan links are compared. The shift table is classified on its own, so a link that starts at scan_in stays
# a port input path there too.
set shift_pairs [match_tables $extracted $extracted_file $shift $shift_file]
set shift_links 0
dict for {name row} $shift { if {[lindex $row 0] eq "scan"} { incr shift_links } }
if {!$shift_links} { fail "no scan link in [file tail $shift_file]" }
puts "hold_step: scan links in shift mode, A is the extracted layout in layout mode, B in shift mode, step is B - A"
puts "hold_step: $columns"
lassign [class_row {scan "Scan links, shift"} $shift_pairs $shift] shift_misses shift_worst
if {$shift_misses} { lappend misses "$shift_misses scan links in shift mode (worst [format %.1f $shift_worst] ps)" }

# Give the verdict
# Negative slack is a finding of the measurement and does not fail it.
if {[llength $misses]} {
    puts "hold_step: extracted hold is negative at [join $misses {, }]"
} else {
    puts "hold_step: no extracted hold slack is negative"
}
puts "hold_step: PASS every endpoint parsed and classified, [dict size $pairs] compared, negative extracted hold slack at\
    $negative endpoints in layout mode and $shift_misses scan links in shift mode"
