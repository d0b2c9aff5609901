include = "signoff/ssbtx_part.limits.toml"
design = "designs/ssbtx_part.json"

[files]
synth = "build/synth/ssbtx_part/synth.v"
def = "build/flow/ssbtx_part/final.def"
gds = "build/flow/ssbtx_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbtx_part_func.sdc"]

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

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline frozen with the RTL (floorplan page, outline at RTL freeze): the
# die that the top is placed around, and the area it was derived from.
# The specification's utilization after routing: cells, taps and SRAMs over
# the core.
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
