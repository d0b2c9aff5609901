Sleet-SSBTX floorplan
=====================

The block is a row of four identical hardened partitions (``ssbtx_part``,
``u_part0`` to ``u_part3``) on the south edge, over the DAC bus, with the
top's own logic in a region on the west and in narrow channels around the
partitions. Symbols enter on the west edge, the AXI port on the north edge
at its west end, and the DAC samples leave on the south edge under the
partition that makes them. This page derives the sizes of both levels and
describes their pins, SRAMs, power grids, clocks and scan chains. The flow
and its settings are in ``flow/``; figures quoted here name the run in
``runs/`` that produced them.

Partition
---------

Data flow
~~~~~~~~~

A partition turns the symbol window into eight samples per rail and cycle.
The window enters on the north edge and is registered (P1); each of the
eight positions selects its tap terms and reduces them (P2, P3), adds the
correction and the tone (P4), filters (P5 to P6) and registers its six-bit
samples (P7), which leave on the south edge. The configuration bus enters on
the north edge too and writes the coefficient, tap and tone registers, which
feed every position. The neighbour samples of pre-emphasis enter on the west
edge and leave on the east edge.

So the partition is laid out from north to south: window and configuration
pins on the north edge, the tap arrays under them, the correction SRAMs at
the height where the sums meet the correction, and the output stages of
positions 0 to 7 in sample order along the south edge, each over its own 12
sample pins.

Each coefficient feeds exactly the four positions of one phase (even or odd
sample), so the placer puts the tap arrays of one phase side by side in
sample order in the west half and those of the other phase in the east half,
with the coefficient registers between them. We let it: fencing each
position in a column of its own, or the configuration registers in a band
under the north edge, cost 175 ps and 11 ps of setup slack and left 26,876
and 2,306 tracks of overflow (runs part-02 and part-03). The partition
therefore uses no placement fences. Pins and SRAMs alone hold the data flow.

Size
~~~~

The first core was sized so that the placed design filled about 47% of it,
which left the clock tree and hold repair to bring it to the
specification's 48% after routing, with the planned aspect of 81 to 110, so
that the top stays at 3 to 1.

=======================================  ============  ===============
item                                     area (um2)    source
=======================================  ============  ===============
synthesized cells (31,361 cells)         4,252         first netlist
scan flops, 3,713 x 0.073                271           SDFHx1 over DFFHQNx1
timing-driven placement and repair       1,140         run part-03, +25%
taps                                     52            run part-03
SRAMs, 4 x 14.63 x 6.00                  351           fakeram7_64x28 LEF
placed total                             6,066         run part-03
core at 47%                              12,906
=======================================  ============  ===============

That core was 97.416 x 132.300 um (1,804 sites by 490 rows) at 1.08 um from
the die edge, a die of 99.576 x 134.460 um. With the second netlist (31,124
cells, 3,319 flops) the placement filled 45.1% (run part-06). At QTAPS = 28
the netlist is smaller (29,204 cells, 3,209 flops), and the routed
partition that signed off on that core filled 44.5% of it (run part-11):
the core was about 8% too large.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The frozen core is sized from the routed partition of run part-11, with the
same aspect and margins.

=======================================  ============  ===============
item                                     area (um2)    source
=======================================  ============  ===============
routed cells, taps and SRAMs             5,735         run part-11, 44.5%
                                                       of 12,888
core at 48%                              11,948
frozen core, 93.798 x 127.440            11,954        1,737 sites by
                                                       472 rows
=======================================  ============  ===============

The partition's die is 95.958 x 129.600 um (12,436 um2). With the top's
strips and channels as planned, the top die is 444.896 x 147.616 um (4 x
95.958 plus 61.064 of west region, channels and east strip, by 129.600 plus
18.016 of south strip and north channel), 3.01 to 1 and 65,675 um2. Both
sign-off configurations bound their die's width and height to this
outline, and the partition's utilization to at least 48%. On it the placed
partition fills 46.6% of the core (CI's placement) and the routed one
48.4% (run part-13, sign-off's figure 48.4%).

Pins
~~~~

Pins lie on M5 on the north and south edges and on M4 on the west and east
edges, at least 0.192 um apart, on tracks. Each is placed where its logic
is; the script computes the positions from the core and the port widths.

============  ========================================================
edge          pins, west to east or north to south
============  ========================================================
north         ``win_sym``: symbol j (3 bits) over the middle of the
              j-th of 19 equal slots, so earlier symbols lie west;
              ``scan_in[i]`` and ``scan_out[i]`` over the first and last
              quarter of the i-th of 16 strips; ``rst``, ``scan_en`` and
              all ``cfg_`` pins spread over the middle half
south         ``smp_i[6j+5:6j]`` then ``smp_q[6j+5:6j]`` at 0.48 um pitch
              under the middle of column j (one eighth of the width);
              ``clk`` at the middle
west          ``nbr_in_i`` then ``nbr_in_q``, from 1 um under the top of
              the core down, 0.24 um apart
east          ``nbr_out_i`` then ``nbr_out_q``, level with ``nbr_in``
============  ========================================================

The neighbour pins sit at the north ends of their edges, level with each
other, so that between two partitions they are joined by straight wires
across the channel, and the wires from partition 3 back to partition 0 reach
the north channel at once. Inside the partition that costs 60 to 80 um of
wire to the x registers of positions 6 and 7, and these ports are among the
worst paths at placement (run part-06).

Correction SRAMs
~~~~~~~~~~~~~~~~

SRAM k holds the corrections of symbol k, read by positions 2k and 2k + 1.
It stands unrotated at the east side of the strip of those two columns, so
that its pins, all on its west edge, face their logic. The SRAMs of symbols
0 and 2 are centred at 56% of the core height and those of 1 and 3 at 42%,
which puts their rows between the I tap sums and the x registers of P4 and
staggers neighbours by 18 um, so that the rows in front of each pin edge
stay open for hold buffers. Origins lie on a 2.16 um step, common to the
rows and the M4 tracks of the pins. Rows keep 2 um from every SRAM.

Power grid
~~~~~~~~~~

=====  =============  ==========  =========================================
layer  width (um)     pitch (um)  use
=====  =============  ==========  =========================================
M1     0.018          0.54        rails along the cell rows
M2     0.018          0.54        rails along the cell rows
M5     0.12           5.4         straps over the core
M5     0.12           1.35        straps over each SRAM, joined to its M4
                                  supply bars and to M6
M6     0.288          5.4         straps, the block's supply pins
=====  =============  ==========  =========================================

The M6 straps are the pins of the abstract; the top reaches them from M7.
Signals route on M2 to M6. This grid has not changed since release 1.0.
Over the workload's traffic the partition's drop is set by the SRAMs' own
M4 supply bars and still meets its 0.5% (timing page, IR drop).

Clock
~~~~~

``clk`` enters at the middle of the south edge. Behind it stand four clock
gates, which the placer puts near the centre of the core, close to their
registers: the datapath gate (2,029 registers of the tap arrays, sample
steps and filters), the coefficient gate (960), the tone gate (160) and the
tap gate (54). The other 116 registers (configuration interface, reset and
read-back) and the SRAMs' clock pins are on the free clock. The trunk is to
run north on M5 and M6 from the pin to the gates, and the trees fan out from
there. The clock tree has not been built yet.

Scan
~~~~

The flops are replaced by their scan twins (SDFH, QN only, so the chains
invert) after the floorplan, and stitched by place after a first global
placement. All partition flops are on ``clk``, so the 3,319 flops of run
part-06 form 16 chains of 207 or 208, each at most 250. The flops are cut
into 16 strips of equal count from west to east; chain i runs south along
the west half of strip i and back north along the east half, so that it
starts and ends under its own pins on the north edge.

Top
---

Size and regions
~~~~~~~~~~~~~~~~

The partitions stand in a row over an 8 um south strip, which holds the DAC
gather registers and the clock trunk. Their origins lie on a 48 nm step so
that their M4 and M5 pins fall on the top's tracks.

==============================  ==========  ================================
item                            size (um)
==============================  ==========  ================================
west region                     38.016      symbols, sources, pattern SRAMs,
                                            AXI, bridge, registers, tone
partitions                      4 x 95.958
channels between partitions     3 x 4.986
east strip                      8.090       wires from partition 3 to 0
die width                       444.896
south strip                     8.016       DAC gather registers
partition height                129.600
north channel                   10.000      window bus, configuration,
                                            partition 3 to 0 register
die height                      147.616     3.01 to 1
==============================  ==========  ================================

No channel is wider than 10 um. The pattern SRAMs (fakeram7_256x32) stand
mirrored against the west edge, pins facing east, one under and one over the
symbol pins. Rows keep 1 um from the partitions and the SRAMs, and so does
the placer: the flow's default halo of 10 um closed the whole south strip
and every channel to cells (run top-05).

Pins
~~~~

============  ========================================================
edge          pins
============  ========================================================
south         ``dac_i`` and ``dac_q`` of sample 8p + j under partition
              p's sample pins of position j, the I and Q bits of each
              sample side by side; ``clk`` at the foot of the middle
              channel, the same distance from the four partition clock
              pins; ``dac_valid`` under the west region
north         ``aclk``, ``aresetn``, ``scan_en``, the AXI pins and the
              scan pins of the top's own 8 chains over the west region;
              the scan pins of each partition's 16 chains straight above
              that partition's own
west          ``rst_n``, ``sym_valid``, ``sym_data`` in the middle of the
              edge, between the two SRAMs
============  ========================================================

Power grid
~~~~~~~~~~

The top's cells have the partition's rails and straps, and M7 runs over
the whole die and joins the partitions' M6 pins. Above M7 the M8
(horizontal) and M9 (vertical) straps form the mesh that takes the supply
from the bumps. The pitch in the table is that of one VDD and VSS pair.

=====  ==========  ==========  =============================================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  =============================================
M1     0.018       0.54        rails along the cell rows
M2     0.018       0.54        rails along the cell rows
M5     0.12        5.4         straps over the top's cells
M5     0.12        1.35        straps over each pattern SRAM
M6     0.288       5.4         straps over the top's cells
M7     0.544       10.8        straps over the whole die, joined to the
                               partitions' M6 pins
M7     0.544       10.8        routed grade only: straps inside each
                               partition's outline, 5.4 um east of the
                               core's, joined to the M6 pins and to M8
M8     1.6         10.0        mesh of the floorplan, 1.6 um within a pair;
                               at 1.0 GHz kept outside the partitions
M9     1.6         10.0        mesh of the floorplan, 1.6 um within a pair
M8     2.0         6.98        routed mesh of the 1100 MHz grade, 1.0 um
                               within a pair
M8     2.0         6.0         routed mesh of the 1.0 GHz top, over the
                               partitions alone, 1.0 um within a pair
M9     2.0         6.0         routed mesh of both grades, 1.0 um within a
                               pair, centred on the bump columns
=====  ==========  ==========  =============================================

The floorplan lays the mesh of release 1.0 (``flow/scripts/top_pdn.tcl``),
and the cells and signal wires are placed and routed on it. After detailed
routing ``flow/scripts/top_route_mesh.tcl`` takes the grid up and builds it
again from ``flow/scripts/top_grid.tcl`` with the grade's mesh
(``TOP_MESH``, and ``TOP_PART_MESH`` for M8 over the partitions at
1.0 GHz). In a trial with the new mesh laid at the floorplan every cell
moved, which would have renamed the repair buffers that both ECOs name, so
the mesh is changed only once nothing else can move. The routed tops keep
the components, nets and pins of top-18 (releases 1.0 and 1.1) and
g1100-top-05 (release 1.3), and no signal wire moves (runs top-19 and
g1100-top-06).

The new straps are 2 um wide, the widest that M8 takes (the deck allows
2 um at most on M8 and M9). On M9 a pair every 6 um gives five pairs in
each 30 um step of the bump grid, and the pairs are centred so that the
middle of every bump column falls between the two straps of a pair. pdngen
trims each M7 strap to its outermost via, so the outermost M8 straps
decide where M7 ends. In the grade the M8 pairs, at 6.98 um from 5.28 um,
put the outer edges of the outermost VSS straps where the floorplan's were
(4.28 and 145.88 um) and keep the northernmost VDD strap below the ends of
M7, so every special wire and via from M1 to M7 stays as it was and only
M8, M9, V7 and V8 differ. Per um across the die, M8 then carries
4.0 / 6.98 = 0.57 um of metal for both nets against 3.2 / 10 = 0.32 um,
1.79 times as much, and M9 0.67 um, 2.1 times.

The 1.0 GHz top gets the dense M8 over the partitions alone, where the
drop lies. The same mesh over the whole die slowed ``clk``'s M7 trunk in
the middle channel and the west region by 1.0 ps at FF and put ``aclk``'s
registers 15.5 ps ahead of ``clk``'s, past the clock check's 15 ps (clock
page). Over the partitions pdngen puts the grid's own M8 in place of the
core's and joins the two with short M8 pieces in the channels. It also
moves the lower ends of the 38 VDD M7 straps in the south strip by 37 nm
(1.833 to 1.796 um), where no signal runs.

Each bump's 16 um pad joins every M9 strap of its net that lies wholly
under it, which is two straps on the new mesh and one on the old.
``scripts/bump_sources.py`` writes these sources into
``signoff/ssbtx.bumps.toml`` and ``signoff/ssbtx_1100.bumps.toml`` from the
routed DEF, 38 VDD bumps on 76 straps and 37 VSS bumps on 74.

At the operating configuration (release 1.5) the grade's top missed its
1.5% again, and two thirds of its drop lay on the partition's M6 pin
stripes between the M7 joins, 10.8 um apart (timing page, IR drop). After
the mesh, ``flow/top/route_mesh_1100.tcl`` lists every signal shape on M7
over each partition's outline and a 0.5 um halo, and then lays, inside
each outline, a copy of every core M7 strap that crosses the partition
moved 5.4 um east, halfway to the next pair, so that the partitions have
an M7 pair every 5.4 um. Each copy gets a via to every M6 pin of its net
that it crosses, of the kind that joins the core's straps to them, and
copies of its strap's vias to M8. A column that would come within 0.1 um
of a signal or supply shape on M7 is left out. On g1100-top-07 no signal
shape lies over an outline (the 177 listed lie in the halos, along the
north edge, at the three clock branches south of partitions 1 to 3 and
beside the west and east edges), and one column over partition 2 was left
out because it would have run against the extra VDD strap that the grid
lays in the channel west of it: 73 straps, 36 VDD and 37 VSS, with 1,752
vias to the M6 pins and 1,314 to M8. The core's full-height straps, the
channels and the west region keep every shape, and COMPONENTS, PINS and
NETS are those of g1100-top-06 (``runs/power-15.rst``). The 1.0 GHz top
meets its share without them and keeps its layout. The straps are drawn in
``runs/g1100-top-07-m7.png`` beside ``runs/g1100-top-06-m7.png``.
Release 1.6's grade top, laid out again from the mended netlist (run
g1100-top-08), lists 181 signal shapes on M7, none over an outline, and
gets the same 73 straps with 3,066 vias, the same column over partition 2
left out.

The M6 to M7 vias take a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, as the kit's rules need. Signals route on M2 to M7.

Scan
~~~~

The top's 1,163 flops form its own 8 chains: 1,072 on ``clk`` in 7 chains
of 153 or 154, and the 91 ``aclk`` flops in one (scan simulation of run
top-18). The first stage of either reset synchronizer never ends a
chain.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the level's flow
settings to this floorplan: the die as set, every instance placed, the
partition's placed utilization between 44% and 48%, no cell inside a
macro's row halo, each pin on its edge and each sample pin under its column,
SRAMs and partitions in their orientations, top channels of at most 10 um,
routing up to M6 in the partition and M7 at the top, and full scan in
chains of at most 250 flops that keep to one clock domain and do not end on
a synchronizer's first stage, 16 of them in the partition. ``make -f
flow/flow.mk test-check-floorplan`` runs it on the placed partition and on
``tests/cases/floorplan_bad_part.def``, which must fail.

The pictures in ``runs/`` are drawn by ``scripts/render_layout.tcl`` from
each run's placed DEF, with one colour for each position module in the
partition and for each of the top's modules. All figures on this page come
from placements with ideal clocks and estimated wires, and the top's rest on
views of the placed partition, so they are estimates. The routed levels,
their clock trees and power analysis are described in the clock page and
the run records part-09 to part-14 and top-11 to top-18.

1100 MHz speed grade
--------------------

The grade keeps release 1.0's floorplan, so that it fits the same site in
the chip. Both dies keep the outline at RTL freeze, the SRAMs and
partitions stay where they are, and the pins keep their sides and order.
The south strip, the north channel, the channels between the partitions
and the east strip keep their widths. The grade's sign-off configurations
bound both dies to this outline. The routed partition must still fill at
least 48% of its core, the specification's figure, which in the grade is a
floor for die cost. A grade that needed less area would still sit on the
same die.

The placed partition needs a window of its own in the floorplan check. The
check holds the 1.0 GHz placement to 44 to 48%, and that layout filled
46.6% when placed (CI's placement) and 48.4% when routed (run part-14). At
1.0 GHz the repair during placement alone added 25% to the synthesized area
(run part-03, Size above), and at 909 ps it has more to do. A swap to SLVT
keeps a cell's footprint, but upsizing and the buffers on the near-critical
cones add area. A placement of the grade can therefore fill more than 48%
before the clock tree and the hold repair, and the 1.0 GHz window would
stop it on a figure that only the routed partition is held to.

The grade's window is set in ``flow/flow.mk`` as ``FLOORPLAN_part_OPTIONS``
(``--utilization LOW HIGH``). Its lower bound keeps a placement from which
the tree and the hold repair still reach the 48% floor (they added 1.8
points at 1.0 GHz). Its upper bound leaves the router the room that a
wire-bound partition needs, and the global route's overflow is watched in
every run. The grade's window is 44 to 50%, and its placed partition
filled 46.4% (run g1100-part-03). The 1.0 GHz layout keeps 44 to 48%.

The grade's routed partition fills 48.1% of its core in the grade's
sign-off (run g1100-part-03).

Spare banks (release 1.3)
-------------------------

From release 1.3 the grade's layouts hold banks of spare cells, so that a
later change of function can be made in metal (plan, Spare banks and a
metal-only ECO). ``flow/scripts/spare_banks.tcl`` places them after the
first global placement, when every other cell can still move, and before
the chains are stitched. Figures in this section come from the spare report
(``scripts/check_spares.py``) and the own checks of runs g1100-part-04 and
g1100-top-05, unless they name another run.

Bank
~~~~

A bank is one row of eleven LVT cells, named ``spare_NN_<kind>`` after the
bank's number and the kind, from west to east:

=======  ==========  ===========  ====================================
kind     cell        width (um)   use
=======  ==========  ===========  ====================================
tielo    TIELOx1     0.162        drives the bank's tie-low net
nand2    NAND2x1     0.324
nor2     NOR2x1      0.324
aoi22    AOI22x1     0.540
oai21    OAI21x1     0.432
xor2     XOR2x1      0.648
inv1     INVx1       0.162
inv2     INVx2       0.216
buf2     BUFx2       0.270
flop     SDFHx1      1.350        the kit's scan flop, as elsewhere
tiehi    TIEHIx1     0.162        output left open, a spare constant 1
=======  ==========  ===========  ====================================

Two free sites (0.108 um) are left between neighbours, so that a later
change can still reach every pin. The cells take 4.590 um and the ten gaps
1.080 um, so a bank is 5.67 um long and one row high.

A spare usually ends up some way from the logic that it serves, so the
gates are x1 or stronger. On a 20 um net (about 4 fF) the x1 gates give
50 to 59 ps of transition at SS on their slowest input, against the
specification's 80 ps (the kit's LVT Liberty tables, 20 ps at the input).
A NAND2xp33 gives 147 ps on the same net (design review page, E5).

Every gate input and the flop's D are on the bank's tie-low net. The flop's
clock and scan enable are on ``clk`` and ``scan_en`` (clock page, Spare
flops). The banks are placed fixed, so the placement that follows works
round them. The combinational spares, the tie cells and the tie nets are
``dont_touch``, so that no repair resizes, buffers or removes them. The
flop is the exception, because the tree builder stops on a ``dont_touch``
flop. The spare report checks every bank on the routed layout: each spare
present on its own master and fixed, the inputs of every unused spare on
the tie-low net, unused outputs open, and the flops on the clock, the scan
enable and the chains. It passes at both levels of the base, so no repair
touched a spare. ``make -f tests/spares.mk test-check-spares`` shows that
it fails on a bad case, the routed partition with one NAND2 resized, one
NOR2 input cut from its tie net and the banks near the middle of the core
removed.

Partition
~~~~~~~~~

The partition has 42 banks on a 6 by 7 grid over the core
(``SPARE_GRID``). Each bank goes to the free span of a row nearest to the
centre of its grid cell, at least 4 um clear of the SRAMs
(``SPARE_MACRO_MARGIN``), whose pins need the room for their hold buffers.
The bank centres lie 15.6 um apart across the core and 18.1 um apart
from south to north.

The plan asks for every standard-cell site within about 20 um of a spare,
and the spare report checks that limit. Along a row of banks about 10 um
lies between two banks, and half of it, added to half the 18.1 um between
two rows, gives about 14 um. The farthest site, in the south-east corner
of the core, is 14.31 um from a spare (Manhattan, from site
centre to cell centre).

=======================================  ========  =========================
figure                                   value     source
=======================================  ========  =========================
banks                                    42        spare report
spare cells                              462       spare report
share of the planned 30,000 cells        1.5%      plan (Sizes)
share of sign-off's count of 28,126      1.6%      sign-off of g1100-part-03
share of the 45,445 cells in the         1.0%      spare report
layout, buffers included
farthest site from a spare               14.31 um  spare report
routed utilization                       48.1%     own utilization check
=======================================  ========  =========================

The banks hold 52 um2 of cells (42 times 4.59 by 0.27 um), 0.4% of the
core. The routed partition fills 48.1% of its core, as in run
g1100-part-03, so it keeps the specification's 48% floor.

Top
~~~

The top has 8 banks. It has no distance target, so they sit where a
change is most likely. Four are in the west region, each at the centre of one
module's cells after the first placement (``SPARE_MODULES``). Two each lie
in the north channel and in the south strip (``SPARE_POINTS``), at a
third and two thirds of the way from the west region to the east edge.
Banks keep 1 um from the SRAMs and partitions, as the rows do.

====  ======================  =================  ===========================
bank  place                   centre (um)        note
====  ======================  =================  ===========================
00    ``u_regs``              (24.86, 136.22)
01    ``u_bridge``            (18.71, 137.84)
02    ``u_axi_slave``         (17.25, 144.31)
03    ``u_source``            (33.66, 118.67)    18 um from its target,
                                                 which the pattern SRAMs
                                                 cover
04    north channel           (173.25, 142.97)
05    north channel           (308.85, 142.69)
06    south strip             (173.25, 4.72)
07    south strip             (308.85, 4.72)
====  ======================  =================  ===========================

The 88 spare cells are 2.1% of the 4,159 cells that sign-off counts at the
grade's top (run g1100-top-03), where the plan asked for about 2%. The
farthest site lies 200.7 um from a spare, in the east strip.
