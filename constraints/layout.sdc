# Layout mode

# The layout is timed at the functional clocks with scan_en free, so that repair sees the shift paths through
# SI beside the functional paths through D. Sign-off times each mode on its own with scan_en held.
set qarb_mode func
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

source [file join $constraints port_loads.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

source [file join $constraints ingress.sdc]
source [file join $constraints retire.sdc]
source [file join $constraints output_ports.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]

# Scan enable
# Both sign-off modes hold scan_en constant, so its paths are never timed there. Here it is bounded by one shift
# period only so that every SE pin stays constrained, and no hold check applies, so repair neither pads it nor
# sizes it for the functional clocks.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
