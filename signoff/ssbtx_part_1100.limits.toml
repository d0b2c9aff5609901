kind = "block"
kit = "asap7"
# 1100 MHz grade of the partition. Size ceiling: twice the partition's
# planned 30,000 cells, as for the 1.0 GHz grade.
cells = 60000

[limits]
ir_drop_pct = 0.5
clock_slew_ps = 50

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification (1.2 mW at 1.0 GHz) scaled to 1100 MHz
[power]
macro_mw = { fakeram7_64x28 = 1.32 }
# Power and the IR drop are taken over the workload's vectors, which the
# testbench marks with these two figures, so that the idle register reads
# before them do not lower the current.
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Outline of the 1.0 GHz grade: die 95.958 x 129.600 um, core sized for
# 48% utilization after routing.
[[goal]]
figure = "die_area_um2"
max = 12437
