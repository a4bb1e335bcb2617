# Scan shift mode

set qarb_mode shift
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Hold scan on
# Shift mode holds scan_en high, so every flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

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
