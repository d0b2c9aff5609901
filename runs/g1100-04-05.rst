g1100-part-04, g1100-top-04 and g1100-top-05: the grade with spare banks
=========================================================================

Release 1.3's base is the 1100 MHz grade laid out again with banks of
spare cells. The netlists are the grade's (those of g1100-part-03 and
g1100-top-03), the flow runs on the grade's 4 threads, and the one new
stage is ``flow/scripts/spare_banks.tcl``. It places the banks after the
first global placement and before the chains are stitched, so the spare
flops join the chains like every other flop.

g1100-part-04: the partition
----------------------------

The stage put 42 banks on a 6 by 7 grid, 462 cells in all. The placed
partition filled 46.8% of its core, inside the floorplan check's window of
44 to 50%. The flow's final report gave +6.26 ps of setup at SS, where
g1100-part-03's had +13.98 ps.

The first sign-off run of this layout ended with ERROR on size, equiv and
gatesim. Another synthesis run was writing the synthesized netlist that
these checks read at the same moment. The file came out byte for byte the
same, and the second run (``signoff run signoff/ssbtx_part_1100.toml
--record``) passed::

    PASS   size
             note: the design has 28126 of the 60000 cells planned
    SIGNOFF PASS ssbtx_part_1100

The worst setup path at SS is a scan input into the coefficient bank, as
in g1100-part-03, whose worst paths were also on scan and neighbour
inputs::

    slack setup/func/SS | 0.004387 ns (at least 0), scan_in[10] to u_cfg.coef3_middle[415]$_SDFFE_PP0P_/SI

How much of the 6.4 ps lost against g1100-part-03 comes from the sites
that the banks hold and how much from the new placement around them was
not broken down. The repair also took more SLVT cells, 10.4% of the
partition against 7.6%.

The spare report finds every bank and every site well inside the plan's
20 um::

    banks 42 of 42 expected, 462 spare cells
    spare share 1.02% of 45445 standard cells other than fill, tap and decap
    sites 768678, farthest from a spare 14.31 um at (94.85, 1.22) um
    SPARES PASS: banks; touched; tie; wiring; distance

The 462 cells are 1.6% of the 28,126 cells that sign-off counts, against
the plan's 1.5% of about 30,000. The 42 spare flops add as many sinks to
the free clock, and the clock check still passes at both corners::

    CLOCK PASS spread: every register clock pin within 14.0 ps of the registers' mean, at most 30 ps
    CLOCK PASS spread: every SRAM clock pin within 24.0 ps of the registers' mean, at most 50 ps
    CLOCK PASS gates: u_cfg.u_coef_gate.u_icg is +6.8 ps from the free clock, at most 10 ps

The 16 chains hold 203 or 204 flops, 3,251 in all.

g1100-top-04: a clock gate's tap shared
---------------------------------------

The first top with its 8 banks, on the views of g1100-part-04, met timing
in the flow (+54.6 ps at SS), but the top's clock check failed. The tone's
registers came out late, with ``u_tone.magnitude1[7]`` 53.0 ps from the
mean at SS and 42.0 ps at FF against 30 ps. At SS the register arrivals
spread from 389.6 to 489.9 ps around a mean of 436.9 ps, and ``aclk`` came
to -14.6 ps from ``clk`` at FF, 0.4 ps inside the check.

The tree showed the cause. With the banks in place, four registers
(``u_source.symbols[16]`` and ``[19]``, ``u_window.centre[1]`` and
``[3]``) were placed in the channel between partitions 0 and 1, at about
x = 135 um and y = 136 um, outside every region. For such registers the
tap rule took the nearest tap of any kind, which there was the tone clock
gate's own tap. The tree builder then put the gate's ICG a level
(``clkbuf_0`` and a leaf buffer) behind its tap, and the tone's 99
registers followed it. In g1100-top-03 and in release 1.0 every gate's own
tap had exactly one sink, its ICG.

The fix is in ``flow/scripts/top_clock_tree_pre.tcl``. A register outside
the regions goes to the nearest of the six region taps (the four
partitions', the north channel's and the west region's free tap), never to
a clock gate's or an SRAM's own tap. Release 1.0's layouts were built
again with the changed scripts and came out byte for byte the same (final
DEF, netlist and GDS of both levels, compared with the build of release
1.2's release run).

g1100-top-05: the top with the fix
----------------------------------

With the fix the flow gave +67.2 ps at SS, and every own check of the top
passed. The clock check on the routed top::

    CLOCK PASS pins: the partition clock pins lie 0.7 ps apart, at most 10 ps
    CLOCK PASS balance: the top's registers at 431.8 ps, the partitions' at 429.0 ps, at most 15 ps apart
    CLOCK PASS spread: u_cfg_repeater.east_addr[1]$_DFF_P_/CLK lies 14.0 ps from the mean, at most 30 ps
    CLOCK PASS aclk: its registers +8.5 ps from those of clk, at most 15 ps

At FF the same register lies 19.5 ps from the mean, and ``aclk``'s
registers sit -12.2 ps from ``clk``'s (g1100-top-03: +8.4 and -11.8 ps).
The 8 banks hold 88 cells, 0.74% of the 11,955 placed cells and 2.1% of
the 4,159 that sign-off counts, where the plan asked for about 2% of
4,100. The farthest site, in the east strip, is 200.72 um from a spare,
and the top has no distance target.

Sign-off (``signoff run signoff/ssbtx_1100.toml --record``) passed with
29 checks. Its worst setup path is ``rst_n`` under its 1.0 ns bound, and
its worst hold path is an AXI input::

    slack setup/func/SS | 0.05912 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_P_/D
    slack hold/func/FF | 0.010191 ns (at least 0), s_axi_awaddr[3] to u_axi_slave.req_addr[3]$_DFFE_PP_/D
    SIGNOFF PASS ssbtx_1100

Flat timing of the top with the partitions' netlists and parasitics
(own check):

=========  ===========  ==========
mode       setup, ps    hold, ps
=========  ===========  ==========
func SS    +26.9        +31.0
func FF    +229.5       +10.6
shift SS   +6433.4      +31.0
shift FF   +6710.3      +10.6
=========  ===========  ==========

The top's 7 ``clk`` chains hold 155 flops each and its ``aclk`` chain 91.
The scan simulation of the base's routed netlists gave SCAN PASS on 72
chains, 14,180 flops, 91 to 204 a chain, and the four-state reset
simulation gave RESET PASS. The bump, channel and floorplan checks passed
as well. ``make -f flow/flow.mk port-slack GRADE=1100 FLOW_CORES=4`` on
these layouts compared the partition's timing model with flat timing
(integration notes, Release 1.3).

Figures
-------

Flow figures are the flow's final report. The rest come from sign-off and
the own checks on the named run.

============================================  =============  =============
figure                                        g1100-part-03  g1100-part-04
============================================  =============  =============
spare banks, cells                            none           42, 462
setup at SS, flow (ps)                        +13.98         +6.26
setup at SS, sign-off (ps)                    +10.8          +4.4
hold at FF, sign-off (ps)                     +8.6           +13.4
clock slew, sign-off (ps)                     27.5           27.1
registers from the mean, SS / FF (ps)                        14.0 / 9.0
SRAM clock pins from the mean, SS (ps)                       24.0
clock gates at SS (ps)                        -5.0 to +0.5   -4.8 to +2.1
clock gates at FF (ps)                        +0.9 to +4.5   +0.9 to +6.8
trunk on M5-M6                                96.7%          97.2%
placed utilization (floorplan check)          46.4%          46.8%
utilization after routing                     48.1%          48.1%
SLVT share, routed                            7.6%           10.4%
IR drop, sign-off                             0.41%          0.405%
placed cells                                                 45,445
scan chains                                   16 of 200      16 of 203
                                              or 201         or 204
============================================  =============  =============

============================================  ============  ============  ============
figure                                        g1100-top-03  g1100-top-04  g1100-top-05
============================================  ============  ============  ============
spare banks, cells                            none          8, 88         8, 88
setup at SS, flow (ps)                        +28.7         +54.6         +67.2
setup at SS, sign-off (ps)                    +33.8                       +59.1
hold at FF, sign-off (ps)                     +10.4                       +10.2
clock check                                   pass          fail          pass
farthest register from the mean, SS (ps)                    53.0          14.0
farthest register from the mean, FF (ps)                    42.0          19.5
``aclk`` against ``clk``, SS (ps)             +8.4                        +8.5
``aclk`` against ``clk``, FF (ps)             -11.8         -14.6         -12.2
clock slew, sign-off (ps)                     27.3                        35.6
trunk on M6-M7                                96.1%                       96.6%
flat, func SS setup (ps)                      +17.3                       +26.9
flat, func FF hold (ps)                       +10.5                       +10.6
SLVT share, routed                            10.9%                       10.3%
IR drop, sign-off                             1.47%                       1.475%
IR drop of both levels (own check)            1.87%                       1.880%
power at TT, all levels (mW)                  123.5                       124.2
top scan chains on ``clk``                    7 of 153                    7 of 155
                                              to 156
============================================  ============  ============  ============

Blank cells were not recorded for that run. g1100-top-04 was not signed
off. The worst clock slew of g1100-top-05, 35.6 ps at TT against 50 ps, is
at the clock pin of ``u_cfg_repeater.east_addr[1]``, the register that is
also farthest from the mean.

Pictures
--------

``runs/g1100-part-04-routed.png`` and ``runs/g1100-top-05-routed.png``
show the routed levels. ``runs/g1100-part-04-spares.png`` marks the
partition's 42 banks in green, and ``runs/g1100-top-05-spares.png`` the
top's 8 banks with the modules of the west region beside them.

Not run or not checked
----------------------

No DRC draws beyond sign-off's own were made on these layouts, so DRC
covers sign-off's sampled windows only (36 of the partition's 130 and 135
of the top's 675). The loss of partition setup margin was not traced to
its causes. Each layout ran from placement to GDS in one call of about a
minute, so its placement picture, worst paths and global route were read
after the run, not between its stages. The global route's final
congestion report shows no overflow at either level: the partition's
layers M2 to M6 are used 16.6% to 31.1% (25.3% in all), its tightest area
at (93.5, 52.4) um on the east edge at 102% of what detailed routing can
fill (0.1% of the die above 100%), and the top's use is 7.5%; the top's
incremental reroutes during repair left overflows of 10 and 76 on their
way, which the final report no longer holds.
