Sleet-SSBTX timing constraints
==============================

The core of Sleet-SSBTX runs on ``clk`` at 1.0 GHz and the AXI slave on
``aclk`` at 500 MHz. Both clocks come from one source and are timed together.
We close the block at SS, 0.63 V and 100 C under the long-life grade, and
check hold at FF as well. The constraints are in ``constraints/``, one file
for each level and mode, and all of them source one generated fragment that
holds the long-life grade. The figures that depend on the period are in
``ssbtx_speed.sdc``, which the functional files read, so that the 1100 MHz
speed grade (last section) can share every other line with the 1.0 GHz
block. Times are in ps and capacitances in fF, the units of the ASAP7
Liberty.

=============================  =========  ====================  =========================
file                           level      mode                  read by
=============================  =========  ====================  =========================
``ssbtx_part_func.sdc``        partition  func                  sign-off
``ssbtx_part_shift.sdc``       partition  shift                 sign-off, both speed
                                                                grades
``ssbtx_part_flow.sdc``        partition  func, ``scan_en``     synthesis, the flow
                                          free
``ssbtx_func.sdc``             top        func                  sign-off
``ssbtx_shift.sdc``            top        shift                 sign-off, both speed
                                                                grades
``ssbtx_flow.sdc``             top        func, ``scan_en``     synthesis, the flow
                                          free
``ssbtx_part_1100_func.sdc``   partition  func, 1100 MHz        the grade's sign-off
``ssbtx_part_1100_flow.sdc``   partition  func, 1100 MHz,       the grade's synthesis
                                          ``scan_en`` free      and flow
``ssbtx_1100_func.sdc``        top        func, 1100 MHz        the grade's sign-off
``ssbtx_1100_flow.sdc``        top        func, 1100 MHz,       the grade's synthesis
                                          ``scan_en`` free      and flow
``ssbtx_speed.sdc``            both       func                  ``ssbtx_func.sdc`` and
                                                                ``ssbtx_part_func.sdc``,
                                                                so every func and flow
                                                                file of both grades
``ssbtx_grade.sdc``            both       all                   every file above
=============================  =========  ====================  =========================

``ssbtx_speed.sdc`` picks the figures of the grade named in
``speed_grade``: the period of ``clk`` (``clk_period``, 1000 or 909 ps),
twice that for ``aclk``, and the top's share of a partition port path
(``part_port_delay``, 700 or 610 ps). Without ``speed_grade`` it takes the
1.0 GHz figures. Each of the grade's four files only sets ``speed_grade
1100`` and reads the common file of its level and mode. The shift files
hold nothing that depends on the period and serve both grades.

Clocks
------

=======  ======  ===========  =============  ============  ===================  ==================
clock    port    func (ps)    func, 1100     shift (ps)    setup uncertainty    hold uncertainty
                              MHz (ps)
=======  ======  ===========  =============  ============  ===================  ==================
clk      clk     1000         909            10000         30 ps                10 ps
aclk     aclk    2000         1818           10000         30 ps                10 ps
=======  ======  ===========  =============  ============  ===================  ==================

The rising edges of ``aclk`` fall on every other rising edge of ``clk``, and
there are no clock groups, so every path between the two clocks is a
single-cycle path of one ``clk`` period (1 ns, or 909 ps in the 1100 MHz
grade). The bridge relies on exactly that: it has no synchronizer and no
multicycle path. The two clock pins may be up to 20 ps apart outside the
block (the integration notes carry this figure), so the paths between the
clocks take 20 ps more uncertainty than the others: 50 ps for setup and
30 ps for hold.

In shift mode both clocks run at 10 ns and ``scan_en`` is held at 1, which
selects the scan input of every flop and opens every clock gate.

The long-life grade
-------------------

``scripts/grade.tcl`` writes ``constraints/ssbtx_grade.sdc`` from the kit and
the specification. It reads the SS Liberty of the three flavors that
synthesis uses and the Liberty of the SRAMs named in ``designs/*.json``, and
takes the slew limits of both levels from ``signoff/*.limits.toml``.

=====================================  ========  ==========================================
quantity                               value     derivation
=====================================  ========  ==========================================
late cell derate                       1.113     1.05 OCV times 1.06 end of life
early cell derate                      0.95      5% OCV
late net derate                        1.05      5% OCV
early net derate                       0.95      5% OCV
late SRAM cell derate                  1.166     1.10 OCV on a typical-only view times
                                                 1.06 end of life
early SRAM cell derate                 0.90      10% OCV on a typical-only view
max transition, signal nets            80 ps     the specification; the kit allows 227 ps
                                                 at the least (SRAM pins)
max transition, clock nets             50 ps     the specification
=====================================  ========  ==========================================

Sign-off's electrical check holds every pin to the 80 ps signal limit and
reports no figure against the 50 ps limit on clock paths, and its clock
check reads clock-pin slew at TT. The clock limit is therefore held at SS
and FF, in both modes, by the own checks ``make -f flow/flow.mk
check-clock-slew-part`` and ``check-clock-slew-top``, with the parasitics
of the level's sign-off run (clock page, Checks).

The script only tightens. It writes nothing and exits with 1 when a
slow-corner library is not characterized at 0.63 V and 100 C or not in ps
and fF, when a slew would exceed the kit's smallest ``max_transition`` or a
limits file, or when a derate falls below 5% OCV, 6% end of life or 10% on a
typical-only view. For example, ``tclsh scripts/grade.tcl -eol 4 -o
/tmp/grade.sdc`` stops with "eol_pct of 4 is below the specification's 6",
and a limits file with ``max_slew_ns = 0.070`` stops it with "data slew of
80 ps is above 70.0 ps". The script needs ``FLOW_HOME``, which names the
flow that holds the kit.

The derates act on clock paths too. A setup path launches on a late clock
(1.113 on cells) and captures on an early one (0.95), so every picosecond of
clock path that the two registers do not share costs 0.163 ps. For a path
from the top into a partition, whose clocks share only the root and about
350 ps of tree each, that is 57 ps of the period. The same derates apply at
every corner, so hold at FF loses about 18 ps on such a path.

Top ports
---------

These budgets are the specification's. Every port delay counts from the mean
clock arrival at the registers (``at_mean_arrival``), so it holds as the tree
is built.

========================================  =====  ===============  ===============  ==========
ports                                     clock  input max, min   output max, min  load
========================================  =====  ===============  ===============  ==========
``sym_data``, ``sym_valid``               clk    450, 0 ps
``dac_i``, ``dac_q``, ``dac_valid``       clk                     400, 0 ps        10 fF
``s_axi_*``                               aclk   1000, 0 ps       1000, 0 ps       5 fF
``aresetn``                               aclk   450, 0 ps
``scan_en``, ``scan_in``, ``rst_n``       clk    450, 0 ps
``scan_out``                              clk                     400, 0 ps        5 fF
========================================  =====  ===============  ===============  ==========

Every input, the clocks included, is driven by a BUFx4_ASAP7_75t_R.
``rst_n`` and ``aresetn`` are asserted asynchronously and have a bound
instead (see Exceptions), each on the 450 ps input row of its clock. With
the AXI budget of 1000 ps under a bound of 1000 ps, the wire from
``aresetn``'s north-edge pin to its synchronizer would have had no time. In shift mode
every port has 3000 ps in and out, on the clock of its side.

Partition ports
---------------

Every partition port is registered inside the partition, and the top drives
and samples the partition from registers too. A path across the boundary is
therefore a register, an output buffer, the channel wire and an input buffer
into a register. The top's wires are long (the window bus runs up to 350 um
along the north channel) while the partition's are short, so we give the top
700 ps of the period on either side and keep the rest for the partition:
every partition input has an input delay of 700 ps and every output an
output delay of 700 ps, against the partition's own mean clock arrival.

The partition's share, worked out at SS with the grade (flop and buffer
delays from the kit's Liberty, times 1.113):

=========================================  ========  =========
item                                       input     output
=========================================  ========  =========
period                                     1000      1000
setup uncertainty                          -30       -30
derates on 350 ps of unshared clock path   -57       -57
top's share                                -700      -700
left for the partition                     213       213
DFFHQNx1 clock to output                             -54
BUFx4 at the port, 2 fF                    -33       -33
wire inside the partition, up to 100 um    -15       -15
DFFHQNx1 setup                             -18
margin                                     147       111
=========================================  ========  =========

The top's 700 ps hold a launching flop (54 ps), the channel wire with its
repeaters, which is about 250 ps for the window bus to partition 3, and the
top's own derate loss. Both levels count the 57 ps of derate loss on their
own side, while the path as a whole loses it once, so the split is that much
on the safe side. A neighbor path, from partition p - 1 across a 5 um channel
into partition p, uses about 170 ps of the period.

For hold, partition inputs and outputs have a minimum delay of 0. Each
partition then holds by itself whatever the top's paths are, at the cost of
a few hold buffers behind its inputs. In shift mode the partition's ports
have 3000 ps in and out, as the top's do.

The flow's constraints
----------------------

With ``scan_en`` held at 1, the ICG cells pass no clock edge in the flow's
timer, so the shift paths behind the clock gates would go untimed and
unrepaired while sign-off times them. The flow therefore reads
``ssbtx_part_flow.sdc`` and ``ssbtx_flow.sdc``: the functional constraints
with ``scan_en`` free, so that shift paths get their hold repair together
with the functional ones. Only sign-off's modes hold ``scan_en``. In the
flow ``scan_en`` gets ten core cycles, or five ``aclk`` cycles, counted at
the capturing clock, since it switches only at the 10 ns shift period. Timed
at the core clock, it cost 577 ps at the top, most of it the partition's own
scan enable tree (run top-07). The first version counted the hold multiplier
at the launching clock, the default of the hold check, and asked for 9 ns of
hold at the ``aclk`` registers (run top-06). The scan ports, on the other
hand, keep their functional budgets in the flow: sign-off times the paths
from ``scan_in`` to the scan inputs of the flip-flops and from the last flop
of each chain to ``scan_out`` in the functional mode too, so a flow that
gave them the shift period would leave them unrepaired (``scan_out[11]``
was 51 ps short after the clock tree of run part-08).

The flow reads a copy of its SDC from its own results folder, where the
files it sources are missing. It names the constraints folder in the
environment variable ``SSBTX_CONSTRAINTS``, which every file here prefers to
its own folder. Synthesis reads the flow's files as well, and takes the
clocks as ideal, so that the port budgets count from the registers' clock as
sign-off counts them after the tree.

Exceptions
----------

==============================  ==========================================  =====================================
files                           constraint                                  reason
==============================  ==========================================  =====================================
``*_func.sdc``                  ``set_case_analysis 0 scan_en``             function: shift is timed in its own
                                                                            mode
``*_shift.sdc``                 ``set_case_analysis 1 scan_en``             shift: scan inputs selected, clock
                                                                            gates open
``ssbtx_func.sdc``              ``set_max_delay -ignore_clock_latency``     ``rst_n`` is asynchronous and feeds
                                ``1000 -from rst_n``                        only the two-stage synchronizer; it
                                                                            must reach it within one core cycle,
                                                                            the specification's longest bound
``ssbtx_func.sdc``              ``set_false_path -hold -from rst_n``        the synchronizer takes ``rst_n`` at
                                                                            any time, so no hold relation exists
``ssbtx_func.sdc``              ``set_max_delay -ignore_clock_latency``     ``aresetn`` may fall at any time and
                                ``1000 -from aresetn``, ``set_false_path``  feeds only the two-stage ``aclk``
                                ``-hold -from aresetn``                     synchronizer, so it is bounded and
                                                                            has no hold check, like ``rst_n``
``ssbtx_shift.sdc``             ``set_case_analysis 1 aresetn``             the tester holds the AXI reset off
                                                                            while shifting, like ``rst_n``
``ssbtx_shift.sdc``             ``set_case_analysis 1 rst_n``               the tester holds the reset off while
                                                                            shifting; with the shift mode's 3 ns
                                                                            input delay the 1 ns bound failed by
                                                                            2.5 ns (run top-16's sign-off)
``*_flow.sdc``                  ``unset_case_analysis scan_en``             the flow times shift paths behind the
                                                                            clock gates
``*_flow.sdc``                  ``set_multicycle_path -end -from scan_en``  ``scan_en`` switches only at the
                                (setup 10 and hold 9 at ``clk``, 5 and 4    shift period; the scan shift
                                at ``aclk``)                                simulation holds it there
==============================  ==========================================  =====================================

There are no clock groups and no other false paths. Each exception has its
reason in a comment right above it in the file.

What was checked
----------------

Sign-off's early run on the first synthesized netlists
(``signoff run signoff/NAME.toml --early build/synth/NAME/synth.v``) read
every mode at the three corners and passed its lock, sdc, constrained and
exceptions checks at both levels, once the partition's port budgets stood in
its configuration and the partition's RTL in the top's. That run has ideal
clocks and no parasitics, so it judges neither slack nor the port budgets
against the tree; the whole run after layout does.

1100 MHz speed grade
--------------------

In the grade ``clk`` runs at 909 ps and ``aclk`` at 1818 ps. Nothing else
in the constraints changes. The derates, the clock uncertainties, the top's
port budgets in ps and the bounds on the two resets are those of the
1.0 GHz block. The flow's multicycle paths on
``scan_en`` count cycles, so there it gets 9.09 ns, still within the 10 ns
shift period.

We derive the grade's budgets from the routed layouts of release 1.0, where
the grade starts. Figures are at SS unless they say otherwise. A source
"sign-off" is the sign-off timing report of the run named. A source "sta"
means that we timed the path flat with sta on the routed top of run top-18,
with the netlists and parasitics of its partitions (run part-14). No run
record holds those figures.

Period
~~~~~~

A register path inside one level has 909 - 30 = 879 ps for clock to
output, logic, wires, setup and skew, 91 ps less than at 1.0 GHz. Until the
grade's own layout changes a path, it keeps its release 1.0 slack less
91 ps, which gives the grade's starting point:

=====================================================  ==========  ==========  =====================
path                                                   at 1.0 GHz  at 909 ps   source
=====================================================  ==========  ==========  =====================
partition, correction word to x of position 6          +14.2       -76.8       flat check, top-18
top, ``u_prbs13q`` state                               +57.2       -33.8       sign-off, top-18
``aclk`` to ``clk``, request flag into the bridge      +52.2       -38.8       sign-off, top-18
``clk`` to ``aclk``, reset synchronizer to read data   +233.3      +142.3      sign-off, top-18
window bus into partition 3, on its timing model       +89.0       -2.0        sign-off, top-18
window bus into partition 3, flat                      +105.9      +14.9       sta
``sym_data`` to its register                           +147.9      +56.9       sign-off, top-18
``scan_in[7]`` to its first flop                       +102.3      +11.3       sign-off, top-18
``dac_valid``                                          +221.0      +130.0      sign-off, top-18
=====================================================  ==========  ==========  =====================

The row on the partition's timing model is an estimate, since the model is
an abstraction of the routed partition. The worst partition path used about
956 ps at 1.0 GHz, so about 80 ps must be found inside the partition. The
plan gives the levers (1100 MHz speed grade). The AXI port paths lose
182 ps, because ``aclk`` has two ``clk`` periods, and the worst of them
(``s_axi_wvalid``, +438.5 ps in the sign-off of top-18) keeps +256.5 ps.

The 1.0 GHz budget priced the derates on a path from the top into a
partition at 57 ps, 0.163 ps for each ps of unshared clock path on about
350 ps of tree (Partition ports). The routed block has more tree than that.
Its clock reaches the top's registers after about 436 ps on the mean, late
and derated, and the partitions' registers after about 434 ps (clock check
of top-18), or about 400 ps without the derates. Take the window path into partition 3 (sta).
It launches from ``u_source.symbols[0]`` on a late edge at 445.6 ps and is
captured at ``u_part3/window[30]`` on an early edge at 347.2 ps. Without
derates the same edges arrive at 403.6 and 365.5 ps, so the derates cost
42.0 ps at launch and 18.3 ps at capture, 60 ps in all. The timer's own
spread between early and late edges comes on top (27.6 ps at that register
with no derate at all), and because the two clock paths share only the
clock port, reconvergence pessimism removal gives none of it back. The tree
does not get shorter with the period, so a path of this kind loses the same
60 ps at 909 ps, 7% of its 879 ps.

Partition port split
~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the top takes 700 ps of a partition port path and the partition
keeps 270 ps (1000 - 700 - 30). If the top kept its 700 ps at 909 ps, the
partition would have 179 ps, and its port paths cannot shrink that far. An
output is a flop, a port buffer and up to 80 um of wire to the pin. An
input is a port buffer and the hold buffers that its hold check at FF asks
for. A shorter period removes none of them.

==============================================  ============  =========  =========  =====================
partition port path                             used at       left of    left of    source
                                                1.0 GHz (ps)  179 ps     269 ps
==============================================  ============  =========  =========  =====================
``nbr_out_i[1]``, x register of position 6      213.2         -34.2      +55.8      sign-off, part-14
``cfg_rdata[4]``, read-back                     245.7         -66.7      +23.3      placement, part-06
``nbr_out_i[7]``                                237.2         -58.2      +31.8      placement, part-06
``cfg_wdata[9]``, four hold buffers             256.9         -77.9      +12.1      sign-off, part-14
==============================================  ============  =========  =========  =====================

The figures of run part-06 come from a placement with ideal clocks. The
top's share is set from what its channel paths used at 1.0 GHz. We timed
them flat (sta) from the mean late clock arrival at the top's registers
(435.6 ps) to the partition pin, which is how a partition input delay
counts:

===============================================================  ============  ======
top side of a partition input                                    used (ps)     source
===============================================================  ============  ======
window bus, ``u_source.symbols[0]`` to ``u_part3/win_sym[30]``   614.5         sta
``cfg_corr_en`` into partition 3                                 565.3         sta
configuration bus from the repeater                              550 to 563    sta
neighbor samples into partition 0 (wrap register)                502           sta
``cfg_tx_en``, ``cfg_wr``                                        491 to 496    sta
===============================================================  ============  ======

The top therefore keeps 610 ps, what its longest channel path took at
1.0 GHz less the 4.5 ps that the grade's repair of the window bus must
find. The partition keeps 909 - 610 - 30 = 269 ps, 1 ps less than at
1.0 GHz, so its port paths keep their release 1.0 margins less 1 ps (the
269 ps column above). Timed flat at 909 ps (sta), the boundary keeps +14.9 ps on the
window path and +33.6 ps on the worst path out of a partition
(``u_part3/nbr_out_i[1]`` into ``nbr_wrap_i[1]``, +124.6 ps at 1.0 GHz).

Two paths out of partition 3 take longer than 610 ps on the top's side.
Its neighbor samples into the wrap register take up to 673 ps and its
read-back into the repeater up to 654 ps, with the capturing clock's
derate. Inside the partition they use only 121 to 162 ps, and flat at
909 ps they keep +85 and +63 ps (sta). The split binds only the
partition's own sign-off. The top's sign-off times these paths whole on
the partition's timing model, and the flat check times them with both
netlists. Flat across both levels the grade keeps +17.3 ps of setup at SS
and +10.5 ps of hold at FF (run g1100-top-03).

Paths between ``clk`` and ``aclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``aclk``'s rising edges still fall on every other rising edge of ``clk``,
so a path between the two clocks has one ``clk`` period. Less the 50 ps of
setup uncertainty between the clocks, that leaves 859 ps, against 950 ps at
1.0 GHz. Hold keeps its 30 ps, which does not depend on the period.

In release 1.0 the worst of these paths runs from the slave's request flag
(``u_axi_slave.req``, on ``aclk``) into the bridge
(``u_bridge.cmd_wdata[1]``, on ``clk``). It had +52.2 ps, so as laid out it
misses by 38.8 ps at 909 ps. Ten of its cells are hold buffers, which take
323 ps of its 799 ps of data path. They are there because the same data
input is also reached from ``u_axi_slave.req_wdata[1]`` over a short path,
whose hold is checked at FF with 30 ps of uncertainty while ``aclk``'s
registers are clocked 14.6 ps before ``clk``'s. That hold path keeps
+62.9 ps at FF (all from the sign-off of top-18), so the grade's repair has
room to take buffers out. Setup on these paths thus depends on how well
``aclk`` is balanced at FF (clock page, 1100 MHz speed grade). In the other
direction the worst path, from the core reset's synchronizer to the AXI
read data, had +233.3 ps and keeps +142.3 ps.

Reset paths under the 1.0 ns bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets take the 450 ps input row of their clock and a bound of
1000 ps set with ``-ignore_clock_latency``. The input delay counts from
the clock's arrival at a register near the mean (``at_mean_arrival``),
while the bound counts from the clock edge at the port. The reset thus
reaches the pin 450 ps after the top's clock tree, and the tree lies inside
the 1000 ps. The sign-off reports of release 1.0 (run top-18) and release
1.1 (run eco-08) give:

==================================================  ==============  ==============  ==============
figure (ps)                                         ``rst_n``,      ``rst_n``,      ``aresetn``,
                                                    top-18          eco-08          both runs
==================================================  ==============  ==============  ==============
clock at the reference register, late               437.3           437.4           442.6
input delay                                         450             450             450
reset at the pin, data arrival                      887.3           887.4           892.6
pin to the first stage (driver, buffer, wire)       46.4            46.4            18.5
data arrival at the first stage                     933.7           933.8           911.1
bound less the first stage's setup                  977.5 (22.5)    977.5 (22.5)    978.3 (21.7)
slack                                               +43.8           +43.8           +67.1
==================================================  ==============  ==============  ==============

The path from the pin to the first stage therefore had 112.7 ps for
``rst_n`` and 107.4 ps for ``aresetn``, or 1000 - 450 - 436 = 114 ps on
the mean arrival. Under a bound of one period, 909 ps, it would have 21.7
and 16.4 ps, less than the first stage's setup alone, and with release
1.0's wires the two paths would fail by 47.2 and 23.8 ps. That time cannot
come out of a port buffer and a short wire, and no placement, sizing or
clock lever gives it back. The bound times an asynchronous assertion into a
synchronizer and not a ``clk`` cycle, so the grade keeps the released
1.0 ns (``max_delay_ns`` in its locked limits), and ``ssbtx_func.sdc`` sets
1000 rather than ``clk_period``. The paths then keep what they had at
1.0 GHz, less any clock tree that the grade adds at the top. On the grade's
layout (sign-off of run g1100-top-03) the clock reaches the reference
registers after 431.7 and 438.3 ps, the pins are passed at 888.7 and
891.8 ps, the first stages are reached 38.4 and 17.1 ps later, and the
slack is +50.4 ps for ``rst_n`` and +69.2 ps for ``aresetn``.

IR drop
~~~~~~~

Sign-off adds the SRAMs' power as fixed figures, while the rest of the
supply current grows with the clock. The grade's limits therefore load the
SRAMs with 1.1 times their 1.0 GHz power (plan, 1100 MHz speed grade), and
scaling release 1.1's drops by the same factor gives a first estimate:

==========================  ============  ==========  ======  ===============================
level                       at 1.0 GHz    x 1.1       limit   source
==========================  ============  ==========  ======  ===============================
``ssbtx_part``              0.37%         0.41%       0.5%    sign-off, part-14
``ssbtx``                   1.33%         1.46%       1.5%    sign-off, top-18 and eco-08
sum of the two              1.70%         1.87%       2%      IR check of both levels, top-18
==========================  ============  ==========  ======  ===============================

All of these are estimates, because the SRAMs have typical-only views and
enter the analysis as fixed power. The factor of 1.1 covers switching power
only. The grade's repair adds current of its own, since SLVT cells leak
more and larger cells switch more charge, and at the top it has only 0.04
points left. Where the drop needs it, the grade may add power straps. The
grade's sign-off measured 0.41% in the partition (run g1100-part-03) and
1.47% at the top (run g1100-top-03), 1.87% for both levels, so the grid
of release 1.0 serves the grade without new straps, with 0.03 points to
spare at the top.

Up to release 1.3 these drops, like those of the 1.0 GHz product, were
averages over the whole workload run, and nearly half of that run reads
registers with the transmitter off. From release 1.4 the locked limits
take power and the drop over the workload's vectors alone (plan, Power and
IR drop at sustained traffic). Not all of the current grows with that
window. The four 64x28 SRAMs of a partition draw the same power in every
cycle, their Liberty energy at every edge of the free clock and the fixed
1.2 mW (1.32 mW in the grade), which makes 16.1 of the 24.4 mW of the
1.0 GHz partition. If the other 8.3 mW roughly double in traffic, the
partition draws about 30 to 32 mW. Scaling the drops with total power then
gives at most 0.48% for the partition (0.53% in the grade) and 1.6 to 1.9%
for the top, which would miss its 1.5% in both products.

Sign-off at TT measured these figures (drop on VDD, with VSS in brackets):

==========================  =========  ===============  ===============  =====  ======================
level and figure            whole run  window           window, routed   limit  runs
                                                        mesh
==========================  =========  ===============  ===============  =====  ======================
1.0 GHz partition, power    24.40 mW   32.23 mW         as laid out             part-14
1.0 GHz partition, drop     0.37%      0.370% (0.352%)  as laid out      0.5%
1.0 GHz top, power          112.37 mW  145.45 mW        145.45 mW               top-18, top-19
1.0 GHz top, drop           1.33%      1.761% (1.649%)  1.312% (1.199%)  1.5%
1.0 GHz, both drops         1.70%      2.131%           1.682%           2%
1100 partition, power       26.99 mW   35.66 mW         as laid out             g1100-part-04
1100 partition, drop        0.405%     0.405% (0.385%)  as laid out      0.5%
1100 top, power             124.15 mW  160.77 mW        160.78 mW               g1100-top-05,
                                                                                g1100-top-06
1100 top, drop              1.475%     1.948% (1.824%)  1.471% (1.376%)  1.5%
1100, both drops            1.880%     2.353%           1.876%           2%
==========================  =========  ===============  ===============  =====  ======================

The whole-run figures are those of the release records, and the window
figures were taken on the same layouts. Over the window the top's drop is
worst at ``u_part0``, with either mesh.

The partitions' drop did not move with the window. Its worst cells are the
SRAMs (``u_corr.g_ram[*]``), whose power is the same in every cycle, and
93% of it lies in the SRAMs' own M4 supply bars (IR map of g1100-part-04),
so scaling with total power was pessimistic there. The tops' drops grew
with their current, by about 1.3 times. The top's analysis counts each
partition at the power of its own sign-off run and each pattern SRAM at
2.5 mW (2.75 mW), and injects each partition's current at the partition's
centre on every M6 pin stripe, about 6 um from the nearest M7 strap of
``u_part0``. Before the new mesh the ECOs' tops gave the same drops as
their bases (145.47 mW and 1.761% in eco-08, 160.77 mW and 1.948% in
gap-04).

The map of the grade's top (``scripts/ir_map.py`` on the whole-run
sign-off of g1100-top-05) put about half of the drop on the partition's own
M6 pin stripe between the top's M7 joins, about 42% on M8 between the
nearest bump's M9 strap and the partition, and a few percent on M7 and the
vias. The grade's routed mesh has 1.79 times the metal on M8 and 2.1
times on M9, and the 1.0 GHz top's 2.1 times on M9 and on M8 over the
partitions, and each bump feeds two M9 straps of its net (floorplan page,
Power grid under Top). It takes 0.45 and 0.48 points off the two tops. On
g1100-top-06 the path from ``u_part0`` then reads 6.87 mV on the M6 pin
stripe, 2.43 mV on M8 and 1.0 mV on M7 and the vias, of 10.30 mV. The
grade's top keeps 0.029 points of its 1.5%, and what is left lies mostly
on the partitions' pin stripes, which only denser M7 over the partitions
or a change of the partition grid would lower.

All of these figures are estimates, because the SRAMs have typical-only
views and enter the analysis as fixed power.

From release 1.5 the workload run that gives these checks their activity
runs the operating configuration: the correction on with a loaded table,
pre-emphasis taps other than the identity, and symbols in every cycle
(plan, Power and IR drop at the operating configuration; test-case notes,
Operating workload). With ``CORR_EN`` at 0 the correction SRAMs' read data,
the correction registers and the correction's share of the sample sums
never toggled, and with the identity taps only one Booth row of each
pre-emphasis filter was live. The plan estimated 4 to 8% more in the
partitions, 1.5 to 3 mW, most of it in the pre-emphasis and the sample
sums, and scaled the tops with the partitions, which draw 89% of their
power: 1.53 to 1.59% at the grade's top, a miss, and 1.36 to 1.42% at the
1.0 GHz top. Sign-off at TT then measured, over the same window of 2,000
vector lines (drop on VDD, with VSS in brackets):

==========================  ===============  ===============  ===============  =====  ======================
level and figure            reset            operating        operating, M7    limit  runs
                            configuration    configuration    over the
                            (release 1.4)                     partitions
==========================  ===============  ===============  ===============  =====  ======================
1.0 GHz partition, power    32.23 mW         34.44 mW         as laid out             part-14
1.0 GHz partition, drop     0.370% (0.352%)  0.373% (0.354%)  as laid out      0.5%
1.0 GHz top, power          145.45 mW        154.30 mW        as laid out             top-19
1.0 GHz top, drop           1.312% (1.199%)  1.402% (1.281%)  as laid out      1.5%
1.0 GHz, both drops         1.682%           1.775%           as laid out      2%
1100 partition, power       35.66 mW         38.16 mW         as laid out             g1100-part-04
1100 partition, drop        0.405% (0.385%)  0.409% (0.387%)  as laid out      0.5%
1100 top, power             160.78 mW        170.77 mW        170.77 mW               g1100-top-06,
                                                                                      g1100-top-07
1100 top, drop              1.471% (1.376%)  1.574% (1.472%)  0.964% (1.073%)  1.5%
1100, both drops            1.876%           1.983%           1.482%           2%
==========================  ===============  ===============  ===============  =====  ======================

The partitions drew 6.8 and 7.0% more, within the estimate: the
pre-emphasis 1.6 to 1.8 mW more, the sample sums 0.24 mW, the registers
0.2 mW and the correction SRAMs' read data about 0.1 mW, while the tap
arrays stayed within 0.03 mW (breakdown in ``runs/power-15.rst``). Their
drops moved by 0.004 points, since the SRAMs' own M4 bars still set them.
The tops grew with their partitions, by 6.1 and 6.2%, and the grade's top
read 1.574% against the estimate's 1.53 to 1.59%. Its map put 65% of the
drop (7.34 of 11.02 mV) on ``u_part0``'s M6 pin stripe from the centre,
where the analysis injects the partition's current, to the nearest M7
join, 23% on M8 and the rest on M7 and the vias. The grade's top therefore
got an M7 pair every 5.4 um over the partitions, inside their outlines
(floorplan page, Power grid under Top), which took the M6 share to 3.40
mV and the drop to 0.964% on VDD; the worst is now VSS at 1.073%, which
leaves 0.43 points of the top's 1.5%. The own check adds the worse net of
each level, 0.409% and 1.073%, to 1.482% against 2%. The 1.0 GHz top
keeps 0.098 points and its layout.
