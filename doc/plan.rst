Sleet-SSBTX plan
================

Sleet-SSBTX is the transmit DSP of a single-sideband direct-detect fronthaul
transceiver. In every 1 ns core cycle it takes 16 PAM4 symbols and gives the
DAC 32 I and 32 Q samples of 6 bits, so it runs at 16 GBd and 32 GS/s
without stalls. It is closed on ASAP7 at the long-life grade (SS, 0.63 V,
100 C, with a 6% end-of-life late derate on cell delays on top of 5% OCV).
Ports, registers and resets are in the interface page.

Function
--------

Symbols are numbered s = 16t + k in cycle t, and samples n = 32t + m. Sample
n = 2s + phase belongs to symbol s. Each symbol has an amplitude a[s] of -3,
-1, +1 or +3, or 0 when it is blank. The upsampled sequence is u[2s] = a[s]
and u[2s + 1] = 0.

Tap array
~~~~~~~~~

For every sample::

    I[n] = sum over k = -8 .. 7             of hI[k] u[n - k]
    Q[n] = sum over k = -QTAPS/2 .. QTAPS/2-1 of hQ[k] u[n - k]

Only the terms with n - k even are non-zero, so a sum has 8 (I) or QTAPS/2
(Q) terms, each 0, +c, -c, +3c or -3c. The coefficients are 10-bit signed
integers. The sums are 16-bit signed and never wrap, since even 20 terms of
3 x 512 stay below 32768.

Sample step
~~~~~~~~~~~

::

    xI[n] = sat10( ((I[n] + 4) >>> 3) + cI[n] + tI[m] )
    xQ[n] = sat10( ((Q[n] + 4) >>> 3) + cQ[n] + tQ[m] )

``>>>`` is an arithmetic shift, and sat10 limits to -512 .. 511. cI and cQ
are the 7-bit signed corrections of symbol s at its phase, read from the
correction table at word 16 L(s - 1) + 4 L(s) + L(s + 1), where L is the
level index 0 to 3 of -3, -1, +1, +3. The correction is 0 when any of the
three symbols is blank or correction is disabled.

Tone
~~~~

The tone has frequency f x Fs/32 (f = 0 to 15) and amplitude A (0 to 511),
so it repeats every cycle and is a constant for each position m. The
quarter-wave table has the nine entries ``T[i] = round(511 sin(pi i / 16))``,
i = 0 to 8, as the reference on sine and cosine generation builds it with a
granularity of 8 and 10 bits::

    T = 0, 100, 196, 284, 361, 425, 472, 501, 511

The phase of position m is ph = (f m) mod 32, with quadrant q = ph[4:3] and
index i = ph[2:0]::

    S(ph) = T[i], T[8 - i], -T[i], -T[8 - i]   for q = 0, 1, 2, 3
    C(ph) = S((ph + 8) mod 32)
    tI[m] = (A C(ph) + 256) >>> 9
    tQ[m] = (A S(ph) + 256) >>> 9

The reference folds the table address from a running count. That folding
gives wrong values for f = 11, 13, 14 and 15, so we compute the phase of
each position directly and take only the table values from the reference.

Pre-emphasis
~~~~~~~~~~~~

For each rail, with 6-bit signed taps e0, e1, e2::

    y[n] = clip6( (e0 x[n] + e1 x[n - 1] + e2 x[n - 2] + 128) >>> 8 )

clip6 limits to -32 .. 31. The defaults are e0 = 0, e1 = 16 and e2 = 0, so
the filter delays by one sample and maps the range of x onto the DAC's.

Pipeline and latency
--------------------

===== ========= ====================================================
stage place     work
===== ========= ====================================================
T1    top west  ``sym_`` input register, with the ``CTRL`` fields that
                apply to the sampled symbols
T2    top west  Gray decoding, source select, blanking
T3    top west  symbol history; the window bus waits one cycle for the
                symbols after the centre cycle, which T2 already holds
P1    partition window register, SRAM addresses
P2    partition term select and carry-save reduction, SRAM read
P3    partition carry-propagate sums, correction word registered
P4    partition x with correction, tone and saturation; ``nbr_out``
P5    partition ``nbr_in`` registered, own x delayed to match
P6    partition pre-emphasis partial products, carry-save sum
P7    partition round, clip, ``smp_`` register
T4    top south DAC gather register on ``dac_``
===== ========= ====================================================

A symbol sampled at edge 1 leaves at edge 11, against 14 allowed. The
window of centre cycle t spans symbols ``1 - QTAPS/4`` to ``15 + QTAPS/4``
(QTAPS = 28: -6 to 22), so one shared bus of 29 symbols of 3 bits runs
along the north channel, and partition p takes the 17 symbols from
``4p - 6``. The path from partition 3 to partition 0 passes one top
register, which gives partition 0 the samples of the cycle before.

Configuration path
------------------

The AXI slave and its handshake run on ``aclk``, everything it configures
on ``clk``. The two sides meet in a four-phase level handshake: the AXI
side raises a request with address and data in registers and holds it
until it sees the core's answer, and the core holds the answer until the
request falls. Both clocks are timed together, so this needs no
synchronizer and no multicycle path. The core's register set drives one
configuration bus to the four partitions, with a select for each, through
a repeater stage half way along the north channel, and collects their ORed
read data through the same stage. In the bench's ``reset_async`` run a
``PRBS_SEED`` write took 5 ``aclk`` cycles from presentation to response and
a coefficient access, which goes out to the partitions, 9. A tone write
takes about 40.

Sizes
-----

The Q filter length sets the partition's size. The first synthesis gave
27,929, 29,204, 31,124, 31,602 and 33,951 cells at QTAPS = 24 to 40 in
steps of 4, so QTAPS = 28 comes nearest the planned 30,000 cells, and
costs about 1 dB of sideband suppression at the DAC against 32 (reference
model page). The frozen RTL synthesizes to 29,204 cells with 3,209
flip-flops for the partition. The top gave 4,099 cells with 1,160
flip-flops at the freeze, and 4,109 cells with 1,163 flip-flops (1,072 on
``clk``, 91 on ``aclk``) with the AXI reset synchronizer added after it
(AXI reset change below). The top holds every unit the specification lists
and has no sizing parameter. Its datapath is registers and multiplexers,
so its planned count is corrected from 11,000 to about 4,100, from its
synthesis at the freeze. We add nothing to reach an estimate and cut no
function to meet one.

The cell limit of each level is the plan's size ceiling, twice its planned
count, because synthesis settings alone move the count by half: 60,000
for the partition and 8,200 for the top. Sign-off's size bar is 1.5 times
the ceiling. The partition has 16 scan chains of 200 or 201 flip-flops,
and the top 8 (7 on ``clk`` of 153 or 154, 1 on ``aclk``), so the block has
72.

RTL freeze
----------

The RTL is frozen with the outline: the commit that set the partition core
to 93.798 x 127.440 um and the top die to 444.896 x 147.616 um (floorplan
page, outline at RTL freeze) holds the frozen RTL, and the sign-off
configurations bound both dies to that outline. The layout runs before the
freeze called for no RTL change. From the freeze on, CI runs sign-off's
coverage check as well, and an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

AXI reset change
----------------

The first RTL change after the freeze lets ``aresetn`` be asserted
asynchronously, as the AXI rules allow. Its reasons are review case S3 and
the open sign-off item on it. The design review page lists the findings
of the change's review (A1 to A4) with the runs that cover them.

``aresetn`` now passes a two-stage ``aclk`` synchronizer of the same kind
as ``rst_n``'s before it resets any state, and every flip-flop keeps its
synchronous reset. Since the master's valid, ready, address and data can
fall at the same moment, the slave sends an access to the core only from a
decision registered at the handshake edge and raises the request one edge
later, so a register access takes one ``aclk`` cycle more. ``aresetn`` must
stay low for three ``aclk`` cycles, and the interface page gives the outputs
edge by edge. The partition is unchanged, and the top was taken through the
flow and sign-off again.

DAC data format select (release 1.1)
------------------------------------

Release 1.0 drives the DAC in two's complement and mutes it with code 0.
Many DACs take offset binary, where a sample is the two's complement code
with its MSB inverted and the analog zero is 100000. Software cannot make
that change: an offset of 32 codes added in the datapath would clip at
+31, and a muted word is a hardware zero, which an offset-binary DAC reads
as full negative scale. Release 1.1 therefore adds ``DAC_FORMAT`` at
0x002C. A register of its own, rather than a bit of ``CTRL``, keeps a
release 1.0 driver that sets ``CTRL``'s reserved bits from changing the
format, since release 1.0 refused 0x002C. The lower sideband needs no
hardware: negating the three ``PRE_Q`` taps negates the whole Q rail, tone
and correction included (interface page, lower sideband). The design
review page lists the findings of the change's review (B1 to B5, C1 to C3).

Only the top changes. ``DAC_FORMAT`` is one flip-flop on the free ``clk``
in the register set, cleared only while the core reset and the AXI reset
are both in effect, so that a core reset mutes an offset-binary DAC at its
own zero. The DAC gather holds one copy of it per partition group in the
south strip, on the free clock and loaded at every edge, like the valid
copies, and inverts the sample MSBs in T4, between the partitions' ``smp_``
pins and the ``dac_`` register. So the ports stay driven from registers,
the latency stays 11 cycles, and every word from the ``clk`` edge after the
write's response on uses the new setting. The top synthesizes to 4,152
cells with 1,168 flip-flops.

The change is an ECO on the routed top of release 1.0: its RTL, model and
bench changes are the patches in ``eco/``, and a scripted stage copies the
changed registers' cones into release 1.0's database (release notes,
release 1.1). Release 1.0 keeps its files and still builds as it was.

1100 MHz speed grade (release 1.2)
----------------------------------

Some radio units drive a faster DAC, at 35.2 GS/s, and carry a FEC with
more overhead at 17.6 GBd. Release 1.2 serves them with a second speed
grade of the block, which has release 1.1's function and a core clock of
1100 MHz (909 ps) and is laid out again at both levels. It is a new layout
and not a change to a signed-off database, so it is no ECO. Releases 1.0
and 1.1 keep their files, layouts and hand-off sets, and ``make`` still
builds and signs them off as before.

The grade is called ``1100``. It signs off with
``signoff/ssbtx_part_1100.toml`` and ``signoff/ssbtx_1100.toml``, which
include the locked limits in ``signoff/ssbtx_part_1100.limits.toml`` and
``signoff/ssbtx_1100.limits.toml``. Levels, instances, clocks, modes and
port prefixes do not change.

We take release 1.1's RTL and bench as they are, ``DAC_FORMAT`` included,
and the bench stays locked. Nothing is cut to make timing. Every unit, tap
and SRAM stays, and QTAPS stays 28. The block still takes 16 symbols in
every cycle, and the latency stays 11 cycles against the 14 allowed.

The rest of the specification applies to the grade unchanged, with two
figures that its review settled (design review page, D1 and D3). The
bounds on ``rst_n`` and ``aresetn`` stay at the released 1.0 ns. The SRAM
power that the IR-drop budget adds grows with the clock, to 1.32 mW for
each 64x28 and 2.75 mW for each 256x32.

The grade has to fit the same site in the chip. The outline, the places of
the SRAMs and partitions, the pin sides and order, the south strip, the
north channel and the channels between the partitions therefore stay those
of release 1.0. The grade may change the placement, cell sizes and
threshold voltages (flip-flop and clock-buffer flavors too, with hold
checked at FF), the targets of the clock trees and useful skew, the
repeaters on the channel wires, and the power straps where the IR drop
needs more.

At 909 ps the worst partition path is about 80 ps short (timing page,
Period). There is plenty of room for SLVT, which makes up 5.8% of the
partition's cells and 8.9% of the top's against the 32% allowed (runs
part-14 and eco-08). Most flip-flops and all clock buffers are RVT. In the
routed partition of run part-14 that is 2,878 of the 3,209 flip-flops and
all 178 buffers of the clock tree. The main lever is therefore a
repair toward SLVT that takes most cells of every near-critical cone, and
the second is the placement of the coefficient fan-out. Useful skew gives
about 15 ps at most (clock page, 1100 MHz speed grade), and the paths
through the correction SRAMs are not near-critical. We therefore expect to
move reduction levels of the Q sums into the next pipeline stage, which
has slack. Such an RTL change must keep the cycle behavior of every port
and the latency of 11 cycles. Like release 1.1's changes it is a patch
that ``make`` applies to a copy of the RTL, and its commit names the
timing report that asked for it.

Spare banks and a metal-only ECO (release 1.3)
----------------------------------------------

None of our layouts up to release 1.2 holds spare cells, so every change
of function has needed new base layers. A block in production keeps spares
for the changes that come after tape-out. Release 1.3 therefore lays the
1100 MHz grade out again with banks of spare cells at both levels, signs
that base off, and makes a first change on it in metal alone. The change
is small, and it serves mainly to prove the banks and the flow that uses
them.

Base with spare banks
~~~~~~~~~~~~~~~~~~~~~

The base is the grade with spare banks (runs g1100-part-04 and
g1100-top-05). It signs off with the grade's configurations,
``signoff/ssbtx_part_1100.toml`` and ``signoff/ssbtx_1100.toml``, whose
locked limits do not change. The banks are made by a stage of their own,
``flow/scripts/spare_banks.tcl``, which runs after the first global
placement in ``flow/scripts/scan_stitch.tcl`` and before the chains are
stitched, so that the spare flops join the chains like every other flop.
Its settings stand under placement in ``flow/part/config_1100.mk`` and
``flow/top/config_1100.mk``. Releases 1.0 and 1.1 set none of them, so
their layouts come out as before. Release 1.2's layouts have no spares
and are built from its release commit, 8f481da.

Each bank holds the gates that a small change needs most often, one scan
flop and two tie cells. The partition has 42 banks on a regular grid, and
the top has 8, beside the modules of the west region and in the north
channel and the south strip. The floorplan page gives their contents,
places and share of the cells (Spare banks), and the clock page what the
spare flops do to the trees and chains (Spare flops).

Symbol gap flag
~~~~~~~~~~~~~~~

The change is ``STATUS`` bit 2, ``SYM_GAP``, a sticky flag for the radio
unit's software. With ``TX_EN`` set and ``SOURCE`` on data, a cycle sampled
with ``sym_valid`` low is sent as 16 blank symbols, and ``SYM_COUNT`` alone
cannot show one such gap. The flag is set at the edge at which
``SYM_COUNT`` would have counted the cycle, and a ``STATUS`` read returns it
and clears it. The interface page gives the exact edges and what each reset
does (Symbol gap flag). Every other bit, register and port keeps release
1.2's behavior, and the latency stays 11 cycles.

In the RTL the change is one register, ``u_regs.sym_gap``, and its cone.
It is set from ``u_source``'s T1 registers, the ones that count
``SYM_COUNT``. Setting it an edge earlier would take ``sym_valid``, with its
450 ps input budget, straight to a spare flop (design review page, E4).
The flag reaches the read data as one OR term into the D input of
``answer_rdata[2]``, so the rest of the answer multiplexer stays as it is.
The RTL, model and bench changes are ``eco/sym_gap_rtl.patch``,
``eco/sym_gap_model.patch`` and ``eco/sym_gap_bench.patch``, which
``eco/sym_gap.mk`` applies after the DAC format's patches to a copy of the
tree. The ECO signs off with ``signoff/ssbtx_1100_gap.toml`` and
``designs/ssbtx_1100_gap.json``.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

We write the synthesized change as bank gates in ``eco/sym_gap.gates``:
six NAND2, six NOR2, two OAI21, two buffers, three inverters and one
flop. ``scripts/eco_spares.py`` gives each gate a free spare that can take
it, so that the gates of each type lie as near the mean place of their
fan-in as they can in total (the Hungarian method), a stand-in counting
as 10 um farther than a spare of the gate's own kind. The two buffers carry
the nets that run from one bank to another, which an x1 gate alone drove
slower than 80 ps at SS. A spare of another
kind can stand in when the inputs that it does not need stay on the bank's
tie-low net:

==========  ================================================
gate        spares that can take it
==========  ================================================
NAND2       NAND2, OAI21 with A2 low, or AOI22 with B1 and B2
            low
NOR2        NOR2, or AOI22 with A1 and A2 joined and B1 and B2
            joined
OAI21       OAI21
buffer      BUFx2, or XOR2 with B low
inverter    INVx1, INVx2
==========  ================================================

The change takes 20 spares, all from the four banks of the west region
(00 to 03). The new register is ``spare_01_flop``, which the base already
has on the ``clk`` tree and in a scan chain. Only its D input is rewired
and its QN output gains loads, so its chain keeps its length and its
polarity at ``scan_out`` (design review page, E3).

Masks
~~~~~

Of the top's layers the ECO may change only M1 to M5 and the vias
between them:

=====================  ============  =======================================
layers                 in the ECO    what they carry
=====================  ============  =======================================
cells and fill         held          every cell in its place, fill included
M1 to M5, V1 to V4     may change    cell pins, signal wires, the new
                                     connections
V5, M6, V6, M7         held          the top's clock trunks and long channel
                                     wires, the M6 and M7 straps
V7, M8, V8, M9         held          the power mesh
=====================  ============  =======================================

M6 and up are held because the balance of the clocks and the power grid
rest on them. Release 1.1's ECO stage routed each net whose pins had
changed again from scratch, over all layers. In its run eco-03 new wires
ran on M6 beside the south trunk and ``aclk`` came to -15.2 ps from
``clk`` at FF, against -14.6 ps before and the clock check's 15 ps. In
eco-04 the route was held to M2 to M5, and the router took up every net
outside that range again, 63 clock nets among them, which put ``aclk`` at
-27.1 ps (``runs/eco-01-08.rst``). The gap flag adds loads to existing
nets (source and bridge registers, the register decode, the core reset),
so a stage like that one would move wires on M6 and M7 too (design review
page, E2).

The ECO therefore keeps every existing wire, adds or cuts segments on M1
to M5 alone, and joins an existing net only at a pin or at a via below M6.
The changed nets are routed in a session of their own from the base's DEF,
with every other net held as fixed special wiring, and
``scripts/eco_splice.py`` splices the new wiring back into the base. Fill
stays where it is. Such a change costs the nine masks from M1 to M5 and
leaves the base layers and the eight masks from V5 up as they are. The
partitions and their views are the base's.

Sign-off
~~~~~~~~

``signoff/ssbtx_1100_gap.toml`` includes the grade's locked top limits.
Its ``[frozen]`` table starts from the base's routed top and keeps the
ports, pins, pin order, outline and base layers, with every wire and via
from V5 to M9 held. Its own goals are no cell added, removed, resized or
moved, a latency of 11 cycles, 16 symbols a cycle and the outline. The
ECO must pass it and every own check of the top, flat timing at 909 ps
among them.

Power and IR drop at sustained traffic (release 1.4)
----------------------------------------------------

Up to release 1.3 sign-off took power, and the static IR drop that follows
from it, as the average over the whole workload run of the testbench.
Before its traffic that run reads every register and coefficient over AXI
with the transmitter off, about 2,000 core cycles with the datapath clock
gate closed, so nearly half of the averaged run was idle. A radio unit
transmits continuously, and the grid has to hold the drop at that current.
Release 1.4 therefore takes power and the drop over the traffic alone, on
both products, and strengthens the grids that miss. It changes no RTL and
no function. The design review page lists the findings of its review (G1
to G6) and of the power recovery that it replaced (F1 to F8).

Window
~~~~~~

The workload run prints ``FIGURE traffic_start_ns`` at the ``clk`` edge
that samples the first line of ``tests/cases/workload_sym.hex`` and
``FIGURE traffic_end_ns`` at the edge that samples its last line. The
window is thus the 2,000 vector lines (1,999 clock periods) that also give
the throughput figure. The locked limits of all four levels take power,
and with it the IR drop, over that window (``from_ns`` and ``to_ns`` in
``[power]``). The two lines are the bench's only change, and the bench
patches of both ECOs still apply to it. The vectors are about 90% valid
(1,805 of the 2,000 cycles have ``sym_valid`` high), so the window
understates continuous transmission by about 1 to 2% of power.

===========================  ====================  ================
workload run                 window (ns)           whole run (ns)
===========================  ====================  ================
1.0 GHz                      2085.5 to 4084.5      4598.6
1100 MHz grade               1908.72 to 3727.82    4195.67
DAC format bench, 1.0 GHz    2097.5 to 4096.5
===========================  ====================  ================

The simulator rounds the grade's half period to 455 ps, so the grade's
bench runs at 910 ps, within sign-off's 1%.

Estimate
~~~~~~~~

Each 64x28 SRAM is on the free clock and draws its Liberty energy at every
edge, about 2.7 mW at 1.0 GHz, on top of the 1.2 mW that sign-off adds, in
idle and traffic alike. Of the 24.4 mW of the 1.0 GHz partition, 16.1 mW
therefore do not change with the window, and only 8.3 mW is logic. We
expected about 30 to 32 mW a partition in traffic. Scaling the released
drops with total power gave at most 0.48% for the partition (0.53% in the
grade) against its 0.5%, and 1.6 to 1.9% for the top against its 1.5%. So
the top was expected to miss in both products and the partitions to meet.

Measured on the layouts as they stood (timing page, IR drop), the
partitions drew 32.23 mW (35.66 mW in the grade) and kept their drop of
0.370% (0.405%), since their worst cells are the four correction SRAMs,
whose power is the same in every cycle. The tops drew 145.45 mW
(160.77 mW) and read 1.761% (1.948%) at ``u_part0``. In the grade's
partition the SRAMs take 49% of the power, the tap arrays 26%, the
registers with their clock pins 12% and the pre-emphasis 5%.

Grid
~~~~

A level that misses its share of the drop (0.5% in a partition, 1.5% at
the top, 2% for both) gets its grid strengthened at the cause that its IR
map shows, at the least cost in routing. The split stays as locked.

- At the top the first step is the M8 and M9 mesh and its feed from the
  bumps. These layers carry power alone, so wider or closer straps there
  cost no signal track and move no cell or signal wire.
- The M7 straps share the channels with the window and DAC wires and
  change only if the map shows M7 setting the drop.
- A partition's grid is changed only if its own window figure misses. Its
  M5 and M6 straps would take tracks from the coefficient nets in a core
  that is wire-bound at 48%.
- Grid settings are per grade (``TOP_MESH`` and ``TOP_PART_MESH`` in
  ``flow/top/config.mk`` and ``flow/top/config_1100.mk``), so a level that
  meets keeps its layout.

The top's map put about half of its drop on the partition's own M6 pin
stripe between the top's M7 joins and about 42% on M8 between the nearest
bump's M9 strap and the partition. M7 carried 4% (VDD) to 13% (VSS) of it.
Both tops therefore get a new M8 and M9 mesh and feed, M7 stays, and both
partitions keep their layouts byte for byte (runs part-14 and
g1100-part-04). The mesh is built after detailed routing, because the same
mesh laid at the floorplan moved the placement, so no cell or signal wire
of the released tops moves (floorplan page, Power grid under Top). At
1.0 GHz the dense M8 covers the partitions alone, because over the whole
die it slowed ``clk``'s M7 trunk and put ``aclk`` 15.5 ps ahead of ``clk``
at FF, past the clock check's 15 ps. Over the window the new tops read
1.312% (run top-19) and 1.471% (run g1100-top-06), so the two levels add
to 1.682% and 1.876% against 2%. The grade's top keeps 0.029 points of its
1.5%. What remains of its drop lies mostly on the partitions' pin stripes
between the M7 joins, which only denser M7 over the partitions or a change
of the partition grid would lower.

ECOs
~~~~

A change of the mesh after routing leaves every cell and signal wire of
the tops as it was, so the ECO inputs that name instances or nets of a
base still hold: the hold
buffer ``hold6519`` in the ``SYM_GAP`` gates file, the nets of the ECO
route tests and the DAC format's ``[frozen]`` exceptions on top-18's
rebuffers. Both ECOs are made again by their scripts on the new bases
(runs eco-09 on top-19 and gap-05 on g1100-top-06) and sign off with
their own configurations. Where a later change moves a top below M8,
those inputs must be found again from the new base by query, and the hold
delay that chose the buffer must be met again, before each ECO is made.

Releases and later work
~~~~~~~~~~~~~~~~~~~~~~~

Every power figure moved by about 30%, beyond the 2% of the record check,
so every configuration is recorded again with ``--record``. ``make
signoff`` builds both products. Releases 1.0 to 1.3 stay buildable from
their release commits, and each signs off with the limits committed in it,
which are those locked at its release. A power recovery of either product
will be planned only from the breakdown of release 1.4, by group and kind,
with goals that its measured shares support.

Power and IR drop at the operating configuration (release 1.5)
--------------------------------------------------------------

Release 1.4's workload ran the reset configuration: ``CTRL`` = 1, so the
correction SRAMs were enabled only for configuration accesses and every
correction term was zero; the pre-emphasis taps at (0, 16, 0), so one
Booth row of each filter was live; and 195 of the 2,000 vector lines
without ``sym_valid``. A radio unit transmits with the correction on, the
taps set for the DAC and modulator, and symbols in every cycle. Release
1.5 takes power and the drop at that configuration, on both products, and
mends the grids that then miss. It changes no RTL and no function. The
design review page lists the findings of its review (H1 to H3).

Workload
~~~~~~~~

The workload run loads a correction table of 64 words, sets the taps of
both rails and writes ``CTRL`` with ``TX_EN`` and ``CORR_EN``, all with
the transmitter off and before the traffic, then plays 2,000 vector lines
valid in every cycle. The table, taps, symbols and expected words are new
files in ``tests/cases`` (``operating_*.hex``) that the generator writes
from the reference model, the table drawn from a fixed seed over the whole
7-bit range, and a loader of their own reads them; the files and loader of
the reset configuration stay as they are for the core reset run, the DAC
format's ``format_steady`` and the model's test against direct formulas.
The configuration is stated once, in the test-case notes. The window
figures keep their meaning and lie 1,400 cycles later in the run, after
the table and tap writes: 3485.5 to 5484.5 ns at 1.0 GHz, 3182.72 to
5001.81 ns in the grade.

Estimate and measurement
~~~~~~~~~~~~~~~~~~~~~~~~

Over release 1.4's window of the grade's partition (35.66 mW), the
data-dependent groups (tap arrays 9.31, pre-emphasis 1.78, sample sums
0.60, registers with clock pins 4.28 mW) were expected to gain with the
valid cycles, and the correction and the taps to add toggling of their
own: 1.5 to 3 mW, 4 to 8%, in all. The tops scale with their partitions,
which draw 89% of their power, so the grade's top was expected at 1.53 to
1.59%, a miss, and the 1.0 GHz top at 1.36 to 1.42%. Measured on release
1.4's layouts (timing page, IR drop), the partitions drew 6.8 and 7.0%
more, almost all of it in the pre-emphasis and the sample sums, and kept
their drops; the 1.0 GHz top read 1.402% and the grade's 1.574%.

Grid
~~~~

Two thirds of the grade's top drop lay on the partitions' M6 pin stripes
between the top's M7 joins, 10.8 um apart. M7 over the partitions is
routable at the top, so the routed top is first queried for every signal
shape on M7 over each partition and its halo, and straps are laid as
special wires inside the outlines and only in free columns, leaving the
core's full-height M7, the channels and the west region as they are. The
router's check, a trace of the added shapes against the other nets and a
comparison of every other shape and of the components, pins and nets with
the top before the step follow, then the top's clock check. If free
columns had not been enough, the grade's top would have been laid out
again with the denser M7 in the floorplan's grid, and the ECO inputs that
name base instances or nets found again by query. The query found no
signal over any outline, and the straps (run g1100-top-07) took the drop
to 0.964% (1.073% on VSS). Grid settings are per grade, so the 1.0 GHz
levels and both partitions keep their layouts byte for byte, and the
``SYM_GAP`` ECO is made again by its stage on the new base (run gap-06).
Every configuration is recorded again, since every power figure moved by
6 to 7%.

SLVERR read data (release 1.6)
------------------------------

The interface page has every read that ends with SLVERR return 0. The
slave's read data register zeroed its data on the core reset as seen at
the edge that finishes the access, while the response code also took the
handshake edge's view of the reset (``hs_rst``) and the core's error. A
read accepted at the last ``aclk`` edge of a core reset therefore ended
with SLVERR and the core answer register's stale data. The mend gives the
code and the data one term, ``err = hs_rst | core_rst | core_err``. The
core already zeroes its answer register when it raises its error, so the
``core_err`` term changes no reachable output; it is kept so that the
data follow the code term for term.

Test
~~~~

The bench's check that an SLVERR read returns 0 stood, but its sweeps
wrote ``CTRL`` before each swept access, which leaves the answer register
at 0. The access before each swept read now reads ``ID`` or ``PARAMS``,
the core reset sweep adds resets of two to five cycles over each kind of
read, and the run counts, for each length, the reads whose handshake was
the reset's last ``aclk`` edge, failing if any count is 0. Run on release
1.5's RTL the core reset run fails 33 times and the correction reset run
once; ``make test-slverr-data`` keeps that bad case in CI.

Layout
~~~~~~

The slave sits at the top, so the partitions keep their netlists and
layouts byte for byte and the tops are laid out again with release 1.5's
flow. Every ECO input that names a base cell or net is looked up again on
the new bases (design review, J3): the ``SYM_GAP`` gates file's hold
buffer and two gates, the DAC format ECO's frozen exceptions and the top
route trial's nets. The tops' own clock check is read before sign-off, and
sign-off's equivalence and frozen checks of both ECOs before the long
runs. Laid out again, the 1.0 GHz top and its ECO showed two faults of the
clock hook that release 1.5's layouts had hidden: the partitions' order,
and an ``aclk`` balance that left 0.1 ps of the clock check at FF (design
review, J2 and J4).
