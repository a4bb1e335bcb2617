# Constraint check on the netlist
# Reads the synthesized netlist and one constraint file through the flow's strict constraint check, which every
# layout stage runs. SDC_UNDER_TEST names the file.

source flow/layout_views.tcl
source flow/timing_views.tcl
read_verilog $::env(NETLIST)
link_design qarb
source flow/checks.tcl
read_constraints $::env(SDC_UNDER_TEST)
puts "read_constraints: PASS $::env(SDC_UNDER_TEST)"
