part-06: placement of the second netlist
========================================

Run part-06 placed the second synthesized netlist (31,124 cells, 3,319 flops,
against 31,361 and 3,713 in the first) with the settings of part-05. The
macro placer's halo was set to the SRAMs' 2 um row halo; it leaves no
blockage in the partition and changed nothing (the same run with the
default 10 um gave the same figures to the last digit).

The placement meets the clock at the slow corner with the late derate, OCV
on the data paths, the setup uncertainty and the scan flops in, by ideal
clocks (``runs/part-06-placed.png``, one colour per position)::

    Endpoint                               Delay   Delay   Slack
    cfg_rdata[4] (output)                 270.00  245.69   24.31 (MET)
    nbr_out_i[7] (output)                 270.00  237.22   32.78 (MET)
    g_position[2].u_position/u_taps_q.u_reduce.g_result[0].g_bit[2].g_flop.stored$_SDFF_PP0_/D
                                          941.12  892.30   48.81 (MET)

The worst paths are the ports of the read-back bus and the neighbour
outputs, which the constraints give 300 ps inside the partition; the
``nbr_out`` pins sit at the north end of the east edge, 60 to 80 um from the
x registers of positions 6 and 7. The worst register path runs from a window
register through 260 ps of buffering (each window bit feeds up to sixteen
term selects) into the P2 carry-save tree of position 2.

==========================  ========  ========
figure                      part-05   part-06
==========================  ========  ========
setup WNS (ps)              25.5      24.3
hold WNS, ideal clocks, ps  -1.7      -1.3
trial route overflow        3         2
cell area (um2)             5,662     5,405
utilization                 47.1%     45.1%
==========================  ========  ========

Clock tree, hold repair and routing were not run. ``signoff run --early`` on
the placed DEF passed (lock, placement taps, constrained, exceptions, sdc).
