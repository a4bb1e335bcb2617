# Clocks

# Create clocks
if {$qarb_mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period 909
    set fabric_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Set uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Drive clock ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate macros
# The SRAMs have only a typical view, so their delays get 10 percent each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
