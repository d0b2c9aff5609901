Release notes: Sleet-SSBTX
==========================

Release 1.7
-----------

What release 1.7 is
~~~~~~~~~~~~~~~~~~~

Release 1.7 holds every pin on a clock path to the specification's 50 ps
clock slew at SS. The long-life grade fragment sets that limit on clock
paths (``set_max_transition -clock_path 50``), but sign-off's electrical
check holds every pin, clock pins too, to the 80 ps signal limit, and its
clock check reads clock-pin slew at TT, so release 1.6's layouts passed
sign-off with clock pins over the limit at SS: with the flow's extraction
ten pins of the 1.0 GHz partition, worst SRAM 0's clock pin at 57.6 ps
(part-14), and one of the grade's partition, an SRAM buffer's output at
50.0 ps (g1100-part-04); with sign-off's parasitics a tree buffer's input
in the 1.0 GHz top's north channel at 50.6 ps (top-22)
(``runs/clock-slew-1.6.txt``). Those three levels, and the 1.0 GHz ECO
made on top-22, broke the limit.

The RTL, the constraints, the limits and the bench are unchanged. All six
levels are laid out again: both partitions with the new SRAM clock buffers
and slew step (part-19 and g1100-part-05), both tops on the new
partitions' views with the bound on tree wires (top-25 and g1100-top-09),
and both ECOs by their stages on the new tops (eco-12 and gap-10). The
documents and the bench changes made after release 1.6 (below) are part
of this release.

What changed
~~~~~~~~~~~~

- ``scripts/clock_slew_report.tcl`` (``make -f flow/flow.mk
  check-clock-slew-part``, ``check-clock-slew-top``) holds every pin on a
  clock path, from the clock ports through buffers, inverters and clock
  gates to the clock pins of registers, SRAMs and partitions, to the
  specification's 50 ps (``clock_slew_ps`` of the locked limits), in both
  sign-off modes at SS and FF, with the parasitics of the level's sign-off
  run, and fails unless the mode's constraints set that limit on clock
  paths and every clock driver has parasitics. It runs in each level's own
  checks and so in both ECOs' checks. Its bad cases (in
  ``test-part-checks`` and ``test-top-checks``) swap the clock port's first
  buffer for a BUFx2, which must fail on the pins, and leave the clock
  tree's nets out of sign-off's parasitics, which must fail on their
  drivers.
- ``flow/scripts/clock_tree_post.tcl``: an SRAM more than 30 um from the
  nearest free leaf buffer (``SRAM_CLOCK_FAR_UM``) gets a BUFx24 where the
  others keep a BUFx12, and the driver of each tree net that feeds SRAM
  buffers is sized up, in its own flavor, until the net's estimated slew at
  SS is within 40 ps (``SRAM_FEED_SLEW_PS``), before the repair.
- ``flow/scripts/final_clock_slew.tcl``, the last step of both levels'
  final hooks: every clock net with a pin over 47 ps at SS on the extracted
  layout (``CLOCK_SLEW_TARGET_PS``) has its driver swapped to the next
  faster flavor of the same size, which keeps placement and routing. The
  metal-only ECO's final stage sets no target and only reports; the DAC
  format ECO's runs the step on its own layout.
- ``flow/scripts/top_clock_tree_pre.tcl``: no wire between two cells of a
  tap's tree is longer than 60 um (``TOP_TREE_WIRE_UM``).
- ``flow/part/config.mk``: the 1.0 GHz partition repairs setup 10 ps past
  zero (``SETUP_SLACK_MARGIN``), to stay at the 48% utilization floor after
  routing; the grade keeps zero in ``flow/part/config_1100.mk``.
- ``eco/sym_gap.gates`` names the new grade base's repair buffer on
  ``u_source.valid_q``'s QN (``rebuffer1207``) and the end of its hold
  chain on ``~req`` (``hold5424``); ``_05343_`` and ``_04929_`` are still
  the inverters of ``u_bridge.dropped`` and of the core reset. On that base
  the ECO's joins to ``u_bridge.cmd_addr[2]``'s QN and to ``_05343_``'s
  output read 84.4 and 80.5 ps at SS against 80 (run gap-09), so
  ``addr2_n`` now comes from behind ``rebuffer845``, the repair's buffer on
  that QN, and ``dropped`` passes a bank BUF2 before the AOI22 that takes
  the NOR2: 22 spares and 41 nets rerouted, worst signal slew 74.1 ps
  (run gap-10).
  ``signoff/ssbtx_format.toml`` lists the 14 cells that the DAC format
  ECO's stage removes on the new top, and the spare-bank route trials
  (``tests/cases/eco_route_*.edits``) name nets of the new grade bases.

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command (``signoff run CONFIG --record``) and the
project's own checks on the named runs, in the working build of this
release. Power and IR drop are at the operating configuration; the drops
are on VDD, with VSS in brackets. Clock slew at SS is the own check's, with
sign-off's parasitics; at TT it is sign-off's clock check's.

========================================  ==================  ==================  ==================  ==================  ==================  ==================
figure                                    1.0 GHz partition   1.0 GHz top         1.0 GHz ECO top     1100 partition      1100 top            1100 ECO top
                                          (part-19)           (top-25)            (eco-12)            (g1100-part-05)     (g1100-top-09)      (gap-10)
========================================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                                   SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30
                                          checks              checks              checks              checks              checks              checks
clock slew at SS, worst pin (ps)          46.5                46.1                46.1                41.6                46.0                46.0
clock slew at TT (ps)                     29.3                26.7                27.0                27.9                38.5                38.5
worst signal slew at SS (ps)              77.3                65.0                67.6                70.2                56.7                74.1
power at TT                               34.58 mW            154.61 mW, all      154.64 mW           37.92 mW            169.52 mW           169.52 mW
                                                              levels
IR drop                                   0.416% (0.354%)     1.408% (1.286%)     1.408% (1.286%)     0.409% (0.387%)     0.958% (1.066%)     0.958% (1.066%)
IR drop of both levels (own check)                            1.824%              1.824%                                  1.475%              1.475%
setup at SS (ps)                          +17.1               +73.0               +42.8               +3.9                +63.0               +63.0
hold at FF (ps)                           +11.5               +8.7                +8.7                +13.3               +10.1               +10.1
flat setup at SS / hold at FF (own                            +23.2 / +9.0        +23.2 / +9.0                            +23.3 / +9.2        +23.3 / +9.2
check, ps)
``aclk`` against ``clk`` (own check)                          +11.9 ps at SS,     +11.7 ps at SS,                         +6.5 ps at SS,      +6.5 ps at SS,
                                                              -12.2 ps at FF      -12.3 ps at FF                          -12.9 ps at FF      -12.8 ps at FF
utilization after routing                 48.6%                                                       48.2%
SLVT share (own check)                    6.4%                10.7%               10.6%               7.7%                14.8%               14.8%
========================================  ==================  ==================  ==================  ==================  ==================  ==================

Against release 1.6 the partitions gained setup at 1.0 GHz (+13.1 to
+17.1 ps) and lost 0.5 ps at the grade, lost up to 2 ps of hold, and their
drops rose (0.373% to 0.416% at 1.0 GHz); both tops gained setup, and
their hold moved by less than 0.5 ps. The synthesized netlists, cell counts, coverage,
mutants and scan chains are release 1.6's. The SRAMs have typical-only
views and enter the analysis as fixed power, so power, the drops and the
paths through the SRAMs are estimates.

Runs and records
~~~~~~~~~~~~~~~~

The figures above come from the sign-off of part-19, g1100-part-05,
top-25, eco-12, g1100-top-09 and gap-10, each recorded with ``--record``
(``runs/signoff-part-19.txt``, ``runs/signoff-g1100-part-05.txt``,
``runs/signoff-top-25.txt``, ``runs/signoff-eco-12.txt``,
``runs/signoff-g1100-top-09.txt``, ``runs/signoff-gap-10.txt``), and from
every own check of both products on the same build (each level's checks
with their bad cases, both ECOs' checks, flat timing, scan and reset
simulations, the SLVT share and the IR totals). The first sign-off of
top-25 started before part-19's own run had passed, so its levels check
failed and its power left the partitions out; it was run again. The runs
table lists the layouts that were not kept: part-15 to part-18, top-23,
top-24 and gap-09. part-19 built in a fresh build folder from the
netlist came out byte for byte as in the working build, and
g1100-part-05 came out byte for byte again after the settings of both
grades changed. CI on the layout and check changes passed 27 of 27 steps.

Open items of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty, and no locked limit misstates the requirements.
Besides the open items of releases 1.1 and 1.3 to 1.6, which hold for the
same bench and flow:

- Sign-off's electrical check does not hold clock pins to the SDC's
  clock-path limit, and its clock check reads clock slew at TT. The limit
  at SS and FF rests on the own check, which reads sign-off's parasitics
  and the mode's sign-off constraints but times them in a session of its
  own; only pins that it reaches from a clock port through buffers,
  inverters and clock gates are held to 50 ps.
- The flow's extraction reads some clock pins' slew lower than sign-off's
  parasitics do: 6.4 ps lower at the long tree wire of top-22, 0.1 to
  0.6 ps at the partitions' SRAM clock pins of release 1.7. The final slew step aims at
  47 ps on the flow's extraction, and the top's tree-wire bound rests on
  the one case measured; neither is a model of the difference.
- The margins to the clock limit at SS are 3.5 to 3.9 ps on the 1.0 GHz
  levels: the partition's SRAM 0 clock pin at 46.5 ps and the tops' first
  trunk buffers at 46.1 ps, which the clock port's specified driver sets.
- The 1.0 GHz partition meets the 48% utilization floor through the
  upsizing of a 10 ps setup margin (48.6%); without it, the release 1.7
  clock changes left it at 47.9%.
- The ``SYM_GAP`` gates file and the DAC format ECO's frozen exceptions
  again name cells of the new bases, traced by a netlist query outside the
  repository, and the ECO takes two more nets from behind a buffer
  (``addr2_n``) or through a bank buffer (``dropped``) to keep the 80 ps
  signal limit on this base.
- Release 1.7 has no release run: its layouts and sign-off runs are those
  of the working build, and ``make signoff`` from a clean checkout was not
  run on it.

After release 1.6
-----------------

These changes came after release 1.6 and are part of release 1.7; the RTL
is unchanged. The documents changed:

- Reference model page, Tone: the default tone is A = 269 with
  ``tI`` = 268; the text gave 265 and 264, the values for QTAPS = 32. The
  table of defaults, the register's reset value and the headroom figure
  were right.
- Interface page: the core reset's edges (e + 2 to h + 2); the slave's
  idle edge after a response; the SLVERR rule for a core reset, on
  ``aclk`` edges from the handshake to the response edge, in place of a
  sentence that left the response edge open; the extra wait of the first
  access after an AXI reset that cut an access in the core; the constants
  that a core reset clears and when software sets ``TX_EN``; the ``clk``
  edges of the synchronized AXI reset in the clearing of ``DAC_FORMAT``;
  ``PRBS_SEED`` reads, ``CORR`` bits 31:28, and a ``PATTERN_LEN`` written
  below the word being replayed.

The bench now requires SLVERR when the core reset is in effect at an
access's response edge alone, where it took either code;
``make test-slverr-edge`` (CI) keeps a bad copy of the slave that lets the
core's answer win at that edge, which fails this bench and passes release
1.6's (``runs/slverr-edge.txt``). Release 1.6's sign-off records were made
with the earlier bench; release 1.7's with this one.

Release 1.6
-----------

What release 1.6 is
~~~~~~~~~~~~~~~~~~~

Release 1.6 mends the AXI4-Lite slave's read data on SLVERR (interface
page, AXI4-Lite slave: "Every read that ends with SLVERR returns 0"). In
releases 1.0 to 1.5 the read data register took ``core_rst ? 0 :
core_rdata`` at the edge that finishes the access, while the response
code took ``hs_rst | core_rst | core_err``. A read whose handshake was the
last ``aclk`` edge at which a core reset was in effect finished at the
next ``aclk`` edge, which no longer saw the reset: its code was SLVERR and
its data the core answer register's, which no reset clears and which
still held the previous core answer (``ID``, ``PARAMS`` or any earlier
read's data; after power-up, whatever the register powered up with).
Reads accepted at earlier edges of a reset returned 0, and writes at the
same edge were refused and changed nothing. The fault was in all three
RTL trees: release 1.0's, the DAC format ECO's and the ``SYM_GAP`` ECO's,
at 1.0 GHz and at 909 ps.

The mend is in the RTL that every configuration is built from, so both
products are laid out again: the partitions, whose RTL did not change,
come out byte for byte as release 1.5's (part-14 and g1100-part-04), the
tops are new layouts of the mended netlists with release 1.5's flow
(top-22 and g1100-top-08, with release 1.4's mesh and, on the grade,
release 1.5's M7 straps), and both ECOs are made again by their stages
on them (eco-11 and gap-08). No function other than the SLVERR read data,
no budget, limit or interface changes.

What changed
~~~~~~~~~~~~

- ``rtl/ssbtx_axi_slave.sv``: one term, ``err = hs_rst | core_rst |
  core_err``, gives the response code and zeroes ``s_axi_rdata`` at the
  finishing edge, where the data took ``core_rst ? 0 : core_rdata``. The
  core already zeroes its answer register when it raises ``core_err``, so
  that term changes no output; it keeps the data on exactly the terms of
  the code.
- The bench's ``reset_core`` run reads ``ID`` or ``PARAMS`` before each
  access of its one-cycle pulse sweep, adds resets of two to five cycles
  swept over each kind of read after such a read, and fails unless each
  length from one to five put a read's handshake on the reset's last
  ``aclk`` edge (9, 6, 6, 6 and 6 reads). ``reset_corr`` reads ``ID`` or
  ``PARAMS`` before each correction read under a core reset. On release
  1.5's RTL the two runs fail 33 times and once, each a read that ended
  with SLVERR and returned ``ID`` or ``PARAMS`` (``runs/slverr-read-data.txt``).
  Both ECO bench patches apply unchanged.
- ``make test-slverr-data`` (in CI) runs ``reset_core`` on the RTL, which
  must pass, and on a copy with release 1.5's select, which must fail.
- Nine hand-made mutants of the term were run through every bench run:
  eight are killed, and the one that leaves ``core_err`` out of the data's
  zeroing is equivalent (``runs/slverr-hand-mutants.txt``).
- ``flow/scripts/top_clock_tree_pre.tcl`` takes the partitions in name
  order; it took them in the order of their database handles' strings,
  which on the new 1.0 GHz netlist hung partition 1's trunk line on
  partition 3 (run top-20). The grade's top came out byte for byte the
  same with the change.
- The 1.0 GHz top's ``aclk`` balance aims at its target less the shift
  that the routed tops show against the tree step's estimates
  (``TOP_ACLK_SHIFT`` = 1.4 -5.5 ps in ``flow/top/config.mk``): with the
  plain balance the DAC format ECO read -15.2 ps at FF (run eco-10 on
  top-21). The grade sets 0 0 and keeps its layout.
- ``eco/sym_gap.gates`` names the new base's hold buffer on ``~req``
  (``hold5330``), its inverter of ``u_bridge.dropped`` (``_05343_``) and
  of the core reset (``_04929_``); the old names were other cells there.
  ``signoff/ssbtx_format.toml`` lists the 17 cells that the DAC format
  ECO's stage removes on the new top, and ``tests/cases/eco_route_top.edits``
  names nets of the new base with M6 wiring.
- On the new grade base the ``SYM_GAP`` ECO's joins to the QN of
  ``u_source.valid_q`` (an RVT flop there) and of ``u_regs.op_local``
  reached 83.7 and 81.5 ps at SS against 80 (run gap-07). The gates file
  now takes ``valid_n`` behind ``rebuffer1206``, the repair's buffer on
  that QN, and passes ``local_n`` through a spare BUF2 before the paired
  AOI22: 21 spares and 40 nets, worst slew 76.4 ps (run gap-08).

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command (``signoff run CONFIG --record``) and the
project's own checks on the named runs, in the working build of this
release. Power and IR drop are at the operating configuration; the drops
are on VDD, with VSS in brackets.

========================================  ==================  ==================  ==================  ==================  ==================  ==================
figure                                    1.0 GHz partition   1.0 GHz top         1.0 GHz ECO top     1100 partition      1100 top            1100 ECO top
                                          (part-14)           (top-22)            (eco-11)            (g1100-part-04)     (g1100-top-08)      (gap-08)
========================================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                                   SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30
                                          checks              checks              checks              checks              checks              checks
power at TT                               34.44 mW            154.36 mW, all      154.38 mW           38.16 mW            170.63 mW           170.63 mW
                                                              levels
power in release 1.5                      34.44 mW            154.30 mW           154.32 mW           38.16 mW            170.77 mW           170.77 mW
IR drop                                   0.373% (0.354%)     1.402% (1.280%)     1.402% (1.280%)     0.409% (0.387%)     0.964% (1.073%)     0.964% (1.073%)
IR drop of both levels (own check)                            1.775%              1.775%                                  1.482%              1.482%
setup at SS (ps)                          +13.1               +42.8               +24.7               +4.4                +36.0               +36.6
hold at FF (ps)                           +13.5               +9.1                +9.0                +13.4               +10.0               +10.0
flat setup at SS / hold at FF (own                            +14.2 / +10.2       +14.1 / +10.2                           +26.9 / +8.0        +26.9 / +8.0
check, ps)
``aclk`` against ``clk`` (own check)                          +12.9 ps at SS,     +12.5 ps at SS,                         +6.3 ps at SS,      +6.4 ps at SS,
                                                              -12.2 ps at FF      -12.3 ps at FF                          -13.5 ps at FF      -13.4 ps at FF
clock slew at TT (ps)                     28.1                32.9                33.2                27.1                36.4                36.4
synthesized cells                         29,204              4,083               4,166               28,270              4,148               4,229
========================================  ==================  ==================  ==================  ==================  ==================  ==================

The partitions' layouts and views are byte for byte release 1.5's, and
their sign-off gave release 1.5's figures again. The tops lost setup
against release 1.5's (+44.0 and +57.2 ps) but meet it, the DAC format
ECO at +24.7 ps, and their drops moved by less than 0.001 points. Every
other figure is in the README's targets table. The SRAMs have
typical-only views and enter the analysis as fixed power, so power, the
drops and the paths through the SRAMs are estimates.

Runs and records
~~~~~~~~~~~~~~~~

The figures above come from the sign-off of part-14, g1100-part-04,
top-22, eco-11, g1100-top-08 and gap-08, each recorded with ``--record``
(``runs/signoff-part-14-1.6.txt``, ``runs/signoff-g1100-part-04-1.6.txt``,
``runs/signoff-top-22.txt``, ``runs/signoff-eco-11.txt``,
``runs/signoff-g1100-top-08.txt``, ``runs/signoff-gap-08.txt``), and from
every own check of both products on the same build. The runs table lists
the layouts that were not kept: top-20 (partition order), top-21 and
eco-10 (``aclk`` at FF) and gap-07 (slew). ``make signoff`` is unchanged.

Release 1.6 is commit 7ed3756. Its release run, from a clean checkout
with an empty build folder and the locked files beside it, passed all 53
steps of ``make signoff`` in 172 min with SIGNOFF PASS on all six
configurations and every own check, ``signoff lock`` gave LOCK PASS, the
hand-off sets passed their checksums, and the six routed DEFs and the
partitions' views equal the working build's byte for byte
(``runs/release-1.6.txt``). The release bars (``--release``) were not run
on this release. CI on the release commit passed 26 of 26 steps.

Open items of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty, and no locked limit misstates the requirements.
Besides the open items of releases 1.1 and 1.3 to 1.5, which hold for the
same bench and flow:

- The mutant that leaves ``core_err`` out of the data's zeroing survives
  every bench run and is equivalent (``runs/slverr-hand-mutants.txt``);
  sign-off's own draw took no mutant in the new term.
- The 1.0 GHz top's ``aclk`` balance rests on a shift measured on three
  routed tops, not on a model of routing; it leaves 2.1 ps of the clock
  check at SS on top-22 (2.5 ps on the ECO). The grade's top keeps the
  plain balance and 1.5 ps at FF.
- The ``SYM_GAP`` gates file and the DAC format ECO's frozen exceptions
  name cells of their bases' synthesis and repair. On a base laid out
  again the names can stand for other cells, and the mapping, the route
  and the route's own checks pass; only sign-off's equivalence and frozen
  checks catch it. They were traced again for release 1.6 by a netlist
  query that the repository does not hold.
- The tops lost setup against release 1.5: the DAC format ECO keeps
  +24.7 ps at SS (+44.5 ps on eco-09), and the grade's top +36.0 ps.
- Releases 1.0 to 1.5 keep the fault in their RTL and layouts; none of
  them was built again.
- The release bars (``signoff run --release``) were not run on release
  1.6.

Release 1.5
-----------

What release 1.5 is
~~~~~~~~~~~~~~~~~~~

Release 1.5 signs both products off with power and the static IR drop
taken at the operating configuration (Plan, Power and IR drop at the
operating configuration). Release 1.4's workload ran the reset
configuration: the correction off, so its SRAMs' read data and terms never
toggled, the pre-emphasis taps at the identity, with one Booth row live,
and 195 of 2,000 vector lines without symbols. The workload run now loads
a correction table, sets the taps of both rails and enables the
correction, and plays symbols in every cycle. The partitions draw about
7% more and keep their drops and layouts, and so does the 1.0 GHz top;
the grade's top missed its 1.5% and gets M7 straps over its partitions,
laid after routing in columns that no signal uses. No RTL, function,
cell, signal wire, clock, budget or limit changes.

What changed
~~~~~~~~~~~~

- The testbench's ``workload`` run writes the 64 words of
  ``tests/cases/operating_corr.hex`` word by word and the taps of
  ``tests/cases/operating_pre.hex`` (``PRE_I`` = (-3, 21, -5), ``PRE_Q`` =
  (-2, 20, -4)), writes ``CTRL`` = 3, and plays ``operating_sym.hex``,
  valid in every cycle, against ``operating_dac.hex``. The generator
  (``tests/cases/gen_vectors.py``) draws the table from seed 20171 over
  the whole 7-bit range and writes the words from the reference model at
  that configuration; the model's tests check the files against direct
  formulas and see the generator's check fail on a stale table. The
  loader and files of the reset configuration are unchanged for
  ``reset_core``, ``format_steady`` and the model's test. The window
  figures mean what they meant and now lie 1,400 cycles later in the run.
- ``make test-operating-table`` (in CI) runs the workload outside
  sign-off on a copy of the test cases, which must pass, and on one with a
  table field changed, which must fail its comparison.
- The DAC format bench patch loses its hunk in the workload run's
  comparison, which now calls ``compare_operating``; the ``SYM_GAP``
  patch applies unchanged. CI runs the bench of the tree and of both
  patched trees.
- The grade's top: after the mesh, ``flow/top/route_mesh_1100.tcl`` lists
  the signal shapes on M7 over each partition and its halo and lays
  copies of the core's M7 straps 5.4 um east inside each outline, with
  vias to the M6 pins and to M8, in free columns only (floorplan page,
  Power grid under Top). The grade's own hooks count in its stage hash
  alone, so the 1.0 GHz levels keep their stages.
- New own checks of the grade's top, each with its bad cases:
  ``scripts/check_part_straps.py`` (``check-part-straps``) compares the
  routed top before and after the step, and ``check-route-top`` runs the
  router's check of the whole final top.
- The ``SYM_GAP`` ECO is made again by its stage on the new base with the
  same inputs and came out with the same cells and nets.
- Every configuration is recorded again (``--record``).

Runs ``runs/power-15.rst`` records the measurement on release 1.4's
layouts, the breakdown beside release 1.4's, the maps, the query of M7
over the partitions and the three strap attempts (m7-1, m7-2 and
g1100-top-07).

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command (``signoff run CONFIG --record``) and the
project's own checks on the named runs, in the working build of this
release. Power and IR drop are at the operating configuration, with
release 1.4's figures (the reset configuration) beside them; the drops
are on VDD, with VSS in brackets.

========================================  ==================  ==================  ==================  ==================  ==================  ==================
figure                                    1.0 GHz partition   1.0 GHz top         1.0 GHz ECO top     1100 partition      1100 top            1100 ECO top
                                          (part-14)           (top-19)            (eco-09)            (g1100-part-04)     (g1100-top-07)      (gap-06)
========================================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                                   SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30
                                          checks              checks              checks              checks              checks              checks
power at TT                               34.44 mW            154.30 mW, all      154.32 mW           38.16 mW            170.77 mW           170.77 mW
                                                              levels
power in release 1.4                      32.23 mW            145.45 mW           145.47 mW           35.66 mW            160.78 mW           160.78 mW
IR drop                                   0.373% (0.354%)     1.402% (1.281%)     1.402% (1.281%)     0.409% (0.387%)     0.964% (1.073%)     0.964% (1.073%)
IR drop in release 1.4                    0.370% (0.352%)     1.312% (1.199%)     1.312% (1.199%)     0.405% (0.385%)     1.471% (1.376%)     1.471% (1.376%)
IR drop of both levels (own check)                            1.775%              1.775%                                  1.482%              1.482%
setup at SS (ps)                          +13.1               +44.0               +44.5               +4.4                +57.2               +57.5
hold at FF (ps)                           +13.5               +10.1               +10.2               +13.4               +10.2               +8.0
flat setup at SS / hold at FF (own                            +14.2 / +10.8       +14.2 / +10.6                           +26.9 / +10.6       +26.9 / +10.6
check, ps)
``aclk`` against ``clk`` (own check)                          +6.8 ps at SS,      +6.5 ps at SS,                          +7.2 ps at SS,      +7.2 ps at SS,
                                                              -14.7 ps at FF      -14.9 ps at FF                          -13.0 ps at FF      -13.0 ps at FF
clock slew at TT (ps)                     28.1                25.5                25.5                27.1                36.2                36.2
========================================  ==================  ==================  ==================  ==================  ==================  ==================

On release 1.4's layout the grade's top read 1.574% (1.472%) at the
operating configuration, and so did its ECO gap-05 (runs g1100-top-06 and
gap-05 in ``runs/power-15.rst``). Every other figure is that of release
1.4: the partitions and the 1.0 GHz levels did not change, and the grade's
top keeps its cells, signal wires, coverage, mutants, scan chains, trunk
layers and clock gates. The SRAMs have typical-only views and enter the
analysis as fixed power, so power, the drops and the paths through the
SRAMs are estimates.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

The figures above come from the sign-off of part-14, g1100-part-04,
top-19, eco-09, g1100-top-07 and gap-06, each recorded with ``--record``
(``runs/signoff-part-14-operating.txt``,
``runs/signoff-g1100-part-04-operating.txt``,
``runs/signoff-top-19-operating.txt``,
``runs/signoff-eco-09-operating.txt``, ``runs/signoff-g1100-top-07.txt``,
``runs/signoff-gap-06.txt``), and from every own check of both products
on the same build. ``make signoff`` takes the six configurations in two
lanes as before, now with the grade's strap checks among the top checks.
The hand-off sets are made as in release 1.4 and hold the grade's top
with its new straps.

Release 1.5 is commit 433a1ff. Its release run was made from a clean
checkout with an empty build folder and the specification's locked files
beside it. ``make signoff`` passed all 53 steps in 111 min, with SIGNOFF
PASS on all six configurations at the operating workload and every own
check; its two lanes now run their sign-offs side by side, and only the
ECOs' DRC draws take turns. ``--release`` passed on all six, each with its
own ``--out``, and ``signoff lock`` gave LOCK PASS. The hand-off sets of
releases 1.0, 1.1 and 1.3 passed their checksums; the routed DEF of all
six levels and the partitions' Liberty views equal those of the working
build byte for byte, and top-19's and eco-09's equal release 1.4's as
built at the start of this release's work; every recorded figure came out
again and equals the tables above (``runs/release-1.5.txt``,
``runs/signoff-release-1.5-*.txt``). A CI run of the release commit
passed 25 steps of 25 in 1108 s beside it. The plan page's release 1.5
section was added after the release commit.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty, and no locked limit misstates the requirements.
Besides the open items of releases 1.1, 1.3 and 1.4, which hold for the
same RTL, bench and cells:

- The 1.0 GHz top keeps 0.098 points of its 1.5% (1.402%) on release
  1.4's grid; its ``aclk`` registers sit 14.7 ps (14.9 ps on the ECO)
  ahead of ``clk``'s at FF against the clock check's 15 ps. gap-06 keeps
  +8.0 ps of hold at FF.
- The grade's M7 straps leave out one column over partition 2, which
  would have run against a VDD strap of the grid in the channel west of
  it, off the 10.8 um pitch.
- The IR map's walk from the worst VSS node of g1100-top-07 took the
  segment with the most current at each step whatever its direction and
  did not follow the current (its layers add to 24.0 mV against 7.5 mV),
  so only VDD's drop is split by layer.
- The strap check as first written passed m7-1 and m7-2, which the
  router's check failed; it now holds vias to the pins and wires to their
  own net's spacing, and the router's check stays beside it.
- Power figures are estimates at TT: glitches are left out and the SRAMs
  enter as Liberty energy and fixed power.
- No older release was built again in release 1.5. The locked limits did
  not change, so release 1.4's commit still meets the lock, but its bench
  takes the reset configuration's activity.

Release 1.4
-----------

What release 1.4 is
~~~~~~~~~~~~~~~~~~~

Release 1.4 signs both products off with power, and the static IR drop
that follows from it, taken over the workload's traffic alone (Plan,
Power and IR drop at sustained traffic). The products are those of
releases 1.1 (1.0 GHz, with the DAC format select) and 1.3 (1100 MHz grade,
with ``SYM_GAP``). Up to release 1.3 power was the average over the whole
workload run, nearly half of which reads registers with the transmitter
off. Over the traffic the partitions draw 32% more and keep their drops,
but both tops missed their 1.5% share, so each top gets a stronger supply
mesh on M8 and M9, built after detailed routing. No RTL, function, cell,
signal wire, clock, budget or limit changes, apart from the window of the
locked power limits. The testbench's workload run prints the window's two
figures, its only change.

What changed
~~~~~~~~~~~~

- The locked limits of all four levels take power and IR drop between
  ``traffic_start_ns`` and ``traffic_end_ns``, which the workload run
  prints at the edges that sample the first and the last vector line.
  ``make test-power-window`` shows the power check failing when a figure
  is missing.
- Both tops' grid is taken up after detailed routing and built again
  (``flow/scripts/top_route_mesh.tcl``, ``flow/scripts/top_grid.tcl``),
  with 2 um M9 straps, a pair every 6 um, and 2 um M8 straps, a pair every
  6.98 um over the grade's whole top and every 6 um over the 1.0 GHz top's
  partitions (floorplan page, Power grid under Top). The floorplan's grid
  is unchanged, so every cell and signal wire of top-18 and g1100-top-05
  stays where it was. Each bump's pad now feeds the two M9 straps of its
  net under it (``scripts/bump_sources.py``).
- Both ECOs are made again by their stages on the new bases, with the
  same inputs, and came out with the same cells and nets.
- ``make power-report`` and ``make power-report-1100`` write the breakdown
  by group and kind and the IR map of every level
  (``scripts/power_breakdown.py``, ``scripts/ir_map.py``), and ``make
  signoff`` runs them.
- Every configuration is recorded again (``--record``), since every power
  figure moved by about 30%.

Runs ``runs/power-14.rst`` records the measurement, the breakdown, the
maps and the eight mesh attempts (mesh-1 to mesh-7, g1100-top-06 and
top-19 among them).

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command (``signoff run CONFIG --record``) and the
project's own checks on the named runs. Power and IR drop are over the
traffic window, with the whole-run figures of the earlier releases beside
them.

========================================  ==================  ==================  ==================  ==================  ==================  ==================
figure                                    1.0 GHz partition   1.0 GHz top         1.0 GHz ECO top     1100 partition      1100 top            1100 ECO top
                                          (part-14)           (top-19)            (eco-09)            (g1100-part-04)     (g1100-top-06)      (gap-05)
========================================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                                   SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 28    SIGNOFF PASS, 29    SIGNOFF PASS, 30
                                          checks              checks              checks              checks              checks              checks
power over the traffic at TT              32.23 mW            145.45 mW, all      145.47 mW           35.66 mW            160.78 mW           160.78 mW
                                                              levels
power over the whole run (earlier         24.40 mW            112.37 mW           112.38 mW           26.99 mW            124.15 mW           124.15 mW
releases)
IR drop over the traffic, VDD (VSS)       0.370% (0.352%)     1.312% (1.199%)     1.312% (1.199%)     0.405% (0.385%)     1.471% (1.376%)     1.471% (1.376%)
IR drop over the whole run (earlier       0.37%               1.33%               1.33%               0.405%              1.475%              1.475%
releases)
IR drop of both levels (own check)                            1.682%              1.682%                                  1.876%              1.876%
setup at SS (ps)                          +13.1               +44.1               +44.5               +4.4                +57.2               +57.5
hold at FF (ps)                           +13.5               +10.2               +10.2               +13.4               +10.2               +8.0
flat setup at SS / hold at FF (own                            +14.2 / +10.8       +14.2 / +10.6                           +26.9 / +10.6       +26.9 / +10.6
check, ps)
``aclk`` against ``clk`` (own check)                          +6.8 ps at SS,      +6.5 ps at SS,                          +7.2 ps at SS,      +7.2 ps at SS,
                                                              -14.7 ps at FF      -14.9 ps at FF                          -13.0 ps at FF      -13.0 ps at FF
clock slew at TT (ps)                     28.1                25.5                25.5                27.1                36.2                36.2
========================================  ==================  ==================  ==================  ==================  ==================  ==================

Every other figure of the partitions is that of release 1.1 and 1.3, since
their layouts did not change, and the tops keep their releases' cells,
coverage, mutants, scan chains, trunk layers and clock gates. The SRAMs
have typical-only views and enter the analysis as fixed power, so power,
the drops and the paths through the SRAMs are estimates.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

The figures above come from the sign-off of runs part-14 and g1100-part-04
over the window and of top-19, eco-09, g1100-top-06 and gap-05, each
recorded with ``--record`` (``runs/signoff-part-14-traffic.txt``,
``runs/signoff-g1100-part-04-traffic.txt``, ``runs/signoff-top-19.txt``,
``runs/signoff-eco-09.txt``, ``runs/signoff-g1100-top-06.txt``,
``runs/signoff-gap-05.txt``), and from the own checks of both products on
the same layouts. ``make signoff`` still takes the six configurations in
two lanes, now with the power window's bad case in the 1.0 GHz lane and
the breakdown and IR maps of both products after their ECOs. The hand-off
sets are made as in releases 1.1 and 1.3 (``make handoff``, ``make -f
eco/sym_gap.mk gap-handoff``), and now hold the tops with the new mesh.

Release 1.4 is commit bd95132. Its release run was made from a clean
checkout with an empty build folder and the specification's locked files
beside it. ``make signoff`` passed all 53 steps in 317 min, with SIGNOFF
PASS on all six configurations, power over the window, and every own
check. ``--release`` passed on all six, each with its own ``--out``, and
``signoff lock`` gave LOCK PASS. The hand-off sets of releases 1.0, 1.1
and 1.3 passed their checksums; both partitions' routed DEF and Liberty
views equal those of a build of release 1.3's commit 33d78ef byte for
byte; every recorded figure came out again and equals the tables above
(``runs/release-1.4.txt``, ``runs/signoff-release-1.4-*.txt``). The run
took longer than the four hours aimed at, because its whole sign-off runs
and DRC draws take turns on one lock; and the tops' DEFs were not compared
byte for byte with the sign-off runs', whose build was lost before it.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty, and no locked limit misstates the requirements.
Besides the open items of releases 1.1 and 1.3, which hold for the same
RTL, bench and cells:

- The grade's top keeps 0.029 points of its 1.5% (1.471%), and the
  1.0 GHz top's ``aclk`` registers sit 14.7 ps ahead of ``clk``'s at FF
  against the clock check's 15 ps. The rest of the grade's drop lies on
  the partitions' M6 pin stripes between the top's M7 joins, which the
  top's analysis loads with each partition's whole current at its centre.
  Denser M7 over the partitions was not tried, since M7 itself does not
  set the drop.
- gap-05 keeps +8.0 ps of hold at FF on the ECO's path from
  ``u_axi_slave.req`` into ``spare_01_flop`` (gap-04 had +9.3 ps): the
  grade's denser M8 adds capacitance to the M7 wires under it. The hold
  buffer ``hold6519`` that the gates file names is unchanged.
- The 1.0 GHz top's routed grid moved the lower ends of its 38 VDD M7
  straps by 37 nm in the south strip, where no signal runs, and joins the
  partitions' M8 to the core's with short M8 pieces in the channels. The
  grade's grid below M8 is the floorplan's exactly.
- The window understates continuous transmission by about 1 to 2% of
  power, since about 10% of the vector cycles carry no symbols.
- The breakdown assigns each combinational cell to the registers it
  drives, so logic shared between groups is not split, and the top's
  window and DAC buses that only feed the partitions are assigned by the
  registers that drive them. The IR map's layer split agrees with
  sign-off's drop within 2 to 4%.
- Releases 1.0 to 1.3 sign off only with the limits committed in their
  release commits, which lack the power window, so a sign-off of one of
  them with release 1.4's locked files beside its checkout fails the lock
  check. No older release was built again in release 1.4.
- No power recovery was made. Findings F3 to F8 of the design review stand
  for a later one.

Release 1.3
-----------

What release 1.3 is
~~~~~~~~~~~~~~~~~~~

Release 1.3 lays the 1100 MHz grade out again with banks of spare cells at
both levels, signs that base off, and makes one change of function on it
in metal alone. The change is ``STATUS`` bit 2, ``SYM_GAP``, a sticky flag
that tells the radio unit's software that the data source left out a cycle
of symbols while the block was transmitting data (Interface, Symbol gap
flag). Every other register, port, clock, budget and limit is release
1.2's, and the latency stays 11 cycles at 16 symbols a cycle. The change
also proves the banks and the flow that uses them (Plan, Spare banks and a
metal-only ECO).

The base
~~~~~~~~

The base is the grade's netlists laid out again with one new stage,
``flow/scripts/spare_banks.tcl``. It places the banks after the first
global placement and before the chains are stitched: 42 banks on a 6 by 7
grid in the partition (462 cells) and 8 at the top (88 cells), four of
them beside the modules of the west region (Floorplan, Spare banks). The
spare flops are on ``clk`` and in the chains (Clock trees, Spare flops).
With the banks, four top registers in a channel joined a clock gate's
tap, and the tap rule for registers outside the regions was mended (run
g1100-top-04). Release 1.0's layouts come out byte for byte as before
with the changed scripts. The base signs off with the grade's
configurations, ``signoff/ssbtx_part_1100.toml`` and
``signoff/ssbtx_1100.toml``, whose locked limits are unchanged. Its runs
are g1100-part-04 and g1100-top-05 (``runs/g1100-04-05.rst``).

Release 1.2's layouts have no spares and are built from its release
commit, 8f481da. The grade's configurations on the main branch are now
release 1.3's base.

The ECO
~~~~~~~

The RTL, model and bench changes are ``eco/sym_gap_rtl.patch``,
``eco/sym_gap_model.patch`` and ``eco/sym_gap_bench.patch``, which
``eco/sym_gap.mk`` applies after the DAC format's patches to a copy of the
tree (``build/gap/tree``). The RTL patch adds one register,
``u_regs.sym_gap``, and its cone. The synthesized change, written as 19
bank gates and a flop in ``eco/sym_gap.gates``, is mapped by
``scripts/eco_spares.py`` onto 20 spares of the top's banks 00 to 03. The changed nets are routed on M2
to M5 in a session where every other net is held, and
``scripts/eco_splice.py`` splices them into the base's routed top with
the fill in place. No cell is added, removed, moved or resized. The ECO
signs off with ``signoff/ssbtx_1100_gap.toml``, which includes the grade's
locked top limits and has a ``[frozen]`` table that keeps the ports, pins,
pin order, outline and base layers of the base and holds every wire and
via from V5 to M9. Runs gap-01 to gap-04 (``runs/gap-01-04.rst``) record
how the mapping was found.

The patched bench adds three runs: ``gap_flag`` (the clearing edge and
the edges on either side of it, single and back-to-back gaps, PRBS13Q and
pattern sources, transmitter off), ``gap_reset`` (core reset, SLVERR reads
during a core reset, an AXI reset away from a read) and ``gap_axi``
(``STATUS`` reads cut by ``aresetn`` at each point of the access, either
outcome accepted only inside the window). They run as
``+test=gaps,format_change,gap_flag``,
``+test=reset_core,format_reset,gap_reset`` and
``+test=reset_axi,format_power,gap_axi``. The patched bench also holds the
clearing of ``DAC_FORMAT`` by both resets to the interface's edges, and it
kills mutant F01, which the locked bench passes
(``runs/gap-hand-mutants.txt``).

ECO figures
~~~~~~~~~~~

From the sign-off command and the route report of run gap-04.

==========================================  ====================  ====================
ECO target                                  goal                  measured
==========================================  ====================  ====================
latency                                     11 cycles             11
throughput                                  16 symbols a cycle    16
cells added                                 0                     0
cells removed                               0                     0
cells resized                               0                     0
cells moved                                 0                     0
ports, pins, pin order, outline,            kept                  0 changes
base layers
wires and vias from V5 to M9                held                  0 changes
nets rerouted                               no goal               39
masks changed                               M1 to M5 and V1 to    M2 to M5, V1 to V4
                                            V4 at most
==========================================  ====================  ====================

The 39 rerouted nets are 19 new nets, 15 existing nets joined by 16
branches, the tie-low nets of banks 00 to 03, cut back, and ``_02344_``,
the old input of ``answer_rdata[2]``, rerouted whole below M6. The route
added 328.4 um of wire and 229 vias, and removed 1.6 um and 44 vias. None
of it is on M1, so the M1 mask is unchanged, while V1 changes with the
vias from M1 up.

=========  ============================================  =====================
bank       spares used                                   gates
=========  ============================================  =====================
00         NAND2x1, NOR2x1, AOI22x1, OAI21x1, INVx1      5
01         NAND2x1, NOR2x1, AOI22x1, OAI21x1, INVx1,     7
           BUFx2, SDFHx1 (``spare_01_flop``)
02         NAND2x1, NOR2x1, OAI21x1, INVx1               4
03         NAND2x1, NOR2x1, OAI21x1, BUFx2               4
=========  ============================================  =====================

By type, the 6 NAND2 gates sit on 4 NAND2x1 and 2 OAI21x1 with A2 low,
the 6 NOR2 gates on 4 NOR2x1 and 2 AOI22x1 with their pins paired, the 2
OAI21 gates on OAI21x1, the 2 buffers on BUFx2, the 3 inverters on INVx1,
and the flag on ``spare_01_flop``. The other 68 spares of the top are
still tied.

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command (``signoff run CONFIG --record``) and the
project's own checks on the named runs.

========================================  ====================  ====================  ====================
figure                                    base partition        base top              ECO top
                                          (g1100-part-04)       (g1100-top-05)        (gap-04)
========================================  ====================  ====================  ====================
verdict                                   SIGNOFF PASS, 28      SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                          checks                checks                checks
setup at SS (ps)                          +4.4                  +59.1                 +59.1
hold at FF (ps)                           +13.4                 +10.2                 +9.3
flat setup at SS / hold at FF, both                             +26.9 / +10.6         +26.9 / +10.6
levels (own check, ps)
clock slew at TT (ps)                     27.1                  35.6                  35.6
clock gates against the free clock        -4.8 to +2.1 ps at
                                          SS, +0.9 to +6.8 ps
                                          at FF
``aclk`` against ``clk`` (own check)                            +8.5 ps at SS,        +8.6 ps at SS,
                                                                -12.2 ps at FF        -12.2 ps at FF
clock trunk on M5-M6 / M6-M7              97.2%                 96.6%                 96.6%
IR drop                                   0.405%                1.475%                1.475%
IR drop of both levels (own check)                              1.880%, within 2%     1.880%
power at TT                               27.0 mW               124.2 mW, all levels  124.2 mW
utilization after routing                 48.1%
SLVT share, routed                        10.4%                 10.3%                 10.3%
cells placed                              45,445                11,955                11,955
cells as the size check counts them       28,126                4,159 (116,663 in     4,221 (116,725)
                                                                all levels)
lines / branches covered                  100% / 98.5%          100% / 99.5%          100% / 99.5%
mutants caught, all / control             93.3% / 95.0%         96.7% / 95.0%         96.7% / 95.0%
spare report                              PASS, 42 banks,       PASS, 8 banks,        PASS, 20 used,
                                          farthest site         88 cells              68 tied
                                          14.31 um
scan simulation                           16 chains of 203 or   72 chains, 14,180     72 chains, 14,180
                                          204 flip-flops        flip-flops            flip-flops
reset simulation                                                RESET PASS            RESET PASS
========================================  ====================  ====================  ====================

The floorplan, channel and bump checks passed as well, on both base
levels and on the ECO's top, and the placed partition filled 46.8% of its
core, inside the floorplan check's window of 44 to 50%. The port slack of
the partition's timing model is in the integration notes (Release 1.3). The base's
scan simulation runs both routed levels together, with chains of 91 to
204 flip-flops. In the ECO the chain through ``spare_01_flop`` keeps its
155 flip-flops and its polarity. The SRAM paths rest on typical-only
timing views, so the figures through them are estimates.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is commit 33d78ef. The figures above come from runs
g1100-part-04, g1100-top-05 and gap-04, each recorded with ``--record``
(``runs/signoff-g1100-part-04.txt``, ``runs/signoff-g1100-top-05.txt``,
``runs/signoff-gap-04.txt``). Two further DRC draws of windows on the
ECO's layout, with the tiles that its changed nets pass and those of them
that were checked (``make -f eco/sym_gap.mk gap-drc-draws``), were clean
(0 violations on 135 windows each), and with sign-off's own draw they
checked all 9 tiles that the 39 changed nets pass (``runs/drc-gap.txt``).

``make signoff`` now takes six configurations in two lanes: releases 1.0
and 1.1 (``ssbtx_part``, ``ssbtx``, ``ssbtx_format``) in one, and release
1.3's base and ECO (``ssbtx_part_1100``, ``ssbtx_1100``,
``ssbtx_1100_gap``) in the other, with the ECO's layout, checks, scan and
reset simulations, DRC draws and hand-off set after the base. CI also
writes the ECO's tree and runs its model tests, synthesis, equivalence,
early sign-off, and the lock, design and bench checks. The flow's level
hand-off target is now ``level-handoff``, so make no longer warns that it
overrides the recipe of ``handoff``.

The release run of release 1.3 was made from a clean checkout of commit
33d78ef with an empty build folder and the specification's locked files
beside it. ``make signoff`` passed all 50 steps in 162 min, with SIGNOFF
PASS on all six configurations and every own check. ``--release`` passed
on all six, each with its own ``--out`` and with the lock check among the
checks, and ``signoff lock`` gave LOCK PASS. The hand-off sets of releases
1.0, 1.1 and 1.3 were written, and their files equal the inputs that the
release reports list. The routed DEFs of the base and the ECO are byte for
byte those of runs g1100-part-04, g1100-top-05 and gap-04, and every
figure that ``runs/signoff.csv`` records came out again. The record is
``runs/release-1.3.txt``, with excerpts of the release bars in
``runs/signoff-release-1.3-*.txt``.

Hand-off set of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f eco/sym_gap.mk gap-handoff`` writes the set into
``build/gap/handoff/``. Its ``base/`` folder is the base's set of both
levels, which ``make handoff-1100`` builds in ``build/g1100/handoff/``,
with the spare reports of both levels. Its ``eco/`` folder holds the ECO's
top: database, DEF, GDS, netlist, SPEF, LEF and timing views by corner,
the constraints by mode, the trunk and spare reports, the gates file, the
mapping, the pin edits, the route report with the masks that changed, and
the patched reference model (Integration notes, Release 1.3).

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty. Besides the open items of release 1.2 and
release 1.1 that hold for the same RTL and bench:

- Small margins: the base partition keeps +4.4 ps of setup at SS, on a
  scan input path (``scan_in[10]`` into ``u_cfg.coef3_middle[415]``),
  against +10.8 ps in release 1.2. The loss was not traced to its causes.
  ``aclk``'s registers sit 12.2 ps before ``clk``'s at FF against the
  clock check's 15 ps. The ECO keeps +9.3 ps of hold at FF, on its new
  path from ``u_axi_slave.req`` to ``spare_01_flop``.
- DRC runs on sampled windows, 36 of the partition's 130 and 135 of the
  top's 675 in each sign-off run. The base's levels got no further draws.
- The SRAMs have typical-only timing views and enter the IR analysis as
  fixed power, so the paths through them and both drops are estimates. No
  analysis includes crosstalk.
- The partition's timing model is up to 5.4 ps optimistic on input hold
  at SS (2.0 ps at FF) and at least 5.1 ps on a scan input's setup at SS
  (Integration notes, Release 1.3). Sign-off reads the model and does not
  measure this.
- The tie-low nets of banks 00 to 03 were cut back, but their wiring still
  runs over pins that the ECO took off them. Nothing connects there, and
  the router's check of the whole spliced top is clean.
- Sign-off's mutants check drew no mutant in the new logic. The 19
  hand-made mutants of the flag are all killed by the patched bench.
- The first sign-off run of g1100-part-04 ended in error because another
  synthesis run rewrote the netlist that it read, to the same bytes. A
  sign-off run must not overlap a synthesis run in the same build folder.
- Results repeat exactly only at the pinned thread counts: 8 for releases
  1.0 and 1.1, 4 for the grade's layouts and for the ECO's route.
- Release 1.2 is built only from its release commit, 8f481da.
- Scan patterns of release 1.2 do not fit release 1.3, whose chains hold
  the spare flops.

Release 1.2
-----------

What release 1.2 is
~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the 1100 MHz speed grade: release 1.1's block, function,
RTL and testbench, laid out again at both levels for ``clk`` at 909 ps
(``aclk`` 1818 ps, scan shift 10 ns), for radio units with a 35.2 GS/s
DAC at 17.6 GBd. Latency stays 11 cycles (10.0 ns) and throughput 16
symbols a cycle. The outline, macro places, pin sides and order, strips
and channels are release 1.0's, and every other limit of the specification
holds unchanged, except the SRAM power of the IR budget, which scales with
the clock (Plan, 1100 MHz speed grade). Releases 1.0 and 1.1 stay as they
were, and ``make`` still builds and signs them off.

The grade's constraints differ from the 1.0 GHz ones in the period and the
partition port split alone (Timing, 1100 MHz speed grade), and its layout
in one setting of the partition's final stage. Synthesis against 909 ps
built a partition that met the period with release 1.0's layout settings,
so no RTL change, Vt re-repair or useful skew was needed
(``runs/g1100-01-03.rst``). The one miss, a clock gate's branch 10.1 ps
early at SS against the partition clock check's 10 ps, was mended by
bringing the free clock in by threshold voltage on the routed partition.

Runs
~~~~

The grade's layouts are runs g1100-part-03 and g1100-top-03, made by the
flow at 4 threads from the netlists of commit a3372d4. Their
sign-off (``signoff run signoff/ssbtx_part_1100.toml --record`` and
``signoff run signoff/ssbtx_1100.toml --record``) and the project's own
checks of the grade gave:

========================================  ====================  ====================
figure                                    partition             top
========================================  ====================  ====================
verdict                                   SIGNOFF PASS, 28      SIGNOFF PASS, 29
                                          checks                checks
setup at SS (ps)                          +10.8                 +33.8
hold at FF (ps)                           +8.6                  +10.4
flat setup at SS / hold at FF, both                             +17.3 / +10.5
levels (own check, ps)
clock gates against the free clock        -5.0 to +0.5 ps at
                                          SS, +0.9 to +4.5 ps
                                          at FF
``aclk`` against ``clk`` (own check)                            +8.4 ps at SS,
                                                                -11.8 ps at FF
clock trunk on M5-M6 / M6-M7              96.7%                 96.1%
IR drop                                   0.41%                 1.47%
IR drop of both levels (own check)                              1.87%, within 2%
utilization after routing                 48.1%
SLVT share, routed                        7.6%                  10.9%
synthesized cells                         28,270                4,172
lines / branches covered                  100% / 98.5%          100% / 99.5%
mutants caught, all / control             93.3% / 95.0%         96.7% / 95.0%
scan chains flushed                       16, 200 to 201        72 in all, 14,004
                                          flip-flops            flip-flops
========================================  ====================  ====================

The partition's worst setup paths are on its scan and neighbour inputs,
whose hold buffers the port split leaves room for. The SRAM paths rest on
typical-only timing views, so the figures through them are estimates.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 8f481da. Its release run was made from a clean
checkout of that commit with an empty build folder, at the pinned flow
threads (8 for releases 1.0 and 1.1, 4 for the grade):

- ``make signoff``: 39 of 39 steps passed in 141 minutes, in two lanes
  side by side. One lane rebuilt release 1.0's levels to GDS and signed
  them off, then made release 1.1's ECO and signed it off; the other built
  the grade's levels and signed them off. SIGNOFF PASS on ``ssbtx_part``
  (28 checks passed), ``ssbtx`` (29), ``ssbtx_format`` (30),
  ``ssbtx_part_1100`` (28) and ``ssbtx_1100`` (29); every one of the
  project's own checks passed at both grades, and the hand-off steps wrote
  the sets of releases 1.0, 1.1 and 1.2.
- On that build, the release bars of all five configurations, each with
  its own output folder: SIGNOFF PASS on all five. The checkout had no
  copy of the specification's locked files beside it, so the check that
  compares them (lock) was not applicable in any of these runs. The
  release bars were run again on the same build with the locked files
  beside the checkout: SIGNOFF PASS on all five, the lock check passing
  in each (29, 30, 31, 29 and 30 checks passed).
- Two further DRC draws of windows at each of the grade's levels
  (``--only drc --seed 2`` and ``--seed 3``): clean. With sign-off's own
  draw they checked 79 of the partition's 130 tiles and 235 of the top's
  675 (``runs/drc-g1100.txt``).
- ``make -f flow/flow.mk port-slack GRADE=1100 FLOW_CORES=4`` on the
  grade's layouts: the partition's timing model against flat timing
  (Integration notes, 1100 MHz speed grade).

Every figure of the grade in these notes and in the README is that run's:
its grade layouts gave the figures of runs g1100-part-03 and g1100-top-03
again, and its release 1.0 and 1.1 layouts those of release 1.1's release
run. The hand-off sets' GDS, DEF, partition LEF and Liberty files are
those that the release reports of ``ssbtx``, ``ssbtx_format`` and
``ssbtx_1100`` list as their inputs.

Records: ``runs/release-1.2.txt`` (step summary, verdicts and
comparisons), ``runs/signoff-release-1.2-part.txt``,
``runs/signoff-release-1.2-top.txt``,
``runs/signoff-release-1.2-format.txt``,
``runs/signoff-release-1.2-part-1100.txt`` and
``runs/signoff-release-1.2-top-1100.txt`` (excerpts of the five release
reports run beside the lock), and ``runs/drc-g1100.txt``.

Hand-off set of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1100`` writes the grade's set into ``build/g1100/handoff/``,
beside release 1.1's: both levels' routed databases, DEF, GDS, netlists
and SPEF, their abstracts and Liberty views at SS, TT and FF, the
constraints by mode with the speed grade file and the grade's own
functional files, the long-life grade fragment and its script, the trunk
reports and release 1.1's reference model.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/pending`` is empty. Besides release 1.1's open items, which hold for
the grade's RTL and bench as well:

- The SRAM paths rest on the SRAMs' typical-only timing views, and their
  power enters the drop analysis as fixed figures, so the figures through
  them and both IR drops are estimates.
- Small margins: the top's drop is 1.47% against 1.5%; the partition
  keeps +8.6 ps of hold at FF and +10.8 ps of setup at SS; ``aclk``'s
  registers sit 11.8 ps before ``clk``'s at FF against the clock check's
  15 ps.
- The step that brings the free clock in acts on the routed partition
  after the last timing repair. Its effect on timing was judged by the
  flow's final report and by sign-off only (setup improved from +3.7 to
  +14.0 ps and hold at FF fell from +11.4 to +8.6 ps by the flow's
  report).
- DRC runs on sampled windows: three draws at each of the grade's levels
  checked 79 of the partition's 130 tiles and 235 of the top's 675, all
  clean (``runs/drc-g1100.txt``); the rest were not checked.
- The partition's Liberty model at the grade's boundary is up to 4.4 ps
  optimistic on input hold, on paths from the top's scan ports (3.7 ps at
  FF, where flat timing leaves 12.2 ps), as measured by ``make -f
  flow/flow.mk port-slack GRADE=1100`` in the release run (Integration
  notes, 1100 MHz speed grade); sign-off reads the model and does not
  measure this.
- The flow's multicycle paths on ``scan_en`` count ten ``clk`` cycles,
  9.09 ns at 909 ps, within the 10 ns shift period.
- The plan's levers for a partition short of the period (an SLVT
  re-repair of the near-critical cones, placement of the coefficient
  fan-out, useful skew, moving reduction levels of the Q sums) were not
  needed and were not tried.

Release 1.1
-----------

What release 1.1 is
~~~~~~~~~~~~~~~~~~~

Release 1.1 adds a DAC data format select to release 1.0, so that the
block can drive a DAC that takes offset binary. The new register
``DAC_FORMAT`` at 0x002C (bit 0 ``OFFSET``) inverts the MSB of every
sample at the ``dac_`` ports and mutes with 100000 in offset binary. It is
kept through a core reset or an AXI reset alone and cleared while both
are in effect (Interface, DAC data format and Resets). Nothing else of the
function changes: with ``OFFSET`` at 0 the block behaves exactly as
release 1.0, and the lower sideband is made by software through the
``PRE_Q`` taps (Interface, Lower sideband).

The change was made as a functional ECO on the routed top of release 1.0.
Release 1.0's RTL, testbench, model and flow scripts are unchanged, and
``make`` still builds its databases as they were. The RTL, model and bench
changes are the patches in ``eco/``, which the build applies to a copy of
the tree (``build/eco/tree``). The patched RTL is synthesized, and
``scripts/eco_patch.py`` finds the registers whose next state changed by
simulating both netlists on the same vectors: ``op_err``, ``op_local`` and
``answer_rdata[0]`` of the register set and the 64 sample MSBs of the DAC
gather, and the five new registers (``DAC_FORMAT`` and its four copies in
the DAC gather). Their fan-in cones are copied from the new netlist into the
routed database, reusing 89 nets of the release, and the new flip-flops
are scan flip-flops in the nearest top chain of their own clock. The stage
``eco/eco_top.tcl`` removes the cells that only the old cones used,
legalizes the new cells with every released cell locked, repairs slew and
timing on the new and reloaded nets alone, and routes the touched nets
again on M2 to M7; the flow's last stage then extracts the layout and
streams the GDS. The partitions, their databases and their views are
release 1.0's. Runs eco-01 to eco-08 (``runs/eco-01-08.rst``) record how
the stage was found, among them a first route whose wires beside the clock
trunk moved ``clk`` by 0.6 ps, and how that was fixed through placement.

The ECO's own sign-off configuration is ``signoff/ssbtx_format.toml``. It
includes the top's locked limits, names the patched RTL and bench as its
design and the resynthesized netlist as ``files.synth``, and its
``[frozen]`` table starts from release 1.0's routed top, keeping ports,
pin shapes and order, outline, placement and clock tree but for the cells
it names with their reason.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit ac11f90. Its release run was made from a clean
checkout of that commit with an empty build folder:

- ``make signoff``: 24 of 24 steps passed in 97 minutes. It rebuilt both
  levels of release 1.0 to GDS (runs part-14 and top-18) and signed them
  off, then made the ECO on the routed top (run eco-08) and signed it off:
  SIGNOFF PASS on ``ssbtx_part`` (29 checks passed), ``ssbtx`` (30) and
  ``ssbtx_format`` (31), and every one of the project's own checks passed,
  those of the ECO's layout included.
- On that build, the release bars of all three configurations, each with
  its own output folder: SIGNOFF PASS on all three (29, 30 and 31
  checks passed).
- Then ``make handoff-1.0`` and ``make handoff``: release 1.0's set in
  ``build/handoff-1.0/`` and release 1.1's in ``build/handoff/``, 28
  files each. Their GDS, DEF, partition LEF and Liberty files are those
  that the release reports list as their inputs.

One fault of make showed in this run: release 1.0's hand-off step passed
its folder on make's command line, which the flow's stage hash takes in,
so that step and both hand-off commands laid release 1.0's top out again.
The new layouts were the same, so nothing that sign-off or the hand-off
read changed, and commit 17fcf50 writes the set without it
(``runs/release-1.1.txt``).

``make signoff`` from a clean checkout of commit 59c0ffa, which is release
1.1 with records, documents and that fix, passed 24 of 24 steps again:
SIGNOFF PASS on all three configurations, with every verdict, note and
figure of the three reports equal to the release run's, and release 1.0's
hand-off step wrote its views without laying the top out again
(``runs/make-signoff-59c0ffa.txt``).

Records: ``runs/release-1.1.txt`` (step summary, verdicts and the
comparisons below), ``runs/signoff-release-1.1-part.txt``,
``runs/signoff-release-1.1-top.txt`` and
``runs/signoff-release-1.1-format.txt`` (excerpts of the three release
reports), and ``runs/drc-eco.txt`` (the DRC windows of the ECO's layout).

The release run's layouts are those of the runs they are named after. Its
DEF and netlists of release 1.0's levels are byte for byte those of
release 1.0's release run, and its ECO layout (DEF and netlist, and the
GDS apart from date stamps) is that of run eco-08 on the working build.
Of the top's 151 clock nets, 146 have the same wires as in release 1.0,
the trunk among them; the five that differ are the leaf nets that gained
a new register.

ECO targets
~~~~~~~~~~~

From the sign-off command on the ECO layout (run eco-08, in the release
run's ``make signoff``).

==========================  ==========================  ================
target                      goal                        measured
==========================  ==========================  ================
latency                     11 cycles                   11
throughput                  16 symbols a cycle          16
start cells moved           0                           0
cells added                 at most 300                 134
cells removed               (listed under ``except``)   16
cells resized               no goal                     0
nets rerouted               no goal                     288
==========================  ==========================  ================

Every limit of release 1.0's top is met again on the ECO layout.

========================================  ====================  ====================
figure                                    release 1.0 top       release 1.1 top
========================================  ====================  ====================
``signoff run`` (default bars)            SIGNOFF PASS          SIGNOFF PASS
checks passed                             30                    31 (record too)
setup slack, SS with the grade            +43.8 ps              +43.8 ps
hold slack, FF                            +10.1 ps              +10.1 ps
clock slew at TT                          25.5 ps               25.5 ps
trunk share (own check)                   96.4% on M6-M7        96.4% on M6-M7
``aclk`` against ``clk`` (own check)      +7.1 / -14.6 ps       +6.8 / -14.7 ps
flat timing, setup SS / hold FF           +14.2 / +10.8 ps      +14.2 / +10.6 ps
static IR drop, top / both levels         1.33% / 1.70%         1.33% / 1.70%
power at TT, partitions included          112.4 mW              112.4 mW
SLVT share, routed (own check)            9.0%                  8.9%
cells synthesized                         4,109                 4,152
cells placed                              11,897                12,015
coverage, lines and branches              100%, 99.5%           100%, 99.5%
mutants caught, all and control           96.7%, 95.0%          96.7%, 95.0%
scan chains (own scan simulation)         72 chains, 13,999     72 chains, 14,004
                                          flip-flops            flip-flops
========================================  ====================  ====================

Hand-off set of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` now writes release 1.1's set into ``build/handoff/``,
with the same 28 files as release 1.0's: the top's database, DEF, GDS,
netlist, parasitics, abstract and Liberty views come from the ECO's
layout, the partition's are release 1.0's, and the reference model is the
patched one. ``make handoff-1.0`` writes release 1.0's set into
``build/handoff-1.0/``, as ``make handoff`` did at release 1.0.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Besides every limit of release 1.0 below,
which holds for release 1.1 as well:

- The mutants check drew none of its 55 mutants in the new logic; the
  top's two survivors are release 1.0's (10, and 112 in control), and the
  partition is unchanged. Nine hand-made mutants of the new logic (reset
  rules, decode, read-back, MSB mask, muted words, one group's copy) were
  all killed by the bench (``runs/eco-hand-mutants.txt``). The bench's
  format runs fail on release 1.0's RTL, and each of their checks was seen
  to fail once on a deliberately wrong expectation.
- ``aclk``'s registers sit 14.7 ps before ``clk``'s at FF, 0.1 ps closer
  to the clock check's 15 ps than in release 1.0, from the new sinks and
  wires near the clock tree's leaves.
- The bench accepts the clearing of ``DAC_FORMAT`` by both resets within
  seven edges of the first edge that may clear it, where the interface
  page states three, and a write cut by a reset may switch the format at
  any edge until the register is read back. A ``DAC_FORMAT`` write cut by
  an AXI reset after its handshake was run at one point of the write only.
- At power-up the MSBs of the DAC words are unknown until both resets
  have cleared ``DAC_FORMAT``, as the interface page states.
- On the ECO's layout the partition's Liberty model is up to 7.0 ps
  optimistic on hold from the top's scan ports (6.4 ps in release 1.0;
  Integration notes, Estimates and model error).
- DRC ran on sampled windows. The ECO's 134 cells lie in 52 tiles of
  about 10 um; the sign-off draw and two further draws, all clean,
  checked 45 of them (120 cells), and 7 tiles were not checked
  (``runs/drc-eco.txt``).

Release 1.0
-----------

What release 1.0 is
~~~~~~~~~~~~~~~~~~~

Release 1.0 is the first release of the block ``ssbtx`` for chip
integration: the single-sideband transmit DSP, 16 PAM4 symbols in and 32 I
and 32 Q samples of 6 bits out in every 1 ns cycle, as a top level with
four identical hardened partitions ``ssbtx_part``, on ASAP7 under the
long-life grade (SS, 0.63 V, 100 C, 6% end-of-life derate on late cell
delays on top of 5% on-chip variation, hold at FF). It consists of:

- this repository at the release commit: RTL with QTAPS = 28, the
  reference model, the testbench, the constraints and grade script, the
  layout flow with its hooks, the sign-off configurations with the locked
  limits, and the project's own checks;
- the hand-off set that ``make handoff`` builds from a clean checkout of
  that commit (Integration notes, Hand-off set): routed databases, DEF,
  GDS, netlists and SPEF of both levels, their abstracts and Liberty
  models at SS, TT and FF, the constraints by mode, the grade fragment and
  its script, both levels' clock-trunk reports and the reference model,
  28 files with a checksum manifest.

The RTL was frozen together with the outline of the floorplan (Floorplan,
Outline). One change came after the freeze: ``aresetn`` may be asserted
at any time and passes a two-stage ``aclk`` synchronizer (Plan, AXI reset
change; Design review, A1 to A4). Nothing of the function was cut and
nothing was added to reach a size.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit dccd9e6. Its release run was made from a clean
checkout of that commit with an empty build folder:

- ``make signoff``: 13 of 13 steps passed in 35 minutes. It synthesized
  both levels, laid out the partition (run part-14) and the top (run
  top-18) to GDS, gave SIGNOFF PASS on each (29 and 30 checks passed), and
  every one of the project's own checks passed.
- On that build, ``signoff run signoff/ssbtx_part.toml --release`` and
  ``signoff run signoff/ssbtx.toml --release``, each with its own output
  folder: SIGNOFF PASS at both levels.
- Then ``make handoff``: it placed and routed nothing again and wrote the
  28 files of the hand-off set with ``MANIFEST.md5``.

Records: ``runs/release-1.0.txt`` (step summary and verdicts),
``runs/signoff-release-part.txt`` and ``runs/signoff-release-top.txt``
(excerpts of the two release reports, by ``scripts/signoff_excerpt.py``).

The layouts repeat exactly from the committed files at the flow's pinned
thread count of 8. The release run's DEF and netlists of both levels are
byte for byte those of ``make signoff`` on commit e8a7656, its GDS differ
only in their date stamps (``scripts/same_gds.py``), and every sign-off
figure is equal; the runs on commits 90a4ada and e8a7656 gave the same
(``runs/make-signoff-90a4ada.txt``, ``runs/make-signoff-e8a7656.txt``).
Run names part-14 and top-18 therefore stand for these layouts in the
runs table and the other pages.

Verdicts and main figures
~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off command in the release run of commit dccd9e6 (runs
part-14 and top-18), except where a row names one of the project's own
checks in that run.

========================================  ====================  ====================
figure                                    partition             top
========================================  ====================  ====================
``signoff run`` (default bars)            SIGNOFF PASS          SIGNOFF PASS
``signoff run --release``                 SIGNOFF PASS          SIGNOFF PASS
checks passed                             29                    30
checks not applicable                     frozen, antenna,      frozen, antenna,
                                          rebuilt, levels,      rebuilt, faults
                                          faults
setup slack, SS with the grade            +13.1 ps              +43.8 ps
hold slack, FF                            +13.5 ps              +10.1 ps
clock latency (SS), skew, port skew       264, 18, 11 ps        406, 28, 12 ps
clock slew at TT                          28.1 ps               25.5 ps
trunk share (own check)                   98.5% on M5-M6        96.4% on M6-M7
static IR drop                            0.37%                 1.33%
power at TT                               24.4 mW               112.4 mW with the
                                                                partitions
utilization                               48.4%                 80.9%
die, um                                   95.958 x 129.600      444.896 x 147.616
cells synthesized                         29,204                4,109
cells as the size check counts them       29,015                4,096
cells placed                              46,464                11,897
SLVT share, routed (own check)            5.8%                  9.0%
DRC markers judged                        0                     0
router violations                         0                     0
coverage, lines and branches              100%, 98.5%           100%, 99.5%
mutants caught, all and control           93.3%, 95.0%          96.7%, 95.0%
scan chains (own scan simulation)         16 of 200 or 201      7 of 153 or 154 on
                                          flip-flops            ``clk``, 1 of 91 on
                                                                ``aclk``
========================================  ====================  ====================

Across both levels: the two IR drops add to 1.70% (own check of both
reports); flat timing of the top with the partitions' netlists and
parasitics gives setup +14.2 ps at SS and hold +10.8 ps at FF (own check);
``aclk``'s registers sit +7.1 ps at SS and -14.6 ps at FF from ``clk``'s
(own clock check); the bench measures 16 symbols a cycle and a latency of
11 cycles from the symbol port to the DAC port.

The size check counts cells with buffers and ties aside and compares them
with the planned 60,000 and 8,200; on that count the block has 120,156
cells in all levels, four partitions and the top.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the 28 files and ``MANIFEST.md5`` into
``build/handoff/``. The Integration notes list each file with what it holds
and how it is made. On the build of ``make signoff`` it places and routes
nothing again, and its GDS, LEF and Liberty files are the ones the
sign-off runs read. The set is built, not committed.

ECOs
~~~~

The routed databases get one scripted change: the partition's final stage
swaps the tone gate to its LVT flavor, which keeps the footprint and pins,
so no wire is rerouted (Clock trees, Partition, Gate balance on the
routed layout).
No timing ECO was needed: both levels met setup and hold after routing, at
sign-off and in flat timing.

Open items
~~~~~~~~~~

No item is open against a target: ``signoff/pending`` is empty, and both
levels pass the default and the release bars. What follows is every
remaining limit of the release, stated as it stands.

Surviving mutants
^^^^^^^^^^^^^^^^^

The sign-off runs leave these mutants alive; both bars pass with them. None
changes a port within the interface as specified, and the bench checks
only ports, because the same bench also runs on the gate-level netlists,
where internal names are not kept. No port-level test that kills them was
found.

- Partition 4: the clock of the tap registers' gate inverted. New taps
  load half a cycle early, inside the window the interface allows for a
  configuration write while transmitting.
- Partition 6: the reset of a pre-emphasis register removed. Its content
  is flushed while the outputs are muted after a core reset.
- Partition 108 (control): the reset value of the read pipeline's first
  flag set to 1. After a reset the read-data register reloads once with
  the value of the last selection, which is zero unless a read was in
  flight across the reset, and the top takes a partition's read data only
  at the fixed latency after a read of its own, which reloads it.
- Top 10: one input of the term that holds the partitions' datapath clock
  on, inverted. Its effect is that the partitions stay clocked while idle,
  which changes power, not a port; it would drop the clock early only for
  an enable window of two cycles, which needs two control writes
  closer together than the one-access AXI slave can make.
- Top 112 (control): the pattern memory's clock-gate term for the cycle
  after replay stops, inverted. The replay address returns to word 0 one
  cycle later than designed, still long before the next replay can start,
  since a restart needs another control write.
- Hand-made mutants of the AXI slave that drop the reset of its handshake
  flags (``hs``, ``hs_rst``) or of its response code survive too: the flags
  are never seen at an output, and the response code is seen only while its
  valid is low, which the interface leaves free.

Estimates
^^^^^^^^^

- The SRAMs (16 of 64x28 in the partitions, 2 of 256x32 at the top) have
  typical-only timing views and no layout. Paths through them are timed on
  those views with a 10% derate, their power is the plan's figure, and
  DRC and LVS take them as black boxes with their LEF pins. Their paths
  and the IR drop at them are estimates.
- DRC runs on sampled windows as the sign-off command draws them (36 of
  the partition's 130, 135 of the top's 675). Two further draws at each
  level were clean (``runs/drc-seeds.txt``); about 77 and 236 distinct
  windows were checked over the three draws.
- Power is from the testbench's activity without cell delays, so glitch
  power is left out. The kit has no antenna rules and no LVS deck: LVS
  traced the GDS's metal and vias to the cells' pins and extracted no
  device. One set of RC rules serves the slow and the fast corner, and no
  analysis includes crosstalk.
- The partition's Liberty model reads paths through its pins within
  2.1 ps of flat timing between registers, and up to 6.4 ps optimistic on
  hold from the top's scan ports (Integration notes, Estimates and model
  error).

Other limits
^^^^^^^^^^^^

- ``aclk``'s registers sit 14.6 ps before ``clk``'s at FF, against the
  clock check's 15 ps: 0.4 ps to spare.
- The worst setup path at the top is ``rst_n``'s asynchronous bound
  (+43.8 ps). The bound of one ``aclk`` period for ``aresetn`` cannot be
  used under the locked ``max_delay_ns`` of 1.0 ns, so ``aresetn`` has the
  450 ps input row under a 1000 ps bound, like ``rst_n``.
- The testbench does not model metastability: an ``aresetn`` falling 1 ps
  before an edge is sampled by that edge, so the interface's case of an
  assertion missed by the first stage, and a split load of address and
  data, rest on the design's structure (one flop per port decision), not on
  a run. The bench allows the one-edge-later case for a fall within 50 ps
  of an edge, a window of its own, since the interface gives none.
- A coefficient written twice with the same data is invisible to the
  bench; repeated writes are caught through PRBS seed writes and
  unexpected responses.
- The bench places a ``CTRL`` change at the earliest edge that explains
  the outputs; a later test that reuses PRBS after a configuration window
  without reseeding could be misjudged.
- ``scan_en``'s own paths get ten core cycles in the flow's constraints;
  the sign-off constraints hold it constant in both modes, and the scan
  simulation's assertion holds it to shift-period boundaries (it fails on
  a change 2 ns after an edge).
- Sign-off's equivalence checks compare with ``scan_en`` at 0; the chains
  are checked by the project's scan simulation, which flushes all 72
  chains (13,999 flip-flops) through the routed netlists.
- The flow's results repeat exactly only at the pinned thread count (8),
  which the stage hash leaves out. The sign-off mutants check uses about
  6 cores and has no thread option.
