part-09: first routed partition and its sign-off
================================================

Run part-09 took the tree of part-08, with ``scan_en`` given two cycles in
the flow and the scan outputs on their own buffers, through global and
detailed routing, extraction, the GDS and the three timing views (netlist
3a769879b457). Global routing converged without overflow, the router left
no violation, and the whole sign-off run passed timing in every mode and
corner, the clocks, DRC, LVS and the supply connections.

Two things were changed on the way. The SRAM clock pins, first hung on the
nearest leaf net of the free clock, came 50 ps after the registers at SS,
because their 25 fF pins sat up to 30 um from the leaf buffer. Each SRAM
then got a buffer of its own beside that leaf buffer, first a copy of the
leaf buffer, which drove the pin with 86 ps of slew, and then a BUFx12f,
which brought the SRAMs to 20 to 30 ps after the registers.

Sign-off failed the static IR drop, at the SRAMs::

    fail drop/VDD: 0.85457 % (at most 0.5), 5.98 mV at u_corr.g_ram[0].u_ram.u_ram (18.115, 74.4)
    fail drop/VSS: 0.72257 % (at most 0.5), 5.06 mV at u_corr.g_ram[1].u_ram.u_ram (42.469, 56.736)

Each SRAM draws 4.0 mW in the sign-off model (its Liberty power and the
specification's 1.2 mW), all of it in the middle of its M4 supply bars. The
current climbs through the floorplan's M5 straps over the SRAM, 1.35 um
apart, to the one M6 strap of each supply that crosses the macro. Denser M5
straps over the SRAM and M6 straps over it that join them brought the drop
to 0.43% in a rerun of sign-off's analysis on this layout. The same change
made in the floorplan moved every cell of the placement, so it is made in
the global routing hook instead (part-10).

The partition's own clock report also failed here: the BUFx12f's input
load slowed the free clock's registers under the same nets, and the
datapath gate's registers came 10.3 ps ahead of them at SS, against a limit
of 10 ps.

==========================  ============  ======================
figure                      part-09       source
==========================  ============  ======================
setup slack, func SS        +4.8 ps       sign-off
hold slack, func FF         +11.7 ps      sign-off
global route overflow       0             flow
router violations           0             sign-off
cell area                   5,214 um2     sign-off
utilization                 43.6%         sign-off
clock latency, skew         267, 16 ps    sign-off
trunk wire on M5 and M6     98.2%         check_clock_trunk.py
IR drop VDD, VSS            0.85, 0.72%   sign-off, limit 0.5%
==========================  ============  ======================

Sign-off also failed coverage and mutants, which the bench has since
closed, and record, for want of a row in ``runs/signoff.csv``.
