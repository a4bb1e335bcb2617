# Reset inputs

if {$qarb_mode eq "shift"} {
    set reset_budget 2500
} else {
    set reset_budget 560
}
set_input_delay {*}$core -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max $reset_budget [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Raw core reset
# core_rst_n is asynchronous and feeds only the first stage of its synchronizer. One core period bounds its wire.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1*/D]
# The synchronizer resolves the edge, so the hold check is void.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1*/D]

# Raw fabric reset
# fabric_rst_n is asynchronous and feeds only the first stage of its synchronizer. One core period bounds its wire.
set_max_delay 909 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_pins u_fabric_reset_sync.stage1*/D]
# The synchronizer resolves the edge, so the hold check is void.
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_pins u_fabric_reset_sync.stage1*/D]
