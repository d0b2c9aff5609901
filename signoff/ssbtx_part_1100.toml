# 1100 MHz grade of the partition: release 1.0's RTL, release 1.1's bench
# as the top's, and the grade's own constraints and layout.
include = "signoff/ssbtx_part_1100.limits.toml"
design = "designs/ssbtx_part_1100.json"

[files]
synth = "build/g1100/synth/ssbtx_part/synth.v"
def = "build/g1100/flow/ssbtx_part/final.def"
gds = "build/g1100/flow/ssbtx_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbtx_part_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbtx_part_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# The top takes 610 ps of the 909 ps period on either side of a partition
# port (timing page, partition port split of the 1100 MHz grade).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The outline of the 1.0 GHz grade. The specification's utilization after
# routing is a floor for die cost: cells, taps and SRAMs over the core.
[[goal]]
figure = "utilisation_pct"
min = 48.0

[[goal]]
figure = "die_width_um"
min = 95.957
max = 95.959

[[goal]]
figure = "die_height_um"
min = 129.599
max = 129.601
