# Limits of the first functional ECO of qarb, which the ECO database must meet.
# They are the limits of qarb itself, unchanged.

kind = "block"
kit = "asap7"

# The planned size is about 78,000 placed instances. This ceiling is twice that
# estimate, because synthesis settings alone move the count by half.
cells = 156000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 6.0

[timing]
# Gray-coded pointers and reset synchronizer inputs are bounded to one core period.
max_delay_ns = 0.909

# Clocks by mode. Both clock ports carry the 100 MHz shift clock in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Functional port budgets. Each interface's budget applies to every signal of
# that interface, in both directions.
[[timing.port]]
name = ["cmd_*", "doorbell_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["gfx_*", "cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan shift at 100 MHz. A quarter of the shift period is left outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained rate, from the testbench's workload run, and the longest context
# load and boundary switch seen in any run.
[[goal]]
figure = "bench_commands_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_max_context_load_cycles"
max = 32

[[goal]]
figure = "bench_max_switch_idle_cycles"
max = 2

# Outline fixed at RTL freeze: a 1.6:1 core sized for 62% starting
# utilization, inside a die of 252.936 x 159.840 um.
[[goal]]
figure = "die_area_um2"
min = 40429.0
max = 40429.6

[[goal]]
figure = "die_width_um"
min = 252.931
max = 252.941

[[goal]]
figure = "die_height_um"
min = 159.835
max = 159.845
