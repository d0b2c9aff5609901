Release 1.4: power and IR drop over the traffic, top-19, eco-09, g1100-top-06 and gap-05
==========================================================================================

The locked limits of all four levels now take power over the workload's
vectors alone. The testbench's workload run prints ``traffic_start_ns`` at
the ``clk`` edge that samples the first line of ``workload_sym.hex`` and
``traffic_end_ns`` at the edge of its last line, and sign-off's power and
IR checks count activity between the two. We first measured both products
on their layouts as they stood, then mended the two tops, which missed
their 1.5% share, and signed every configuration off again.

The window
----------

The two figures of the workload run, from the sign-off of each level::

    1.0 GHz   note: activity is counted from 2085.5 to 4084.5 ns of the run's 4598.62
    1100 MHz  note: activity is counted from 1908.72 to 3727.82 ns of the run's 4195.67
    ECO 1.1   note: activity is counted from 2097.5 to 4096.5 ns of the run's 4610.62

Each window holds the 2,000 vector lines, 1,999 clock periods (the
simulator's period at 909 ps is 910 ps, since it rounds the half period to
the picosecond). The run before the window, about 2,000 cycles of register
reads with the datapath's clock gate closed, no longer counts.

``make test-power-window`` runs the partition's power check on a copy of
the bench without the ``traffic_end_ns`` line. It fails as it must::

    ERROR power        0 of 1 items passed, 192 s
            error run: power.to_ns must be a time within the run's 4599 ns, or the name of a FIGURE that the run prints
    SIGNOFF FAIL ssbtx_part (not signed off): 0 passed; failed: power; ...

Both products as they stood
---------------------------

Sign-off's power and IR checks (``--only power,ir``) with the new limits,
on the layouts of release 1.1 (part-14, top-18, eco-08) and release 1.3
(g1100-part-04, g1100-top-05, gap-04). The partitions' figures come from
their whole sign-off runs (below), which the tops need, since a top takes
each partition's power from a passing run of it. The whole-run figures are
those of release 1.3's release run. Power is at TT, and rests on the
SRAMs' fixed power, so every figure here is an estimate.

===============  ==============  ===========  ===========  ================  ==============
level            whole run (mW)  whole IR     window (mW)  window IR VDD     window IR VSS
===============  ==============  ===========  ===========  ================  ==============
part-14          24.40           0.370%       32.23        0.370%            0.352%
top-18           112.37          1.333%       145.45       1.761% (miss)     1.649% (miss)
eco-08           112.38          1.333%       145.47       1.761% (miss)     1.649% (miss)
g1100-part-04    26.99           0.405%       35.66        0.405%            0.385%
g1100-top-05     124.15          1.475%       160.77       1.948% (miss)     1.824% (miss)
gap-04           124.15          1.475%       160.77       1.948% (miss)     1.824% (miss)
===============  ==============  ===========  ===========  ================  ==============

Over the window the partition draws 32% more than over the whole run, and
each top draws 29 to 30% more, almost all of it in the four partitions.
The partitions' drop does not move at all. Its worst cells are the four
correction SRAMs, whose current is the same in every cycle, and 93% of
that drop lies on the SRAMs' own M4 supply bars (map below). Both
partitions meet 0.5%, so their grids and layouts stay as they are. Both
tops miss 1.5%, and the sums of the two levels, 2.131% and 2.353%, miss
2%.

Breakdown over the window
-------------------------

From ``scripts/power_breakdown.py`` on sign-off's ``power/instances.tsv``
and the routed netlists (``make power-report``, ``make
power-report-1100``). Combinational cells go to the group of the
registers they drive, registers carry their clock pins' power, and the
fixed SRAM power that sign-off adds is not in ``instances.tsv``.

=============================  ==========  =============  ============
partition group (mW)           part-14     g1100-part-04  share (1100)
=============================  ==========  =============  ============
SRAMs, Liberty                 11.28       12.34          35%
SRAMs, fixed power             4.80        5.28           15%
tap arrays                     8.44        9.31           26%
registers with clock pins      3.72        4.28           12%
pre-emphasis                   1.67        1.78           5%
clock tree behind the gates    1.22        1.36           4%
sample sums                    0.59        0.60           2%
clock tree up to the gates     0.23        0.36           1%
input window                   0.20        0.20           1%
configuration, correction      0.08        0.10           0%
total                          32.23       35.66
internal                       19.59       21.89
switching                      7.28        7.91
leakage                        0.56        0.59
=============================  ==========  =============  ============

=============================  ==========  =============  ============
top group (mW)                 top-18      g1100-top-05   share (1100)
=============================  ==========  =============  ============
partitions (4, own runs)       128.91      142.66         88.7%
pattern SRAMs, fixed power     5.00        5.50           3.4%
pattern SRAMs, Liberty         5.64        6.17           3.8%
DAC gather                     1.57        1.68           1.0%
registers with clock pins      1.54        1.69           1.1%
window                         1.28        1.39           0.9%
clock tree up to the gates     1.00        1.13           0.7%
source, pattern and PRBS       0.43        0.44           0.3%
AXI, registers, tone, other    0.08        0.11           0.1%
total                          145.45      160.77
=============================  ==========  =============  ============

By kind, the top's own cells and pattern SRAMs draw 8.92 mW internal,
2.35 mW switching and 0.28 mW leakage at 1.0 GHz (top-18), and 9.74, 2.59
and 0.28 mW in the grade (g1100-top-05), beside the partitions' runs above.

The SRAMs are half of a partition and the tap arrays a quarter. The top's
own cells draw 11.5 and 12.6 mW, less than a tenth of its total. The
ECOs' tops differ from their bases by 0.03 mW or less (eco-08 11.57 mW,
gap-04 12.62 mW of own cells).

Where each drop lies
--------------------

``scripts/ir_map.py`` walks from the worst cell to the feed points along
the current and adds the drop by layer (within 2 to 4% of sign-off's
figure). On g1100-top-05 over the window, VDD::

    path from u_part0 at node M6 (85.995, 69.393) to the sources: 17 segments
      M6        1 segments    6.939 mV  49.7%
      M7        2 segments    0.500 mV   3.6%
      M8       11 segments    5.838 mV  41.8%
      vias                    0.673 mV   4.9%

The top's analysis puts each partition's current on every M6 pin stripe at
the partition's centre, 6.2 um from the nearest M7 join of ``u_part0``, so
half of the drop is that stripe. Most of the rest runs 15 um along M8 to
the M9 strap under the nearest bump. M7 carries 4% on VDD and 13% on VSS,
so it was not the cause and stays as it is. top-18's path splits the same
way (M6 6.27 mV, M8 5.28 mV of 12.32 mV).

Mending the tops
----------------

The mesh on M8 and M9 carries power alone, so the first step was the mesh
and its feed. Every attempt was laid out from the released netlists and
settings, and judged on sign-off's power and IR checks and the top's own
clock check.

============  ============================================  =========  ==========  =====================================
run           change                                        IR VDD     aclk at FF  outcome
============  ============================================  =========  ==========  =====================================
mesh-1        1100: M8 and M9 of 2 um, a pair every 6 um,   (not run)  (not run)   every cell of the top moved: pdngen's
              built at the floorplan                                               grid changes the placement
mesh-2        1100: the same mesh built again after         (not run)  (not run)   extraction stopped (RCX-0577): the
              detailed routing                                                     VDD M7 straps ran on to the new top
                                                                                   M8 strap and touched 3 signal nets
mesh-3        1100: M8 pairs every 6.4 um                   (not run)  (not run)   three VSS M7 straps 1.2 um longer
g1100-top-06  1100: M8 pairs every 6.98 um from 5.28 um     1.471%     -13.0 ps    kept: nothing below M8 moves
mesh-5        1.0 GHz: as g1100-top-06                      1.329%     -15.5 ps    own clock check fails (15 ps)
mesh-6        1.0 GHz: M9 and the bumps' feed alone         1.530%     -14.8 ps    IR misses
mesh-7        1.0 GHz: M8 of 1.8 um every 10 um, new M9     1.494%     -14.9 ps    not kept: both within 0.1 of the bar
top-19        1.0 GHz: M8 of 2 um every 6 um over the       1.312%     -14.7 ps    kept
              partitions alone, the floorplan's elsewhere
============  ============================================  =========  ==========  =====================================

In every attempt from mesh-2 on, the grid is taken up after detailed routing
and built again by ``flow/scripts/top_route_mesh.tcl`` from
``flow/scripts/top_grid.tcl`` with the grade's ``TOP_MESH`` (and
``TOP_PART_MESH`` at 1.0 GHz), so the placement, clock tree and signal
routing are those of release 1.1 and 1.3. pdngen trims each M7 strap to
its outermost via, and in mesh-2 and mesh-3 the new outermost M8 straps
moved those ends. In g1100-top-06 the outermost VSS M8 edges stand where the
floorplan's did (4.28 and 145.88 um) and the top VDD strap ends at
141.9 um, below the VDD M7 ends at 142.521 um. g1100-top-06's COMPONENTS,
NETS, PINS and every special wire and via from M1 to M7 are then byte for
byte g1100-top-05's.

At 1.0 GHz the same mesh met the drop with room, but ``clk``'s registers
at the top came out 1.0 ps later at FF (246.1 against 245.1 ps) while
``aclk``'s stayed, and the own check read (mesh-5) ``CLOCK FAIL aclk: its registers
-15.5 ps from those of clk, at most 15 ps`` (top-18 had -14.6 ps). The
``clk`` trunk runs 492 um on M7 up the middle channel and through the west
region, under M8, and the denser M8 adds to its capacitance. top-19
makes M8 denser only over the partitions, where the drop is, and keeps the
floorplan's M8 over the channels and the west region. pdngen then moved
the lower ends of the 38 VDD M7 straps by 37 nm (1.833 to 1.796 um, in the
south strip, on no signal) and joined the partitions' M8 to the core's
with short M8 pieces in the channels. Every cell and signal wire of top-19
is top-18's. Each bump's pad now joins the two M9 straps of its net that
lie wholly under it (``scripts/bump_sources.py``).

After the mesh, g1100-top-06's path reads M6 6.87 mV (65%), M8 2.43 mV
(23%), M7 0.55 mV and vias 0.67 mV, of 10.30 mV. What is left is the
partitions' pin stripes, which only denser M7 joins over the partitions
or a partition grid change would shorten. The grade's top keeps 0.029% of
margin.

The new straps were priced before they were kept. M8 and M9 carry no
signal at the top, and the mesh is built after detailed routing, so
placement and global route are those of top-18 and g1100-top-05 (the
grade's global-route database is byte for byte g1100-top-05's, and its
final congestion report has no overflow, as recorded in
``runs/g1100-04-05.rst``). What the straps cost
shows only in extracted timing, through their capacitance to the M7
wires below (the sign-off table below and the clock check above).

Pictures of the mesh, M7 to M9: ``runs/g1100-top-05-mesh.png`` (before),
``runs/g1100-top-06-mesh.png`` and ``runs/top-19-mesh.png`` (after). The
maps of the drop over the window, drawn by ``scripts/ir_map.py`` on
sign-off's voltages (2 um bins, each partition a single point at its
centre): ``runs/g1100-top-05-ir.png`` (before), ``runs/g1100-top-06-ir.png``
(after) and ``runs/g1100-part-04-ir.png`` (the partition, worst at the
four SRAMs).

The ECOs
--------

Both ECOs were made again by their own stages on the new bases, eco-09 by
``make -f eco/eco.mk eco-layout`` on top-19 and gap-05 by ``make -f
eco/sym_gap.mk gap-layout`` on g1100-top-06. Since nothing below M8
changed, the inputs that name base instances and nets (the gates file's
``hold6519``, the ECO route tests' nets, the DAC format's ``[frozen]``
exceptions) hold as they are, and the ECOs came out with eco-08's and
gap-04's cells and nets. gap-05's route report again found every wire and
via from V5 up equal to its base's and no violation in the session.

Sign-off
--------

Every configuration passed with the locked limits and ``--record``::

    SIGNOFF PASS ssbtx_part: 28 passed          (part-14, 32.23 mW, IR 0.370%)
    SIGNOFF PASS ssbtx_part_1100: 28 passed     (g1100-part-04, 35.66 mW, IR 0.405%)
    SIGNOFF PASS ssbtx: 29 passed               (top-19, 145.45 mW, IR 1.312%)
    SIGNOFF PASS ssbtx_format: 30 passed        (eco-09, 145.47 mW, IR 1.312%)
    SIGNOFF PASS ssbtx_1100: 29 passed          (g1100-top-06, 160.78 mW, IR 1.471%)
    SIGNOFF PASS ssbtx_1100_gap: 30 passed      (gap-05, 160.78 mW, IR 1.471%)

==============================  =========  =========  =========  ============  ============  =========
figure                          top-18     top-19     eco-09     g1100-top-05  g1100-top-06  gap-05
==============================  =========  =========  =========  ============  ============  =========
setup at SS (ps)                +43.8      +44.1      +44.5      +59.1         +57.2         +57.5
hold at FF (ps)                 +10.1      +10.2      +10.2      +10.2         +10.2         +8.0
clock slew at TT (ps)           25.5       25.5       25.5       35.6          36.2          36.2
``aclk`` against ``clk``, FF    -14.6      -14.7      -14.9      -12.2         -13.0         -13.0
IR drop over the window         1.761%     1.312%     1.312%     1.948%        1.471%        1.471%
IR drop of both levels          2.131%     1.682%     1.682%     2.353%        1.876%        1.876%
==============================  =========  =========  =========  ============  ============  =========

The denser M8 adds capacitance to the M7 wires under it, so the timing of
the grade's top moved a little: setup lost 1.9 ps and the clock slew grew
by 0.6 ps. gap-05's hold at FF fell from +9.3 to +8.0 ps, on the ECO's
path from ``u_axi_slave.req`` into ``spare_01_flop``, still met. At
1.0 GHz M8 changed only over the partitions, where no top signal runs on
M7, and top-19's timing moved by 0.3 ps at most.

Every own check of both products passed on these layouts: flat timing
(+14.2 ps setup at SS and +10.8 ps hold at FF on top-19, +14.2 and +10.6 on
eco-09, +26.9 and +10.6 on g1100-top-06 and gap-05), trunk layers (96.4%
and 96.6%), clock-gate balance, ``aclk`` against ``clk``, channels,
floorplan, bumps (the committed sources equal those of the routed tops),
SLVT share (9.0%, 8.9% on eco-09, 10.3%), the spare report of the grade,
IR drop of both levels and the bad cases of each. The scan shift
simulation through every chain and the four-state reset simulation ran
again on the routed netlists of all four tops and both partitions, which
did not change, and passed (``SCAN PASS`` and ``RESET PASS`` in each).
