# Command and doorbell ingress

if {$qarb_mode eq "shift"} {
    set ingress_budget 2500
} else {
    set ingress_budget 560
}
set ingress_inputs [get_ports {cmd_valid cmd_data[*] doorbell_valid doorbell_data[*]}]
set ingress_outputs [get_ports {cmd_ready doorbell_ready}]

set_input_delay {*}$fabric -max $ingress_budget $ingress_inputs
set_input_delay {*}$fabric -min 0 $ingress_inputs
set_output_delay {*}$fabric -max $ingress_budget $ingress_outputs
set_output_delay {*}$fabric -min 0 $ingress_outputs
