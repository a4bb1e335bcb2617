# Graphics and compute output ports

if {$qarb_mode eq "shift"} {
    set output_budget 2500
} else {
    set output_budget 364
}
set port_inputs [get_ports {gfx_ready cmp_ready}]
set port_outputs [get_ports {gfx_valid gfx_data[*] gfx_queue[*] gfx_kind[*] gfx_boundary gfx_last gfx_token[*]
                             cmp_valid cmp_data[*] cmp_queue[*] cmp_kind[*] cmp_boundary cmp_last cmp_token[*]}]

set_input_delay {*}$core -max $output_budget $port_inputs
set_input_delay {*}$core -min 0 $port_inputs
set_output_delay {*}$core -max $output_budget $port_outputs
set_output_delay {*}$core -min 0 $port_outputs
