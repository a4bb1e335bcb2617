# Scan shift mode

set qarb_mode shift
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Hold scan on
# Shift mode holds scan_en high, so every flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# Hold resets off
# Both resets stay inactive while the chains shift, so no register is reset by a shift. Their raw paths to the
# synchronizers are bounded to one core period in functional mode, which a 2.5 ns shift budget could never meet.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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
