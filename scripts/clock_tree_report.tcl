# Clock tree report

set clocks {core_clk fabric_clk}
set insertion_limits {core_clk 380.0}
set skew_limit 60.0
set corners {slow fast}

# Sum up the corner logs
# Each corner of each mode is measured in a session of its own, and this step reads their rows back. A log that
# lacks a row, or holds one twice, stops the report.
if {[info exists ::env(CLOCK_TREE_LOGS)]} {
    set rows {}
    foreach log $::env(CLOCK_TREE_LOGS) {
        if {![file readable $log]} { error "clock_tree_report: cannot read $log" }
        set file [open $log]
        set text [read $file]
        close $file
        set found 0
        foreach line [split $text \n] {
            if {![string match "clock_tree_report: row *" $line]} continue
            if {![regexp {^clock_tree_report: row (\w+) (\w+) (\w+) (\d+) ([-\d.]+) ([-\d.]+)$} $line -> mode corner clock sinks insertion skew]} {
                error "clock_tree_report: unparsed row in $log: $line"
            }
            if {[dict exists $rows $mode $corner $clock]} { error "clock_tree_report: two rows for $mode $corner $clock" }
            dict set rows $mode $corner $clock [list $sinks $insertion $skew]
            incr found
        }
        if {$found != [llength $clocks]} { error "clock_tree_report: $log holds $found rows, not [llength $clocks]" }
    }

    if {![dict size $rows]} { error "clock_tree_report: no corner logs given" }
    dict for {mode by_corner} $rows {
        foreach corner $corners {
            if {![dict exists $by_corner $corner]} { error "clock_tree_report: mode $mode has no $corner corner" }
        }
    }

    puts "clock_tree_report: insertion delay and skew in ps, rising edge, late arrival"
    puts [format "%-6s %-7s %-11s %7s %10s %6s %7s %6s  %s" Mode Corner Clock Sinks Insertion Limit Skew Limit Result]
    set verdicts {}
    set failures 0
    dict for {mode by_corner} $rows {
        set misses {}
        foreach corner $corners {
            foreach clock $clocks {
                lassign [dict get $by_corner $corner $clock] sinks insertion skew
                set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
                set passed [expr {$skew <= $skew_limit && ($limit eq "" || $insertion <= $limit)}]
                if {!$passed} { lappend misses "$clock at $corner" }
                puts [format "%-6s %-7s %-11s %7d %10.1f %6s %7.1f %6.0f  %s" $mode $corner $clock $sinks $insertion \
                    [expr {$limit eq "" ? "none" : [format %.0f $limit]}] $skew $skew_limit [expr {$passed ? "PASS" : "FAIL"}]]
            }
        }
        if {[llength $misses]} {
            incr failures
            lappend verdicts "clock_tree_report: FAIL mode $mode, [join $misses {, }] out of limits"
        } else {
            lappend verdicts "clock_tree_report: PASS mode $mode, both clocks within limits at slow and fast"
        }
    }
    puts [join $verdicts \n]
    exit [expr {$failures ? 1 : 0}]
}

foreach name {ODB_FILE SPEF_FILE MODE CORNER PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "clock_tree_report: $name is not set" }
}
# A trial tree is judged on estimated wires when SPEF_FILE is "estimate".
set estimate [expr {$::env(SPEF_FILE) eq "estimate"}]
foreach name {ODB_FILE SPEF_FILE} {
    if {$name eq "SPEF_FILE" && $estimate} continue
    if {![file readable $::env($name)]} { error "clock_tree_report: cannot read $::env($name)" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc constraints/$mode.sdc
if {![file readable $sdc]} { error "clock_tree_report: no constraints for mode $mode" }
if {$corner ni $corners} { error "clock_tree_report: no corner $corner" }

# Read one corner's views
# Load the flow's timing views for this corner alone. With both corners loaded, a latency report that names no
# corner takes its earliest arrival from the fast corner and its latest from the slow one.
set tag [dict get {slow SS fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner
foreach vt {LVT SLVT} {
    read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $libraries/fakeram_256x128.lib
read_liberty -corner $corner $libraries/fakeregfile_128x64.lib

# Read the routed layout
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $sdc
if {$estimate} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set_propagated_clock [all_clocks]
puts "clock_tree_report: read $::env(ODB_FILE), $::env(SPEF_FILE) and $sdc at the $corner corner"

# List the clock pins of each master
set block [ord::get_db_block]
set clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_pins $master]} continue
    set pins {}
    foreach lib_pin [get_lib_pins -quiet */$master/*] {
        if {[get_property $lib_pin is_clock]} { lappend pins [get_property $lib_pin name] }
    }
    dict set clock_pins $master [lsort -unique $pins]
}

# Trace each clock to its sinks
# Sinks are the clock pins of registers and SRAMs. Buffers, inverters and clock gates stand inside the tree. A
# clock net that reaches any other pin stops the report, because its sinks could not be told.
set sink_clock {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_tree_report: no net on port $clock" }
    set queue [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gates
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set next_gates $gates
            if {[regexp {^ICG} $master] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                incr next_gates
            } elseif {$pin in [dict get $clock_pins $master]} {
                set name "[$inst getName]/$pin"
                if {[dict exists $sink_clock $name]} { error "clock_tree_report: $name is reached twice" }
                dict set sink_clock $name [list $clock $iterm [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}] $gates]
                continue
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
            } else {
                error "clock_tree_report: $clock reaches $master [$inst getName]/$pin"
            }
            if {$next ne "NULL"} { lappend queue [list $next $next_gates] }
        }
    }
}

# Check that every clock pin is counted once
# Every clock pin of a register or an SRAM must lie on exactly one of the traced trees.
set registers 0
set srams 0
set expected 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pins [dict get $clock_pins $master]
    if {![llength $pins] || [regexp {^ICG} $master]} continue
    if {[[$inst getMaster] isBlock]} { incr srams } else { incr registers }
    foreach pin $pins {
        incr expected
        if {![dict exists $sink_clock "[$inst getName]/$pin"]} { error "clock_tree_report: [$inst getName]/$pin is on no clock tree" }
    }
}
if {$expected != [dict size $sink_clock]} { error "clock_tree_report: $expected clock pins but [dict size $sink_clock] sinks traced" }
puts "clock_tree_report: $registers registers and $srams SRAMs, $expected clock pins, each on exactly one tree"
foreach clock $clocks {
    set counts {register 0 sram 0}
    dict for {name entry} $sink_clock {
        if {[lindex $entry 0] eq $clock} { dict incr counts [lindex $entry 2] }
    }
    puts "clock_tree_report: $clock reaches [dict get $counts register] register and [dict get $counts sram] SRAM clock pins"
    if {![dict get $counts register] && ![dict get $counts sram]} { error "clock_tree_report: $clock reaches no sink" }
}

# Time once before reading
# Warnings of the first timing update then go to the log and not into the arrivals read below.
report_worst_slack -max -digits 1

# Read each sink's arrival
# The rising edge's late arrival is taken, so insertion delay and skew both come from the side that setup sees.
# The timer must agree with the trace on the clock of every sink.
set arrivals {}
dict for {name entry} $sink_clock {
    lassign $entry clock iterm kind gates
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\((\w+) \^\) r ([-\d.]+):([-\d.]+) f ---:---$} $line -> timed early late]} {
            lappend found $timed $late
        } elseif {![regexp {^\((\w+) v\) r ---:--- f [-\d.]+:[-\d.]+$} $line]} {
            error "clock_tree_report: unparsed line for $name: $line"
        }
    }
    if {[llength $found] != 2} { error "clock_tree_report: $name has no single rising clock arrival" }
    lassign $found timed late
    if {$timed ne $clock} { error "clock_tree_report: $name is traced to $clock but timed on $timed" }
    dict lappend arrivals $clock [list $late [get_full_name $pin]]
    dict lappend groups "$clock $kind behind $gates gates" $late
}

# Report each clock
foreach clock $clocks {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock_tree_report: row %s %s %s %d %.3f %.3f" $mode $corner $clock [llength $sorted] $latest $skew]
    puts [format "clock_tree_report:   latest %s at %.1f ps, earliest %s at %.1f ps" $latest_pin $latest $earliest_pin $earliest]
    foreach item [lrange $sorted end-4 end] {
        puts [format "clock_tree_report:     late   %.1f ps %s" {*}$item]
    }
    foreach item [lrange $sorted 0 4] {
        puts [format "clock_tree_report:     early  %.1f ps %s" {*}$item]
    }
}

# Report sinks by kind and gate depth
foreach group [lsort [dict keys $groups]] {
    set sorted [lsort -real [dict get $groups $group]]
    set count [llength $sorted]
    puts [format "clock_tree_report:   %-36s %6d sinks, %.1f to %.1f ps, median %.1f ps" $group $count \
        [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 2}]]]
}

# Report gate enables and SRAM paths
# The enable of every clock gate is timed against the gate's clock edge (clock gating setup and hold), and the
# SRAMs' planned early clock is paid from the setup into their inputs and shows in the setup out of them. The
# worst slack of each is printed for this mode and corner. Sign-off judges them, so none is a verdict here.
set gate_enables {}
set sram_inputs {}
set sram_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        lappend gate_enables [sta::db_to_sta_pin [$inst findITerm ENA]]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_cells [sta::db_to_sta_inst $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni [dict get $clock_pins $master]} {
                lappend sram_inputs [sta::db_to_sta_pin $iterm]
            }
        }
    }
}
if {![llength $gate_enables] || ![llength $sram_inputs]} { error "clock_tree_report: no clock gate or no SRAM input found" }
proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} { return "no timed path" }
    format "%.1f ps at %s" [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]
}
puts "clock_tree_report: gate enables, [llength $gate_enables] pins, setup [worst_path max -to $gate_enables]"
puts "clock_tree_report: gate enables, [llength $gate_enables] pins, hold [worst_path min -to $gate_enables]"
puts "clock_tree_report: SRAM inputs, [llength $sram_inputs] pins, setup [worst_path max -to $sram_inputs]"
puts "clock_tree_report: SRAM outputs, [llength $sram_cells] SRAMs, setup [worst_path max -from $sram_cells]"
