Integration notes
=================

These notes are for the team that places Sleet-SSBTX in the transceiver.
Ports and registers are in the interface page, and the budgets behind the
numbers below in the timing page.

Clocks
------

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) must come from the same divider
chain of the DAC sample clock, with the rising edges of ``aclk`` on every
other rising edge of ``clk``. The block times every path between them as a
single-cycle path of 1 ns and has no synchronizer between them, so the two
clock pins may be at most 20 ps apart. The constraints carry that skew as
extra uncertainty on the paths between the clocks. ``clk`` enters on the
south edge at the foot of the middle channel, and ``aclk`` on the north
edge with the AXI pins. Inside the block ``aclk``'s tree is built to
``clk``'s insertion delay, within 10.3 ps at SS and 13.0 ps at FF (run
top-17).

Resets
------

``rst_n`` may be asserted and released at any time. It passes a two-stage
synchronizer, and the core reset lasts at least two ``clk`` cycles even for
a one-cycle pulse.

``aresetn`` is taken as a synchronous input of the ``aclk`` domain, in
assertion as well as release, with the AXI input budget of 1.0 ns. It must
be driven from an ``aclk`` register. An asynchronous assertion, which the
AXI rules allow but this block does not accept, could leave some AXI
registers reset one edge before the others. The block keeps the address and
data registers of the AXI side out of reset, so such an assertion can drop
an access but not change the data of a write.

Port budgets
------------

================  =========================  =============================
ports             budget outside the block   driver and load
================  =========================  =============================
``sym_``          450 ps input delay         BUFx4, from the FEC encoder
``dac_``          400 ps output delay        10 fF
``s_axi_``        1.0 ns input and output    BUFx4, 5 fF
other ports       450 ps in, 400 ps out      BUFx4, 5 fF
================  =========================  =============================

Delays count from the mean clock arrival at the block's registers, as the
sign-off constraints define them.

Test
----

``scan_en`` selects the scan input of every flip-flop and opens every clock
gate. Both clocks run at 10 ns in shift mode. The chains are listed in the
interface page. Each partition's 16 chains have their ports on the top's
north edge directly above the partition.

Power
-----

The block is fed from flip-chip bumps on the M9 straps, on a grid of 30 um
(15 by 5 bumps, VDD and VSS alternating, pads of 16 um). At 40 um the drop
at the partitions was 1.56% (run top-15). Each bump's pad footprint on the
straps is a source of the IR-drop
analysis. The static drop is budgeted as 0.5% inside a partition and 1.5% at
the top, 2% of the supply in all.

Views
-----

The SRAM models of the kit have typical timing only. Every figure that
rests on them is an estimate, and the constraints derate them by 10%
rather than 5%.
