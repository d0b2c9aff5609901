part-02: position columns fenced
================================

Run part-01 placed the partition with the coefficient, tone and tap
registers fenced in a 10 um band under the north edge, as the starting
floorplan had them. It met the clock at placement, but the trial global route
left 2,306 tracks of overflow, most of it along the lower edge of the band,
where the nets of every column leave it. Run part-02 added the other half
of that floorplan: each position module (``g_position[j]``) fenced in its
own column, in sample order, over 80% of an 11.4 um strip, from the south
edge up to the band.

The columns made every position 9 um wide and 113 um tall. Its P1 to P7
stages then lay one above the other over the whole height, and each
coefficient and window bit had to reach all four columns of its phase
through the band. Wire length doubled and timing repair added 1,150 um2 of
buffers::

    [INFO GPL-0047] Routing estimate: top 1% at 3.434 of the target, top 5% 1.960 horizontal, 1.792 vertical, wire 665922 um.
    worst slack max -144.78

==========================  ========  ========
figure                      part-01   part-02
==========================  ========  ========
setup WNS (ps)              19.5      -144.8
setup TNS (ps)              0         -4,512
trial route overflow        2,306     26,876
cell area (um2)             5,806     6,951
utilization                 55.4%     65.6%
==========================  ========  ========

The column fences were dropped (``runs/part-02-placed.png`` shows them). In
part-01 the placer had laid out the tap arrays its own way: the four
positions of each phase side by side in sample order, one phase in each half
of the core, with the coefficient registers between them, because every
coefficient feeds exactly the four positions of one phase. The output stages
form a row in sample order along the south edge over their pins
(``runs/part-01-placed.png``). Both results are at placement with ideal
clocks; neither run was routed.
