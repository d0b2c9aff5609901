# Release 1.3: STATUS.SYM_GAP as a metal-only ECO on the routed top of the
# 1100 MHz grade's base, which holds the spare banks. The design is the tree
# of eco/ with the format select's and the gap flag's patches, files.synth
# the netlist synthesized from it, and the layout the ECO stage's
# (eco/sym_gap.mk). The partitions and their views are the base's.
include = ["signoff/ssbtx_1100.limits.toml", "signoff/ssbtx_1100.bumps.toml"]
design = "designs/ssbtx_1100_gap.json"

# aclk is divided from the same source as clk, its rising edges on every
# other edge of clk.
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/gap/synth/ssbtx/synth.v"
def = "build/gap/flow/final.def"
gds = "build/gap/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbtx_1100_func.sdc"]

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
lef = "build/g1100/flow/ssbtx_part/ssbtx_part.lef"
gds = "build/g1100/flow/ssbtx_part/final.gds"
lib = { slow = "build/g1100/flow/ssbtx_part/ssbtx_part_slow.lib", typical = "build/g1100/flow/ssbtx_part/ssbtx_part_typical.lib", fast = "build/g1100/flow/ssbtx_part/ssbtx_part_fast.lib" }
report = "build/signoff/ssbtx_part_1100/report.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
to = ["u_axi_reset_sync.stage1"]
modes = ["func"]
reason = "aresetn may be asserted at any time and passes the two-stage aclk synchronizer u_axi_reset_sync before it resets any state"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register is a whole 32-bit word: the two low address bits select no byte, and every write takes all four bytes, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0"


# The outline of the 1.0 GHz grade (floorplan page, outline at RTL freeze).
[[goal]]
figure = "die_width_um"
min = 444.895
max = 444.897

[[goal]]
figure = "die_height_um"
min = 147.615
max = 147.617

# The grade keeps release 1.1's latency and throughput.
[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16
max = 16

# The routed top of the base is the start. Only metal below M6 and its vias
# may change: the cells, their places and the fill stay (base_layers), and so
# does every wire and via from M6 up, which holds the clock trunks, the long
# channel wires and the power grid.
[frozen]
start = "build/g1100/flow/ssbtx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO of release 1.3: the change is made of spare cells that the base already holds"

# The ECO's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
