kind = "block"
kit = "asap7"
# 1100 MHz grade of the top. Size ceiling: twice the top's planned 4,100
# cells, as for the 1.0 GHz grade.
cells = 8200

[limits]
ir_drop_pct = 1.5
clock_slew_ps = 50

# The asynchronous reset bounds stay at the 1.0 ns of the 1.0 GHz grade.
[timing]
max_slew_ns = 0.080
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power of the specification (2.5 mW at 1.0 GHz) scaled to 1100 MHz
[power]
macro_mw = { fakeram7_256x32 = 2.75 }
# Power and the IR drop are taken over the workload's vectors, which the
# testbench marks with these two figures, so that the idle register reads
# before them do not lower the current.
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline of the 1.0 GHz grade: 444.896 x 147.616 um.
[[goal]]
figure = "die_area_um2"
max = 65675
