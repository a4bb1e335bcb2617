# Reset inputs
# The reset pins are asynchronous and have no port budget: they may change at any time, and each is bounded only by
# its one-period maximum delay to its synchronizer's first stage below. In shift mode both pins are held inactive by
# case analysis, and the shift budget stands only so that the mode's inputs all carry one.
if {$qarb_mode eq "shift"} {
    set_input_delay {*}$core -max 2500 [get_ports core_rst_n]
    set_input_delay {*}$core -min 0 [get_ports core_rst_n]
    set_input_delay {*}$fabric -max 2500 [get_ports fabric_rst_n]
    set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
}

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
