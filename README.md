# Sleet-SSBTX

Sleet-SSBTX is the single-sideband transmit DSP of a C-band direct-detect
fronthaul transceiver. In every core cycle it takes 16 PAM4 symbols from
the FEC encoder and gives the DAC 32 I and 32 Q samples of 6 bits (no
stalls). I is the Nyquist-shaped pulse and Q its Hilbert transform, with a
per-symbol pattern correction, a carrier tone and a three-tap pre-emphasis
filter per rail. It is built on ASAP7 for the long-life grade (SS, 0.63 V,
100 C, 6% end-of-life derate on top of 5% OCV) as a top level and four
identical hardened partitions. This is release 1.7: every pin on a
clock path within the specification's 50 ps clock slew at SS, which
release 1.6's layouts broke (an SRAM clock pin of the 1.0 GHz partition at
57.6 ps, a tree buffer of the 1.0 GHz top at 50.6 ps;
`runs/clock-slew-1.6.txt`) and sign-off's
electrical check does not hold clock pins to (it holds them to the 80 ps
signal limit). All six levels are laid out again with a stronger SRAM
clock buffer where its wire is long, the tree nets that feed SRAM buffers
sized before the repair, a final slew step by threshold voltage and a
bound on the length of the top's tree wires, both ECOs are made again on
the new tops, and an own check holds the clock limit with sign-off's
parasitics. Release 1.6 mended the AXI4-Lite slave's read data, so that
every read that ends with SLVERR returns 0. Since release 1.5 both
products are signed off with power and IR drop taken over the workload's
traffic at the operating configuration (correction on with a loaded
table, pre-emphasis taps set, symbols in every cycle), and the 1100 MHz
grade's top has M7 straps over its partitions laid after routing.
The products are release 1.1's, at 1.0 GHz (16 GBd, 32 GS/s) with the DAC
data format select `DAC_FORMAT` made as a functional ECO, and release
1.3's, the 1100 MHz speed grade (909 ps, 17.6 GBd, 35.2 GS/s) with banks of
spare cells and the status flag `STATUS.SYM_GAP` made in metal alone. The
section Releases below gives the runs of each release.

![Routed top: west region with the two pattern SRAMs, four partitions in a row over the DAC strip, clock and configuration wires in the channels](doc/layout.png)

The picture is the routed top of release 1.7's grade, run g1100-top-09
(`runs/g1100-top-09-routed.png`, drawn by `scripts/render_routed.tcl`),
on which the metal-only ECO gap-10 reroutes nets below M6; the 1.0 GHz top
of release 1.7 is drawn in `runs/top-25-routed.png`, and the routed
partitions in `runs/part-19-routed.png` and `runs/g1100-part-05-routed.png`.
Release 1.6's tops are drawn in `runs/g1100-top-08-routed.png` and
`runs/top-22-routed.png`. The grade's top of releases 1.3 to 1.5 is drawn
in `runs/g1100-top-05-routed.png`, whose cells and signal wires release
1.4's g1100-top-06 and release 1.5's g1100-top-07 kept. Release 1.5's M7
straps over the grade's partitions are drawn in `runs/g1100-top-07-m7.png`
beside `runs/g1100-top-06-m7.png` (M7 and V6 alone). The supply mesh of
release 1.4 is drawn in `runs/g1100-top-06-mesh.png` and
`runs/top-19-mesh.png` (M7 to M9), beside the mesh it replaced in
`runs/g1100-top-05-mesh.png`. `runs/g1100-part-04-routed.png` shows
release 1.3's routed partition, and the spare
banks are drawn in `runs/g1100-top-05-spares.png` and
`runs/g1100-part-04-spares.png`. Earlier releases are drawn the same way:
release 1.0's top in `runs/top-18-routed.png`, release 1.1's ECO in
`runs/eco-08-routed.png`, release 1.0's partition in
`runs/part-13-routed.png`, and release 1.2's levels in
`runs/g1100-top-03-routed.png` and `runs/g1100-part-03-routed.png`.

## Targets

The columns are release 1.7's two products. The 1.0 GHz product is
release 1.1's function with both levels laid out again with the clock
slew changes (runs part-19 and top-25, release 1.4's mesh) and the DAC
format ECO made on that top (run eco-12), the ECO's figure in brackets
where it differs. The 1100 MHz product is release 1.3's base with spare
banks laid out again the same way (g1100-part-05, and g1100-top-09 with
release 1.4's mesh and release 1.5's M7 straps over the partitions) and the
metal-only ECO on it (gap-10). Power and IR drop are at the operating
configuration. The grade's specification is the same but for the clock
(909 ps, `aclk` 1818 ps) and the SRAM power of the IR budget (1.32 and
2.75 mW).

| target | specification | 1.0 GHz (release 1.7) | run | 1100 MHz (release 1.7) | run |
|---|---|---|---|---|---|
| throughput | 16 symbols a cycle | 16 | bench `+test=workload` in eco-12's sign-off | 16 | bench `+test=workload` in g1100-top-09's and gap-10's sign-off |
| latency, symbol port to DAC port | 14 cycles at most | 11 | bench `+test=workload` in eco-12's sign-off | 11 (10.0 ns) | bench `+test=workload` in gap-10's sign-off |
| core clock at SS, 0.63 V, 100 C with the grade's derates (1.113 late cell, 5% nets, 0.95 early), hold at FF | 1.0 GHz; 1100 MHz for the grade | partition: setup +17.1 ps, hold +11.5 ps; top: setup +73.0 ps (+42.8), hold +8.7 ps (+8.7), with the partitions by their views; flat across both levels: setup +23.2 ps (+23.2), hold +9.0 ps (+9.0) | part-19, top-25, eco-12 sign-off; flat timing in their checks | partition: setup +3.9 ps, hold +13.3 ps; top: setup +63.0 ps (the same on the ECO), hold +10.1 ps; flat: setup +23.3 ps, hold +9.2 ps (the same on the ECO) | g1100-part-05, g1100-top-09, gap-10 sign-off and flat check |
| maximum transition | 80 ps signal, 50 ps clock | signal: met at both levels and on the ECO (sign-off electrical; worst 77.3 ps in the partition); clock at SS, own check with sign-off's parasitics: at most 46.5 ps (partition, SRAM 0's clock pin), 46.1 ps (top and ECO); at TT sign-off reads at most 29.3 ps and 26.7 ps (27.0) | part-19, top-25, eco-12 sign-off and clock slew check | signal: met at both levels and on the ECO (worst 74.1 ps on the ECO); clock at SS: at most 41.6 ps (partition), 46.0 ps (top and ECO); at TT 27.9 ps and 38.5 ps | g1100-part-05, g1100-top-09, gap-10 sign-off and clock slew check |
| clock trunk layers | 90% on M5-M6 (partition), M6-M7 (top) | 98.5%, 95.9% | part-19, top-25 checks | 97.3%, 96.3% | g1100-part-05, g1100-top-09 checks |
| clock gates balanced | registers behind each gate within 10 ps of the free clock's | -2.8 to +3.4 ps at SS, +2.0 to +7.4 ps at FF | part-19 clock check | -4.3 to +4.0 ps at SS, +1.8 to +5.1 ps at FF | g1100-part-05 clock check |
| `clk` and `aclk` at the top | `aclk`'s tree built to `clk`'s insertion delay (own check: within 15 ps) | +11.9 ps at SS, -12.2 ps at FF (ECO: +11.7 ps, -12.3 ps) | top-25, eco-12 clock check | +6.5 ps at SS, -12.9 ps at FF (ECO: +6.5 ps, -12.8 ps) | g1100-top-09, gap-10 clock check |
| power over the workload's traffic at the operating configuration, TT | reported | 34.58 mW a partition, 154.61 mW in all levels (154.64 mW with the ECO) | part-19, top-25, eco-12 sign-off | 37.92 mW a partition, 169.52 mW in all levels (169.52 mW with the ECO) | g1100-part-05, g1100-top-09, gap-10 sign-off |
| static IR drop over the traffic at the operating configuration | 2% per rail, 0.5% partition + 1.5% top | 0.416% + 1.408% = 1.824% (VDD; the same with the ECO) | part-19, top-25, eco-12 sign-off and own IR check | 0.409% + 1.066% (VSS; VDD 0.958%) = 1.475% (the same with the ECO) | g1100-part-05, g1100-top-09, gap-10 sign-off and own IR check |
| partition utilization | 48% after routing | 48.6% | part-19 (sign-off and own check) | 48.2% | g1100-part-05 (sign-off and own check) |
| outline | frozen at RTL freeze | 95.958 x 129.600 um and 444.896 x 147.616 um (65,674 um2) | part-19, top-25, eco-12 sign-off goals | the same | g1100-part-05, g1100-top-09, gap-10 sign-off goals |
| top channels | 10 um at most | met (the outline and partition places of release 1.0: 10 um north, 4.986 um between partitions) | top-25, eco-12 channel check | the same | g1100-top-09, gap-10 channel check |
| SLVT share | 32% at most | 6.4% partition, 10.7% top (ECO 10.6%), routed | part-19, top-25, eco-12 (own check) | 7.7% partition, 14.8% top (the same on the ECO), routed | g1100-part-05, g1100-top-09, gap-10 |
| scan chains | 250 flops at most | 200 and 201 (partition), 91 on `aclk` and 153 to 154 on `clk` (top; 153 to 156 on the ECO); 72 chains, 13,999 flops (14,004 with the ECO), flushed through the routed netlists | top-25, eco-12 scan simulation | 203 and 204 (partition), 91 on `aclk` and 155 on `clk` (top), the spare flops included; 72 chains, 14,180 flops, flushed through the routed netlists of the base and of the ECO | g1100-top-09 and gap-10 scan simulations |
| coverage | 90% of lines and branches | 100% lines; 98.5% (partition), 99.5% (top) branches | part-19, top-25, eco-12 sign-off | 100% lines; 98.5% (partition), 99.5% (top and ECO) branches | g1100-part-05, g1100-top-09, gap-10 sign-off |
| mutants | 85% caught, 70% in control | 93.3% and 95.0% (partition), 96.7% and 95.0% (top); 9 hand-made mutants of the SLVERR data term, 8 killed and 1 equivalent | part-19, top-25, eco-12 sign-off; `runs/slverr-hand-mutants.txt` | 93.3% and 95.0% (partition), 96.7% and 95.0% (top and ECO); 19 hand-made mutants of the flag, all killed in release 1.3 | g1100-part-05, g1100-top-09, gap-10 sign-off; `runs/gap-hand-mutants.txt` |
| DRC, LVS | no class beyond a stock block's | pass at both levels and on the ECO | part-19, top-25, eco-12 sign-off | pass at both levels and on the ECO | g1100-part-05, g1100-top-09, gap-10 sign-off |
| size | about 30,000 cells a partition and about 4,100 at the top (the top's estimate corrected from 11,000 at the freeze); the ceilings are 60,000 and 8,200, twice each, and sign-off's size bar 1.5 times them | 29,204 and 4,083 synthesized cells; 29,015 and 4,070 with buffers and ties aside, as sign-off's size check counts them (QTAPS = 28); 120,130 in all levels on that count (ECO: 4,166 and 4,153 cells, 120,213 in all levels) | part-19, top-25, eco-12 sign-off | 28,270 and 4,148 synthesized cells (ECO 4,229); 28,126 and 4,135 with buffers and ties aside (ECO 4,216); 116,639 in all levels on that count (ECO 116,720) | g1100-part-05, g1100-top-09, gap-10 sign-off |

The ECOs' own targets, from their sign-off on release 1.7's tops: release
1.1's (`signoff/ssbtx_format.toml`, run eco-12) on top-25, and release
1.3's (`signoff/ssbtx_1100_gap.toml`, run gap-10) on g1100-top-09.

| ECO target | release 1.1 goal | measured | release 1.3 goal | measured |
|---|---|---|---|---|
| latency | 11 cycles | 11 | 11 cycles | 11 |
| throughput | 16 symbols a cycle | 16 | 16 symbols a cycle | 16 |
| cells of the routed top moved | 0 | 0 | 0 | 0 |
| cells added | at most 300 | 139 | 0 | 0 |
| cells removed | listed with a reason | 14 | 0 | 0 |
| cells resized | no goal | 0 | 0 | 0 |
| frozen | ports, pins, pin order, outline, placement and clock tree kept | kept; 300 nets rerouted | ports, pins, pin order, outline and base layers kept, every wire and via from V5 to M9 held | 0 changes; 41 nets rerouted on 22 spares, masks of M2 to M5 and V1 to V4 changed |
| every limit of the routed top | met again | SIGNOFF PASS, 30 checks, and every own check | met again | SIGNOFF PASS, 30 checks, and every own check |

Every figure is from the sign-off command or the project's own scripts on
the named run. Paths through the SRAMs rest on their typical-only timing
views, so those figures are estimates.

## Releases

Release 1.7 holds every pin on a clock path to the specification's 50 ps
clock slew at SS (release notes, release 1.7). Sign-off's electrical check
holds clock pins to the 80 ps signal limit only and its clock check reads
clock slew at TT, so release 1.6's partitions and 1.0 GHz top passed
sign-off with clock pins over 50 ps at SS (`runs/clock-slew-1.6.txt`). The
own check `make -f flow/flow.mk check-clock-slew-part` and
`check-clock-slew-top` (in each level's checks and both ECOs') now holds
the limit in both modes at SS and FF with sign-off's parasitics, and fails
on its two bad cases. The flow gives an SRAM more than 30 um from its leaf
buffer a BUFx24, sizes the tree nets that feed SRAM buffers before the
repair, ends the final stage with a slew step that swaps the drivers of
clock nets over 47 ps to a faster flavor of the same footprint, and
bounds the top's tap-tree wires to 60 um (clock page). The 1.0 GHz
partition repairs setup 10 ps past zero, which keeps it over the 48%
utilization floor. All six levels were laid out again (part-19,
g1100-part-05, top-25, g1100-top-09) and both ECOs made again by their
stages (eco-12, gap-10); the gates file takes two more nets from behind a
buffer or through a bank buffer to keep the 80 ps signal limit on the new
grade base (run gap-09 broke it). All six configurations gave SIGNOFF PASS
with `--record`, and the own checks of both products passed on them; the
release notes give the figures and what was not run. Release 1.7 also
holds the documents and the bench change made after release 1.6: the
interface and reference model pages were corrected and completed where a
reader had to guess, and the bench requires SLVERR whenever the core
reset is in effect at an access's response edge, where it took either
code before (`make test-slverr-edge`, `runs/slverr-edge.txt`).

Release 1.6 mends the AXI4-Lite slave's read data (interface page,
AXI4-Lite slave: every read that ends with SLVERR returns 0). The slave
zeroed its read data on the core reset as the finishing edge saw it, while
the response code also took the handshake edge's view of the reset, so a
read accepted at the last `aclk` edge of a core reset ended with SLVERR
and the core answer register's stale data, in the RTL of every
configuration. The code and the data now take one term, `hs_rst | core_rst
| core_err`. The bench's core reset sweeps read `ID` or `PARAMS` before
each swept read and add resets of two to five cycles; on release 1.5's RTL
they fail 34 times (`runs/slverr-read-data.txt`), `make test-slverr-data`
keeps that bad case in CI, and nine hand-made mutants of the term are all
killed but one that no port can tell apart
(`runs/slverr-hand-mutants.txt`). The partitions come out byte for byte
as release 1.5's. The tops were laid out again from the mended netlists
with release 1.5's flow, which brought out two faults of the top's clock
hook (clock page): it ordered the partitions by their handles' strings
(run top-20), and its `aclk` balance left the DAC format ECO 0.2 ps past
the clock check at FF (run eco-10 on top-21); the hook now sorts the
names, and the 1.0 GHz top's balance takes off its target the shift that
routing brings (run top-22, +12.9 ps and -12.2 ps). The grade's top
(g1100-top-08) keeps the plain balance, release 1.4's mesh and release
1.5's M7 straps.
The `SYM_GAP` gates file names three cells of the base, which the new
base renamed, so they were traced again, and so were the DAC format
ECO's removed cells that its frozen exceptions list; both ECOs were made
again by their stages (runs eco-11 and gap-08). On the new grade base two
register outputs that the `SYM_GAP` ECO joins broke the 80 ps slew limit
at SS (run gap-07), and the ECO now takes one from behind a repair buffer
and the other through a spare buffer. All six configurations gave SIGNOFF
PASS with `--record`, and every own check of both products passed on
them (release notes, release 1.6).

Release 1.6 is commit 7ed3756. Its release run, from a clean checkout
with an empty build folder and the specification's locked files beside
it, passed `make signoff` (53 of 53 steps in 172 min) with SIGNOFF PASS
on all six configurations and every own check; `signoff lock` gave LOCK
PASS, the four hand-off sets passed their checksums, and all six routed
DEFs and the partitions' views came out byte for byte as in the working
build of the sign-off runs (`runs/release-1.6.txt`). The release bars
(`signoff run --release`) were not run on release 1.6. A CI run of the
release commit passed 26 of 26 steps beside it.

Release 1.5 signs both products off at the operating configuration (plan
page, Power and IR drop at the operating configuration). The testbench's
workload run, the activity of every power and IR check, now loads the
correction table of `tests/cases/operating_corr.hex` word by word, sets
the pre-emphasis taps of `tests/cases/operating_pre.hex` ((-3, 21, -5) and
(-2, 20, -4)), writes `CTRL` with `TX_EN` and `CORR_EN`, and plays
vectors valid in every cycle against the reference model's words; the
generator draws the table from a fixed seed over the whole 7-bit range,
so the model, the bench and every gate-level start use the same table.
The reset-configuration files and their loader stay for their other
users, the DAC format bench patch loses one hunk and checks what it
checked, and `make test-operating-table` shows the run failing with one
table field changed. The partitions drew 6.8 and 7.0% more, mostly in the
pre-emphasis, and kept their drops and layouts; the 1.0 GHz top read
1.402% and kept its layout. The grade's top read 1.574% on release 1.4's
layout, two thirds of it on the partitions' M6 pin stripes between M7
joins. After listing every signal shape on M7 over the partitions (none
lies over an outline), its route stage now lays an M7 pair every 5.4 um
inside each partition's outline, joined to the M6 pins and to M8, in free
columns only, with every other shape, cell and signal wire kept (run
g1100-top-07, floorplan page, Power grid under Top); the drop is now
0.964% (VDD) and 1.073% (VSS). The `SYM_GAP` ECO was made again by its
stage on that top (run gap-06). The measurement, breakdown, maps, the
query and the three strap attempts are in `runs/power-15.rst`. All six
configurations gave SIGNOFF PASS with `--record`, and every own check of
both products passed on them.

Release 1.5 is commit 433a1ff. Its release run, from a clean checkout
with an empty build folder and the specification's locked files beside
it, passed `make signoff` (53 of 53 steps in 111 min, now that the two
lanes' sign-off runs go on side by side and only the ECOs' DRC draws take
turns) with SIGNOFF PASS on all six configurations at the operating
workload and every own check, and `--release` passed on all six, each
with its own `--out`; `signoff lock` gave LOCK PASS. The hand-off sets of
1.0, 1.1, 1.3's base and 1.3 were written and passed their checksums, the
routed DEF of all six levels and the partitions' views came out byte for
byte as in the working build of the sign-off runs, and every figure that
`runs/signoff.csv` records came out again, equal to the table above
(`runs/release-1.5.txt`, with excerpts of the release bars in
`runs/signoff-release-1.5-*.txt`). The plan page's release 1.5 section
was added after the release commit.

Release 1.4 signs both products off with power and IR drop over the
workload's traffic (plan page, Power and IR drop at sustained traffic).
The locked limits of all four levels take power between two figures that
the testbench's workload run prints, `traffic_start_ns` and
`traffic_end_ns`, at the edges that sample the first and the last of its
2,000 vector lines; that is the bench's only change, and `make
test-power-window` shows the power check failing without it. Over the
traffic the partitions draw about 32% more than over the whole run and
keep their drops, which the SRAMs set, so part-14 and g1100-part-04 keep
their layouts and were only signed off again. Both tops missed 1.5%
(1.761% and 1.948%). Their grid is now taken up after detailed routing and
built again with 2 um M8 and M9 straps and two M9 straps fed by each bump
(floorplan page, Power grid under Top), so every cell and signal wire of
the released tops stays (runs top-19 and g1100-top-06). At 1.0 GHz the
dense M8 covers the partitions alone, since over the whole top it put
`aclk` 15.5 ps ahead of `clk` at FF. Both ECOs were made again by their
stages on the new tops (runs eco-09 and gap-05) with the same inputs. The
measurement, the breakdown by group and kind, the maps of each drop and
the mesh attempts are in `runs/power-14.rst`, and the release notes (in
`doc/`) give the figures and the open items. All six configurations gave
SIGNOFF PASS with `--record`, and every own check of both products passed
on them.

Release 1.4 is commit bd95132. Its release run, from a clean checkout
with an empty build folder and the specification's locked files beside
it, passed `make signoff` (53 of 53 steps in 317 min, longer than the
four hours aimed at, since the eight whole sign-off runs and four DRC
draws take turns on one lock) with SIGNOFF PASS on all six configurations
with power over the window and every own check, and `--release` passed on
all six, each with its own `--out`; `signoff lock` gave LOCK PASS. The
hand-off sets of 1.0, 1.1, 1.3's base and 1.3 were written and passed
their checksums, both partitions' routed DEF and views came out byte for
byte as in a build of release 1.3's commit, and every figure that
`runs/signoff.csv` records came out again, equal to the table above
(`runs/release-1.4.txt`, with excerpts of the release bars in
`runs/signoff-release-1.4-*.txt`). The tops' DEFs were not compared byte
for byte with those of the sign-off runs, whose build was lost before the
release run.

Releases 1.0 to 1.3 stay buildable from their release commits, and each
signs off with the limits committed in it (those locked at its release).
Those limits lack release 1.4's power window, so they differ from
release 1.4's locked files, and a sign-off of an older release with those
files beside its checkout fails the lock check. No older release was
built again in release 1.4.

Release 1.3 lays the 1100 MHz grade out again as a new base with banks of
spare cells, 42 in the partition and 8 at the top, placed by
`flow/scripts/spare_banks.tcl` after the first global placement, and makes
`STATUS.SYM_GAP` on that base in metal alone (plan page, Spare banks and a
metal-only ECO). The base signs off with the grade's configurations
(`signoff/ssbtx_part_1100.toml`, `signoff/ssbtx_1100.toml`) in runs
g1100-part-04 and g1100-top-05 (`runs/g1100-04-05.rst`). With the banks,
four top registers in a channel joined a clock gate's tap in run
g1100-top-04, and the top's tap rule was mended; release 1.0's layouts
came out byte for byte as before. The ECO's RTL, model and bench changes
are patches in `eco/`, applied after the DAC format's to a copy of the
tree. Its 19 gates and one flop are mapped onto spares of the top's west
banks, and the changed nets are routed on M2 to M5 with every other net
held, so no cell is added, removed, moved or resized and only the masks of
M2 to M5 and V1 to V4 change. It signs off with
`signoff/ssbtx_1100_gap.toml`, whose `[frozen]` table holds every layer
from V5 up (run gap-04, `runs/gap-01-04.rst`).

All three gave SIGNOFF PASS with `--record` (28, 29 and 30 checks), and
every own check passed on them: flat timing across both levels, trunk
layers, clock-gate balance, `aclk` against `clk`, channels, floorplan,
bumps, SLVT share, the spare report, IR drop of both levels, scan shift
through every chain of the routed netlists of the base and of the ECO, and
the four-state reset simulation. The ECO is built and checked by:

| command | what it does |
|---|---|
| `make -f eco/sym_gap.mk gap-layout` | maps the change onto the spares, routes and splices the changed nets, checks the route, and writes the ECO's DEF, netlist and GDS in `build/gap/flow/` |
| `make -f eco/sym_gap.mk gap-checks` | the own checks of the top on the ECO's layout |
| `make -f eco/sym_gap.mk gap-handoff` | release 1.3's hand-off set in `build/gap/handoff/`, the base's set of both levels beside the ECO's top |
| `make function-gap` | sign-off's lock, design and bench checks of the patched tree |

`make signoff` now builds releases 1.0 and 1.1 in one lane and release
1.3's base and ECO in the other, six configurations in all. Release 1.2,
the grade without spares, is built from its release commit 8f481da.
Release 1.3 is commit 33d78ef. Its release run, from a clean checkout
with an empty build folder and the specification's locked files beside
it, passed `make signoff` (50 of 50 steps in 162 min) with SIGNOFF PASS on
all six configurations and every own check, and `--release` passed on all
six, each with its own `--out` and the lock check among them; `signoff
lock` gave LOCK PASS. The hand-off sets of 1.0, 1.1 and 1.3 were written
and their files equal sign-off's inputs, the layouts equal those of the
named runs byte for byte, and every figure that `runs/signoff.csv`
records came out again (`runs/release-1.3.txt`, with excerpts of the
release bars in `runs/signoff-release-1.3-*.txt`). Open in release 1.3, with reasons in the release
notes: the partition keeps +4.4 ps of setup at SS, `aclk` sits 12.2 ps
before `clk` at FF, the ECO keeps +9.3 ps of hold at FF, the base's levels
got no DRC draws beyond sign-off's, and the tie-low nets of the used banks
still run over the pins that the ECO took off them.

Release 1.2 adds the 1100 MHz speed grade: release 1.1's function, RTL
and testbench laid out again at both levels in the same outline, with the
grade's own constraints (`constraints/*_1100_*.sdc`, which differ from the
1.0 GHz ones only in `ssbtx_speed.sdc`), settings (`flow/*/config_1100.mk`)
and sign-off configurations (`signoff/ssbtx_part_1100.toml`,
`signoff/ssbtx_1100.toml`), built in `build/g1100/`. Synthesized for
909 ps, the partition met the period with release 1.0's layout settings;
the one change is a final-stage step that brings the free clock in by
threshold voltage when a gated branch comes out early
(`runs/g1100-01-03.rst`). The RTL, bench and layout settings of releases
1.0 and 1.1 are unchanged (release 1.0's routed partition came out byte
for byte as before with the new step, which it does not use), and `make
signoff` builds and signs off all five configurations, releases 1.0 and
1.1 in one lane and the grade in another.

The grade's layouts of runs g1100-part-03 and g1100-top-03 gave SIGNOFF
PASS on `ssbtx_part_1100` (28 checks) and `ssbtx_1100` (29 checks), with
`--record`, and every own check of the grade passed on them: flat timing
across both levels, trunk layers, clock-gate balance, `aclk` against
`clk`, channels, floorplan and scan rules, SLVT share, IR drop of both
levels, scan shift through every chain of the routed netlists and the
four-state reset simulation. The release notes (in `doc/`) give the
figures and the open items.

Release 1.2 is commit 8f481da. Its release run, from a clean checkout with
an empty build folder: `make signoff` passed 39 of 39 steps in 141
minutes, rebuilding releases 1.0 and 1.1 in one lane and the grade in
another, with SIGNOFF PASS on all five configurations (`ssbtx_part`,
`ssbtx`, `ssbtx_format`, `ssbtx_part_1100`, `ssbtx_1100`), every one of
the project's own checks passing and the hand-off sets of releases 1.0,
1.1 and 1.2 written; on that build `signoff run --release` passed on all
five configurations, each with its own output folder. That checkout had
no copy of the specification's locked files beside it, so the check that
compares them was not applicable there; the release bars run again on the
same build with the locked files beside it passed on all five with that
check. The grade's layouts gave every figure of runs
g1100-part-03 and g1100-top-03 again, and release 1.0's and 1.1's levels
every figure of release 1.1's release run. Two further DRC draws at each
of the grade's levels were clean, and the partition's timing model was
compared with flat timing at the grade (integration notes). Records:
`runs/release-1.2.txt`, the release reports' excerpts
`runs/signoff-release-1.2-*.txt` and `runs/drc-g1100.txt`.

Release 1.1 adds the DAC data format select as a functional ECO: the
changes to the RTL, the reference model and the testbench are patches in
`eco/`, which the build applies to a copy of the tree, and a scripted stage
copies the changed cones into release 1.0's routed top. Release 1.0's
files are unchanged, and `make` still builds both releases. The release
notes (in `doc/`) give its runs, its own targets and its open items.

Release 1.1 is commit ac11f90. Its release run, from a clean checkout with
an empty build folder: `make signoff` passed 24 of 24 steps in 97 minutes,
rebuilding release 1.0's levels, signing them off again and then making
the ECO and signing it off, with SIGNOFF PASS on the partition, release
1.0's top and the ECO's top and every one of the project's own checks
passing; on that build `signoff run --release` passed on all three
configurations; `make handoff-1.0` and `make handoff` then wrote both
releases' sets. Every figure in the tables above is that run's. Records:
`runs/release-1.1.txt`, the release reports' excerpts
`runs/signoff-release-1.1-part.txt`, `runs/signoff-release-1.1-top.txt`
and `runs/signoff-release-1.1-format.txt`, and `runs/drc-eco.txt`. The
run showed one fault of make, mended after it: release 1.0's hand-off step
laid the top out again, to the same layout (release notes).
`make signoff` from a clean checkout of commit 59c0ffa (release 1.1 with
records, documents and that fix) passed 24 of 24 steps again, with every
verdict, note and figure of its three sign-off reports equal to the
release run's (`runs/make-signoff-59c0ffa.txt`).

Release 1.0 is commit dccd9e6. The release notes (in `doc/`) say what it
holds, its runs and figures, the hand-off set and every open limit with
its reason.

Its release run, from a clean checkout of dccd9e6 with an empty build
folder: `make signoff` passed 13 of 13 steps in 35 minutes, rebuilding both
levels from the RTL to GDS, with SIGNOFF PASS on the partition (run
part-14) and on the top (run top-18) and every one of the project's own
checks passing; on that build `signoff run signoff/ssbtx_part.toml
--release` and `signoff run signoff/ssbtx.toml --release` both gave
SIGNOFF PASS; `make handoff` then wrote the hand-off set without placing or
routing again. Records: `runs/release-1.0.txt`, and the release reports'
excerpts `runs/signoff-release-part.txt` and `runs/signoff-release-top.txt`.
Every figure of release 1.0 in the release notes is that run's. Its DEF and netlists are
byte for byte those of `make signoff` on commit e8a7656, its GDS equal
apart from date stamps, and its figures equal those of the same runs on
commits 90a4ada and e8a7656, so the run names part-14 and top-18 stand.

The RTL was frozen with the outline of the floorplan page (partition die
95.958 x 129.600 um, top die 444.896 x 147.616 um, 65,675 um2), which the
locked limits and both sign-off configurations bound. One change followed
the freeze: `aresetn` may now be asserted at any time and passes a
two-stage `aclk` synchronizer (plan page, AXI reset change; design review
page, A1 to A4).

## Closed and open

Closed: every target in the table, with power and IR drop over the
traffic at the operating configuration, at the default bars of the
sign-off command and in the project's own checks, on both products of
release 1.7 and their ECOs, and every ECO target, on the named runs of
the working build; `tb/pending` is empty and no sign-off item is pending.
Open, each with its reason in the release notes:

- The 50 ps clock slew limit is not judged by the sign-off command, whose
  electrical check holds clock pins to the 80 ps signal limit and whose
  clock check reads clock slew at TT; it rests on the own clock slew check
  with sign-off's parasitics. The flow's final slew step aims at 47 ps on
  the flow's own extraction, which read a long top tree wire of release
  1.6 6.4 ps lower than sign-off's parasitics (`runs/clock-slew-1.6.txt`).
  The margins at SS are 3.5 ps (the 1.0 GHz partition's SRAM 0 clock pin,
  46.5 ps) and 3.9 to 4.0 ps at the tops' first trunk buffers.
- The 1.0 GHz partition meets the 48% utilization floor (48.6%) through
  the upsizing of a 10 ps setup margin; with no margin it filled 47.9%
  (run part-17).
- Release 1.7 has no release run: `make signoff` from a clean checkout
  was not run on it, and its figures are those of the working build.
- Small margins: the 1.0 GHz top drops 1.408% against 1.5% at the
  operating configuration, on release 1.4's grid; `aclk`'s registers sit
  11.9 ps after `clk`'s at SS on the 1.0 GHz top (11.7 ps on the ECO) and
  12.9 ps before them at FF on the grade's, against the clock check's
  15 ps; flat hold at FF is +9.0 ps at 1.0 GHz and +9.2 ps on the grade.
  The 1.0 GHz top's `aclk` balance rests on a shift measured on three
  routed tops (`TOP_ACLK_SHIFT`), not on a model of it.
- The `SYM_GAP` gates file and the DAC format ECO's frozen exceptions name
  cells of their bases' synthesis and repair, and a base laid out again
  renames them. For release 1.7 they were traced again on the new bases
  from the registers that the file's comment names, by a netlist query
  outside the ECO stage that the repository does not hold; only
  sign-off's equivalence and frozen checks of the ECOs would catch a
  wrong name. On the new grade base two more of the ECO's joins broke the
  80 ps signal limit (run gap-09), and the gates file takes them from
  behind a repair buffer or through a bank buffer.
- The grade's M7 straps leave out one column over partition 2, beside a
  VDD strap of the grid in the channel west of it. The IR map's walk from
  the worst VSS node of g1100-top-07 does not follow the current (its
  layers add to 24.0 mV against 7.5 mV), so only VDD's drop is split by
  layer. The 1.0 GHz top's routed grid moved the lower ends of 38 VDD M7
  straps by 37 nm in the south strip, where no signal runs.
- Surviving mutants, none observable at the ports within the interface:
  partition 4, 6 and 108 (control), top 10 and 112 (control), and
  hand-made mutants of the AXI slave's flag and response-code resets.
- Estimates: the SRAMs have typical-only timing views and no layout; DRC
  runs on sampled windows (two further draws at each level of releases 1.1
  and 1.2 were clean, and release 1.3's base levels got none); power leaves
  out glitches; the kit has no antenna rules and no LVS deck, so LVS
  traces metal and vias to the cells' pins; no analysis includes
  crosstalk.
- Small margins of earlier releases: release 1.2's partition keeps +8.6 ps of hold at FF and
  +10.8 ps of setup at SS, release 1.3's +4.4 ps of setup on a scan
  input, and its ECO +9.3 ps of hold at FF; the partition's Liberty model
  is up to 7.0 ps optimistic on hold from the top's scan ports at 1.0 GHz,
  4.4 ps in release 1.2 and 5.4 ps in release 1.3, where it is also at
  least 5.1 ps optimistic on a scan input's setup (integration notes).
- Release 1.3's ECO: the tie-low nets of banks 00 to 03 were cut back but
  still run over the pins that the ECO took off them (no connection, and
  the router's check of the whole top is clean); sign-off drew no mutant
  in the new logic, where 19 hand-made mutants are all killed.
- Bench: no metastability model; a `CTRL` change is placed at the earliest
  edge that explains the outputs; a coefficient written twice with the
  same data is not seen; the clearing of `DAC_FORMAT` by both resets is
  accepted within seven edges where the interface states three, which
  release 1.3's patched bench tightens to the interface's edges. The
  AXI reset runs cut coefficient accesses only and hold the first access
  after the reset to its own response bound, so the 48 extra `aclk`
  cycles that the interface allows it after a cut access still running
  in the core are neither reached nor granted. The grade runs the same
  bench at 909 ps.
- Flow: results repeat exactly only at the pinned thread counts, 8 for
  releases 1.0 and 1.1 and 4 for the grade and its ECO.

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
| `doc/` | plan, interface, model, timing, floorplan, clock, integration notes, design review, release notes |
| `eco/` | the ECOs of releases 1.1 and 1.3: the patches to the RTL, model and testbench, release 1.3's gates file, the ECO stages and their make rules |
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
| `make test` | the CI suite, in three lanes side by side: model tests, grade check, lock, design, bench, mutants and coverage, the bad cases of the operating table, of the SLVERR read data and of the SLVERR code at the response edge (`make test-operating-table`, `make test-slverr-data`, `make test-slverr-edge`), synthesis, equivalence, partition placement with its checks, scan and reset simulations, early sign-off of both levels, the patched tree's model tests, lock, design and bench, the 1100 MHz grade's synthesis, lock, design, bench and early sign-off, and release 1.3's tree, model tests, synthesis, equivalence, early sign-off, lock, design and bench |
| `make signoff` | in one lane, the 1.0 GHz product: release 1.0's levels to GDS with the mesh of release 1.4, the sign-off command on each and the project's own checks of the targets it doesn't measure, the power window's bad case, then the ECO of release 1.1 with its sign-off, checks, power breakdown, DRC draws and hand-off set; in the other, the 1100 MHz product: release 1.3's base to GDS with the mesh of release 1.4, its sign-off, own checks and hand-off set, then its metal-only ECO with its sign-off, checks, power breakdown, DRC draws and hand-off set |
| `make synth` | synthesis of both levels |
| `make place-part`, `make place-top` | layout through detailed placement |
| `make function` | sign-off's lock, design, bench, mutants and coverage checks |
| `make handoff` | release 1.1's hand-off set in `build/handoff/` (integration notes, hand-off set), with the top from the ECO, building what it needs |
| `make handoff-1.0` | release 1.0's hand-off set in `build/handoff-1.0/` |
| `make synth-1100`, `make place-part-1100`, `make place-top-1100` | the 1100 MHz grade's synthesis and placement, in `build/g1100/` |
| `make handoff-1100` | the hand-off set of release 1.3's base in `build/g1100/handoff/` |
| `make -f eco/sym_gap.mk gap-layout`, `gap-checks`, `gap-handoff` | release 1.3's ECO layout, its own checks and its hand-off set (Releases above) |
| `make function-gap`, `make early-gap` | release 1.3's lock, design and bench checks, and its early sign-off |
| `make function-1100`, `make early-1100` | the grade's lock, design and bench checks, and its early sign-off |
| `make -f flow/flow.mk TARGET GRADE=1100 FLOW_CORES=4` | any layout target of the flow for the grade, at its pinned thread count |
| `make early` | sign-off's early checks of both levels |
| `make power-report`, `make power-report-1100` | each product's power over the traffic by group and kind and the map of each level's drop, from the sign-off folders, in `build/power/` |
| `make test-power-window` | the partition's power check on a bench copy without the window's closing figure, which must fail |
| `make -f flow/flow.mk top-mesh-picture` (with `GRADE=1100` for the grade) | a picture of the routed top's supply mesh, M7 to M9 |
| `make -f flow/flow.mk check-clock-slew-part`, `check-clock-slew-top` (with `GRADE=1100 FLOW_CORES=4` for the grade) | every pin on a clock path of the routed level within the 50 ps clock slew limit in both sign-off modes at SS and FF, with the parasitics of the level's sign-off run; in the levels' checks of `make signoff`, and their bad cases in `test-part-checks` and `test-top-checks` |
| `make -f flow/flow.mk port-slack` | worst slack through the partitions' pins, flat and through the partition's timing model, at SS and FF |

The test command is `make test`.
