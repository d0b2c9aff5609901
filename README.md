# Sleet-SSBTX

Sleet-SSBTX is the single-sideband transmit DSP of a C-band direct-detect
fronthaul transceiver. In every 1 ns core cycle it takes 16 PAM4 symbols from
the FEC encoder and gives the DAC 32 I and 32 Q samples of 6 bits (16 GBd,
32 GS/s, no stalls). I is the Nyquist-shaped pulse and Q its Hilbert
transform, with a per-symbol pattern correction, a carrier tone and a
three-tap pre-emphasis filter per rail. It is built on ASAP7 for the
long-life grade (SS, 0.63 V, 100 C, 6% end-of-life derate on top of 5% OCV)
as a top level and four identical hardened partitions.

![Routed top: west region with the two pattern SRAMs, four partitions in a row over the DAC strip, clock and configuration wires in the channels](doc/layout.png)

The picture is the routed top of run top-16 (`runs/top-16-routed.png`,
drawn by `scripts/render_routed.tcl`, scaled down); `runs/part-11-routed.png`
shows the routed partition.

**Status: not signed off as a whole.** The sign-off command gives SIGNOFF
PASS on the routed partition (run part-11) and on the routed top (run
top-16), each at its own level (`runs/signoff-part-11.txt`,
`runs/signoff-top-16.txt`). One target of the specification is still
missed: the partition fills 44.5% of its core after routing, against 48%,
because the core was sized for the first, larger netlist. The outline
proposed for RTL freeze is in the floorplan page. `make signoff` has not yet
been run end to end from a clean checkout: the two runs were built stage by
stage with the same flow targets. `signoff/pending` lists every open item.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 symbols a cycle | 16 | bench `+test=workload` in top-16's sign-off |
| latency, symbol port to DAC port | 14 cycles at most | 11 | bench `+test=workload` |
| core clock at SS, 0.63 V, 100 C with the grade's derates (1.113 late cell, 5% nets, 0.95 early), hold at FF | 1.0 GHz | partition: setup +9.8 ps, hold +13.3 ps; top: setup +33.2 ps, hold +9.3 ps, with the partitions by their views | part-11, top-16 sign-off |
| maximum transition | 80 ps signal, 50 ps clock | met at both levels (sign-off electrical); clock pins at most 26 ps at TT in the partition | part-11, top-16 |
| clock trunk layers | 90% on M5-M6 (partition), M6-M7 (top) | 98.1%, 95.8% | part-11, top-16 |
| static IR drop | 2% per rail, 0.5% partition + 1.5% top | 0.43% + 1.23% = 1.66% | part-11, top-16 sign-off |
| partition utilization | 48% after routing | 44.5% (open) | part-11 |
| top channels | 10 um at most | 10 um north, 5 um between partitions | floorplan check |
| SLVT share | 32% at most | 4.3% partition, 11.8% top, routed | part-11, top-16 |
| scan chains | 250 flops at most | 200 and 201 (partition), 88 to 143 (top), 72 chains | scan simulation |
| DRC, LVS | no class beyond a stock block's | pass at both levels | part-11, top-16 sign-off |
| size | about 30,000 cells a partition, 11,000 top | 29,903 and 3,964 after synthesis (QTAPS = 28); 120,162 placed in all levels | synthesis, top-16 |

Every figure is from the sign-off command or the project's own scripts on
the named run. Paths through the SRAMs rest on their typical-only timing
views, so those figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and SRAM models |
| `model/` | bit-exact reference model and the defaults generator |
| `tests/` | vectors, scan and reset simulations, bad cases of the own checks |
| `constraints/` | SDC by level and mode, and the generated grade fragment |
| `flow/` | floorplan, power grid, scan and placement hooks for the layout flow |
| `scripts/` | grade script, own checks, pictures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, model, timing, floorplan, integration notes, design review |
| `runs/` | runs table and records of the deciding runs |
| `tools/` | everything that names the synthesizer, the router, the simulator and the equivalence checker |

## Tools

The flow needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), OpenROAD and KLayout for pictures,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI suite: model tests, grade check, lock, design, bench and mutants, synthesis, equivalence, partition placement with its checks, scan and reset simulations, early sign-off of both levels |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks of the targets it doesn't measure |
| `make synth` | synthesis of both levels |
| `make place-part`, `make place-top` | layout through detailed placement |
| `make function` | sign-off's lock, design, bench and mutants checks |
| `make early` | sign-off's early checks of both levels |

The test command is `make test`.
