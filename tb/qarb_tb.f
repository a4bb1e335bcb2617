+incdir+tb
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/ICGx1_ASAP7_75t_L.sv
rtl/qarb_sync.sv
rtl/qarb_reset_sync.sv
rtl/qarb_clock_gate.sv
rtl/qarb_reset_control.sv
rtl/qarb_async_fifo.sv
rtl/qarb_rename.sv
rtl/qarb_decode.sv
rtl/qarb_state_bank.sv
rtl/qarb_queue.sv
rtl/qarb_port_arbiter.sv
rtl/qarb_scheduler.sv
rtl/qarb_context_bank.sv
rtl/qarb_context_store.sv
rtl/qarb_crossbar.sv
rtl/qarb_output_port.sv
rtl/qarb_status.sv
rtl/qarb.sv
model/qarb_model_pkg.sv
tb/qarb_check_pkg.sv
tb/qarb_stimulus_pkg.sv
tb/qarb_tb.sv
