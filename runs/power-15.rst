Release 1.5: power and IR drop at the operating configuration, g1100-top-07 and gap-06
=====================================================================================

Up to release 1.4 the workload run that gives sign-off its activity ran
the reset configuration: ``CTRL`` = 1, the correction off, the
pre-emphasis taps at (0, 16, 0) and 195 of its 2,000 vector lines without
``sym_valid``. From release 1.5 it runs the operating configuration: the
bench writes the 64 words of ``tests/cases/operating_corr.hex`` and the taps
of ``tests/cases/operating_pre.hex`` (``PRE_I`` = (-3, 21, -5), ``PRE_Q`` =
(-2, 20, -4)), writes ``CTRL`` = 3 and plays ``operating_sym.hex``, valid
in every cycle (test-case notes, Operating workload). The window is still
the 2,000 vector lines, 1,999 clock periods, now 1,400 cycles later in the
run, after the table and tap writes::

    1.0 GHz   note: activity is counted from 3485.5 to 5484.5 ns of the run's ...
    1100 MHz  note: activity is counted from 3182.72 to 5001.81 ns of the run's 5469.67

We measured both products on their release 1.4 layouts, mended the one
level that missed, and signed every configuration off again with
``--record``. Power is sign-off's at TT; the SRAMs have typical-only views
and enter as fixed power, so every figure here is an estimate.

Both products at the operating configuration
--------------------------------------------

Sign-off's power and IR checks on the layouts of release 1.4. The
partitions and the 1.0 GHz tops are whole sign-off runs, which passed and
were recorded (``runs/signoff-part-14-operating.txt``,
``runs/signoff-g1100-part-04-operating.txt``,
``runs/signoff-top-19-operating.txt``,
``runs/signoff-eco-09-operating.txt``). The grade's top and ECO were run
with ``--only power,ir`` (``runs/signoff-g1100-top-06-operating.txt``,
``runs/signoff-gap-05-operating.txt``). Drops on VDD, with VSS in
brackets; the release 1.4 figures are those of its release run.

===============  ===========  ============  ===================  ==================  ======
level            1.4 (mW)     1.5 (mW)      1.4 IR               1.5 IR              share
===============  ===========  ============  ===================  ==================  ======
part-14          32.23        34.44 (+6.8%) 0.370% (0.352%)      0.373% (0.354%)     0.5%
top-19           145.45       154.30        1.312% (1.199%)      1.402% (1.281%)     1.5%
eco-09           145.47       154.32        1.312% (1.199%)      1.402% (1.281%)     1.5%
g1100-part-04    35.66        38.16 (+7.0%) 0.405% (0.385%)      0.409% (0.387%)     0.5%
g1100-top-06     160.78       170.77        1.471% (1.376%)      1.574% (1.472%)     1.5%
                                                                 miss
gap-05           160.78       170.77        1.471% (1.376%)      1.574% (1.472%)     1.5%
                                                                 miss
===============  ===========  ============  ===================  ==================  ======

The plan's estimate was 4 to 8% more in the partitions and 1.53 to 1.59%
at the grade's top; the partitions drew 6.8 and 7.0% more and the grade's
top read 1.574%. The 1.0 GHz levels meet their shares (1.775% for both
levels) and keep their layouts. The partitions' drops moved by 0.004
points: their worst cells are still the correction SRAMs, whose current
barely changes. The grade's top misses 1.5%, so it was mended.

Breakdown
~~~~~~~~~

From ``scripts/power_breakdown.py`` (``make power-report``, ``make
power-report-1100``) on the sign-off folders and routed netlists, over the
window. Combinational cells go to the registers they drive; the fixed SRAM
power that sign-off adds is not in ``instances.tsv``. Release 1.4's
figures are from ``runs/power-14.rst``, which counted configuration and
correction as one group.

=============================  ========  ========  ========  =============  =============  ========
partition group (mW)           part-14   part-14   change    g1100-part-04  g1100-part-04  change
                               1.4       1.5                 1.4            1.5
=============================  ========  ========  ========  =============  =============  ========
SRAMs, Liberty                 11.28     11.38     +0.10     12.34          12.45          +0.11
SRAMs, fixed power             4.80      4.80      0         5.28           5.28           0
tap arrays                     8.44      8.46      +0.02     9.31           9.34           +0.03
registers with clock pins      3.72      3.88      +0.16     4.28           4.48           +0.20
pre-emphasis                   1.67      3.25      +1.58     1.78           3.58           +1.80
clock tree behind the gates    1.22      1.22      0         1.36           1.36           0
sample sums                    0.59      0.83      +0.24     0.60           0.84           +0.24
clock tree up to the gates     0.23      0.23      0         0.36           0.36           0
input window                   0.20      0.19      -0.01     0.20           0.19           -0.01
configuration, correction      0.08      0.19      +0.11     0.10           0.23           +0.13
other                                    0.00                               0.06
total                          32.23     34.44     +2.21     35.66          38.16          +2.50
internal                       19.59     20.64     +1.05     21.89          23.12          +1.23
switching                      7.28      8.44      +1.16     7.91           9.18           +1.27
leakage                        0.56      0.55      -0.01     0.59           0.58           -0.01
=============================  ========  ========  ========  =============  =============  ========

Almost all of the rise is the pre-emphasis, whose three Booth rows now
all carry data (+1.6 and +1.8 mW), and the sample sums, which now add the
correction (+0.24 mW). The tap arrays hardly move: the blank lines of the
old vectors sat between valid ones and still moved the arrays, as the plan
expected. The correction SRAMs' read data and registers add about 0.2 mW.

=============================  ========  ========  ============  ============
top group (mW)                 top-18    top-19    g1100-top-05  g1100-top-07
                               1.4       1.5       1.4           1.5
=============================  ========  ========  ============  ============
partitions (4, own runs)       128.91    137.74    142.66        152.64
pattern SRAMs, fixed power     5.00      5.00      5.50          5.50
pattern SRAMs, Liberty         5.64      5.64      6.17          6.17
DAC gather                     1.57      1.66      1.68          1.77
registers with clock pins      1.54      1.54      1.69          1.69
window                         1.28      1.23      1.39          1.34
clock tree up to the gates     1.00      1.00      1.13          1.14
source, pattern and PRBS       0.43      0.41      0.44          0.41
AXI, registers, tone, other    0.08      0.08      0.11          0.11
total                          145.45    154.30    160.77        170.77
=============================  ========  ========  ============  ============

The top's own cells draw 11.55 and 12.63 mW, as before; the rise is the
partitions'. g1100-top-06 and g1100-top-07 have the same cells and
netlist, and g1100-top-06's breakdown at the operating configuration is
the same to 0.01 mW.

Where the grade's drop lay
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_map.py`` on g1100-top-06 at the operating configuration
(``runs/g1100-top-06-ir-operating.png``), VDD::

    worst drop: 11.017 mV, 1.574% of 0.7 V
     11.017 mV  (  85.995,   72.093)  u_part0
     10.951 mV  ( 388.827,   72.093)  u_part3
      9.020 mV  ( 287.883,   72.093)  u_part2
      4.948 mV  ( 186.939,   72.093)  u_part1
    path from u_part0 at node M6 (85.995, 69.393) to the sources: 25 segments
      M6        1 segments    7.343 mV  65.3%
      V6        1 segments    0.315 mV   2.8%
      M7        2 segments    0.584 mV   5.2%
      V7        1 segments    0.158 mV   1.4%
      M8       19 segments    2.602 mV  23.1%
      V8        1 segments    0.248 mV   2.2%
      sum  11.250 mV against the reported 11.017 mV (+2%)

Two thirds lie on the partition's M6 pin stripe from its centre, where the
top's analysis puts each partition's current, to the nearest M7 join.
``u_part1``, whose centre lies 0.8 um from a VDD strap, reads less than
half of the others. This is the cause the plan named, so the first step
was more M7 over the partitions.

The query of M7 over the partitions
-----------------------------------

``flow/top/route_mesh_1100.tcl`` lists, before it lays anything, every
signal wire and via on M7 of the routed top that overlaps a partition's
outline or its 0.5 um halo (``part M7: signal ...`` lines of the route
log, 5_2_route.log). On g1100-top-06's routing it lists 177 shapes of 101
nets, and none overlaps an outline:

==========  =====================================================================
partition   signal shapes on M7 in the halo
==========  =====================================================================
u_part0     34 along the north edge, 23 along the west edge (wires into the west
            region)
u_part1     22 along the north edge, 2 south (``clk_branch1_out`` to the
            partition's clock pin)
u_part2     34 along the north edge, 2 south (``clk_branch2_out``), 3 at the
            edges
u_part3     37 along the north edge, 14 along the east edge, 6 south
            (``clk_branch3_out`` and two more)
==========  =====================================================================

So the scan links between the south strip and the north channel's spare
flops do not cross the partitions on M7; they run in the channels. Every
column inside the outlines was free of signals.

Attempts
--------

Each attempt laid the grade's top out again from release 1.3's netlist and
settings at the grade's 4 threads (placement, clock tree and routing came
out as g1100-top-06's), then the new step, in a build folder of its own.

============  =================================================  ================  =========================================
run           change                                             result            outcome
============  =================================================  ================  =========================================
m7-1          copy of every M7 strap crossing an outline, 5.4    router check: 662 not kept: the copies of channel straps
              um east, cut to the outline, with copies of all    violations (192   brought the vias of the top's own M6
              its vias                                           shorts on M6,     straps into the partition, onto its M6
                                                                 468 V7 cut        obstruction; a copy of the grid's extra
                                                                 spacing, 2 M7     VDD strap in the channel west of
                                                                 rect only)        partition 2 landed on the next core
                                                                                   strap
m7-2          vias to M6 laid at every M6 pin of the net the     IR 0.964%         not kept: the router still found 566
              copy crosses; M8 vias copied only onto an M8 strap (1.073%); router  violations where that one copy ran
              of the net                                         check: 566        against the core strap
                                                                 violations
g1100-top-07  only straps 0.544 um wide that cross the whole     IR 0.964%         kept: no router violation, every shape
              outline are copied; a copy within 0.1 um of any    (1.073%); router  outside the outlines and COMPONENTS,
              supply or signal shape on M7 is left out           check: 0          PINS and NETS equal to g1100-top-06
============  =================================================  ================  =========================================

m7-2's IR figures came from sign-off's power and IR checks on a copy of
the grade's configuration that named its build folder; m7-1's run of those
checks overlapped the layout of m7-2 in the same folder, so its figures
are not counted. The step's own check (``scripts/check_part_straps.py``)
passed both m7-1 and m7-2 as it then stood: it traced the added shapes
against the other nets' wires and vias alone, and neither against the
partitions' obstruction on M6 nor against wires of the same net. It now
also requires every added via's M6 part to lie on a pin of its net and
every added wire to keep the spacing from the base's wires of its own net.
On m7-2's DEF it then fails (``FAIL spacing: added VDD M7 wire (242008,
8016, 242552, 137616) stands 0.000 um from the base's VDD wire (241496,
1833, 242040, 142521)``); m7-1's DEF was not kept, and the check's bad
case of a via moved off its pin stands in for it (``make -f flow/flow.mk
GRADE=1100 test-part-straps``). The router's check found both.

g1100-top-07 has 73 added straps (36 VDD and 37 VSS; the column over
partition 2 beside that channel strap left out), 1,752 vias to the M6 pins
and 1,314 to M8. Against g1100-top-06's final DEF::

    COMPONENTS: equal to the base (62101 lines)
    PINS: equal to the base (2724 lines)
    NETS: equal to the base (198759 lines)
    BLOCKAGES: equal to the base (0 lines)
    VDD: 26451 special shapes in the base, 1548 added, 0 missing
    VSS: 27052 special shapes in the base, 1591 added, 0 missing
    nearest on M7: added VSS (170208, 8016, 170752, 137616) and net2444 (170432, 137717, 170464, 137771), 0.101 um
    STRAPS PASS: 9271 added shapes inside the outlines, none touching another net

and the router's check of the whole final DEF found no violation. The
top's clock check reads as on g1100-top-06: ``aclk`` +7.2 ps from ``clk``
at SS and -13.0 ps at FF (15 ps allowed), balance 433.4 and 429.0 ps at
SS. The M7 over the partitions is drawn in ``runs/g1100-top-07-m7.png``
beside ``runs/g1100-top-06-m7.png`` (M7 and V6 only).

After the straps (``runs/g1100-top-07-ir.png``, drawn by ``make power-report-1100``), VDD::

    worst drop: 6.751 mV, 0.964% of 0.7 V
      6.751 mV  ( 287.883,   72.093)  u_part2
      6.722 mV  ( 388.827,   72.093)  u_part3
      6.127 mV  (  85.995,   72.093)  u_part0
      4.471 mV  ( 186.939,   72.093)  u_part1
    path from u_part2 at node M6 (287.883, 69.393) to the sources: 29 segments
      M6        1 segments    3.403 mV  49.4%
      M8       24 segments    2.643 mV  38.4%
      (M7 0.356, V6 0.243, V7 0.225, V8 0.019 mV)
      sum  6.890 mV against the reported 6.751 mV (+2%)

The M6 share fell from 7.34 to 3.40 mV. On VSS the worst drop is 7.511 mV
(1.073%) at ``u_part3``; the map's walk from there did not follow the
current (its layers add to 24.0 mV against 7.5 mV), so no split by layer
is given for VSS. That walk takes the segment with the most current at
each step whatever its direction, which is a weakness of the script.

Sign-off
--------

Every configuration passed with the locked limits and ``--record``::

    SIGNOFF PASS ssbtx_part: 28 passed          (part-14, 34.44 mW, IR 0.373%)
    SIGNOFF PASS ssbtx_part_1100: 28 passed     (g1100-part-04, 38.16 mW, IR 0.409%)
    SIGNOFF PASS ssbtx: 29 passed               (top-19, 154.30 mW, IR 1.402%)
    SIGNOFF PASS ssbtx_format: 30 passed        (eco-09, 154.32 mW, IR 1.402%)
    SIGNOFF PASS ssbtx_1100: 29 passed          (g1100-top-07, 170.77 mW, IR 1.073%)
    SIGNOFF PASS ssbtx_1100_gap: 30 passed     (gap-06, 170.77 mW, IR 1.073%)

==============================  ============  ============  =========  =========
figure                          g1100-top-06  g1100-top-07  gap-05     gap-06
==============================  ============  ============  =========  =========
setup at SS (ps)                +57.2         +57.2         +57.5      +57.5
hold at FF (ps)                 +10.2         +10.2         +8.0       +8.0
clock slew at TT (ps)           36.2          36.2          36.2       36.2
``aclk`` against ``clk``, FF    -13.0         -13.0         -13.0      -13.0
IR drop, VDD (VSS)              1.574%        0.964%        1.574%     0.964%
                                (1.472%)      (1.073%)      (1.472%)   (1.073%)
IR drop of both levels          1.983%        1.482%        1.983%     1.482%
==============================  ============  ============  =========  =========

g1100-top-06's and gap-05's IR figures are at the operating
configuration; their timing is that of release 1.4. The straps add no
cell and move no signal wire, and the extracted timing of the grade's top
did not move by 0.1 ps. gap-06 is the ``SYM_GAP`` ECO made again by its
stage on g1100-top-07 (``make -f eco/sym_gap.mk gap-layout``). Since
nothing changed below M7 and no signal wire moved, its inputs that name
base instances and nets (the gates file's ``hold6519``, the ECO route
tests' nets) hold as they are, and its route report found every wire and
via from V5 up equal to its base's, with no violation in the session.

gap-06 came out with gap-05's cells and nets (0 cells added, removed,
resized or moved, 39 nets rerouted, ``frozen`` 0 changes) and keeps +8.0
ps of hold at FF on the ECO's path from ``u_axi_slave.req`` into
``spare_01_flop``, as gap-05 did. Coverage and mutants are those of
release 1.4 in every configuration: 100% of lines, 98.5% (partitions) and
99.5% (tops) of branches, 93.3% and 95.0% of mutants in the partitions,
96.7% and 95.0% in the tops.

Every own check of both products passed on these layouts (the steps of
``make signoff`` other than the layouts and the sign-off runs, run on the
same build): partition and top checks with their bad cases (the grade's
top now with ``check-part-straps``, ``check-route-top`` and
``test-part-straps``), flat timing (+26.9 ps setup at SS and +10.6 ps hold
at FF on g1100-top-07 and gap-06, as before), the clock check, channels,
trunk layers, floorplan, bumps, spares, SLVT share, IR drop of both levels
(1.775% at 1.0 GHz, 1.482% in the grade, and the bad case at 2.100%), the
power window's bad case, scan shift and four-state reset simulations on
the routed netlists, equivalence of the grade's synthesis, the ECO route
tests of the grade's ECO, the hand-off sets, and the power breakdowns and
IR maps. The two further DRC draws of each ECO belong to ``make signoff``
and are reported with its run.
