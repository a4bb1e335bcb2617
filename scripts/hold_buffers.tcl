# Hold buffer report

foreach name {ODB_FILE SPEF_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "hold_buffers: $name is not set" }
}
foreach name {ODB_FILE SPEF_FILE} {
    if {![file readable $::env($name)]} { error "hold_buffers: cannot read $::env($name)" }
}
set sdc constraints/layout.sdc
set srams {fakeram_256x128 fakeregfile_128x64}

proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

# Read the fast corner alone
# Hold repair times the fast corner with the layout constraints, so the buffers are judged the same way.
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
puts "hold_buffers: read $::env(ODB_FILE)"

# Find the hold buffers
# Hold repair names every buffer it inserts hold followed by a number, and marks it as a timing cell.
set block [ord::get_db_block]
set buffers {}
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master] || [$inst getSourceType] ne "TIMING"} {
        fail "[$inst getName] is a $master of source [$inst getSourceType], not a repair buffer"
    }
    dict set buffers [$inst getName] $inst
    dict incr masters [regsub {_ASAP7.*} $master ""]
}
if {![dict size $buffers]} { fail "no hold buffer found in $::env(ODB_FILE)" }
puts "hold_buffers: [dict size $buffers] hold buffers ([join [lmap {master count} $masters { list $master $count }] {, }])"

set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $corner $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
puts "hold_buffers: timed $sdc at the $corner corner with $::env(SPEF_FILE)"

# Find the launch clock of a path
# A register or SRAM start takes the early clock arrival at its clock pin. A port start takes its own arrival,
# which is the reference clock arrival plus the port's minimum input delay.
proc launch_clock {point} {
    set start [$point pin]
    if {[$start is_top_level_port]} { return [expr {[$point arrival] * 1e12}] }
    set inst [$start instance]
    set clock_pin [dict get {SDF CLK fakeram_256x128 clk fakeregfile_128x64 rclk} \
        [regsub {^SDF.*} [get_property $inst ref_name] SDF]]
    get_property [get_pins -of_objects $inst -filter "lib_pin_name == $clock_pin"] arrival_min_rise
}

# Follow each buffer to the endpoint it serves
# The worst hold path through a buffer names its endpoint. A buffer with no timed hold path through it cannot be
# classified. The class goes by the start of the path first and then by its end.
puts "hold_buffers: timing the worst hold path through each buffer"
set buffer_class {}
set endpoints {}
dict for {name inst} $buffers {
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -through [sta::db_to_sta_pin [$inst findITerm Y]] \
        -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} { fail "no hold path through $name, so it cannot be classified" }
    set points [$worst points]
    set start [[lindex $points 0] pin]
    set end [$worst pin]
    set end_cell [get_property [$end instance] ref_name]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        set class port
    } elseif {$end_cell in $srams} {
        set class sram
    } elseif {[string match SDF* $end_cell] && [$end port_name] eq "SI"} {
        set class scan
    } elseif {![$end is_top_level_port] && [string match SDF* $end_cell]} {
        set class other
    } else {
        fail "$name serves [get_full_name $end] of $end_cell, which no class covers"
    }
    dict set buffer_class $name $class

    # Measure the chain on this path
    set chain 0
    set chain_delay 0.0
    set input_arrival 0.0
    foreach point $points {
        set pin [$point pin]
        if {[$pin is_top_level_port] || ![dict exists $buffers [get_full_name [$pin instance]]]} continue
        if {[$pin port_name] eq "A"} {
            set input_arrival [$point arrival]
        } else {
            incr chain
            set chain_delay [expr {$chain_delay + ([$point arrival] - $input_arrival) * 1e12}]
        }
    }
    set key "$class [get_full_name $end]"
    if {[dict exists $endpoints $key] && [lindex [dict get $endpoints $key] 0] >= $chain} continue
    set launch [launch_clock [lindex $points 0]]
    set skew [expr {([$worst target_clk_delay] + [$worst crpr]) * 1e12 - $launch}]
    set short [expr {[$worst data_arrival_time] * 1e12 - $launch - $chain_delay}]
    dict set endpoints $key [list $chain $chain_delay [expr {[$worst margin] * 1e12}] $skew $short \
        [expr {[$worst slack] * 1e12}] [get_full_name $start] [get_full_name $end]]
}

# Tabulate by class
set labels {sram "SRAM inputs" scan "Scan links" port "Port inputs" other "Other"}
puts "hold_buffers: hold buffers by the endpoint they serve, fast corner, means in ps"
puts [format "%-12s %7s %9s %6s %9s %6s %10s %12s %6s %10s %12s" Class Buffers Endpoints Chain "Hold time" Skew \
    "Short path" "Buffer delay" Slack Unbuffered "Miss without"]
set total_buffers 0
dict for {class label} $labels {
    set count 0
    dict for {name found} $buffer_class { if {$found eq $class} { incr count } }
    incr total_buffers $count
    set sums {0 0 0 0 0 0}
    set ends 0
    set misses 0
    dict for {key figures} $endpoints {
        if {[lindex $key 0] ne $class} continue
        incr ends
        set sums [lmap sum $sums figure [lrange $figures 0 5] { expr {$sum + $figure} }]
        if {[lindex $figures 5] < [lindex $figures 1]} { incr misses }
    }
    if {!$ends} {
        puts [format "%-12s %7d %9d" $label $count 0]
        continue
    }
    lassign [lmap sum $sums { expr {double($sum) / $ends} }] chain delay hold skew short slack
    puts [format "%-12s %7d %9d %6.2f %9.1f %6.1f %10.1f %12.1f %6.1f %10.1f %12d" $label $count $ends $chain $hold $skew \
        $short $delay $slack [expr {$slack - $delay}] $misses]
}
puts [format "%-12s %7d %9d" Total $total_buffers [llength [lsort -unique [lmap key [dict keys $endpoints] { lindex $key 1 }]]]]
if {$total_buffers != [dict size $buffers]} { fail "$total_buffers of [dict size $buffers] buffers tabulated" }

# Compare scan links by leaf
# A scan link joins a flop's QN to the next flop's SI. Its hold need comes from the clock skew between the two
# flops, which is largest where they hang on different leaf buffers.
set links 0
set split 0
set buffered 0
set buffered_split 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set path_buffers 0
    set driver ""
    while {$net ne "NULL" && $driver eq ""} {
        set source ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
        if {$source eq ""} break
        set source_inst [$source getInst]
        if {[string match SDF* [[$source_inst getMaster] getName]]} {
            set driver $source_inst
        } elseif {[regexp {^(BUF|HB)} [[$source_inst getMaster] getName]]} {
            if {[dict exists $buffers [$source_inst getName]]} { incr path_buffers }
            set net [[$source_inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$driver eq ""} continue
    incr links
    set different [expr {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
    incr split $different
    if {$path_buffers} {
        incr buffered
        incr buffered_split $different
    }
}
puts "hold_buffers: $links scan links from QN to SI through buffers alone, $split of them between flops on different leaf buffers"
puts "hold_buffers: $buffered links have hold buffers, $buffered_split of them between different leaf buffers"

puts "hold_buffers: PASS every one of [dict size $buffers] hold buffers classified"
