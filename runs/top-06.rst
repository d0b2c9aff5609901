top-06: top placement on the views of part-06
=============================================

Top-06 placed the top with the abstract and timing views written from the
placement of part-06 (ideal clocks, estimated wires), so its partition paths
are estimates. The floorplan is the planned one (``runs/top-06-placed.png``):
the gather registers lie in the south strip under their pins, the window
registers along the north channel, the rest of the top in the west region.

Three paths fail, all by distance across the die in one cycle::

    Endpoint                                            Slack   paths
    u_regs.tx_en -> u_dac_gather.dac_q[*]/D            -199.2   64
    u_regs.tx_en -> u_dac_gather.dac_i[*]/D            -198.4   53
    u_reset_sync.stretch -> u_dac_gather.dac_q[*]/D    -178.0    8
    u_window.centre[*] -> u_part3/win_sym[*]             -8.1    1
    u_regs.tx_en -> u_part3/cfg_tx_en                    -4.5    1

The gather registers take ``word_valid = tx_en & ~rst & valid_pipe[7]`` as
the select of all 384 bits. ``tx_en`` and the core reset (``~stage2 |
stretch``, combinational out of the synchronizer) start in the west region,
so the select crosses 450 um of the south strip through 30 buffers (1.13 ns
of the 0.94 ns available). The RTL needs the select, or the terms that make
it, registered in copies near each partition's part of the strip. The window
and ``cfg_tx_en`` paths to partition 3 are the known long crossings of the
north channel and are within reach of the clock tree and repair.

The hold figure, -8,968 ps, is a constraint fault: ``ssbtx_flow.sdc``
gives ``scan_en`` ``set_multicycle_path -setup 10`` and ``-hold 9``, which on
the AXI registers (``aclk``, launched from ``clk``) asks for 9 ns of hold.

==========================  ========  ========
figure                      top-05    top-06
==========================  ========  ========
setup WNS (ps)              -182.3    -199.2
setup TNS (ps)              -8,052    -11,846
trial route overflow        2         1
top cells after placement   8,637     8,660
==========================  ========  ========

Clock trees, hold repair and routing were not run.
