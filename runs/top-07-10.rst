top-07 to top-10: the top's long crossings
==========================================

These four runs placed the top with the views of the placed partition
(ideal clocks, estimated wires), one change at a time, each after reading
the worst paths of the one before.

top-07 placed the RTL whose DAC gather selects on four register copies of
the valid bit. The gather paths of top-06 were gone, but the flow now timed
``scan_en`` as an ordinary input at the core clock, and the worst path ran
from the ``scan_en`` pin through 14 buffers into ``u_part3``, whose view
asks for 392 ps of setup at its ``scan_en`` pin (the partition's own scan
enable tree)::

    u_part2/scan_en (ssbtx_part)                     -533.2
    u_part3/scan_en (ssbtx_part)                     -577.1

``scan_en`` moves only at the 10 ns shift period, so top-08 gave its own
paths ten core cycles (five ``aclk`` cycles) by a multicycle path counted at
the capturing clock. The worst path was then a top scan chain from its
``scan_in[7]`` pin to its first flop in the south strip::

    scan_in[7] -> u_dac_gather.dac_i[122]/SI          -96.9

Scan ports carry only shift data, so top-09 gave them the shift period as
well. That left the configuration bus, which runs from the register set in
the west region to partition 3 in one cycle (19 buffers, 867 ps)::

    u_regs.cfg_wdata[20] -> u_part3/cfg_wdata[20]     -78.2
    u_regs.cfg_wdata[23] -> u_part3/cfg_wdata[23]     -57.9
    u_window.centre[*] -> u_part3/win_sym[24]         -10.7

top-10 placed the RTL with a repeater stage that registers the
configuration bus and the ORed read data half way along the north channel.
The register set waits two more cycles for read data, and the tone
sequencer one more before it drops its busy flag; the bench passed on it
(lock, design and bench in ``signoff run --only``).

==========================  ========  ========  ========  ========
figure                      top-07    top-08    top-09    top-10
==========================  ========  ========  ========  ========
setup WNS (ps)              -577.1    -96.9     -78.2     +62.3
setup TNS (ps)              -64,104   -97       -147      0
hold WNS, ideal clocks, ps  -16.0     -16.6     -14.8     -15.9
cell area (um2)             1,059     1,067     1,075     1,102
==========================  ========  ========  ========  ========

Clock trees, hold repair and routing were not run in these runs, and the
partition views are those of a placed, not a routed, partition.
