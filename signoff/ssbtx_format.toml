# Release 1.1: the DAC data format select, a functional ECO on the routed top
# of release 1.0. The design is the patched RTL and bench (eco/), files.synth
# the netlist synthesized from it, and the layout the ECO stage's
# (eco/eco.mk). The partitions and their views are those of release 1.0.
include = ["signoff/ssbtx.limits.toml", "signoff/ssbtx.bumps.toml"]
design = "designs/ssbtx_format.json"

# aclk is divided from the same source as clk, its rising edges on every
# other edge of clk.
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/eco/synth/ssbtx/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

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


# Outline frozen with the RTL (floorplan page, outline at RTL freeze).
[[goal]]
figure = "die_width_um"
min = 444.895
max = 444.897

[[goal]]
figure = "die_height_um"
min = 147.615
max = 147.617

# The routed top of release 1.0 is the start. The new registers are new
# sinks of the clock tree, and the released cells that drove only the old
# cones are removed; every cell that the ECO adds is named eco_*.
[frozen]
start = "build/flow/ssbtx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers: DAC_FORMAT and its four copies in the DAC gather, new
  # sinks of the clock tree on leaf nets of the free clock
  "u_regs.dac_offset$_DFFE_PP_",
  "u_dac_gather.offset_copy[0]$_DFF_P_",
  "u_dac_gather.offset_copy[1]$_DFF_P_",
  "u_dac_gather.offset_copy[2]$_DFF_P_",
  "u_dac_gather.offset_copy[3]$_DFF_P_",
  # released cells that drove only the old cones, as the ECO stage lists
  # them in its cell record on the release's routed top
  "_05261_",
  "_05274_",
  "_05276_",
  "_05277_",
  "_05288_",
  "_05302_",
  "_05894_",
  "_05895_",
  "_07279_",
  "_07283_",
  "rebuffer687",
  "rebuffer689",
  "rebuffer3404",
  "rebuffer4191",
]
reason = "functional ECO of release 1.1: the changed registers' cones are replaced, the released cells that only the old cones used are removed, and no released cell moves"

# The ECO's own targets
[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300
