top-17: the top on the frozen outline
=====================================

The top netlist (482d68897829, the committed RTL and flow constraints)
placed and routed on the frozen die of 444.896 x 147.616 um, with the
timing views and abstract of the partition of run part-13. The partitions
stand at a pitch of 100.944 um: channels of 4.986 um between them, a north
channel of 10.000 um and an east strip of 8.090 um. The flow's thread count
is pinned at 8. The supply sources of the sign-off configuration were
generated from the new die's M9 straps (``scripts/bump_sources.py``); the
top's check ``check-bumps-top`` finds them equal to those of the routed
top.

The first ``make signoff`` from a clean checkout (commit 882f28c) built the
same top. Its sign-off failed only ``levels``, since the partition's report
of that run said FAIL (part-12), and ``record``, since the outline moved the
areas, wire length and setup slack beyond 2% of the recorded figures. With
the partition of part-13, sign-off was run whole with ``--record`` and gave
SIGNOFF PASS (excerpts in ``runs/signoff-top-17.txt``).

==================================  ===============  =====================
figure                              top-17           source
==================================  ===============  =====================
setup slack, func SS                +61.0 ps         sign-off slack
hold slack, func FF                 +9.1 ps          sign-off slack
flow: setup SS, hold FF             +58.5, +9.2 ps   final report
global route overflow               0                flow
router violations                   0                sign-off routing
utilization (cells, macros)         80.8%            sign-off placement
placed cells                        11,747           sign-off placement
cells in all levels                 120,147          sign-off levels
wire length                         118,838 um       sign-off routing
power at TT, partitions included    113.9 mW         sign-off power
IR drop                             1.36%            sign-off ir
IR drop of both levels              1.73%            scripts/check_ir_total.py
clock latency, skew, port skew      405, 19, 9 ps    sign-off clocks
clock slew                          30.7 ps          sign-off clocks
trunk on M6-M7                      96.1%            check-trunk-top
partition clock pins apart          1.7 ps SS,       check-clock-top
                                    1.3 ps FF
top registers against partitions'   -2.5 ps SS,      check-clock-top
                                    +3.4 ps FF
aclk against clk                    +10.3 ps SS,     check-clock-top
                                    -13.0 ps FF
flat timing, func SS                setup +14.2 ps   check-flat
flat timing, func FF                hold +9.2 ps     check-flat
channels                            at most 10 um    check-channels-top
==================================  ===============  =====================

Flat timing reads both netlists with each partition's parasitics; its
worst setup path at SS (+14.2 ps) lies inside a partition, where the
partition's own sign-off reads +13.1 ps with its port budgets.

The picture is ``runs/top-17-routed.png`` (``make -f flow/flow.mk
top-routed-picture``), also ``doc/layout.png``.

Not checked here: DRC ran on 135 of the die's 675 windows, as sign-off
draws them; the pattern SRAMs have typical-only timing views and no
layout, so paths through them and the IR drop at them are estimates.
