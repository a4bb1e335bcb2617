# Clock domain crossings

# Gray pointers into the core domain
# Each pointer changes one bit a step. One core period, with no clock latency counted, keeps the bits of a word
# within one step of each other at the first synchronizer stage.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] \
    -to [get_pins {u_command_fifo.u_write_pointer_sync.stage1*/D u_doorbell_fifo.u_write_pointer_sync.stage1*/D}]
# The synchronizer resolves whatever it samples, so a hold check means nothing here.
set_false_path -hold -from [get_clocks fabric_clk] \
    -to [get_pins {u_command_fifo.u_write_pointer_sync.stage1*/D u_doorbell_fifo.u_write_pointer_sync.stage1*/D}]

# Gray pointers into the fabric domain
# Bounded like the write pointers, so that the writer never counts more room than there is.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins {u_command_fifo.u_read_pointer_sync.stage1*/D u_doorbell_fifo.u_read_pointer_sync.stage1*/D}]
# The synchronizer resolves whatever it samples, so a hold check means nothing here.
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins {u_command_fifo.u_read_pointer_sync.stage1*/D u_doorbell_fifo.u_read_pointer_sync.stage1*/D}]

# FIFO words read across
# A word is read only after the synchronized write pointer covers it, two core cycles after it was stored, so one
# core period bounds the wire from the storage to the read register.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] \
    -to [get_pins {u_command_fifo.read_data*/D u_doorbell_fifo.read_data*/D}]
# The word is stable while it is read, so a hold check means nothing here.
set_false_path -hold -from [get_clocks fabric_clk] \
    -to [get_pins {u_command_fifo.read_data*/D u_doorbell_fifo.read_data*/D}]

# Reset handshake into the core domain
# Acknowledge, clear acknowledge and fabric down are single levels that hold for many cycles. One core period keeps
# them inside the synchronizer's settling time.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] \
    -to [get_pins {u_reset_control.u_acknowledge_sync.stage1*/D u_reset_control.u_clear_acknowledge_sync.stage1*/D
                   u_reset_control.u_fabric_down_sync.stage1*/D}]
# The synchronizer resolves whatever it samples, so a hold check means nothing here.
set_false_path -hold -from [get_clocks fabric_clk] \
    -to [get_pins {u_reset_control.u_acknowledge_sync.stage1*/D u_reset_control.u_clear_acknowledge_sync.stage1*/D
                   u_reset_control.u_fabric_down_sync.stage1*/D}]

# Reset handshake into the fabric domain
# Stop, clear request, flush done and the core's port hold are single levels, bounded like those into the core.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins {u_reset_control.u_stop_sync.stage1*/D u_reset_control.u_clear_request_sync.stage1*/D
                   u_reset_control.u_flush_done_sync.stage1*/D u_reset_control.u_core_hold_sync.stage1*/D}]
# The synchronizer resolves whatever it samples, so a hold check means nothing here.
set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins {u_reset_control.u_stop_sync.stage1*/D u_reset_control.u_clear_request_sync.stage1*/D
                   u_reset_control.u_flush_done_sync.stage1*/D u_reset_control.u_core_hold_sync.stage1*/D}]
