part-12 and part-13: the frozen outline
=======================================

Both runs place and route the unchanged QTAPS = 28 netlist (29,204 cells
before scan, 3,209 flops) on the outline frozen with the RTL: a core of
93.798 x 127.440 um in a die of 95.958 x 129.600 um (floorplan page,
outline at RTL freeze), with the flow's thread count pinned at 8.

part-12
-------

Run by ``make signoff`` from a clean checkout of commit 882f28c. The
partition's layout, views and hand-off files were built, and sign-off ran
whole. Every check passed except ``record``, since the outline moved the
recorded areas and wire length::

    fail core_area_um2: 11954, recorded as 12888 (within 258)
    fail die_area_um2: 12436, recorded as 13389 (within 268)
    fail wire_length_um: 2.2859e+05, recorded as 2.2087e+05 (within 4.42e+03)

Utilization rose to 48.4% (sign-off's ``utilisation_pct`` and
``scripts/check_utilization.py`` agree). The partition's own clock check
failed at SS:

    CLOCK FAIL gates: u_cfg.u_tone_gate.u_icg is +11.4 ps from the free clock, at most 10 ps

The tone gate's 160 registers feed all eight positions and lie far apart.
The tree builder had balanced the branch on its estimates (+5.5 ps after
the tree, read by a trial script on the tree's database); the routed leaf
nets, on the signal layers, made it 6 ps later than that.

A first fix, tried on part-12's placement, split each of the branch's four
leaf nets of 34 to 45 sinks in two before routing. The branch came out at
+17.1 ps: its first buffer (BUFx16f) then drove eight BUFx24 leaves instead
of four. It was dropped.

A trial script on part-12's routed database swapped cells of the branch to
LVT of the same size and timed it again at each corner:

==============================  =========  =========
tone gate against free clock    SS         FF
==============================  =========  =========
as routed                       +11.4 ps   +9.2 ps
ICG to LVT                      +2.7 ps    +6.4 ps
and its first buffer            -7.0 ps    +3.5 ps
and its four leaf buffers       -17.3 ps   -0.4 ps
==============================  =========  =========

part-13
-------

The hook before the flow's final report (``final_report_pre.tcl``) now
extracts the routed layout and swaps a gate more than 5 ps late at SS to
LVT, then its branch's buffer levels while still late. It swapped the tone
gate's ICGx2 alone. Layout, placement and routing are otherwise those of
part-12. Sign-off was run whole with ``--record``, which wrote the
partition's rows of ``runs/signoff.csv``; the verdict was SIGNOFF PASS
(excerpts in ``runs/signoff-part-13.txt``).

==============================  =========  ========================
figure                          part-13    source
==============================  =========  ========================
setup slack, func SS            +13.1 ps   sign-off slack
hold slack, func FF             +13.5 ps   sign-off slack
flow: setup SS, hold FF         +11.4,     final report
                                +14.0 ps
after the tree: setup, hold     +6.9,      tree hook's report
                                +15.0 ps
hold buffers                    855        tree hook's repair
global route overflow           1 track    GRT-9010, no shortage
router violations               0          sign-off routing
utilization                     48.4%      sign-off placement
placed cells                    46,464     sign-off placement
wire length                     228,594 um sign-off routing
power at TT                     24.79 mW   sign-off power
IR drop                         0.37%      sign-off ir
clock latency, skew, port skew  264, 18,   sign-off clocks
                                12 ps
clock slew                      28.1 ps    sign-off clocks
trunk on M5-M6                  98.5%      check-trunk-part
gates against free clock (SS)   -5.5 to    check-clock-part
                                +3.4 ps
coverage, lines and branches    100%,      sign-off coverage
                                98.5%
mutants, all and control        93.3%,     sign-off mutants
                                95.0%
==============================  =========  ========================

The picture is ``runs/part-13-routed.png`` (``make -f flow/flow.mk
part-picture-routed``).

Not checked here: DRC ran on 36 of the die's 130 windows, as sign-off draws
them; the SRAM timing views are typical only, so paths through the SRAMs
are estimates; the LVT swap was judged at SS only, and FF is read by the
clock check afterwards.

Reproduced from clean checkouts
-------------------------------

``make signoff`` from clean checkouts of commit b57e1c0 and of commit
d2c4952 (which also reads the SLVT share of both routed levels and
flushes the chains through the routed netlists) gave the same sign-off
figures as part-13 and top-17, SIGNOFF PASS at both levels with ``record``
and ``levels`` passing, and 13 of 13 steps
(``runs/make-signoff-d2c4952.txt``).
