Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets. A second review of the plan added the
cases S1 to S5, and the changes after the RTL freeze and after release 1.0
were reviewed in the same way (A1 to A4, B1 to B5, C1 to C3), and so was
the 1100 MHz speed grade after release 1.1 (D1 to D4), the spare banks
and the metal-only ECO after release 1.2 (E1 to E5), and after release 1.3
a power recovery of the 1.0 GHz product (F1 to F8) and the power and IR
drop at sustained traffic (G1 to G6), and after release 1.4 the power and
IR drop at the operating configuration (H1 to H3), and after release 1.5
the mend of the SLVERR read data and the layouts it brought (J1 to J5).
Each table keeps the
failing cases, the fix taken and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The sample step shifted the tap sums right by 6, sized for the worst-case sum. With the default pulse x reached only 24 to 62 of 511, so the DAC saw about 3 codes rms and saturation never acted.
     - Shift by 3, sums kept wide enough not to wrap, x saturated at 10 bits, and the default coefficients scaled to leave room for the tone and the correction.
     - model report (reference model page); bench ``saturate``
   * - R2
     - minor
     - The reference's quarter-wave address folding gives wrong sine values for f = 11, 13, 14 and 15 (f = 11: third sample -100 where +100 is right).
     - The phase (f m) mod 32 is computed directly; only the table values come from the reference.
     - model test of all 16 f at all 32 positions; bench ``tone``
   * - R3
     - serious
     - Gated banks and an idle datapath with synchronous resets: a core reset while the transmitter is disabled left old state, and X in a four-state simulation.
     - Every gate's enable includes its local registered reset. Idle means the transmitter is disabled, never a cycle without ``sym_valid``. SRAMs run on the free clock with their enable.
     - bench ``reset_core``; four-state reset simulation
   * - R4
     - serious
     - A core reset while a correction access was between the bridge and a partition cleared the return path, so RVALID never came or an OKAY write was lost. An AXI reset during a read let a stale answer reach the next read.
     - The AXI side completes a core access only when the core answers, writes are not posted, and a core reset ends every outstanding access with SLVERR. The core side drops a pending answer on an AXI reset.
     - bench ``reset_corr``
   * - R5
     - minor
     - With a synchronizer on ``aresetn`` a one-cycle AXI reset let a write be accepted as the slave reset, and ready and valid kept old values for two cycles.
     - ``aresetn`` is a synchronous AXI input, used directly and timed with the AXI budget.
     - bench ``reset_axi``
   * - R6
     - minor
     - History reset to level 0 sends phantom -3 symbols after every reset; a PRBS cleared to zero stays at zero.
     - History resets to blank; the PRBS resets to a non-zero seed and a zero seed is refused.
     - bench ``prbs`` and ``reset_core``
   * - R7
     - minor
     - Tone frequency and amplitude on ``aclk`` with the constants as core state: a reset of one domain left them inconsistent.
     - Every register the core reads is core state, and the constants are recomputed after a core reset and on every write.
     - bench ``reset_core``, ``reset_axi`` and ``tone``
   * - R8
     - minor
     - ``aclk``'s small tree arrived about 150 ps before ``clk``, costing hold and setup on every crossing.
     - ``aclk``'s tree is built to ``clk``'s insertion delay, and the integration notes give the allowed pin skew (20 ps), carried in the SDC.
     - sign-off timing, func mode, SS and FF (not run yet)
   * - R9
     - minor
     - With ``scan_en`` held at 1 the clock gates pass no edge, so shift paths behind them went untimed in the flow.
     - The flow's constraints leave ``scan_en`` free; only sign-off's modes hold it.
     - sign-off timing, shift mode (not run yet); scan shift simulation
   * - R10
     - serious
     - The north channel had to carry four windows, four read buses and the rest: 117 to 130% of its tracks.
     - One shared window bus tapped by every partition, one ORed read bus, scan ports above each partition, the clock along the south strip.
     - top global route (not run yet); floorplan check
   * - R11
     - serious
     - One source point per bump at 50 um pitch reads about 2.7% of drop at the top alone.
     - Bump pad footprints on the M9 straps on a grid of 40 um or less; drop split as 0.5% in a partition and 1.5% at the top.
     - sign-off ir at both levels (not run yet)
   * - R12
     - minor
     - The period budget named only the late cell derate; nets and the early capture derate cost about 57 ps more.
     - The budget states the clock-path loss and the compound derate 1.113 (timing page).
     - flat timing across the hierarchy (not run yet)
   * - R13
     - minor
     - No route for the partition 3 to partition 0 wires, and the clock pin 15 to 20 um off the point equidistant from the partitions.
     - 8 um spare east of partition 3, ``nbr_`` pins at the north ends of their edges, ``clk`` at the foot of the middle channel.
     - floorplan check; clock skew report (not run yet)
   * - S1
     - serious
     - A one-cycle ``rst_n`` pulse gave a core reset that no ``aclk`` edge sampled, so an outstanding read never got its answer.
     - The synchronized core reset lasts at least two ``clk`` cycles, so the AXI side always sees it and ends the access with SLVERR.
     - bench ``reset_core``, its pulse sweep (both ``aclk`` phases, six kinds of access)
   * - S2
     - serious
     - The default Q pulse left 21 codes for tone and correction, so the tone clipped at the Q peaks.
     - The default I and Q coefficients share one scale factor chosen so that peak Q, the largest correction and the tone at any frequency stay within 503.
     - model report, which fails if the defaults can saturate x
   * - S3
     - minor
     - An ``aresetn`` asserted late in a cycle could reset a write's data while its request flag stayed set, and the core would write zero.
     - Fixed after the RTL freeze: ``aresetn`` may be asserted at any time and passes a two-stage ``aclk`` synchronizer before it resets any state (AXI reset change, A1 to A4 below). The address and data registers still have no reset.
     - bench ``reset_async`` and ``reset_axi``: no coefficient ever takes a value but the old or the written one
   * - S4
     - serious
     - No sign-off check was given the 6% end-of-life derate, so a path could pass at 1.05 and fail at 1.113.
     - The sign-off SDC of both levels sources the grade fragment: late cell 1.113, late net 1.05, early 0.95.
     - sign-off sdc check (early run in CI); slack at SS
   * - S5
     - serious
     - The top's IR-drop analysis had no load for the four partitions.
     - The top's analysis takes each partition's own run's power, sign-off's default for a hardened block; the report's total current is checked against the whole block.
     - sign-off ir at the top (not run yet)

AXI reset change
----------------

The change that lets ``aresetn`` be asserted asynchronously was reviewed
against the plan and the frozen design, in the same way. Its findings are
fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - The master's valid, ready, address and data fall with ``aresetn`` while the slave runs on for two or three edges. A ready raised before the fall still sent an access that was never handed over to the core, a valid falling in a setup window could load half of an address, and a ready falling there could split the state bits and send the last access again.
     - The slave sends an access to the core only from a decision registered at the handshake edge, and raises the request one edge later. Each decision taken from a port is sampled by one flip-flop, and the slave has no state register to split. Register accesses take one ``aclk`` cycle more, within the bounds of the interface page.
     - bench ``reset_async``: ``aresetn`` and the master's outputs falling together at several offsets in each slave state
   * - A2
     - serious
     - A one-cycle pulse released the master before the synchronized reset acted, so a pending read answered the master's first new read with stale data.
     - ``aresetn`` must stay low for at least three ``aclk`` cycles, derived from the synchronizer's latency (interface page and integration notes). A shorter pulse is outside the interface.
     - bench ``reset_async``: the minimum pulse at both ``aclk`` phases and inside a setup window, with a response pending and a read in the first cycle after release
   * - A3
     - minor
     - With synchronous resets the ready and valid outputs keep their values for up to three edges after the assertion, four inside a setup window.
     - The interface page states the outputs edge by edge from the assertion. The response valids are not gated by the port.
     - bench ``reset_async`` and ``reset_axi`` check the stated outputs at every edge
   * - A4
     - minor
     - Timed with the AXI input budget of 1000 ps under a bound of 1000 ps, the wire from the north-edge pin to the first stage had no time.
     - ``aresetn`` has the 450 ps input row and a bound of 1000 ps with no hold check (timing page), and sign-off's crossing configuration names its synchronizer.
     - sign-off timing and crossings of the top in func mode (run top-18)

Post-release ECO (release 1.1)
------------------------------

The first proposal for a functional ECO on release 1.0 was a sideband
select, a ``CTRL`` bit that negated every Q sample at T4. A reviewer new to
the plan worked ordinary operation, mode changes and budgets through it
against the released design. Its serious finding, B1, removed the
proposal's reason, so release 1.1 makes the DAC data format select
instead, and the minor findings that carry over to it were fixed in the
plan (B2 to B5). A second reviewer, also new to the plan, then worked the
same classes through the format select (C1 to C3).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - The plan said software cannot mirror the tone. The tone is added into x before the pre-emphasis, so one write of ``PRE_Q[1]`` = -16 negates the whole Q rail, tone and correction included: the lower sideband, with two limits (a tap of -32 has no negative, and a change of two or more non-zero taps while transmitting mixes words).
     - The sideband select was dropped. The interface page and the integration notes say how software selects the lower sideband, with its limits. The ECO is the DAC data format select, which software cannot make.
     - bench ``sideband`` (I unchanged, every Q sample the negated one but for exact halves and clips); model tests of the negated rail; the model report's lower-sideband line (17.5 dB, 23.8 dB above Fs/32, as the upper)
   * - B2
     - minor
     - Select copies behind a bank clock gate sample the old bit at the one gated edge of the write, so the setting lags one write behind.
     - The copies run on the free ``clk`` and load at every edge; only the register may sit behind a gate (``DAC_FORMAT`` runs on the free clock too).
     - bench ``format_enable``: single format writes with no later access, while transmitting, while muted and after both resets
   * - B3
     - minor
     - The proposal called the negated Q one code off only on clipped samples; exact halves differ too, on about one Q sample in 16.
     - Dropped with the proposal; the lower-sideband note gives both cases.
     - model test of the negated rail (81 of 1,216 Q samples at exact halves)
   * - B4
     - minor
     - With the rule for configuration writes, enabling the transmitter and the new setting together lets the first words leave in the old setting, and no check could see it.
     - The interface page states the exact edge: every word from the ``clk`` edge after the one at which ``s_axi_bvalid`` rises uses the new setting.
     - bench ``format_change`` (each change checked at that edge, while transmitting and while muted) and ``format_enable`` (both orders with no cycle between the writes: the first two valid words keep the old setting with ``TX_EN`` first, none with the format first)
   * - B5
     - minor
     - "The nearest top chain" put the new flip-flop on the ``aclk`` chain, against one clock domain a chain.
     - The new flip-flops join the nearest top chain of their own clock.
     - scan shift simulation through every chain of the ECO's routed netlist (72 chains, each in one domain)
   * - C1
     - serious
     - With offset binary selected, a one-cycle ``rst_n`` pulse cleared the select copies and the register, so from the reset's second edge every muted word was 000000, full negative scale on an offset-binary DAC, until software wrote the bit again.
     - The setting is kept through either reset alone and cleared only while both are in effect (power-up). The interface page gives the overlap that power-up needs (three ``aclk`` cycles), and the integration notes say to hold an offset-binary DAC off until the register is written.
     - bench ``format_reset`` (muted words 100000 from the reset's second edge, setting kept) and ``format_power`` (both resets together, power-up); four-state reset simulation
   * - C2
     - minor
     - Release 1.0 ignores writes to ``CTRL``'s reserved bits, so a 1.0 driver writing 0xFFFFFFE1 would select offset binary on 1.1 without knowing.
     - A register of its own, ``DAC_FORMAT`` at 0x002C, which release 1.0 refused with SLVERR; ``CTRL`` is unchanged.
     - bench ``format_map``: ``CTRL`` written with every reserved bit set in both formats, 0x002C read back
   * - C3
     - minor
     - The lower-sideband note was right in substance but wrote its limits nowhere: the -32 tap, the rounding of exact halves (e1 = 16, x = 8 gives +1 in the upper sideband and 0 in the lower) and clip6's one code.
     - The interface page (lower sideband) and the integration notes state the three limits with the example.
     - bench ``sideband``; model tests of the example

1100 MHz speed grade
--------------------

The plan of the grade, which lays the block out again at 1100 MHz from
release 1.1's RTL, bench and outline, was reviewed in the same way against
the grade's limits and the released design. Ordinary operation, limits,
mode changes and the budgets were worked through it, and the plan and the
grade's limits were fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - The 450 ps input rows of ``rst_n`` and ``aresetn`` count from the mean clock arrival, which comes after about 436 ps of ``clk`` tree at the top at SS. Under a bound of one period, the path from the pin to the synchronizer would keep about 22 ps for ``rst_n`` and 16 ps for ``aresetn`` at 909 ps, less than the first stage's setup and the port buffer together (timing page, Reset paths under the 1.0 ns bound). No placement, sizing or clock lever gets that back. The integration notes gave this wire 550 ps, which the constraints never did.
     - The grade keeps the released 1.0 ns bound on both resets in its locked limits, because the bound times an asynchronous assertion and not a ``clk`` cycle. The timing page derives what the reset paths get under it, and the integration notes now take their figure from the sign-off timing reports.
     - sign-off timing of ``ssbtx_1100`` in func mode; the reset paths' slack in the grade's run record (+50.4 ps for ``rst_n`` and +69.2 ps for ``aresetn``, run g1100-top-03)
   * - D2
     - minor
     - The plan promised more from its levers than they give. The correction SRAMs' paths are not near-critical. Useful skew stops near 15 ps, at the flat slack of the window registers' paths from the top at 909 ps, and at the 30 ps clock checks. SLVT is only about 15% faster than LVT at SS, and the flip-flops and clock buffers, which are RVT, gain nothing in clock to output and setup unless their flavor changes too.
     - The SRAM lever is dropped and the cap on useful skew stated. The budget rests on a repair toward SLVT of most cells of the near-critical cones, flip-flop and clock-buffer flavors included with hold checked at FF, and on the placement of the coefficient fan-out. Moving reduction levels of the Q sums into the next stage, with the latency kept at 11 cycles, is planned as a likely step.
     - placed and routed timing of ``ssbtx_part_1100`` at SS, with the worst paths read in the run records; the locked bench's latency of 11 on every RTL change. Synthesized for 909 ps, the partition met the period with release 1.0's settings, so none of these levers was needed and the RTL is release 1.1's (runs g1100-part-01 to g1100-part-03)
   * - D3
     - minor
     - Sign-off adds the SRAM power of the IR budget as fixed figures, and the 1.2 and 2.5 mW of the specification belong to 1.0 GHz. At 1100 MHz they are 10% low, while the top's drop scaled with the clock already comes to about 1.46% of its 1.5% (timing page, IR drop).
     - The grade's locked limits load each 64x28 with 1.32 mW and each 256x32 with 2.75 mW.
     - sign-off ir of ``ssbtx_part_1100`` and ``ssbtx_1100``; the two drops and their sum in the README (0.41% + 1.47% = 1.87%, runs g1100-part-03 and g1100-top-03)
   * - D4
     - minor
     - The floorplan check holds the placed partition to 44 to 48% (46.6% at 1.0 GHz in CI's placement), which leaves about 3% more area for what the faster clock's repair adds. At 1.0 GHz the repair during placement alone added 25% to the synthesized area (run part-03).
     - The grade's check has its own window with a written reason (floorplan page, 1100 MHz speed grade). 48% after routing is a floor for die cost, and the routing overflow is watched.
     - the floorplan check on the grade's placed partition (46.4% in a window of 44 to 50%); the routed utilization in the sign-off of ``ssbtx_part_1100`` (48.1%, run g1100-part-03)

Spare banks and the metal-only ECO (release 1.3)
------------------------------------------------

The plan of release 1.3, which lays the grade out again with spare banks
and makes ``STATUS.SYM_GAP`` on that base in metal alone, was reviewed in
the same way. The reviewer, new to the plan, read it against the released
RTL, the run records of release 1.1's ECO and of the grade, the project's
own checks and the kit's Liberty. The plan was fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The core answers a ``STATUS`` read at a ``clk`` edge about half an ``aclk`` cycle before the slave first samples the answer. If ``aresetn`` falls between the handshake and the response, or while ``s_axi_rvalid`` waits for ``s_axi_rready``, the core has already cleared ``SYM_GAP`` and the master never sees it. No RTL can keep the rule that an AXI reset leaves the flag and loses no gap.
     - The interface page states that a ``STATUS`` read cut by an AXI reset after the core has answered may clear the flag without returning it, and that every other AXI reset leaves it (Symbol gap flag, with the window edge by edge). The flag is cleared only when the bridge passes the answer on, so a read withdrawn before the answer keeps it.
     - ECO bench run ``gap_axi`` (``+test=reset_axi,format_power,gap_axi``): ``STATUS`` reads cut by ``aresetn`` at each point of the access, either outcome accepted only inside the window
   * - E2
     - serious
     - Release 1.1's ECO stage routed each net whose pins had changed again from scratch, over all layers. Its runs put new nets on M6 beside the trunk (eco-03, eco-05), a route held to M2 to M5 redid every net above it, 63 clock nets and the trunk among them (eco-04), and fill was taken out and placed again. The gap flag adds loads to existing nets (source and bridge registers, register decode, core reset), so that stage fails ``[frozen]`` with M6 and up held and ``base_layers`` kept.
     - The ECO keeps every existing wire, adds or cuts segments on M1 to M5 alone and joins a net only at a pin or at a via below M6. The changed nets are routed in a session from the base's DEF with every other net held as fixed special wiring, the result is spliced back, and fill stays (plan, Spare banks and a metal-only ECO).
     - ``[frozen]`` of ``ssbtx_1100_gap`` with ``base_layers`` kept and V5 to M9 held; the ECO's figures, 39 nets rerouted and the masks of M2 to M5 and V1 to V4 changed, with no wire on M1 and every layer from V5 up as in the base (run gap-04)
   * - E3
     - minor
     - Spare flops outside every chain fail the own scan check (scan flops in no chain) at both levels and break full scan. Adding the ECO's flop to a chain later makes that chain longer and, since the scan twin drives from its inverting output, flips its polarity at ``scan_out``. New QN to SI links would also risk hold at FF.
     - The spare flops hang on the ``clk`` tree and are stitched into their level's chains in the base, D tied low. An ECO rewires only D and adds loads to QN. The partition's chains hold 203 or 204 flops (clock page, Spare flops).
     - the own scan check and the scan shift simulation through every chain of the routed netlists of the base and the ECO (72 chains and 14,180 flops in both, the chain through ``spare_01_flop`` at 155 flops in both); hold at FF in the sign-off of both levels of the base and of ``ssbtx_1100_gap`` (+13.4 ps in g1100-part-04, +10.2 ps in g1100-top-05 and +9.3 ps in gap-04)
   * - E4
     - minor
     - ``SYM_COUNT`` counts from registers loaded one edge after ``sym_valid`` is sampled. A flag built from those registers is set one edge after "the edge that samples such a cycle", so a bench written from that text fails at the clearing edge. Setting it at the sampling edge would put the port, with its 450 ps input budget, on a spare flop.
     - The flag is set at the edge at which ``SYM_COUNT`` would count the cycle, and the interface page states the clearing boundary from that edge (Symbol gap flag, with a table of the edges around a read's answer).
     - ECO bench run ``gap_flag`` (``+test=gaps,format_change,gap_flag``): a gap at the clearing edge and at the edges on either side of it
   * - E5
     - minor
     - A minimum-size spare NAND2 reaches the 80 ps limit at SS with about 1.6 fF, one input pin and 6 um of wire. On a 20 um net from a bank a NAND2xp33 gives 147 ps (the kit's LVT Liberty at SS, 20 ps at the input).
     - The bank gates are x1 or stronger, which give 50 to 59 ps on that net (floorplan page, Spare banks).
     - sign-off electrical of ``ssbtx_1100_gap`` (worst signal transition 73.6 ps at SS, at ``spare_00_aoi22/B1``, run gap-04); the spare report's list of each bank's cells (runs g1100-part-04 and g1100-top-05)

Power recovery of the 1.0 GHz product
-------------------------------------

The first plan of release 1.4 laid the 1.0 GHz product out again for lower
power, against goals of 22.0 mW a partition and 102.0 mW for the block. A
reviewer new to the plan read it against the released RTL, the clock page,
the run records and the power rules of sign-off. F1 showed that the power
figure itself was wrong, so the plan was withdrawn before any work and its
goals were never locked. Release 1.4 measures power over the traffic and
mends the grids instead (plan, Power and IR drop at sustained traffic), and
the fixes of F3 to F8 stay in the plan for a later power recovery.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - Sign-off averaged power over the whole workload run, and nearly half of its cycles read registers and coefficients over AXI with the transmitter off and the datapath gate closed. A bridge wait state, or gating registers that only hold while the transmitter is off, would have lowered the figure with no saving in traffic. The released IR drops rest on the same average.
     - Power and the IR drop are taken over the traffic alone, between two figures that the bench prints, in the locked limits of every level of both products.
     - the ``[power]`` window of the locked limits; sign-off power and ir of all six configurations over it; the run record of release 1.4
   * - F2
     - serious
     - The levers had little left to act on. 1,094 of the partition's 3,209 registers already sit behind gates that open only on writes and 1,999 behind the transmitter's gate, all 11 stages are on the latency path, correction and the pattern source idle in the workload, and the grade's netlist drew the same energy per cycle within 0.03%. A 10% goal had no estimate behind it.
     - A power recovery is planned only from a breakdown over the traffic by group and by kind, with goals that its measured shares support.
     - the breakdown of both levels in the run record of release 1.4 (grade partition: SRAMs 49%, tap arrays 26%, registers with their clock pins 12%)
   * - F3
     - serious
     - The partition routed at 48.42% against its floor of 48.0%, about 50 um2 or 0.9% of its cell area, so downsizing or removing buffers soon fails the utilization goal and the own 47 to 49% check.
     - Routed utilization of 48% or more is a stop condition, and any gain is priced within that area.
     - later power recovery
   * - F4
     - serious
     - The worst partition paths are scan inputs into the coefficient banks, with 270 ps of budget in both grades. The spare banks took them from +10.8 to +4.4 ps in the grade, so a floor of +10 ps fails before any change.
     - These paths are closed first, with the coefficient banks kept out of the rows under the north pin strips and each chain starting at the flop nearest its ``scan_in``.
     - later power recovery
   * - F5
     - minor
     - A tree built to 50 ps on the builder's M5 wire model goes over 50 ps once the leaf nets route on M2 and M3, and fewer buffers at the top widen the gap between ``clk`` and ``aclk`` at FF.
     - Tree targets come from release 1.1's estimated and routed leaf slews. The top's trunk and ``aclk`` tree stay unless the breakdown shows a gain.
     - later power recovery
   * - F6
     - minor
     - Gating the DAC format copies with the register bank's clock makes them sample the old value at the single gated edge of a format write, which is B2 again.
     - Copies that load at every edge from a gated register stay on the free clock.
     - later power recovery
   * - F7
     - minor
     - A slack guard read before a move lets several moves on one path take it below the floor, and the final stage's threshold choices on clock cells would be undone.
     - A move is kept only if the path, timed again, keeps its floor and hold at FF keeps its own. No clock-network cell is touched.
     - later power recovery
   * - F8
     - minor
     - The 24.4 mW baseline came from release 1.0's top and bench, without the DAC format's reads or the spare banks.
     - The baseline is measured again on release 1.1's tree over the same window.
     - later power recovery

Power and IR drop at sustained traffic (release 1.4)
----------------------------------------------------

The plan of release 1.4, which takes power and the IR drop over the
workload's vectors at every level of both products and mends the grids
that then miss, was reviewed in the same way. The reviewer, new to the
plan, worked the bench's cycles, the SRAMs' Liberty power, the grid
scripts, the ECO inputs and the lock through it. The plan was fixed as the
table states.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The plan's estimate put the idle partition at 7 mW and traffic at 39 mW. Each 64x28 SRAM draws about 2.7 mW at every free-clock edge besides its fixed 1.2 mW, so 16.1 of the 24.4 mW do not depend on the window. Traffic then comes to about 30 to 32 mW, the partition's drop to at most 0.48% (0.53% in the grade) and the top's to 1.6 to 1.9%. The plan's grid steps were already in place or took partition tracks, and none acted on the top's mesh, where the miss lies.
     - The estimate holds the SRAM power constant. At the top the M8 and M9 mesh and its feed come first, and a partition's grid changes only if its own window figure misses.
     - sign-off ir of all six configurations over the window: the partitions at 0.370% and 0.405% (runs part-14 and g1100-part-04), below the estimate, and the tops at 1.761% and 1.948% before the mesh (runs top-18 and g1100-top-05), 1.312% and 1.471% with it (runs top-19 and g1100-top-06)
   * - G2
     - serious
     - A top laid out again gets new names for its repair buffers and router nets, and the ECOs name them: the ``SYM_GAP`` gates file takes a hold buffer of g1100-top-05, the ECO route tests name nets with M6 wiring, and the DAC format's ``[frozen]`` exceptions name top-18's rebuffers. On a new base the mapping stops or joins the wrong net.
     - The new mesh changes M8 and M9 alone and is built after detailed routing, so the tops stay as they were up to M7 and no ECO input had to be found again. A top that changes below M8 has those inputs found again by query and the hold delay met again.
     - sign-off of ``ssbtx_format`` and ``ssbtx_1100_gap`` on the new bases (runs eco-09 and gap-05, with the cells and signal nets of eco-08 and gap-04)
   * - G3
     - minor
     - A window running to the end of the random stretch takes in about 80 blank and impulse cycles and no longer matches the cycles of the throughput figure. The vectors themselves are only about 90% valid.
     - The window runs from the first to the last vector line, and the plan states the 90% and the 1 to 2% of power that the window misses against continuous transmission.
     - the bench's two figures in every workload run (2085.5 to 4084.5 ns at 1.0 GHz, 1,999 periods)
   * - G4
     - minor
     - The grade's flow settings include the 1.0 GHz ones, so a grid change made for the grade would lay out again a 1.0 GHz level that met its share.
     - Grid settings are per grade (``TOP_MESH`` in each grade's top settings), so a level that meets keeps its layout byte for byte.
     - the partitions of part-14 and g1100-part-04 unchanged in release 1.4
   * - G5
     - minor
     - Older release commits fail the new lock, and every recorded power figure moves by about 30%, beyond the record check's 2%.
     - Each older release signs off with the limits committed in it, and all six configurations are recorded again.
     - the release run of release 1.4; ``signoff run --record`` on every configuration
   * - G6
     - minor
     - ``power/instances.tsv`` gives one figure per instance, so a flop's clock-pin power cannot be told apart from its data power.
     - Registers with their clock pins are one group of the breakdown.
     - the breakdown of release 1.4 (4.28 mW, 12% of the grade's partition)

Power and IR drop at the operating configuration (release 1.5)
--------------------------------------------------------------

The plan of release 1.5, which moves the workload that gives sign-off its
activity from the reset configuration to the operating one (correction on
with a loaded table, pre-emphasis taps other than the identity, every cycle
valid) and mends the grids that then miss, was reviewed in the same way.
The reviewer, new to the plan, worked the bench's table loader, the users
of the workload files, the top's M7 over the partitions and the time of
``make signoff`` through it, and found the premise true: at the reset
configuration the correction SRAMs are idle and one Booth row of the
pre-emphasis is live. The plan was fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - ``load_corr_table`` draws its words and copy addresses with ``$urandom``, which the generator cannot reproduce and which gate-level simulation draws again at each of its three random starts, so the first DAC word of the workload already differs from the committed file in every configuration.
     - The table's 64 words are ``tests/cases/operating_corr.hex``, drawn by ``tests/cases/gen_vectors.py`` from seed 20171 over the whole 7-bit range, and the bench reads it and writes it word by word (``load_operating``, ``configure_operating``). ``load_corr_table`` stays for the other runs.
     - the workload run in the bench and in every gate-level start of all six configurations (sign-off runs part-14, g1100-part-04, top-19, eco-09, g1100-top-07 and gap-06 at the operating workload); the generator's check and its bad case in the model's tests; ``make test-operating-table``, which fails with one table field changed
   * - H2
     - serious
     - The reset-configuration files have more users than ``reset_core``: the DAC format patch's ``format_steady`` (in ``ssbtx_format`` and the grade's configurations) and the model's test against direct formulas. Pointing the shared loader at new files, or giving it an argument, breaks their comparisons or the patch's hunks in four of six configurations.
     - The operating files and their loader are new and separately named; ``workload_sym.hex``, ``workload_dac.hex``, ``load_workload`` and ``compare_workload`` are unchanged. The DAC format bench patch loses only its hunk in the workload run's comparison, which now calls ``compare_operating``; the ``SYM_GAP`` patch applies unchanged.
     - CI's bench runs of the tree and of both patched trees (``make function``, ``function-eco``, ``function-gap``); ``format_steady`` in the sign-off of ``ssbtx_format`` and the grade's configurations
   * - H3
     - serious
     - M7 over the partitions is routable at the top, and scan links between the south strip and the spare flops of the north channel were expected to cross partitions 1 and 2 on it. pdngen lays straps without looking at signal wires (RCX-0577 in mesh-2), and a comparison of COMPONENTS, NETS and the wiring below M7 would pass with a strap on a scan wire while failing on the new V6 cuts. Straps through the partitions' macro grid would also cut the core's full-height M7 at the partitions' edges.
     - The routed top is queried first for every M7 signal shape over each outline and a 0.5 um halo, and straps are laid as special wires only inside the outlines and only in columns at least 0.1 um from any signal or supply shape, with the core's M7, the channels and the west region untouched (``flow/top/route_mesh_1100.tcl``). The router's check of the whole top, a trace of every added shape against the other nets' shapes, and a comparison of every special shape, COMPONENTS, PINS and NETS with the top before the step follow, then the top's clock check.
     - the query in g1100-top-07's route log (177 signal shapes, all in the halos, none over an outline); ``check-part-straps``, ``check-route-top`` and their bad cases in the grade's top checks; the comparison with g1100-top-06's DEF; the clock check (``aclk`` -13.0 ps at FF, as on g1100-top-06); sign-off of g1100-top-07 and gap-06

SLVERR read data (release 1.6)
------------------------------

The mend of release 1.6 and the layouts that it brings were worked
through case by case in the same way: the slave's terms, the bench's
sweeps, and each stage that names something of the tops laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - A read whose handshake is the last ``aclk`` edge at which a core reset is in effect finishes at the next ``aclk`` edge, which no longer sees the reset. Its code takes ``hs_rst`` and is SLVERR, but its data took ``core_rst ? 0 : core_rdata`` and returned the core answer register, which no reset clears. The bench's sweeps wrote ``CTRL`` before every swept access, and a write leaves that register at 0, so its check of SLVERR data could not fail.
     - One term, ``err = hs_rst | core_rst | core_err``, gives the code and zeroes the data, so a read that ends with SLVERR returns 0 whatever the answer register holds. The access before each swept read reads ``ID`` or ``PARAMS``; resets of two to five cycles are swept over each kind of read, and the run fails unless each length from one to five puts a read's handshake on the reset's last ``aclk`` edge.
     - bench ``reset_core`` and ``reset_corr`` in all six configurations; ``make test-slverr-data``, which fails with release 1.5's select; hand-made mutants of the term (``runs/slverr-hand-mutants.txt``); ``runs/slverr-read-data.txt``
   * - J2
     - serious
     - The top's clock hook sorted the partitions by the strings of their database handles, which follow where the objects lie in memory. On the mended netlist partition 1's trunk line ran to partition 3, and the top's registers sat 19.4 ps from the partitions' at SS and ``aclk``'s +24.9 ps from ``clk``'s (limits 15 ps).
     - The hook sorts the names and looks the instances up. The grade's top, where the order had come out right, is byte for byte as before.
     - the top's clock check of run top-20 (failing) and top-21 (top registers 1.4 ps from the partitions' at SS, ``aclk`` +7.7 ps and -14.9 ps); the DEF of g1100-top-08 before and after the change
   * - J3
     - serious
     - A top laid out again renames its synthesized gates, repair buffers and router nets (case in the release 1.4 table above). On the new grade base the ``SYM_GAP`` gates file's three named nets existed and the mapping and the ECO route passed, but none of them was the net that it named on release 1.5's base: ``_05363_`` was an OA332 where an inverter of ``u_bridge.dropped`` had stood, ``_04947_`` an inverter of ``u_pattern.next_addr[1]`` and ``hold6519`` a hold buffer on an AND2's output. The ECO's equivalence check at sign-off is what would have caught the joins. The DAC format ECO removes other cells, which its ``[frozen]`` exceptions name, and the top route trial named nets without M6 wiring.
     - The gates file names the new base's cells for ``~req`` behind the bridge's hold chain, ``dropped`` and ``~core_rst``, found by tracing from the registers that the comment names; the format ECO's exceptions list the 17 cells that its stage removes on top-22; the trial names nets of g1100-top-08 with M6 wiring.
     - sign-off's equiv and frozen checks of eco-11 and gap-08 (and of eco-10 and gap-07 before them); the trial route of ``eco_route_top.edits`` on g1100-top-08 (ECO ROUTE PASS)
   * - J4
     - minor
     - On top-21 ``aclk``'s registers sat -14.9 ps from ``clk``'s at FF, and the DAC format ECO's five new ``clk`` sinks took eco-10 to -15.2 ps, past the clock check's 15 ps. The tap's balance aims at placement estimates, and the routed tops put ``aclk`` 1.4 ps later at SS and 5.3 to 5.6 ps earlier at FF than the estimates (top-19, top-21; g1100-top-08 0.0 and 5.7 ps), while one more delay buffer moves SS about twice as far as FF, so the routed pair cannot be centred after the fact.
     - The 1.0 GHz top's balance takes that shift off its target (``TOP_ACLK_SHIFT`` = 1.4 -5.5 in ``flow/top/config.mk``). The grade sets 0 0 and keeps its layout (-13.5 ps at FF).
     - the top's clock check of top-22 (+12.9 ps at SS, -12.2 ps at FF) and eco-11 (+12.5 ps, -12.3 ps); g1100-top-08's DEF unchanged by the setting
   * - J5
     - minor
     - On the new grade base ``u_source.valid_q`` is an RVT SDFHx1 where release 1.5's was LVT, and the ``SYM_GAP`` ECO's branches from its QN and from ``u_regs.op_local``'s, into an OAI21 16 um away and a paired AOI22, reached 83.7 and 81.5 ps at SS against the 80 ps limit (sign-off electrical of run gap-07).
     - ``valid_n`` is taken behind the buffer that repair had already put on that QN (``rebuffer1206``), and ``local_n`` passes a spare BUF2 of bank 01 before the AOI22. No cell moves; 21 spares are used where 20 were.
     - sign-off electrical of run gap-08 (worst 76.4 ps at SS, at ``spare_02_oai21/B``)
