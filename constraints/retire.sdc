# Retire tokens

if {$qarb_mode eq "shift"} {
    set retire_budget 2500
} else {
    set retire_budget 500
}
set retire_inputs [get_ports {retire_valid retire_token[*]}]
set retire_outputs [get_ports retire_ready]

set_input_delay {*}$core -max $retire_budget $retire_inputs
set_input_delay {*}$core -min 0 $retire_inputs
set_output_delay {*}$core -max $retire_budget $retire_outputs
set_output_delay {*}$core -min 0 $retire_outputs
