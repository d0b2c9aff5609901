part-05: placement density
==========================

After the core grew (part-04), the target density of 0.60 let the placer
pack the cells into 80% of the core and leave its south end empty. The
output stages of the eight positions then sat 15 um above their ``smp_``
pins. A density of 0.50, just above the 47% that the cells fill, spreads
them over the whole core, so the output row reaches the south edge and
every part of the core carries routes.

==========================  ========  ========
figure                      part-04   part-05
==========================  ========  ========
placement density           0.60      0.50
setup WNS (ps)              11.1      25.5
trial route overflow        1         3
wire at placement (um)      216,693   236,670
utilization                 46.7%     47.1%
==========================  ========  ========

The worst path stayed a port path, ``nbr_out_i`` from the x register of
position 6, whose pin sits at the north end of the east edge.
