# Sleet-SSBTX

Sleet-SSBTX is the single-sideband transmit DSP of a C-band direct-detect
fronthaul transceiver. In every 1 ns core cycle it takes 16 PAM4 symbols from
the FEC encoder and gives the DAC 32 I and 32 Q samples of 6 bits (16 GBd,
32 GS/s, no stalls). I is the Nyquist-shaped pulse and Q its Hilbert
transform, with a per-symbol pattern correction, a carrier tone and a
three-tap pre-emphasis filter per rail. It is built on ASAP7 for the
long-life grade (SS, 0.63 V, 100 C, 6% end-of-life derate on top of 5% OCV)
as a top level and four identical hardened partitions.

![Placed top: west region with the two pattern SRAMs, four partitions in a row over the DAC strip](doc/layout.png)

The picture is the placed top of run top-10, drawn by
`scripts/render_layout.tcl` and scaled down.

**Status: not signed off.** Both levels are placed at 1.0 GHz. Clock trees,
routing and the whole sign-off run are open; `signoff/pending` lists every
open item. The figures below are from the commits that carry the runs named.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 symbols a cycle | 16 | bench `+test=workload` |
| latency, symbol port to DAC port | 14 cycles at most | 11 | bench `+test=workload` |
| core clock at SS with the grade's derates | 1.0 GHz | placed: partition +9.9 ps, top +62.3 ps worst setup slack (ideal clocks) | ci-part-01, top-10 |
| partition size | about 30,000 cells | 29,903 after synthesis (QTAPS = 28) | synthesis |
| top size | about 11,000 cells | 3,964 after synthesis | synthesis |
| SLVT share | 32% at most | 6.1% partition, 1.5% top, after synthesis | synthesis |
| partition utilization | 48% | 43.1% placed (core sized for QTAPS = 32; open) | ci-part-01 |
| top channels | 10 um at most | 10 um north, 5 um between partitions | top-10 |
| scan chains | 250 flops at most | 200 and 201 (partition), 88 to 143 (top) | scan simulation |
| maximum transition | 80 ps signal, 50 ps clock | not measured yet (no clock tree) | |
| clock trunk layers | 90% on M5-M6 / M6-M7 | not measured yet | |
| static IR drop | 2% per rail (0.5% + 1.5%) | not measured yet | |
| DRC, LVS | clean | not run yet | |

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
| `make synth` | synthesis of both levels |
| `make place-part`, `make place-top` | layout through detailed placement |
| `make function` | sign-off's lock, design, bench and mutants checks |
| `make early` | sign-off's early checks of both levels |

The test command is `make test`.
