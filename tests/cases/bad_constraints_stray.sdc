# Input bounded to part of its fan-out
# The functional constraints with cmd_valid treated as an asynchronous input: no input delay, and a bound with a hold
# false path to one of the endpoints that it reaches. Its other endpoints are then untimed, so the flow's constraint
# check must stop on it.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
unset_input_delay -clock fabric_clk [get_ports cmd_valid]
set first [lindex [get_fanout -from [get_ports cmd_valid] -endpoints_only] 0]
set_max_delay 909 -ignore_clock_latency -from [get_ports cmd_valid] -to $first
set_false_path -hold -from [get_ports cmd_valid] -to $first
