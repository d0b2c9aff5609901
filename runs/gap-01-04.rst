gap-01 to gap-04: STATUS.SYM_GAP in metal on the base's spares
===============================================================

Every run starts from the routed top of run g1100-top-05, the base of
release 1.3, and changes only its metal. ``eco/sym_gap_rtl.patch`` adds
one register, ``u_regs.sym_gap``, and its cone. Synthesis of the patched
tree (``make gap-synth``) gives 4,234 cells against the 4,172 of the
grade's top. Resynthesis moves cells around, and only ``u_regs.sym_gap``
is a new register. The equivalence checker proved the synthesized change
equal to the patched RTL (``make equiv-gap``).

The synthesized change is written as bank gates in ``eco/sym_gap.gates``,
and ``scripts/eco_spares.py`` maps each gate onto a free spare near the mean
place of its fan-in and writes the pin edits. ``eco/sym_gap_route.mk``
routes the changed nets on M2 to M5 in a session where every other net is
held as fixed wiring, and ``scripts/eco_splice.py`` splices the result
into the base's DEF with the fill in place. The runs differ in the gates
file and in the mapping. The figures come from the flow's final report on
the spliced top, unless a line names sign-off.

gap-01: hold across the clocks, and two slow nets
-------------------------------------------------

The first mapping used 18 spares and no buffer. Hold failed at FF by
12.8 ps on ``spare_01_flop/D``. The path starts at ``u_axi_slave.req``, on
``aclk``, and reaches the flag's D through six new gates, which is too
little delay against the 30 ps of hold uncertainty between the clocks.
Two nets were also over the 80 ps slew limit at SS:

============  ========  ===================================================
net           slew      driver and load
============  ========  ===================================================
eco_read_n    85.8 ps   an AOI22 standing in for a NAND2, three pins over
                        about 15 um
set_n         82.8 ps   from bank 03 to bank 01, 34 um
============  ========  ===================================================

The flag now takes ``~req`` from behind ``hold6519``, the hold buffer that
the bridge's own paths from ``req`` already use, so the new path gets the
same delay. The two nets that run from one bank to another each get a
BUFx2 spare (``read_far`` and ``set_far`` in the gates file), which brings
the change to 20 spares.

gap-02: the buffer form and a paired AOI22
------------------------------------------

Hold was met, but the mapping picked an XOR2 with B low as the nearer
buffer, which gave 84.2 ps on its output. A paired AOI22 standing in for a
NOR2 loaded ``op_local``'s QN with two pins and put that register output
at 90.6 ps. The mapping then counted a stand-in form 10 um farther than
the plain gate, and the gates that take a register's output chose first.

gap-03: name order
------------------

``op_local``'s QN still reached 83.5 ps, because the NOR2 nearest to it
had gone to another gate that came first in name order.

gap-04: least total distance
----------------------------

The gates of each type are now assigned together at the least total
distance (Hungarian method), in the order of their scarcest forms, with
the 10 um for a stand-in form kept. No net is over the slew limit, and
the flow's report gives +61.6 ps of setup at SS and +8.6 ps of hold at
FF. The mapping::

    held           OAI21  spare_01_oai21   oai21      10.56 um
    clear          NOR2   spare_01_aoi22   aoi22       5.26 um
    read_high      NOR2   spare_00_aoi22   aoi22      11.00 um
    read_n         NAND2  spare_02_oai21   oai21      12.00 um
    set_n          NAND2  spare_03_oai21   oai21      15.24 um
    read_far       BUF    spare_01_buf2    buf2        8.78 um
    set_far        BUF    spare_03_buf2    buf2       17.05 um
    gap            flop   spare_01_flop    flop       13.28 um
    ECO 20 spares used in banks 00, 01, 02, 03; 60 pin edits

(8 of its 20 gate lines shown.) By type:

=========  =====  ===================================  =====================
gate       count  spares                               banks
=========  =====  ===================================  =====================
NAND2      6      4 NAND2x1, 2 OAI21x1 with A2 low     00, 01, 02, 03
NOR2       6      4 NOR2x1, 2 AOI22x1 with pins        00, 01, 02, 03
                  paired
OAI21      2      2 OAI21x1                            00, 01
buffer     2      2 BUFx2                              01, 03
inverter   3      3 INVx1                              00, 01, 02
flop       1      ``spare_01_flop``                    01
=========  =====  ===================================  =====================

The route added 19 nets and joined 15 existing nets with 16 branches, each
at a pin or on an M2 to M4 wire. It cut back the tie-low nets of the four
banks and rerouted one net whole below M6: ``_02344_``, the old input of
``answer_rdata[2]``, whose wiring ran over the pin that left it. From the
route report::

    PASS COMPONENTS identical to the base (62101 entries)
    PASS nets outside the ECO as in the base (12895)
    PASS wires and vias on V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad exactly as in the base
      all     328.367 um    1.611            229       44
    PASS router violations in the session: 0 (19 more between a joined net and its own branch where they meet, 0 among held wiring alone)
    PASS antenna violations of the loaded result: 0
    ECO ROUTE PASS

=====  ==========  ============  ==========  ============
layer  wire added  wire removed  vias added  vias removed
=====  ==========  ============  ==========  ============
M1     0 um        0 um          65 (V1)     40 (V1)
M2     34.5 um     1.1 um        82 (V2)     4 (V2)
M3     95.0 um     0.5 um        64 (V3)     0
M4     123.6 um    0             18 (V4)     0
M5     75.4 um     0             0           0
all    328.4 um    1.6 um        229         44
=====  ==========  ============  ==========  ============

The vias are counted on the layer below them, so V1 holds the vias from
M1 up. The change therefore costs the masks of M2 to M5 and V1 to V4, and
M1, V5 and everything above stay as in the base. The router's own check
of the whole spliced top found no violation (``make -f eco/sym_gap.mk
gap-route-check``), and found 5 on its bad case, an M3 wire of a changed
net drawn 20 um on across its neighbours.

Sign-off of gap-04
------------------

``signoff run signoff/ssbtx_1100_gap.toml --record`` gave SIGNOFF PASS
with 30 checks, among them ``frozen`` (ports, pins, pin order, outline and
base layers kept, V5 to M9 held) and the ECO's own goals::

    PASS   frozen
    slack hold/func/FF | 0.009336 ns (at least 0), u_axi_slave.req$_DFFE_PP_/QN to spare_01_flop/D
    figure cells_added = 0
    figure nets_rerouted = 39
    SIGNOFF PASS ssbtx_1100_gap

The worst hold path at FF is the one that failed in gap-01. The worst
signal transition is 73.6 ps at SS, at ``spare_00_aoi22/B1``.

=========================================  =============  =============
figure                                     g1100-top-05   gap-04
=========================================  =============  =============
setup at SS, flow (ps)                     +67.2          +61.6
hold at FF, flow (ps)                                     +8.6
setup at SS, sign-off (ps)                 +59.1          +59.1
hold at FF, sign-off (ps)                  +10.2          +9.3
worst signal transition at SS (ps)         58.2           73.6
clock slew, sign-off (ps)                  35.6           35.6
IR drop, top / both levels                 1.475% /       1.475% /
                                           1.880%         1.880%
cells as sign-off's size check counts      4,159          4,221
them
all levels                                 116,663        116,725
cells added, removed, resized, moved                      0, 0, 0, 0
nets rerouted                                             39
branches covered                           99.5%          99.5%
mutants caught, all / control              96.7% / 95.0%  96.7% / 95.0%
bench latency, throughput                  11, 16         11, 16
``aclk`` against ``clk``, SS / FF (ps)     +8.5 / -12.2   +8.6 / -12.2
trunk on M6-M7                             96.6%          96.6%
flat, func SS setup (ps)                   +26.9          +26.9
flat, func FF hold (ps)                    +10.6          +10.6
SLVT share, routed                         10.3%          10.3%
=========================================  =============  =============

The bench passed all 16 of its items. Sign-off's mutants check drew none
of its mutants in the new logic. The 19 hand-made mutants of the flag in
``runs/gap-hand-mutants.txt`` are all killed by the patched bench.

The own checks of the top on the ECO's layout (``make -f eco/sym_gap.mk
gap-checks``) passed: clock, trunk, flat timing, bumps, channels,
floorplan and SLVT share. The spare report finds the 20 spares rewired
and the other 68 still tied::

    PASS tie: the inputs of all 68 unused spares on their bank's tie-low net
    PASS used: 20 spares rewired by the ECO
    SPARES PASS: banks; touched; tie; wiring; used; distance

The scan simulation of the ECO's routed netlist gave SCAN PASS on 72
chains and 14,180 flops, and the chain through ``spare_01_flop`` keeps its
155 flops and its polarity. The four-state reset simulation of the patched
tree gave RESET PASS. The partition model's port slack on the ECO's top
is within 0.6 ps of the base's.

Not run or not checked
----------------------

The setup figures of gap-01 to gap-03 and the hold figure of gap-02 were
not recorded. DRC runs on sampled windows. Two further draws on the ECO's
layout, with the tiles that the changed nets pass and those of them that
were checked (``make -f eco/sym_gap.mk gap-drc-draws``), were clean (0
violations on 135 windows each), and the three draws together checked all
9 tiles that the 39 changed nets pass (``runs/drc-gap.txt``). The tie-low nets
of banks 00 to 03 were cut back, but their wiring still runs over pins
that left them (the route report lists them, for example
``spare_01_lo ... still running over spare_01_nand2/A``). Nothing is
connected there, and the router's check of the whole top is clean. No
analysis includes crosstalk.
