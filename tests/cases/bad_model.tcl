# Model with one shifted arc

foreach name {MODEL_LIB BAD_LIB} {
    if {![info exists ::env($name)]} { error "bad_model: $name is not set" }
}
set channel [open $::env(MODEL_LIB)]
set lines [split [read $channel] \n]
close $channel

# Shift the rising setup table of cmd_valid
# Every entry of the table gets 20 ps more, so the port asks for its data 20 ps earlier than the block does.
set pin ""
set type ""
set table ""
set shifted 0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
    if {[regexp {timing_type : (\w+);} $line -> name]} { set type $name }
    if {[regexp {^\s*(\w+)\(\w+\) \{} $line -> name]} { set table $name }
    if {$pin eq "cmd_valid" && $type eq "setup_rising" && $table eq "rise_constraint" && [regexp {"[-\d.,]+"} $line]} {
        set line [regsub -all {\-?\d+(\.\d+)?} $line {[format %.2f [expr {\0 + 20}]]}]
        set line [subst -nobackslashes -novariables $line]
        incr shifted
    }
    lappend out $line
}
if {!$shifted} { error "bad_model: no rising setup table found for cmd_valid" }

set channel [open $::env(BAD_LIB) w]
puts -nonewline $channel [join $out \n]
close $channel
puts "bad_model: cmd_valid setup rise shifted by 20 ps over $shifted table rows in $::env(BAD_LIB)"
