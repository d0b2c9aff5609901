Integration notes
=================

Sleet-SSBTX is delivered as a hardened block, ``ssbtx``, of 444.896 x
147.616 um on ASAP7, which holds four instances of the hardened partition
``ssbtx_part`` (95.958 x 129.600 um). These notes are for the team that
places it in the transceiver. Ports and registers are in the interface
page, and the budgets behind the numbers below in the timing page. Every
figure names the run that gave it; the runs table is ``runs/runs.csv``.

Pins and budgets
----------------

All pins are on M5 (north and south edges) or M4 (west edge). The
floorplan page lists them edge by edge.

===============  =======  ======  =================================  ===================
interface        edge     clock   budget outside the block           driver and load
===============  =======  ======  =================================  ===================
``sym_``         west     clk     450 ps input delay                 BUFx4
``dac_``         south    clk     400 ps output delay                10 fF
``s_axi_``       north    aclk    1000 ps input and output delay     BUFx4, 5 fF
``rst_n``        west     clk     asynchronous, 450 ps input row     BUFx4
``aresetn``      north    aclk    asynchronous, 450 ps input row     BUFx4
``scan_en``      north    clk     450 ps input delay                 BUFx4
``scan_in``      north    clk     450 ps input delay                 BUFx4
``scan_out``     north    clk     400 ps output delay                5 fF
===============  =======  ======  =================================  ===================

Delays count from the mean clock arrival at the block's registers, as the
sign-off constraints define them (``at_mean_arrival``), so the budget holds
however long the chip's clock tree is, as long as the block's clock pins
see the clock the constraints assume. The two resets only feed their
synchronizers. Each has a bound of 1000 ps from the clock edge at the port
and no hold check, while its 450 ps row counts, like every other input's,
from the clock's arrival at the block's registers. The block's own clock
tree therefore lies inside the bound and leaves little of it for the port
buffer and the wire to the first stage. The timing page gives the figures
(Reset paths under the 1.0 ns bound). The 1100 MHz grade keeps the same
bound. In shift mode every port has 3000 ps in and out on a 10 ns period.

Clocks
------

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) must come from the same divider
chain of the DAC sample clock, with the rising edges of ``aclk`` on every
other rising edge of ``clk``. The block times every path between them as a
single-cycle path of 1 ns and has no synchronizer between them, so the two
clock pins may be at most 20 ps apart. The constraints carry that skew as
50 ps of setup and 30 ps of hold uncertainty on the paths between the
clocks. ``clk`` enters on the south edge at the foot of the middle
channel, and ``aclk`` on the north edge with the AXI pins.

Inside the block ``aclk``'s tree is built to ``clk``'s insertion delay.
The measured figures are in the table (top's clock check, run eco-08 of
release 1.1, with release 1.0's run top-18 in brackets).

====================================================  ===================  ===================
figure                                                SS                   FF
====================================================  ===================  ===================
``clk`` insertion delay to the top's registers        436.3 ps (435.9)     245.3 ps (245.1)
``aclk`` registers against ``clk`` registers          +6.8 ps (+7.1)       -14.7 ps (-14.6)
skew between the four partition clock pins            1.8 ps (1.8)         1.2 ps (1.3)
====================================================  ===================  ===================

With the mesh of release 1.4 these figures moved by 0.4 ps at most, since
the dense M8 lies over the partitions alone, away from the top's clock
trunk (top's clock check, run eco-09, with run top-19 in brackets).

====================================================  ===================  ===================
figure                                                SS                   FF
====================================================  ===================  ===================
``clk`` insertion delay to the top's registers        436.7 ps (436.4)     245.5 ps (245.3)
``aclk`` registers against ``clk`` registers          +6.5 ps (+6.8)       -14.9 ps (-14.7)
skew between the four partition clock pins            1.8 ps (1.8)         1.2 ps (1.3)
====================================================  ===================  ===================

Release 1.6 lays the tops out again, and the 1.0 GHz top's ``aclk``
balance now aims at the shift that routing brings (clock page): top's
clock check, run eco-11, with run top-22 in brackets.

====================================================  ===================  ===================
figure                                                SS                   FF
====================================================  ===================  ===================
``clk`` insertion delay to the top's registers        436.7 ps (436.4)     246.0 ps (245.8)
``aclk`` registers against ``clk`` registers          +12.5 ps (+12.9)     -12.3 ps (-12.2)
skew between the four partition clock pins            1.6 ps (1.8)         1.4 ps (1.5)
====================================================  ===================  ===================

Resets
------

``rst_n`` may be asserted and released at any time. It passes a two-stage
synchronizer, and the core reset lasts at least two ``clk`` cycles even for
a one-cycle pulse; the interface page gives its edges (Clocks and resets).
It clears the datapath and every register, mutes the DAC outputs and
ignores ``sym_``. AXI accesses to core resources during it end with SLVERR,
and a read that does returns 0. SRAM contents are kept.

Releases 1.0 to 1.5 break that last rule in one case: a read whose
handshake is the last ``aclk`` edge at which the core reset is in effect
ends with SLVERR but returns the data of the core's previous answer (the
last register or memory word read through the slave, 0 after a write, or
after power-up whatever the answer register powered up with). A driver
that ignores the data of every SLVERR response is not affected. Release
1.6 returns 0 there as everywhere else.

``aresetn`` may be asserted at any time, as the AXI rules allow, and must be
released synchronously to ``aclk``. It must stay low for at least three
``aclk`` cycles (6 ns). It passes a two-stage ``aclk`` synchronizer, whose
reset acts at the third ``aclk`` edge after the assertion (the fourth if the
assertion falls in an edge's setup window), so a pulse of three cycles has
reset the slave before the master's first access after the release. That
access is accepted at the fifth edge after the release. An AXI reset
leaves the core transmitting with its configuration. An access taken
before the reset acts is carried out whole in the core or not at all. The
interface page gives the outputs edge by edge.

The two resets are independent and may overlap in any order. At power-up,
though, both must be low together for at least three ``aclk`` cycles
(6 ns): from release 1.1 that is what clears ``DAC_FORMAT``, which either
reset alone keeps.

DAC data format
---------------

Release 1.0 drives the DAC in two's complement and mutes it with code 0.
Release 1.1 adds ``DAC_FORMAT`` at 0x002C, whose bit ``OFFSET`` selects
offset binary for DACs that take it: every sample's MSB is inverted at the
port, and a muted word carries the offset-binary zero, 100000, on every
sample. A core reset mutes the DAC with the zero of the format in use,
since the setting survives it. From power-up until software writes the
register the DAC gets two's complement zeros, which an offset-binary DAC
reads as a full negative step, so such a DAC must be held off (or its
output stage kept muted) until ``OFFSET`` is set. Write ``DAC_FORMAT``
before ``CTRL.TX_EN``: a new setting applies to the words that leave from
the ``clk`` edge after the one at which ``s_axi_bvalid`` rises for the
write, so words sent before that keep the old format. A release 1.0 driver
that sets ``CTRL``'s reserved bits cannot change the format, and 0x002C
answers SLVERR on release 1.0, so software can tell the two apart.

Lower sideband
--------------

The block makes the upper sideband. Software selects the lower one by
negating the three ``PRE_Q`` taps (with the default taps, one write of
``PRE_Q[1]`` = -16), which negates the whole Q rail, tone and correction
included. Two limits follow from the 6-bit taps: a tap of -32 has no
negative, and a change of two or more non-zero taps while transmitting
takes several writes, between which the words mix old and new taps. The
negated rail is one code off an exact mirror at exact halves, which round
upwards in both sidebands (e1 = 16 and x = 8 give +1 in the upper sideband
and 0 in the lower), and where clip6 acts, since it limits to +31 and -32.
The reference model gives the same suppression for both sidebands with the
default pulse, 17.5 dB over the band and 23.8 dB above Fs/32 at the DAC
(reference model page, release 1.1).

Power
-----

The block has one supply, VDD and VSS at 0.7 V. It is fed from flip-chip
bumps whose pads (16 um) sit on the M9 straps on a grid of 30 um, 15 by 5
bumps with VDD and VSS alternating, as listed in ``signoff/ssbtx.bumps.toml``
(``signoff/ssbtx_1100.bumps.toml`` for the grade). The chip's bump map must
keep that grid over the block. From release 1.4 each pad joins the two M9
straps of its net that lie under it, and each such footprint is a source of
the IR-drop analysis. The static drop is budgeted as 0.5% inside a
partition and 1.5% at the top, 2% of the supply in all.

For the supply and thermal design, take the figures at the operating
configuration. They are averages over the 2,000 cycles of the testbench's
workload vectors, run as a radio unit transmits: the correction on with a
loaded table, pre-emphasis taps set for the DAC and modulator, and symbols
in every cycle (test-case notes, Operating workload). Power is sign-off's
at the typical corner, and the drops are on VDD, with VSS in brackets.
Release 1.4's figures, over the same vectors at the reset configuration
(correction off, taps (0, 16, 0), about 90% of the cycles carrying
symbols), are given beside them.

==============================  =====================  =====================  =====================  =====================
figure                          1.0 GHz                1100 MHz grade         1.0 GHz, release 1.4   1100 MHz, release 1.4
==============================  =====================  =====================  =====================  =====================
``ssbtx_part``, each            34.44 mW               38.16 mW               32.23 mW               35.66 mW
pattern SRAMs, each             5.32 mW                5.84 mW                5.32 mW                5.84 mW
top's own cells                 5.98 mW                6.32 mW                5.90 mW                6.45 mW
``ssbtx``, all levels           154.36 mW              170.63 mW              145.45 mW              160.78 mW
IR drop in a partition          0.373% (0.354%)        0.409% (0.387%)        0.370% (0.352%)        0.405% (0.385%)
IR drop at the top              1.402% (1.280%)        0.964% (1.073%)        1.312% (1.199%)        1.471% (1.376%)
sum of the two drops            1.775%                 1.482%                 1.682%                 1.876%
runs                            part-14, top-22        g1100-part-04,         part-14, top-19        g1100-part-04,
                                                       g1100-top-08                                  g1100-top-06
==============================  =====================  =====================  =====================  =====================

The top's figure holds the four partitions and the two pattern SRAMs, and
the top's own cells are the rest. Each SRAM's figure is its Liberty energy
over the window plus the fixed power that sign-off adds (2.5 mW for each
256x32 and 1.2 mW for each 64x28 at 1.0 GHz, 2.75 and 1.32 mW in the
grade). The SRAMs have typical-only views, so all of these figures are
estimates. The sum adds the worse net of each level. The grade's top has
M7 straps over the partitions from release 1.5 (floorplan page, Power grid
under Top), which took its drop from 1.574% (1.472%) at the operating
configuration to 0.964% (1.073%); at 1.0 GHz the top meets its share on
release 1.4's grid and keeps 0.098 points. The ECOs' tops draw within
0.03 mW of their bases and have the same drops (runs eco-11 and gap-08).
The figures are release 1.6's; release 1.5's layouts read 154.30 and
170.77 mW with the same drops to 0.001 points (runs top-19 and
g1100-top-07).

The figures of releases 1.0 to 1.3, taken over the whole run, are lower
still, because nearly half of that run reads registers with the
transmitter off: 24.4 mW and
0.37% for the partition and 112.4 mW and 1.33% for the block at 1.0 GHz
(runs part-14 and top-18), 27.0 mW and 0.405% and 124.2 mW and 1.475% in
the grade (runs g1100-part-04 and g1100-top-05). Over the traffic the tops
of those releases read 1.761% and 1.948%, above their 1.5%. The timing page
gives the derivation (IR drop).

Test
----

Every flip-flop is on a scan chain of at most 250 flip-flops, each chain on
one clock. The block has 72 chains: ``scan_in[7:0]`` and ``scan_out[7:0]``
are the top's own (7 on ``clk`` of 153 or 154 flip-flops, 1 on ``aclk``), and
the 16 bits from ``8 + 16p`` are those of partition p (200 or 201 each).
The scan ports of each partition's chains are on the north edge directly
above it.

``scan_en`` at 1 selects the scan input of every flip-flop and opens every
clock gate. Both clocks run at 10 ns in shift mode, with ``rst_n`` and
``aresetn`` held high. ``scan_en`` must change only at a shift-period
boundary, within 450 ps after a common rising edge of ``clk`` and
``aclk``: the flow times its own paths over ten core cycles. Each scan flop
drives the next from its inverting output, so a chain of odd length
inverts its data. The chains are stitched after placement, so the RTL has
the scan ports with their outputs at 0.

Long-life grade
---------------

The block is closed at SS, 0.63 V and 100 C, with 5% on-chip variation and
6% end-of-life slowdown on late cell delays (1.113), 5% on nets and 0.95
early, and 10% on the SRAMs, whose views are typical only. The slews are
held to 80 ps on data and 50 ps on clocks. ``scripts/grade.tcl`` writes
these as ``ssbtx_grade.sdc`` from the installed kit and the sign-off
limits. The chip's own constraints must source that fragment after their
clocks and loads, as the block's do, so that the block's paths are timed
under the same grade. The script reads the kit and the sign-off limits
of the repository, where ``make grade-check`` compares the fragment with
what the script would write now.

Hand-off set
------------

``make handoff`` builds the set of the current release, 1.1, into
``build/handoff/`` from a clean checkout, running synthesis, both layouts
and the ECO first where they are missing, and writes ``MANIFEST.md5`` with
a checksum of every file. The top's files come from the ECO's layout and
the reference model is release 1.1's; ``make handoff-1.0`` builds release
1.0's set into ``build/handoff-1.0/``. Nothing in either is committed.

=====================================  ==========================================================
file                                   contents and how it is made
=====================================  ==========================================================
``ssbtx.odb``, ``ssbtx_part.odb``      routed database of each level as the flow saves it
                                       after its final stage
``ssbtx.def``, ``ssbtx_part.def``      the same layouts as DEF
``ssbtx.gds``, ``ssbtx_part.gds``      GDS of each level, streamed by the flow; the top's holds
                                       the partitions' layout
``ssbtx.lef``, ``ssbtx_part.lef``      abstract of each level: outline, pins, obstructions
``*_slow.lib``, ``*_typical.lib``,     timing model of each level at SS, TT and FF, each written
``*_fast.lib``                         in a session of its own from the routed layout and its
                                       extracted parasitics, with constraints that have no
                                       ``set_driving_cell``
``ssbtx.v``, ``ssbtx_part.v``          final netlist of each level, with scan and the tree
``ssbtx.spef``, ``ssbtx_part.spef``    extracted parasitics of each level
``*_func.sdc``, ``*_shift.sdc``        sign-off constraints of each level and mode
``ssbtx_grade.sdc``, ``grade.tcl``     the long-life grade fragment and the script that writes it
``ssbtx_trunk.txt``,                   the own checks' reports of the clock trunk's layers
``ssbtx_part_trunk.txt``
``model/ssbtx_model.py``,              bit-exact reference model, which reads QTAPS from the
``rtl/ssbtx_pkg.sv``                   package beside it
=====================================  ==========================================================

Estimates and model error
-------------------------

These figures rest on estimates:

- The SRAMs have typical-only timing views and no layout, so the paths
  through them and the IR drop at them are estimates. The constraints
  derate them by 10% rather than 5%.
- DRC runs on a sample of 10 um windows as sign-off draws them (36 of 130
  in the partition, 135 of 675 in the top), and on two further draws of
  each level for the release (runs/drc-seeds.txt). On release 1.1's
  layout the three draws checked 45 of the 52 tiles that hold the ECO's
  cells (runs/drc-eco.txt).
- The partition's timing model is an abstraction of its routed layout. The
  table gives the worst slack of the paths through the partition's pins,
  timed flat with the partition's netlist and parasitics and timed through
  its Liberty model (``make -f flow/flow.mk port-slack``, on the layouts
  of run eco-08 of release 1.1).

==================  ===========  ===========  ===========  ===========
worst slack, ps     SS flat      SS model     FF flat      FF model
==================  ===========  ===========  ===========  ===========
input setup         105.1        105.0        357.9        357.7
input hold          47.7         54.7         13.7         19.5
output setup        124.6        122.5        427.3        425.9
output hold         102.1        101.8        49.3         49.1
==================  ===========  ===========  ===========  ===========

On paths between registers the model is within 2.1 ps of flat timing and
at most 0.1 ps optimistic. Its clock-to-output arcs are up to 2.5 ps slower
than flat, since the top derates the whole arc by the cell factor of 1.113
where flat timing derates the partition's own wires by 1.05. The larger
differences, up to 7.0 ps optimistic on input hold (6.4 ps on release
1.0's run top-18), are on paths from the
top's scan ports, whose budgets count from the mean register arrival: flat
timing averages over the partitions' registers as well, the model sees
only its clock pin. Neither analysis includes crosstalk. The table is from
the ``port-slack`` report on the layouts of run eco-08 (function mode,
worst over the four partitions), run on the working build, whose layouts
are those of the release run.

1100 MHz speed grade
--------------------

Release 1.2 is release 1.1's block laid out again for a DAC of 35.2 GS/s
at 17.6 GBd. Outline, pins, registers and resets are those of release 1.1,
and both levels have their own layouts. The grade signs off with
``signoff/ssbtx_1100.toml`` and ``signoff/ssbtx_part_1100.toml``.

``clk`` runs at 909 ps (1100 MHz) and ``aclk`` at 1818 ps. Both still come
from the same divider chain with the same edges, and both run at 10 ns in
shift mode. The two clock pins may still be 20 ps apart. The port budgets
keep their figures in ps, so the block has less of each period for itself:

===============  ======  =========================================  ============================
interface        clock   budget outside the block                   left inside the block
===============  ======  =========================================  ============================
``sym_``         clk     450 ps input delay                         909 - 450 - 30 = 429 ps
``dac_``         clk     400 ps output delay                        909 - 400 - 30 = 479 ps
``s_axi_``       aclk    1000 ps input and output delay             1818 - 1000 - 30 = 788 ps
``rst_n``        clk     asynchronous, 450 ps input row,            88.8 ps, of which the pin to
                         1000 ps bound                              the first stage uses 38.4
``aresetn``      aclk    asynchronous, 450 ps input row,            86.3 ps, of which the pin to
                         1000 ps bound                              the first stage uses 17.1
``scan_``        clk     450 ps in, 400 ps out                      as ``sym_`` and ``dac_``
===============  ======  =========================================  ============================

The resets keep the 1.0 ns bound of releases 1.0 and 1.1 rather than one
period, because at 909 ps the path from the pin to the first stage would
have less time than the stage's setup (timing page, Reset paths under the
1.0 ns bound). For them the last column is the time from the pin to the
first stage that the grade's clock tree leaves, from the sign-off timing
of run g1100-top-03 (setup slack +50.4 and +69.2 ps). The split of a partition
port path between the top and the partition changes as well, which matters
only inside the block (timing page, Partition port split).

The grade's partition timing model against flat timing, as for release
1.1 above (``make -f flow/flow.mk port-slack GRADE=1100 FLOW_CORES=4``,
on the grade's layouts in the release run of release 1.2, whose sign-off
figures are those of runs g1100-part-03 and g1100-top-03; function mode,
worst over the four partitions):

==================  ===========  ===========  ===========  ===========
worst slack, ps     SS flat      SS model     FF flat      FF model
==================  ===========  ===========  ===========  ===========
input setup         79.2         79.2         264.2        266.7
input hold          58.3         62.7         12.2         15.9
output setup        117.6        115.6        345.2        340.8
output hold         81.4         81.0         37.9         37.9
==================  ===========  ===========  ===========  ===========

As at 1.0 GHz, the model is optimistic by up to 4.4 ps on input hold, on
paths from the top's scan ports (at FF 3.7 ps, leaving 12.2 ps flat), and
by 2.5 ps on input setup at FF, on a scan path with 264 ps to spare.

The IR-drop budget stays 0.5% in a partition and 1.5% at the top, with the
SRAM power scaled to the clock (plan, 1100 MHz speed grade). The timing
page estimates the grade's drops from release 1.1's (IR drop). The grade's
sign-off measured 0.41% in the partition (run g1100-part-03) and 1.47% at
the top (run g1100-top-03), 1.87% in all, which leaves 0.03 points at the
top. Both are estimates, because the SRAMs enter as fixed power, and both
are averages over the whole workload run (Power above gives the figures
over the traffic).

``make handoff-1100`` builds the grade's hand-off set in
``build/g1100/handoff/``, beside release 1.1's in ``build/handoff/``. It
holds the same files as release 1.1's set, made from the grade's layouts.
The grade's functional constraints (``ssbtx_1100_func.sdc``,
``ssbtx_part_1100_func.sdc``) come with the common files that they read and
``ssbtx_speed.sdc``. None of it is committed.

Release 1.3
-----------

Release 1.3 is the 1100 MHz grade laid out again with banks of spare cells
at both levels, and one change made on that base in metal alone, the flag
``STATUS.SYM_GAP``. Outline, pins, budgets, clocks, resets and every other
register are those of release 1.2. The scan chains change: each
partition's 16 chains now hold 203 or 204 flops instead of 200 or 201, and
the top's seven ``clk`` chains hold 155 flops each instead of 153 to 156,
since the spare flops are stitched in (clock page, Spare flops). Scan
patterns of release 1.2 do not fit release 1.3.

Symbol gap flag
~~~~~~~~~~~~~~~

``SYM_GAP`` is bit 2 of ``STATUS`` (0x000C). It tells the driver that the
data source has left out at least one cycle of symbols since the last
``STATUS`` read, while the block was transmitting data. A gap is a cycle
with ``sym_valid`` low while ``CTRL.TX_EN`` is 1 and ``SOURCE`` selects data,
and it goes out to the DAC as 16 blank symbols. ``SYM_COUNT`` counts the
cycles that carried symbols, so it cannot show a single gap. Cycles while
the transmitter is disabled, while another source is selected or during a
core reset are not gaps. The interface page gives the exact edges (Symbol
gap flag).

Every ``STATUS`` read returns the flag and clears it, a read made for
``dac_valid`` or ``TONE_BUSY`` as well. A driver that polls ``TONE_BUSY``
must therefore keep bit 2 of each read, for example by ORing it into a
copy of its own. A gap in the cycles
around a read is reported by that read or by the next one. If the source
starts after ``TX_EN`` is set, the cycles before its first symbols are
gaps too, so the driver should read ``STATUS`` once after the stream has
started and ignore bit 2 of that read.

A core reset clears the flag, and a gap before the reset is never
reported. A ``STATUS`` read during a core reset ends with SLVERR and
returns 0.

An AXI reset leaves the flag, with one exception. A ``STATUS`` read that
the AXI reset cuts after the core has answered may clear the flag without
returning it, because the core cannot know at the edge of its answer
whether the answer will reach the master. That can happen only when
``aresetn`` falls after the read's handshake, or inside the setup window
of its edge, and before the response completes. After an AXI reset that
may have cut a ``STATUS`` read, the driver should count the interval since
its last completed ``STATUS`` read as unknown.

The flag exists only in release 1.3 of the 1100 MHz grade. Releases 1.0,
1.1 and 1.2 read bit 2 as 0, the same value as no gap, and no register
tells release 1.3 apart from release 1.2 (``ID`` and ``PARAMS`` are the
same). The driver must therefore know from the chip which release it
runs on.

Clocks
~~~~~~

``clk`` and ``aclk`` keep the grade's periods, pins and edges, and the two
clock pins may still be 20 ps apart. The top's tree is built again on the
base with one change to its tap rule (clock page, Spare flops), and the
ECO leaves it as it is. From the top's clock check:

==================================================  ==============  ==============  ==============
figure                                              release 1.2     base            ECO
                                                    (g1100-top-03)  (g1100-top-05)  (gap-04)
==================================================  ==============  ==============  ==============
``clk`` insertion delay to the top's registers, SS                  431.8 ps        431.8 ps
``clk`` insertion delay to the top's registers, FF                  242.9 ps        242.9 ps
``aclk`` registers against ``clk`` registers, SS    +8.4 ps         +8.5 ps         +8.6 ps
``aclk`` registers against ``clk`` registers, FF    -11.8 ps        -12.2 ps        -12.2 ps
skew between the four partition clock pins, SS                      0.7 ps          0.7 ps
skew between the four partition clock pins, FF                      0.5 ps          0.5 ps
==================================================  ==============  ==============  ==============

In release 1.4 the grade's top has a denser M8 over its whole area, which
makes ``clk`` later at its top registers by 1.6 ps at SS and 1.0 ps at FF
(runs g1100-top-06 and gap-05 give the same figures): insertion delay
433.4 ps at SS and 243.9 ps at FF, ``aclk`` +7.2 ps and -13.0 ps from
``clk``, and the partition clock pins 0.7 ps and 0.5 ps apart.

The check allows 15 ps between ``aclk``'s and ``clk``'s registers, so
2.8 ps are left at FF.

Port timing
~~~~~~~~~~~

The budgets at the pins are release 1.2's. Under their 1.0 ns bound the
reset paths are the top's worst setup paths, with ``rst_n`` at +59.1 ps
in the sign-off of g1100-top-05 and of the ECO (+50.4 ps in release 1.2).

The partition's timing model against flat timing on the base's layouts,
as for release 1.2 above (``make -f flow/flow.mk port-slack GRADE=1100
FLOW_CORES=4``, run g1100-top-05 with the views of g1100-part-04;
function mode, worst over the four partitions):

==================  ===========  ===========  ===========  ===========
worst slack, ps     SS flat      SS model     FF flat      FF model
==================  ===========  ===========  ===========  ===========
input setup         107.2        112.3        273.1        272.9
input hold          48.8         54.2         14.4         16.4
output setup        96.1         94.2         335.9        334.2
output hold         104.4        104.2        48.6         48.5
==================  ===========  ===========  ===========  ===========

On input hold the model is optimistic by 5.4 ps at SS and 2.0 ps at FF
(4.4 and 3.7 ps in release 1.2), on paths from the top's scan ports. At SS
it is also optimistic on input setup. The worst flat path is a scan input
into partition 1 (``scan_in[34]``) at 107.2 ps, while the model's worst
is a window path at 112.3 ps, so the model gives that scan path at least
5.1 ps more than flat timing does. The same report on the ECO's top is
within 0.6 ps of the base's.

IR drop
~~~~~~~

The budget is release 1.2's, 0.5% in a partition and 1.5% at the top,
with the SRAM power scaled to the clock.

=======================  ===========  ========  ================================
level                    power at TT  IR drop   run
=======================  ===========  ========  ================================
``ssbtx_part`` (each)    27.0 mW      0.405%    g1100-part-04 sign-off
``ssbtx``, all levels    124.2 mW     1.475%    g1100-top-05 and gap-04 sign-off
sum of the two drops                  1.880%    own check of both reports
=======================  ===========  ========  ================================

The top keeps 0.025 points of its 1.5%. The ECO's drop is the base's,
since it adds no cell. Both drops are estimates, because the SRAMs enter
as fixed power. They are averages over the whole workload run. Over the
traffic alone the same layouts give 35.66 mW and 0.405% in the partition
and 160.77 mW and 1.948% at the top, base and ECO alike. The new mesh of
release 1.4 brings the base's top to 1.471% (run g1100-top-06, Power
above).

Spare banks
~~~~~~~~~~~

The base holds spare cells for the changes that may follow tape-out. Each
bank holds eleven LVT cells: NAND2x1, NOR2x1, AOI22x1, OAI21x1, XOR2x1,
INVx1, INVx2, BUFx2, one scan flop (SDFHx1) and the tie cells TIELOx1
and TIEHIx1. Every input and the flop's D are tied low, the TIEHIx1
output is an open constant 1, and the flop is on ``clk``, ``scan_en`` and a
chain. The floorplan page gives the bank, the places and the drive (Spare
banks).

=========  =====  ===================================================
level      banks  places
=========  =====  ===================================================
partition  42     6 by 7 grid over the core, every standard-cell site
                  within 14.31 um of a spare
top        8      00 to 03 in the west region, at ``u_regs``,
                  ``u_bridge``, ``u_axi_slave`` and ``u_source``, 04 and
                  05 in the north channel, 06 and 07 in the south strip
=========  =====  ===================================================

A change uses them as release 1.3's did (plan, Spare banks and a
metal-only ECO). The RTL change is a patch in ``eco/``, applied to a copy
of the tree and synthesized. The synthesized change is written as bank
gates, and ``scripts/eco_spares.py`` puts the gates of each type on free
spares near their fan-in, at the least total distance, and writes the pin
edits. The script knows NAND2, NOR2, OAI21, inverters and buffers (a
BUFx2, or an XOR2 with B low). A change that needs an XOR2 or an AOI22 of
its own adds that form to it. The new nets are routed on M1 to M5 with
every other net held, and ``scripts/eco_splice.py`` splices them into the
base. The spare report (``scripts/check_spares.py``), given the spares
that the change uses, checks that they are wired and that the rest are
still tied. The change needs a sign-off configuration of its own with a
``[frozen]`` table, as ``signoff/ssbtx_1100_gap.toml`` has.

A spare flop has no reset and runs on the free clock, so a change builds
its reset and any enable in logic, as ``SYM_GAP`` does. Its output is QN.
A change rewires only its D and adds loads to QN, so that its chain keeps
its length and polarity.

A metal-only change of the top keeps V5 and the layers above it. They
carry the top's clock trunks and long channel wires (M6 and M7) and the
power grid (M8 and M9), and a change routed over them would shift the
balance of the clocks. A change that cannot be routed on M1 to M5 needs
new masks above them and is no longer a metal-only change. The partition
is one hardened block placed four times, so a change inside it changes all
four instances, the partition's views and the top that reads them.

Release 1.3 uses 20 spares of the top's banks 00 to 03 (run gap-04). Of
those four banks' 16 NAND2, NOR2, AOI22 and OAI21 cells, 2 are left (the
AOI22 of banks 02 and 03), with 5 of their 8 inverters, their 4 XOR2, 2
of their 4 buffers and 3 of their 4 flops. The north and south banks and
every bank of the partition are unused, and 68 of the top's 88 spares are
still tied.

Hand-off set of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f eco/sym_gap.mk gap-handoff`` writes release 1.3's set into
``build/gap/handoff/``, with a checksum of every file in ``MANIFEST.md5``.
Its ``base/`` folder holds the base's set of both levels, as ``make
handoff-1100`` writes it into ``build/g1100/handoff/``, and the spare
reports of both levels. Its ``eco/`` folder holds the ECO's top: database,
DEF, GDS, netlist, SPEF, LEF and timing views at SS, TT and FF, the
constraints by mode, the trunk and spare reports, the gates file, the
mapping, the pin edits, the route report with the masks that changed, and
the patched reference model. The partitions of release 1.3 are those of
``base/``. Release 1.2's set is built from its release commit, 8f481da,
since the grade's configurations on the main branch are now release 1.3's
base. None of it is committed.
