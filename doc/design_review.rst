Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: ordinary operation, limits, errors
and mode changes, and the budgets. A second review of the plan added the
cases S1 to S5. The table keeps each failing case, the fix taken and the
test or run that covers it. A run named in the last column is a testbench
run (``+test=NAME``) unless it says otherwise.

=====  ========  ==========================================  ==========================================  ===============================
case   severity  failing case                                fix                                         covered by
=====  ========  ==========================================  ==========================================  ===============================
R1     serious   The sample step shifted the tap sums right  Shift by 3, sums kept at 16 bits, x         model report (doc/model.rst);
                 by 6. With the default pulse x reached      saturated at 10 bits, and the default       ``fullscale``
                 only 24 to 62 of 511, so the DAC saw about  coefficients scaled to leave room for the
                 3 codes rms and saturation never acted.     tone and the correction.
R2     minor     The reference's quarter-wave address        The phase (f m) mod 32 is computed          model test of all 16 f at all
                 folding gives wrong sine values for f = 11, directly; only the table values come from   32 positions; ``tone``
                 13, 14 and 15 (f = 11: third sample -100    the reference.
                 where +100 is right).
R3     serious   Gated banks and an idle datapath with       Every gate's enable includes its local      ``reset``; four-state reset
                 synchronous resets: a core reset while the  registered reset. Idle means the            simulation
                 transmitter is disabled left old state,     transmitter is disabled, never a cycle
                 and X in a four-state simulation.           without ``sym_valid``. SRAMs run on the
                                                             free clock with their enable.
R4     serious   A core reset while a correction access was  The AXI side completes a core access only   ``collide``
                 between the bridge and a partition cleared  when the core answers, writes are not
                 the return path, so RVALID never came or an posted, and a core reset ends every
                 OKAY write was lost. An AXI reset during a  outstanding access with SLVERR. The core
                 read let a stale answer reach the next      side drops a pending answer on an AXI
                 read.                                       reset.
R5     minor     With a synchronizer on ``aresetn`` a        ``aresetn`` is a synchronous AXI input,     ``reset``
                 one-cycle AXI reset let a write be accepted used directly and timed with the AXI
                 as the slave reset, and ready and valid     budget.
                 kept old values for two cycles.
R6     minor     History reset to level 0 sends phantom -3   History resets to blank; PRBS resets to a   ``prbs``; ``workload``
                 symbols after every reset; a PRBS cleared   non-zero seed and a zero seed is refused.
                 to zero stays at zero.
R7     minor     Tone frequency and amplitude on ``aclk``    Every register the core reads is core       ``reset``; ``tone``
                 with the constants as core state: a reset   state, and the constants are recomputed
                 of one domain left them inconsistent.       after a core reset and on every write.
R8     minor     ``aclk``'s small tree arrived about 150 ps  ``aclk``'s tree is built to ``clk``'s       sign-off timing, func mode, SS
                 before ``clk``, costing hold and setup on   insertion delay, and the integration notes  and FF (not run yet)
                 every crossing.                             give the allowed pin skew.
R9     minor     With ``scan_en`` held at 1 the clock gates  The flow's constraints leave ``scan_en``    sign-off timing, shift mode
                 pass no edge, so shift paths behind them    free; only sign-off's modes hold it.        (not run yet)
                 went untimed in the flow.
R10    serious   The north channel had to carry four         One shared window bus tapped by every       top global route (not run yet);
                 windows, four read buses and the rest:      partition, one ORed read bus, scan ports    floorplan check
                 117 to 130% of its tracks.                  above each partition, the clock along the
                                                             south strip.
R11    serious   One source point per bump at 50 um pitch    Bump pad footprints on the M9 straps on a   sign-off ir at both levels
                 reads about 2.7% of drop at the top alone.  grid of 40 um or less; drop split as 0.5%   (not run yet)
                                                             in a partition and 1.5% at the top.
R12    minor     The period budget named only the late cell  The budget states the clock-path loss and   doc/timing.rst; flat timing
                 derate; nets and the early capture derate   the compound derate 1.113.                  (not run yet)
                 cost about 57 ps more.
R13    minor     No route for the partition 3 to partition   8 um spare east of partition 3, ``nbr_``    floorplan check
                 0 wires, and the clock pin 15 to 20 um off  pins at the north ends of their edges,
                 the point equidistant from the partitions.  ``clk`` at the foot of the middle channel.
S1     serious   A one-cycle ``rst_n`` pulse gave a core     The synchronized core reset lasts at least  ``collide``
                 reset that no ``aclk`` edge sampled, so an  two ``clk`` cycles, so the AXI side always
                 outstanding read never got its answer.      sees it and ends the access with SLVERR.
S2     serious   The default Q pulse left 21 codes for tone  The default I and Q coefficients share one  model check that the defaults
                 and correction, so the tone clipped at the  scale factor chosen so that peak Q, the     never saturate x
                 Q peaks.                                    largest correction and the default tone
                                                             stay within 511.
S3     minor     An ``aresetn`` asserted late in a cycle     The AXI side's address and data registers   ``reset`` (one-cycle AXI resets
                 could reset a write's data while its        have no reset, so a late reset can drop an  during writes); integration
                 request flag stayed set, and the core would access but never change its data.           notes
                 write zero.                                 ``aresetn`` must be driven from an
                                                             ``aclk`` register.
S4     serious   No sign-off check was given the 6%          The sign-off SDC of both levels carries     sign-off sdc and slack checks
                 end-of-life derate, so a path could pass at the grade's derates (late cell 1.113, late
                 1.05 and fail at 1.113.                     net 1.05, early 0.95).
S5     serious   The top's IR-drop analysis had no load for  The top's analysis takes each partition's   sign-off ir at the top
                 the four partitions.                        own run's power on its supply pins.         (not run yet)
=====  ========  ==========================================  ==========================================  ===============================
