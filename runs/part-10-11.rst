part-10 and part-11: SRAM supply, scan ports and the passing sign-off
======================================================================

While part-09 was in sign-off the partition was synthesized again from its
committed RTL (29,204 cells, 3,209 flops, netlist 949151d628fc), and the
flow's constraints began to give ``scan_en`` and the scan ports the 10 ns
shift period. Run part-10 placed that netlist with the unchanged placement
settings and made three changes after placement:

- The SRAM supply. Before global routing, the global routing hook adds M5
  straps every 0.54 um over each SRAM, where the floorplan has them every
  1.35 um, and M6 straps every 1.08 um over it that join them. Sign-off's IR drop fell from
  0.85% to 0.43% on VDD and from 0.72% to 0.35% on VSS. The floorplan's
  grid is unchanged, so the placement is too.
- The new straps narrow the way past SRAM 3 at the core's east edge, and
  global routing then ended with 12 tracks of overflow there, all on M5,
  while the detailed router had room. M5 keeps 15% of its tracks in reserve
  in global routing instead of 25%, and the overflow went to zero.
- The SRAM clock buffers became BUFx12, which load the free clock's nets
  half as much as BUFx12f. The datapath gate's registers, 10.3 ps ahead of
  the free clock's at SS in part-09, came within 6.5 ps.

Sign-off passed everything but timing at two scan ports in the functional
mode, which times them with the budget of every port::

    fail output_setup/func/SS: -0.049168 ns (at least 0), window[30]$_SDFF_PP0_/QN to scan_out[11]; 2 of 180 endpoints miss
    fail setup/func/SS: -0.000708 ns (at least 0), scan_in[15] to window[45]$_SDFF_PP0_/SI; 2 of 6558 endpoints miss

With the shift period on these ports the flow's repair never looked at
them, and it had moved the scan output's own buffer behind the functional
buffer tree of ``window[30]`` again, six cells deep. The flow's constraints
now time the scan ports at their functional budgets, and ``scan_en`` alone
keeps the shift period, which sign-off never times in the functional mode.
Run part-11 placed and routed with them and passed the whole sign-off run::

    SIGNOFF PASS ssbtx_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  =========  =========  =========
figure                          part-09    part-10    part-11
==============================  =========  =========  =========
netlist                         3a769879   949151d6   949151d6
setup slack, func SS (ps)       +4.8       -49.2      +9.8
hold slack, func FF (ps)        +11.7      +9.4       +13.3
hold slack, func SS (ps)        +32.9      +39.5      +42.5
global route overflow           0          0          0
router and DRC violations       0          0          0
cell area (um2)                 5,214      5,254      5,329
utilization                     43.6%      43.9%      44.5%
SLVT share                      n/a        n/a        4.3%
clock latency, skew (ps)        267, 16    267, 15    272, 17
trunk wire on M5 and M6         98.2%      97.2%      98.1%
IR drop VDD, VSS                0.85,      0.43,      0.43,
                                0.72%      0.35%      0.35%
power at TT (mW)                25.1       24.7       24.7
==============================  =========  =========  =========

The flow's own figures for part-11: setup +5.4 ps after the tree, +1.2 ps
at global route and +9.5 ps after extraction at SS, hold +14.2 ps at FF;
201 tree buffers and 971 hold buffers. The picture is
``runs/part-11-routed.png``, with the clock nets drawn.

The partition's utilization check fails: 44.5% of the core after routing,
against the specification's 48%. The core was sized for the first netlist,
which was larger. A trial of part-11 on a core of 93.798 x 127.440 um (die
95.958 x 129.600 um, the same aspect) reached 48.4% after routing with
setup +11.4 ps and hold +14.0 ps in the flow, no router violation, and 2
tracks of global route overflow on M3. It was not adopted, because the
outline is the floorplan's and the top is placed around it, and it had no
sign-off run.

Not checked here: DRC ran on 36 of the die's 140 windows, as sign-off
draws them; the SRAM timing views are typical only, so paths through the
SRAMs are estimates; the top's flat timing across the partition.
