top-05: soft halos of the partitions
====================================

The first top placement (top-01) put nearly all of the top's 4,000 cells in
the west region, the DAC gather registers included, 300 um from their pins
and from the partitions' sample pins. Repair then strung 17,000 buffers along
those wires, and the trial global route overflowed by 75,345 tracks::

    [INFO GRT-9011] Tightest area (43.3, 67.3) (45.6, 69.5) um: 386% of what detailed routing can fill; 12.0% of the die is above 100%.
    u_dac_gather.dac_q[180]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)  945.09 1665.02 -719.93 (VIOLATED)

We first read this as the placer failing on a die that is mostly hard
blocks. Top-02 held the gather registers over their pins, which only moved
the buffering to the other side of them; top-03 turned timing-driven
placement off, with the same outcome; and top-04, which fenced the gather
logic in the south strip, stopped in placement because the strip had room
for only 51 um2 of cells. That figure gave the cause away: the flow's
default macro halo of 10 um (``MACRO_PLACE_HALO``) leaves a soft placement
blockage around every partition, and together these covered the whole south
strip, the north channel, the channels between the partitions and the east
strip. The west region was the only place left.

The halo is now 1 um, the partitions' row halo, and the gather registers
and the fence are gone again.

==========================  ========  ========
figure                      top-01    top-05
==========================  ========  ========
setup WNS (ps)              -719.9    -182.3
setup TNS (ps)              -60,167   -8,052
trial route overflow        75,345    2
top cells after placement   21,002    8,637
==========================  ========  ========

``runs/top-01-placed.png`` shows the first placement. The hold figures of
all these runs (-8.9 ns) come from the ``scan_en`` multicycle of the flow
constraints, see top-06.
