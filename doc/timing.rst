Sleet-SSBTX timing constraints
==============================

The core of Sleet-SSBTX runs on ``clk`` at 1.0 GHz and the AXI slave on
``aclk`` at 500 MHz. Both clocks come from one source and are timed together.
We close the block at SS, 0.63 V and 100 C under the long-life grade, and
check hold at FF as well. The constraints are in ``constraints/``, one file
for each level and mode, and all of them source one generated fragment that
holds the grade. Times are in ps and capacitances in fF, the units of the
ASAP7 Liberty.

========================  =========  ====================  =====================
file                      level      mode                  read by
========================  =========  ====================  =====================
``ssbtx_part_func.sdc``   partition  func                  sign-off
``ssbtx_part_shift.sdc``  partition  shift                 sign-off
``ssbtx_part_flow.sdc``   partition  func, ``scan_en``     synthesis, the flow
                                     free
``ssbtx_func.sdc``        top        func                  sign-off
``ssbtx_shift.sdc``       top        shift                 sign-off
``ssbtx_flow.sdc``        top        func, ``scan_en``     synthesis, the flow
                                     free
``ssbtx_grade.sdc``       both       all                   every file above
========================  =========  ====================  =====================

Clocks
------

=======  ======  ===========  ============  ===================  ==================
clock    port    func (ps)    shift (ps)    setup uncertainty    hold uncertainty
=======  ======  ===========  ============  ===================  ==================
clk      clk     1000         10000         30 ps                10 ps
aclk     aclk    2000         10000         30 ps                10 ps
=======  ======  ===========  ============  ===================  ==================

The rising edges of ``aclk`` fall on every other rising edge of ``clk``, and
there are no clock groups, so every path between the two clocks is a
single-cycle path of 1 ns. The bridge relies on exactly that: it has no
synchronizer and no multicycle path. The two clock pins may be up to 20 ps
apart outside the block (the integration notes carry this figure), so the
paths between the clocks take 20 ps more uncertainty than the others: 50 ps
for setup and 30 ps for hold.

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
