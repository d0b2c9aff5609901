include = "signoff/ssbtx.limits.toml"
design = "designs/ssbtx.json"

[files]
synth = "build/synth/ssbtx/synth.v"
def = "build/flow/ssbtx/final.def"
gds = "build/flow/ssbtx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbtx_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "ssbtx_part"
lef = "build/flow/ssbtx_part/ssbtx_part.lef"
gds = "build/flow/ssbtx_part/final.gds"
lib = { slow = "build/flow/ssbtx_part/ssbtx_part_slow.lib", typical = "build/flow/ssbtx_part/ssbtx_part_typical.lib", fast = "build/flow/ssbtx_part/ssbtx_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and passes a two-stage synchronizer"
