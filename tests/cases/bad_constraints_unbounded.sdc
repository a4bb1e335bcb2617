# Input without a delay or a bound
# The functional constraints with the input delay taken off cmd_valid, which has no asynchronous bound, so the flow's
# constraint check must stop on it.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
unset_input_delay -clock fabric_clk [get_ports cmd_valid]
