part-07 and part-08: the QTAPS = 28 netlist and its first clock tree
=====================================================================

Run part-07 placed the netlist synthesized at QTAPS = 28 (29,903 cells,
3,209 flops, netlist 3a769879b457) with the floorplan and settings of
part-06. The placement fills 42.4% of the core, and the trial global route
ends without overflow. Its worst paths all start at ``scan_en``, which the
flow's constraints then timed as a functional input with the 700 ps budget
of every port, into the SE pins of the scan flops::

    scan_en (in)                      700.0  713.5
    ... 10 buffers ...
    .../g_bit[12].g_flop.stored$_SDFF_PP0_/SE   972.6   -78.9 (VIOLATED)

Leaving those out, the worst slack was -17.8 ps, at ``scan_out[11]``.

Run part-08 built the first clock tree on that placement, with the hooks
that read the constraints again once the tree stands and repair there. The
tree itself came out as planned: a root buffer at the pin, one M5 run to the
middle of the core, the clock gates moved there, latency 295 to 299 ps and
4 ps of skew by the tree builder's estimate. But timing fell to -130.7 ps,
and the repair spent its effort on ``scan_en``. The worst ends after it::

    u_cfg.u_coef_gate.u_icg/SE (ICGx2_ASAP7_75t_R)   1010.70 1141.36 -130.66 (VIOLATED)
    u_datapath_gate.u_icg/SE (ICGx2_ASAP7_75t_R)      977.57 1106.27 -128.70 (VIOLATED)
    u_cfg.u_tone_gate.u_icg/SE (ICGx2_ASAP7_75t_R)   1039.83 1142.55 -102.72 (VIOLATED)

The clock gates are clocked about 220 ps before the registers, while the
input delay of ``scan_en`` counts from the registers' mean arrival, so no
buffer tree can meet the 700 ps budget at the gates' test enables. With
those 3,000 ends missing by up to 13% of the period, the repair judged the
whole clock out of reach and stopped early. The flow then gave ``scan_en``
two cycles for setup (sign-off holds it constant in the functional mode and
times it at 10 ns in shift), and timing closed at once (part-09). The flow's
constraints now give it the shift period themselves.

The second finding was ``scan_out[11]`` at -50.6 ps: the stitching had hung
the port at the end of the buffer tree of ``window[39]``, nine cells deep,
so each scan output now gets a buffer of its own at the last flop of its
chain.

==========================  ========  ========  ========
figure                      part-07   part-08   part-09
==========================  ========  ========  ========
stage                       placed    tree      tree
setup WNS, SS (ps)          -78.9     -130.7    +0.2
setup WNS without scan_en   -17.8     -50.6     +0.2
setup TNS (ps)              -13,193   -110,662  0
hold WNS, FF (ps)           -1.7      +5.8      +15.0
cell area (um2)             5,059     5,262     5,236
SLVT share                  8.8%      13.2%     11.4%
==========================  ========  ========  ========

The hold figure of part-07 is by ideal clocks. Neither run was routed.
