part-04: core sized from the placed area
========================================

The first core (90.88 x 123.39 um) came from the synthesized area, 4,252 um2
of cells, with scan flops, taps and a tenth for repair, at 48%. Placement
added more than that: the scan flops took 271 um2, and timing-driven
placement and repair 24% of the cell area, mostly buffers and inverters on
the window and coefficient nets that fan out to eight positions. Part-03
ended at 6,066 um2 with taps and SRAMs, 54.1% of that core.

The partition is sized for 48% after routing, and the clock tree and hold
repair still come. The core was set so that the placement fills about 47%:
6,066 / 0.47 = 12,906 um2, kept at the planned aspect of 81 to 110 so that
the top stays at 3 to 1, which gives 97.416 x 132.300 um (1,804 sites by 490
rows).

==========================  ========  ========
figure                      part-03   part-04
==========================  ========  ========
core (um2)                  11,214    12,888
setup WNS (ps)              30.2      11.1
trial route overflow        5         1
utilization                 54.1%     46.7%
==========================  ========  ========

The setup slack fell by 19 ps although the wires got no shorter: at a
density of 0.60 the placer left the southern 15 um of the larger core empty,
so the output stages sat above the empty strip and away from their pins,
which part-05 deals with.
