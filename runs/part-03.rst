part-03: configuration band left to the placer
==============================================

With the columns gone (part-02), run part-03 also took away the fence of
the configuration band and kept only the pins and the SRAMs as guides. The
1,468 registers of the band then spread over the upper half of the core,
between the two groups of tap arrays that each coefficient feeds, instead of
being squeezed into 10 um under the edge with the nets of every column
crossing it.

==========================  ========  ========
figure                      part-01   part-03
==========================  ========  ========
setup WNS (ps)              19.5      30.2
setup TNS (ps)              0         0
trial route overflow        2,306     5
wire at placement (um)      278,900   223,457
cell area (um2)             5,806     5,663
==========================  ========  ========

From part-03 on the partition uses no placement fences. The data flow still
runs from north to south, window and configuration pins on the north edge,
the tap arrays below them and the output stages over their pins on the south
edge, because the pins and the SRAMs hold it so. The same netlist and
settings otherwise; at placement with ideal clocks, not routed.
