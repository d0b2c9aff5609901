Clock trees
===========

Partition
---------

The partition ``ssbtx_part`` has one clock, ``clk``, which enters at the
middle of its south edge and clocks 3,209 registers and the clock pins of
the four correction SRAMs. Four clock gates sit behind the pin: the datapath
gate and the coefficient, tone and tap gates of the configuration banks. The
tree is built by the router's tree builder on the placed partition, with
hooks of our own before and after it (``flow/scripts/clock_tree_pre.tcl``,
``clock_tree_post.tcl``) and one in global routing
(``route_global_pre.tcl``), and one on the routed layout before the flow's
final report (``final_report_pre.tcl``). Figures on this page come from run
part-13 on the frozen outline (``runs/part-12-13.rst``), with the extracted
layout, unless they name another run.

Structure
~~~~~~~~~

===========================  =========  ===================================
branch                       sinks      registers
===========================  =========  ===================================
free clock                   116 + 4    configuration interface, reset,
                                        read-back; the four SRAMs
datapath gate                1,999      tap arrays, sample steps, filters
coefficient gate             880        coefficient registers
tone gate                    160        tone constants
tap gate                     54         pre-emphasis taps
===========================  =========  ===================================

A root buffer stands at the pin, and one trunk wire runs from it straight
north on M5 for about 70 um to the middle of the core. The tree builder
places the datapath gate there, at (47, 62) um, and the three configuration
gates on the first branches north and south of it, between 39 and 98 um up
the core. From the middle the trunk fans out on M5 and M6 to the leaf
buffers, which sit among their register clusters in the position columns.
The tree of run part-11 has 201 buffers, 167 of them at the leaves, and 7 to
9 levels from the pin to a register.

Three settings shape the tree:

- Clock wires are estimated with the resistance and capacitance of M5
  (``set_wire_rc -clock -layer M5``). The platform's default is the average
  of all layers, which prices the trunk at almost three times the
  resistance it has on M5 and makes the tree deeper than it needs to be.
- In global routing the clock layers are set to M5 and M6. That range binds
  only nets that drive cells of the tree, so the trunk keeps to M5 and M6
  while the leaf nets at the registers take the signal layers like any
  other net.
- The tree builder balances the gated branches against the free one. At SS
  the clock reaches the datapath gate after 66 ps and the configuration
  gates after 126 to 189 ps, against 291 ps at the registers, so their
  enable paths have 100 to 225 ps less time than a register path. Their
  enable logic is short enough for that.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder would put the SRAMs on a macro tree of their own, balanced
apart from the registers. So their clock pins are disconnected before the
tree is built and reconnected after it: each SRAM gets its own buffer,
placed beside the nearest leaf buffer of the free clock and fed from that
buffer's input net. The SRAM clock pin loads 25 fF at the end of a wire of
10 to 42 um, so the buffer must be strong. It is a BUFx12, which has the
smallest input load among the strong buffers, or, where that leaf buffer
stands more than 30 um from the pin (``SRAM_CLOCK_FAR_UM``), a BUFx24, since
the wire's own load then comes on top. With a BUFx12f, which has twice the
BUFx12's input load, the free clock's registers lagged the datapath's by
10.3 ps at SS (run part-09), and by 6 ps with the BUFx12. In the 1.0 GHz
partition SRAM 0 stands 41.9 um from its leaf buffer; with a BUFx12 its
clock pin read 57.6 ps of slew at SS on the flow's extraction, and 49.4 ps
with that BUFx12 in SLVT (run part-15), against the 50 ps clock limit.

The tree builder sizes the net that feeds an SRAM buffer without that
buffer and its wire. So the hook then sizes the net's driver up, in its own
threshold voltage, until the net's estimated slew at SS is within 40 ps
(``SRAM_FEED_SLEW_PS``), before it repairs timing, so that the repair and
the router see the tree as it stays. In run part-19 that took the driver
that feeds SRAMs 0 and 1 from BUFx4f to BUFx6f (53.8 to 38.9 ps estimated)
and the one that feeds SRAMs 2 and 3 from BUFx2 to BUFx3 (51.8 to 37.0 ps);
in the grade's g1100-part-05 one of three such drivers, from BUFx5 to BUFx6f
(48.2 to 39.5 ps).
Without that step the slew step of the final stage (below) brought the
first of those drivers to SLVT after routing, which clocked the registers
below it earlier than the repair had seen, and an input path captured
there, into ``u_cfg.index[5]``, missed setup by 1.8 ps on the flow's
extraction (run part-16). On the nets that
feed SRAM buffers the placement's estimates lay within 3 ps of the flow's
extraction of the routed partition, either way (run part-16).

The SRAMs receive the clock about 35 ps after the registers at SS and 12 ps
after them at FF. That costs hold at their inputs, whose hold time is
50 ps, and the flow's hold repair covers it there.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are the late ones of rising edges at the clock pins, with the
grade's derates (``scripts/clock_report.tcl``, one session per corner).

===================================  ============  ============
figure                               SS            FF
===================================  ============  ============
register insertion delay, mean       281.8 ps      156.0 ps
register insertion delay, range      273.4-294.8   150.1-163.0
skew at the registers                21.4 ps       12.9 ps
SRAM clock pins, mean                307.4 ps      164.1 ps
datapath gate against free clock     -5.5 ps       +1.6 ps
coefficient gate against free clock  -0.9 ps       +5.9 ps
tone gate against free clock         +2.7 ps       +6.4 ps
tap gate against free clock          +3.4 ps       +4.2 ps
===================================  ============  ============

Gate balance on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances each gate's branch on its own estimates, which
price every clock wire at M5's resistance. Once routed, the leaf nets run
on the signal layers, and a branch whose registers lie far apart comes out
late. On the frozen outline the tone gate's 160 registers, which feed all
eight positions, were clocked 11.4 ps after the free clock's at SS and
9.2 ps after them at FF (run part-12), against the check's 10 ps; the
estimate after the tree had shown 5.5 ps. Splitting the branch's four leaf
nets before routing made it +17.1 ps, because the branch's first buffer
then drove eight leaf buffers instead of four.

The hook before the final report therefore works on the routed layout. It
extracts it, times each gate's registers against the free clock's at SS,
and swaps the gate of a branch more than 5 ps late (``CLOCK_VT_PS``) to its
LVT flavor of the same size, then, while the branch is still late, each
level of its buffers from the gate down, timing it again after each step.
A flavor has the same footprint and pins, so placement and routing stay as
they are. A swap speeds the branch at FF too, so each step is timed at both
corners, and a step that would leave the branch more than 10 ps from the
free clock at FF (the clock check's limit) is undone. In runs part-13 and
part-14 the tone gate alone went from ICGx2 RVT to LVT, which brought its
registers from +11.4 to +2.7 ps at SS and from +9.2 to +6.4 ps at FF; no
other gate was late. With the FF limit set to 2 ps the hook undid that
swap (``runs/part-14.rst``).

Sign-off reads a clock latency of 264 ps, a skew of 18 ps and a port skew
of 11 ps, with at most 28 ps of slew at a clock pin at TT (run part-13). The timing views of the
routed partition carry its insertion delay (``max_clock_tree_path``), which
the top balances its own registers to.

Clock slew on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold every pin on a clock path to the specification's
50 ps (``set_max_transition -clock_path``, from the long-life grade
fragment). The tree builder aims at that limit with its own estimates, and
the SRAM buffers, which it does not see, drive 25 fF each. So the final
stage's hook ends with a slew step (``flow/scripts/final_clock_slew.tcl``),
after the gate balance: on the extracted layout it finds every clock net
with a pin over 47 ps at SS (``CLOCK_SLEW_TARGET_PS``, 3 ps inside the
limit for what sign-off's own extraction adds) and swaps its driver to the
next faster flavor of the same size, RVT to LVT and LVT to SLVT, timing the
slews again after each round, until no pin is over or no driver of one has
a faster flavor. The footprint and pins stay, so placement and routing do
too. In run part-19 it took the four SRAM buffers to LVT, and the worst
clock pin at SS, SRAM 0's, from 48.7 to 46.0 ps on the flow's extraction;
in g1100-part-05 it took the four SRAM buffers to LVT too, and the worst
pin from 49.6 to 41.5 ps.

Constraints after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own timing repair after the tree is replaced by the tree hook's.
It sets ``clock_tree_built`` and reads the flow's constraints again, so that
the port budgets count from the mean arrival at the registers as built, and
then repairs setup and hold and legalizes. Those constraints give
``scan_en`` the 10 ns shift period, which sign-off never times in the
functional mode, and time the scan ports with the budget of every other
port, as sign-off does. With the shift period on the scan ports as well,
``scan_out[11]`` missed by 49 ps at sign-off (run part-10).

Each scan output is driven by a buffer of its own beside the last flop of
its chain. The stitching connects a chain's end to the flop's functional
net, which for a window register runs through a deep buffer tree.

Checks
~~~~~~

Three of the partition's own checks cover the tree. ``make -f flow/flow.mk
check-trunk-part`` runs ``scripts/check_clock_trunk.py`` on the routed DEF:
at least 90% of the wire of the trunk, which is every clock net that drives
a buffer, an inverter or a clock gate, must lie on M5 and M6. Run part-13
has 2,017 um of trunk wire, 98.5% of it on M5 and M6. ``make -f
flow/flow.mk check-clock-part`` runs ``scripts/clock_report.tcl`` at SS and
FF and writes the table above. Every register must lie within 30 ps of the
registers' mean arrival, the limit that sign-off sets for the registers on
port paths, every SRAM within 50 ps (5% of the period), and the registers
behind each clock gate within 10 ps, on the mean, of those on the free
clock. ``make -f flow/flow.mk check-clock-slew-part`` runs
``scripts/clock_slew_report.tcl`` after the partition's sign-off, in both
sign-off modes at SS and FF, with the parasitics that sign-off extracted:
every pin on a clock path, from the clock port through buffers and clock
gates to the clock pins of registers and SRAMs, must lie within the
specification's clock slew limit (``clock_slew_ps`` of the locked limits,
50 ps), and the mode's constraints must set that limit on clock paths.
Sign-off's electrical check holds every pin to the 80 ps signal limit alone
and gives no figure against the clock-path limit, and its clock check
measures clock pins at TT, so this check stands in for that part of the
specification (timing page, The long-life grade).

``make -f flow/flow.mk test-part-checks`` shows that each check fails on a
bad case: the routed DEF with its trunk moved to M3, the routed database
with one register clocked straight from the port, the routed database with
the clock port's first buffer swapped for a BUFx2, and sign-off's
parasitics without those of the clock tree's nets (``clknet_*``).

Top
---

The top has two clocks. ``clk`` enters on the south edge at the foot of
the middle channel and clocks the four partition clock pins, the top's
1,072 core registers and the two pattern SRAMs. ``aclk`` enters on the north
edge over the west region and clocks the 91 registers of the AXI slave
and its reset synchronizer, which lie under it (88 before the AXI reset
change). The top's registers are spread over three regions:
the DAC gather registers along the south strip, the window, configuration
repeater and partition 3 to 0 registers along the north channel, and the
sources, register set, bridge and tone logic in the west region, 195 of
them behind four clock gates.

The tree is built in the tree hook (``flow/scripts/top_clock_tree_pre.tcl``)
before the flow's own tree step, which only keeps it. Figures on this page
come from run top-16 (``runs/top-11-16.rst``), with the extracted layout,
the last before the outline was frozen; ``runs/top-17.rst`` gives those of
the top on the frozen outline and ``runs/top-18.rst`` those with the AXI
reset change.

Trunk
~~~~~

Four lines of BUFx16f repeaters start beside the clock pin, with no more
than about 55 um of wire to a stage, so that the edges stay well inside the
50 ps limit on the long wires.

==================  ==============================  =========================
line                route                           drives
==================  ==============================  =========================
west, east          M6 along the south strip to     one buffer for each
                    the foot of the outer channels  partition's clock pin
north               M7 up the middle channel        the north channel's tap
feed                M6 along the south strip, M7    the west region's taps
                    north into the west region
==================  ==============================  =========================

The buffers at the foot of each outer channel stand half way between two
partition clock pins, so every partition clock pin is three buffers and
157 um of wire from the clock pin. Everything below the trunk hangs on a
tap: one for each partition's share of the south strip, beside that
partition's clock pin, one for the north channel at the top of the middle
channel, and in the west region one for the free registers, one for each
clock gate and one for each SRAM, each beside what it clocks. The tree
builder builds trees only below the taps (``clock_tree_synthesis
-clk_nets``), so the trunk stays as drawn. In global routing the nets that
drive cells of the tree keep to M6 and M7. No wire between two cells of a
tap's tree is longer than 60 um (``TOP_TREE_WIRE_UM``): laid out again on
the partitions of release 1.7 without that bound, the 1.0 GHz top's north
channel tree ran one 98 um M6 wire from its first buffer, a BUFx6f in SLVT,
to the buffer of its west half, whose input read 51.8 ps of slew at SS with
sign-off's parasitics (run top-23). The same wire of release 1.6's top
read 50.6 ps with sign-off's parasitics, 44.2 ps with the flow's extraction
and 39.6 ps on the tree builder's estimates (run top-22). With the bound the worst clock
pin of that top reads 46.1 ps, at the trunk's first buffers on the clock
port's net (runs top-24 and top-25), and the grade's top 46.0 ps there
(g1100-top-09). The final stage's slew step, as in the partition,
found no clock net of either top over 47 ps on the flow's extraction.

Balance
~~~~~~~

A partition's registers are clocked at its clock pin's arrival plus the
latency of its timing view, which the hook reads from the view at the pin's
slew: ``max_clock_tree_path`` late at SS and ``min_clock_tree_path`` early
at FF. Each tap then gets a line of delay buffers in front of it. Its
length is set from the measured delay of one stage, and the three buffers
nearest the tap are sized so that the mean arrival of the tap's registers
misses the partitions' by as little as possible at the worse of the two
corners. ``aclk``'s tap gets the same treatment against the mean of the
core clock's registers. The estimates follow the extraction rules, so
that the balance still holds on the routed layout: with the placement's
own wire values, ``aclk`` came out 18 ps late at SS after routing (run
top-11). How the router is told so is its own affair, in the fragment that
``ESTIMATES_TCL`` names (see ``tools/``).

The lines are plain buffers. Delay cells (HB) would tune in both
directions, but they slow down more than the trees do from FF to SS, and a
line of them that meets the target at SS misses it at FF. A line of
buffers has the same trouble in a smaller measure: ``aclk``'s line of eleven
stages is all gates, while the core clock's paths are partly wire, so
``aclk`` ends up 9 ps late at SS and 13 ps early at FF.

===============================================  ==========  ==========
figure                                           SS          FF
===============================================  ==========  ==========
partition clock pins, arrival                    146-148 ps  83-84 ps
skew between the partition clock pins            1.5 ps      0.8 ps
partition registers (pin and view latency)       453.0 ps    249.9 ps
top core registers, mean                         449.8 ps    252.2 ps
top core registers, farthest from the mean       8.0 ps      11.0 ps
``aclk`` registers against the core registers    +9.4 ps     -13.2 ps
===============================================  ==========  ==========

The tree has 13 trunk buffers, 4 partition buffers, 13 taps, 55 delay
buffers and 60 buffers that the tree builder added below the taps, all of
them buffers (``-buf_list``), so that every level keeps the edge's sense.
Of its 1,980 um of trunk wire, 95.8% lies on M6 and M7.

Checks
~~~~~~

``make -f flow/flow.mk check-clock-top`` runs ``scripts/top_clock_report.tcl``
at SS and FF on the routed top and writes the table above. The partition
clock pins must lie within 10 ps of each other, the mean of the top's core
registers within 15 ps of the partitions' registers, every core register
and SRAM clock pin within 30 ps of that mean (the limit that sign-off sets
for registers on port paths), and the mean of the ``aclk`` registers within
15 ps of it. ``make -f flow/flow.mk check-clock-slew-top`` holds every
pin on a path of either clock to the 50 ps clock slew limit at SS and FF,
as the partition's check does, with the top's sign-off parasitics and the
partitions by their views. ``make -f flow/flow.mk check-trunk-top`` runs
``scripts/check_top_trunk.py``: at least 90% of the trunk wire of both
clocks together must lie on M6 and M7. ``aclk`` alone has 56 um of trunk,
a delay line whose pin stubs on M2 to M5 leave 79% on M6 and M7.

``make -f flow/flow.mk test-top-checks`` shows that these checks, the
channel check and the flat timing fail on their bad cases: partition 3
moved 6 um east, the trunk moved to M3, the ``aclk`` registers clocked
without their delay line, the partitions' wires at 30 times their
capacitance, the clock port's first buffer swapped for a BUFx2, and
sign-off's parasitics without those of the clock tree's nets.

1100 MHz speed grade
--------------------

The grade's trees are built by the same hooks on its own layouts of both
levels, for the faster clocks of the timing page (Clocks). Every limit of
the checks above stays as it is: slew, the spread around the mean, the
gate balance, the partition clock pins, the top's balance, ``aclk`` against
``clk`` and the trunk layers. Only the SRAMs' 50 ps came from the period,
as 5% of 1.0 ns. We keep it at 909 ps because the paths into and out of the
correction SRAMs are not near-critical. Every path into the correction word
registers had 226 ps or more of slack at 1.0 GHz, measured with sta on the
routed partition of run part-14. That figure is an estimate, since the
SRAMs have typical-only timing views.

``aclk``'s balance matters more in the grade. In release 1.1 its registers
were clocked 14.7 ps before ``clk``'s at FF (run eco-08), 0.3 ps inside the
check's 15 ps. The hold repair pays for an early ``aclk`` at FF with
buffers on the paths between the two clocks, and those buffers cost setup
at SS, where the grade has 91 ps less (timing page, Paths between ``clk``
and ``aclk``). The grade therefore aims for a wider margin at FF than
release 1.1's 0.3 ps. On the grade's layout ``aclk``'s registers are
+8.4 ps from ``clk``'s at SS and -11.8 ps at FF, 3.2 ps inside the check
(run g1100-top-03).

The supply mesh of release 1.4 sits on M8 right over the trunk's M7 wires
and adds to their capacitance. Over the whole 1.0 GHz top it made ``clk``'s
registers 1.0 ps later at FF while ``aclk``'s stayed, and the check read
-15.5 ps (run mesh-5 in ``runs/power-14.rst``). The 1.0 GHz top therefore
gets the dense M8 over the partitions alone, where no trunk runs, and
keeps -14.7 ps (run top-19, -14.9 ps on the ECO eco-09). The grade's top
has the dense M8 everywhere and reads +7.2 ps at SS and -13.0 ps at FF
(run g1100-top-06), 0.8 ps closer to the limit than release 1.3.

The tops of release 1.6, laid out again from the mended netlists, brought
out two faults of the top's clock hook. It took the partitions in the
order of their database handles' strings, which follows where the objects
lie in memory; on the new 1.0 GHz netlist that order hung partition 1's
trunk line on partition 3, and the check read 19.4 ps between the top's
and the partitions' registers at SS (run top-20). The hook now sorts the
names. And the tap balance aims at placement estimates, while the routed
tops put ``aclk``'s registers 1.4 ps later at SS and 5.3 to 5.6 ps earlier
at FF against ``clk``'s (runs top-19 and top-21; g1100-top-08 0.0 and
5.7 ps); with the DAC format ECO's new ``clk`` sinks the ECO read
-15.2 ps at FF (run eco-10). The 1.0 GHz top's balance now takes that
shift off its target (``TOP_ACLK_SHIFT`` in ``flow/top/config.mk``) and
reads +12.9 ps at SS and -12.2 ps at FF (run top-22; +12.5 ps and
-12.3 ps on the ECO eco-11). The grade keeps the plain balance and its
layout, -13.5 ps at FF (run g1100-top-08).

Useful skew can do little here, about 15 ps at most. The window registers
are the partition's input registers. Clocking them earlier gives the tap
arrays behind them more time but takes the same time from the window bus,
which keeps only +14.9 ps timed flat at 909 ps (timing page, Period).
Every register must also stay within 30 ps of its level's mean arrival, so
a register skewed on purpose uses up the same window as the tree's own
spread.

Spare flops (release 1.3)
-------------------------

Each spare bank of release 1.3's base holds one scan flop (floorplan page,
Spare banks). The spare stage connects its clock pin to the net of the
``clk`` port before the tree is built, and its scan enable to ``scan_en``.
The tree builder therefore takes it as a sink like any other register, on
the free clock, and the stitching puts it into a chain by its place. Its D
input stays on the bank's tie-low net until a change uses it. A change that
needs a register then rewires only D and adds loads to QN, and finds the
register already clocked, balanced and in a chain (design review page,
E3). A spare flop behind a clock gate would only serve a change with that
gate's enable, so all of them are on the free clock, and a change that
needs an enable builds it in logic.

The flops are the only spares without ``dont_touch``, since the tree
builder stops on a ``dont_touch`` flop. The spare report finds each of
them on its own master and in its place on the routed layouts of both
levels, so no repair touched them.

Partition
~~~~~~~~~

The 42 spare flops add as many sinks to the free clock, which now clocks
158 registers against 116, and make up 1.3% of the partition's 3,251
register clock pins. They lie on the bank grid, so the free clock now
reaches the whole core. The base is a new layout, and its figures
move for that reason as well.

=========================================  =============  =============
figure, own checks                         g1100-part-03  g1100-part-04
=========================================  =============  =============
register clock pins                        3,209          3,251
on the free clock                          116            158
registers, farthest from the mean, SS                     14.0 ps
registers, farthest from the mean, FF                     9.0 ps
SRAM clock pins, from the registers'                      24.0 ps
mean, SS
clock gates against the free clock, SS     -5.0 to +0.5   -4.8 to +2.1
clock gates against the free clock, FF     +0.9 to +4.5   +0.9 to +6.8
trunk on M5 and M6                         96.7%          97.2%
=========================================  =============  =============

Blank cells were not recorded on that run. The limits are 30 ps for the
registers, 50 ps for the SRAMs, 10 ps for each gate and 90% for the trunk.
Every check passes, and the nearest to its limit is the coefficient gate
at FF, 6.8 ps after the free clock.

The partition's 16 chains hold 203 or 204 flops, 3,251 in all with the 42
spares, where the grade had 200 or 201.

Top
~~~

The top's 8 spare flops hang on ``clk`` in the same way and join its 7
``clk`` chains. The ``aclk`` chain keeps its 91 flops.

With the banks the top's placement changed, and the tap rule failed in a
case that the earlier layouts did not have. In the first top with banks
(run g1100-top-04) four registers, ``u_source.symbols[16]`` and ``[19]``
and ``u_window.centre[1]`` and ``[3]``, were placed in the channel between
partitions 0 and 1, at about (135, 136) um, outside every region. Such a
register went to the nearest tap of any kind, which there was the tone
gate's own tap. The tree builder then put the gate's ICG a level
(``clkbuf_0`` and a leaf buffer) behind that tap, and all 99 of the tone's
registers came out late. ``u_tone.magnitude1[7]`` lay 53.0 ps from the
mean at SS and 42.0 ps at FF, and the check failed. In g1100-top-03 and
release 1.0 each gate's own tap drove its ICG alone.

A register outside the regions now goes to the nearest of the six region
taps (the four partitions', the north channel's and the west region's
free tap) and never to a clock gate's or an SRAM's own tap
(``flow/scripts/top_clock_tree_pre.tcl``). Release 1.0's layouts come out
byte for byte as before with the change. On the layout built with it (run
g1100-top-05) every check passes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure, top's clock check of g1100-top-05
     - SS
     - FF
   * - skew between the partition clock pins
     - 0.7 ps
     - 0.5 ps
   * - partition registers (pin and view latency)
     - 429.0 ps
     - 235.9 ps
   * - top core registers, mean
     - 431.8 ps
     - 242.9 ps
   * - top core registers, farthest from the mean
     - 14.0 ps (``u_cfg_repeater.east_addr[1]``)
     - 19.5 ps (the same register)
   * - ``aclk`` registers against ``clk`` registers
     - +8.5 ps
     - -12.2 ps

Of the top's trunk wire, 96.6% lies on M6 and M7. The ``clk`` chains hold
155 flops each, where the grade had 153 to 156. In g1100-top-03
``aclk``'s registers were +8.4 ps from ``clk``'s at SS and -11.8 ps at
FF, against the check's 15 ps. The metal-only ECO of release 1.3 leaves
the tree as it is, and its layout gives the same figures but for
``aclk`` at SS, +8.6 ps (run gap-04).
