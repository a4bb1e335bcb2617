# Liberty model check

foreach name {STEP CORNER RESULT_DIR} {
    if {![info exists ::env($name)]} { error "model_check: $name is not set" }
}
set step $::env(STEP)
set corner $::env(CORNER)
set result_dir $::env(RESULT_DIR)
if {$corner ni {slow fast}} { error "model_check: no corner $corner" }

# List the ports under test
# Scan ports are timed in shift mode, where they carry the chains, and the others in functional mode.
set mode_ports {
    func {cmd_valid cmd_data[0] cmd_data[63] cmd_ready doorbell_valid doorbell_data[0] doorbell_ready
          retire_valid retire_token[0] retire_ready gfx_valid gfx_data[0] gfx_data[255] gfx_ready
          cmp_valid cmp_data[0] cmp_ready}
    shift {scan_in[0] scan_in[15] scan_out[0] scan_out[15] scan_en}
}

# Set the tolerance in ps
set tolerance 2.0

# Parse a full path report
# Each path becomes a dict of its start, its rows {delay time text} and its summary times. A line of any other
# form stops the check, so that a change in the report never reads as a pass.
proc parse_paths {text} {
    set paths {}
    set path {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (.*)$} $line -> start]} {
            if {[dict size $path]} { lappend paths $path }
            set path [dict create start $start rows {}]
            set last start
        } elseif {[regexp {^Endpoint: (.*)$} $line -> end]} {
            dict set path end $end
            set last end
        } elseif {[regexp {^\s+(\(.*\))$} $line -> more]} {
            dict append path $last " $more"
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S.*)$} $line -> delay time what]} {
            dict lappend path rows [list $delay $time [string trim $what]]
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+data (arrival|required) time$} $line -> time kind]} {
            if {![dict exists $path $kind]} { dict set path $kind $time }
        } elseif {[regexp {^\s*-?\d+\.\d+\s+slack \((MET|VIOLATED)\)$} $line]} {
        } elseif {[regexp {^(Path Group|Path Type): } $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
                  || [regexp {^-+$} $line] || [string trim $line] eq "" || $line eq "No paths found."} {
        } else {
            error "model_check: unparsed report line: $line"
        }
    }
    if {[dict size $path]} { lappend paths $path }
    return $paths
}

# Split a path at its capture clock
# Returns the launch edge, the time at the input external delay or -1, the data arrival, the capture clock and
# edge, the capture clock pin's time and the check's library time.
proc path_parts {path} {
    set edges {}
    set external -1
    set pin_time ""
    set check ""
    foreach row [dict get $path rows] {
        lassign $row delay time what
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock]} {
            lappend edges [list $clock $time]
        } elseif {$what eq "^ input external delay" || $what eq "v input external delay"} {
            set external $time
        } elseif {[llength $edges] == 2 && $check eq "" && [regexp {^[\^v] \S+ \(} $what]} {
            set pin_time $time
        } elseif {[regexp {^(library|clock gating) (setup|hold) time$} $what]} {
            set check $delay
        }
    }
    if {![dict exists $path arrival] || ![llength $edges]} { error "model_check: a path to [dict get $path end] has no arrival" }
    return [list [lindex $edges 0] $external [dict get $path arrival] [lindex $edges 1] $pin_time $check]
}

proc paths {args} {
    with_output_to_variable text { report_checks {*}$args -format full_clock_expanded -digits 3 }
    return [parse_paths $text]
}

# Time the ports
# An input's figure is its worst requirement against the clock port's edge. For setup that is the data delay
# from the port, less the capture clock pin's latency, plus the register's setup time, and for hold the latency
# plus the hold time, less the data delay. An output's figure is the arrival at the port after the clock port's
# edge, over every path that a register launches.
proc measure {ports} {
    set found {}
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {![llength $port]} { error "model_check: no port $name" }
        set before [dict size $found]
        foreach rf {rise fall} {
            foreach side {max min} {
                if {[get_property $port direction] eq "input"} {
                    set check [dict get {max setup min hold} $side]
                    foreach path [paths -from $port -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                        if {[string match "*latch*" [dict get $path end]]} {
                            error "model_check: $name reaches a latch, [dict get $path end], whose borrowing this check does not follow"
                        }
                        lassign [path_parts $path] launch external arrival capture pin_time library
                        if {$external < 0 || $pin_time eq "" || $library eq "" || $capture eq ""} {
                            error "model_check: the $check path from $name to [dict get $path end] lacks a part of its check"
                        }
                        set latency [expr {$pin_time - [lindex $capture 1]}]
                        set data [expr {$arrival - $external}]
                        set value [expr {$side eq "max" ? $data - $latency - $library : $latency + $library - $data}]
                        set key [list $name [lindex $capture 0] "$check $rf"]
                        if {![dict exists $found $key] || $value > [dict get $found $key]} { dict set found $key $value }
                    }
                } else {
                    set kind [dict get {max late min early} $side]
                    foreach path [paths -to $port -${rf}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
                        if {[string match "*(input port*" [dict get $path start]]} continue
                        lassign [path_parts $path] launch external arrival
                        set value [expr {$arrival - [lindex $launch 1]}]
                        set key [list $name [lindex $launch 0] "$kind $rf"]
                        if {![dict exists $found $key]
                            || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
                            dict set found $key $value
                        }
                    }
                }
            }
        }
        if {[dict size $found] == $before} { dict set found [list $name - none] 0.0 }
    }
    return $found
}

# Time the routed block
# The constraints are read without their port drivers, as the model was written, and the drivers are put back
# afterwards for the figures with drivers. Derates are kept to be set again after the figures without them.
if {$step eq "block"} {
    foreach name {MODE FINAL_DIR PLATFORM_DIR} {
        if {![info exists ::env($name)]} { error "model_check: $name is not set" }
    }
    set mode $::env(MODE)
    if {![dict exists $mode_ports $mode]} { error "model_check: no mode $mode" }
    foreach file [list $::env(FINAL_DIR)/qarb.odb $::env(FINAL_DIR)/qarb.spef constraints/$mode.sdc] {
        if {![file readable $file]} { error "model_check: cannot read $file" }
    }

    # Read one corner
    set platform $::env(PLATFORM_DIR)
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(FINAL_DIR)/qarb.odb

    # Read the constraints
    set drivers {}
    set derates {}
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} { lappend ::drivers $args }
    rename set_timing_derate sdc_set_timing_derate
    proc set_timing_derate {args} {
        lappend ::derates $args
        sdc_set_timing_derate {*}$args
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    rename set_timing_derate {}
    rename sdc_set_timing_derate set_timing_derate
    read_spef $::env(FINAL_DIR)/qarb.spef
    puts "model_check: read the $corner corner, $mode mode, [llength $drivers] driving cells and [llength $derates] derates held back"
    if {![llength $drivers] || ![llength $derates]} { error "model_check: the constraints set no driving cell or no derate" }

    set ports [dict get $mode_ports $mode]
    set block [measure $ports]
    puts "model_check: timed [dict size $block] arcs without drivers"

    # Time without derates
    foreach call $derates {
        set_timing_derate {*}[lmap word $call { expr {[string is double -strict $word] ? 1.0 : $word} }]
    }
    set underated [measure $ports]
    puts "model_check: timed [dict size $underated] arcs without derates"

    # Time with drivers
    foreach call $derates { set_timing_derate {*}$call }
    foreach call $drivers { set_driving_cell {*}$call }
    read_spef $::env(FINAL_DIR)/qarb.spef
    set driven [measure $ports]
    puts "model_check: timed [dict size $driven] arcs with drivers"

    # Keep the design's own derates for the model
    # Those on library cells name the SRAMs, which the model does not hold.
    set channel [open $result_dir/derates_${corner}_$mode.txt w]
    foreach call $derates {
        if {[llength [lsearch -all -inline -not -regexp $call {^(-[a-z_]+|[\d.]+)$}]]} continue
        puts $channel $call
    }
    close $channel

    # Write the block's figures
    set channel [open $result_dir/block_${corner}_$mode.txt w]
    dict for {key value} $block {
        set others [lmap figures [list $driven $underated] {
            expr {[dict exists $figures $key] ? [format %.3f [dict get $figures $key]] : "-"}
        }]
        puts $channel [join [list {*}$key [format %.3f $value] {*}$others] \t]
    }
    close $channel
    puts "model_check: wrote $result_dir/block_${corner}_$mode.txt"
    exit 0
}
if {$step ne "model"} { error "model_check: no step $step" }

# Time the model
# The model stands alone in a wrapper with the same ports, ideal wires and propagated clocks, so that its
# checks and delays are read at the same slews and loads as the block's ports.
if {![info exists ::env(MODEL_LIB)] || ![file readable $::env(MODEL_LIB)]} {
    error "model_check: MODEL_LIB is not set or cannot be read"
}
read_liberty $::env(MODEL_LIB)
set cell_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "qarb"}]
set cell [get_lib_cells -quiet */$cell_name]
if {[llength $cell] != 1} { error "model_check: $::env(MODEL_LIB) has no single cell $cell_name" }

# Write the wrapper
set buses {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        if {![dict exists $buses $bus] || $index > [lindex [dict get $buses $bus] 1]} {
            dict set buses $bus [list $direction $index]
        }
    } elseif {$direction in {input output}} {
        dict set bits $name $direction
    }
}
set wrapper $result_dir/model_${corner}.v
set channel [open $wrapper w]
set names [concat [dict keys $bits] [dict keys $buses]]
puts $channel "module qarb_model ([join $names {, }]);"
dict for {name direction} $bits { puts $channel "  $direction $name;" }
dict for {name range} $buses { puts $channel "  [lindex $range 0] \[[lindex $range 1]:0\] $name;" }
puts $channel "  $cell_name u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design qarb_model

# Clock and constrain the wrapper
foreach clock {core_clk fabric_clk} {
    if {![llength [get_ports -quiet $clock]]} { error "model_check: the model has no clock port $clock" }
    create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock {core_clk fabric_clk} {
    set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Load outputs as the constraints do
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/port_loads.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Time the model as written
set model [measure [concat {*}[dict values $mode_ports]]]
puts "model_check: timed [dict size $model] arcs of $::env(MODEL_LIB)"

# Time the model under the block's derates
# A top derates the model's delay arcs like those of any cell, and leaves its checks alone, so the block's
# derates are set here as the top will set them.
set derates {}
foreach mode [dict keys $mode_ports] {
    set file $result_dir/derates_${corner}_$mode.txt
    if {![file readable $file]} { error "model_check: cannot read $file" }
    set channel [open $file]
    foreach line [split [string trimright [read $channel] \n] \n] {
        if {[catch {llength $line}] || [llength [lsearch -all -inline -not -regexp $line {^(-[a-z_]+|[\d.]+)$}]]} {
            error "model_check: unparsed line in $file: $line"
        }
        if {$line ni $derates} { lappend derates $line }
    }
    close $channel
}
if {![llength $derates]} { error "model_check: the block's constraints gave no design derate" }
foreach call $derates {
    set_timing_derate {*}$call
    puts "model_check: set_timing_derate $call"
}
set derated [measure [concat {*}[dict values $mode_ports]]]

# Read the block's figures
set block {}
foreach mode [dict keys $mode_ports] {
    set file $result_dir/block_${corner}_$mode.txt
    if {![file readable $file]} { error "model_check: cannot read $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] != 6} { error "model_check: unparsed line in $file: $line" }
        lassign $fields port clock arc value driven underated
        if {$port ni [dict get $mode_ports $mode]} { error "model_check: $file names port $port out of its mode" }
        foreach figure [list $value $driven $underated] {
            if {$figure ne "-" && ![string is double -strict $figure]} { error "model_check: unparsed line in $file: $line" }
        }
        dict set block [list $port $clock $arc] [list $value $driven $underated]
    }
}

# Compare arc by arc
set keys [lsort -unique [concat [dict keys $model] [dict keys $derated] [dict keys $block]]]
set rows {}
set failures {}
set arc_order {{setup rise} {setup fall} {hold rise} {hold fall} {late rise} {late fall} {early rise} {early fall} none}
foreach port [concat {*}[dict values $mode_ports]] {
    set port_keys [lsearch -all -inline -index 0 -exact $keys $port]
    if {![llength $port_keys]} { lappend failures "$port has no figure at all" }
    set port_keys [lsort -command {apply {{a b} {
        expr {[lsearch -exact $::arc_order [lindex $a 2]] - [lsearch -exact $::arc_order [lindex $b 2]]}
    }}} [lsort -index 1 $port_keys]]
    foreach key $port_keys {
        lassign $key port clock arc
        set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
        set derated_value [expr {[dict exists $derated $key] ? [dict get $derated $key] : ""}]
        lassign [expr {[dict exists $block $key] ? [dict get $block $key] : {"" - -}}] block_value driven underated
        if {$model_value eq "" || $derated_value eq ""} {
            lappend failures "$port $clock $arc is missing from the model"
            set difference "-"
        } elseif {$block_value eq ""} {
            lappend failures "$port $clock $arc is in the model but not in the block"
            set difference "-"
        } else {
            set difference [expr {$derated_value - $block_value}]
            if {abs($difference) > $tolerance} {
                lappend failures [format "%s %s %s: model %.1f ps, derated %.1f ps, block %.1f ps, difference %+.1f ps" \
                    $port $clock $arc $model_value $derated_value $block_value $difference]
            }
        }
        lappend rows [list $port $clock $arc $model_value $derated_value $block_value $difference $driven $underated]
    }
}

# Print the table
proc figure {value {signed 0}} {
    if {$value eq "" || $value eq "-"} { return "-" }
    format [expr {$signed ? "%+.1f" : "%.1f"}] [expr {round($value * 10) / 10.0}]
}
puts "model_check: $corner corner, model $::env(MODEL_LIB), tolerance $tolerance ps"
set layout "model_check: %-16s %-11s %-11s %7s %8s %7s %10s %8s %10s"
puts [format $layout port clock arc model derated block difference drivers "no derate"]
foreach row $rows {
    lassign $row port clock arc model_value derated_value block_value difference driven underated
    puts [format $layout $port $clock $arc [figure $model_value] [figure $derated_value] [figure $block_value] \
        [figure $difference 1] [figure $driven] [figure $underated]]
}
foreach failure $failures { puts "model_check: FAIL $corner $failure" }
if {[llength $failures]} {
    puts "model_check: FAIL $corner corner, [llength $failures] of [llength $rows] arcs"
    exit 1
}
puts "model_check: PASS $corner corner, [llength $rows] arcs within $tolerance ps"
