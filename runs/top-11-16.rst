top-11 to top-16: clock tree, routing and supply mesh of the top
================================================================

These runs took the placed top of netlist f12fc066ce57 through the clock
tree, global and detailed routing, extraction and the GDS with the
partition's own GDS merged in. top-11 and top-12 used the views of the
first routed partition (part-09), top-13 onwards those of part-11, which
passed its whole sign-off. Every run routed globally without
overflow and left the router no violation. The tree is the one that
``doc/clock.rst`` describes: a trunk of repeaters from the clock pin, taps
beside what they clock, and a delay line in front of each tap that balances
its registers to the partitions' registers.

top-11 balanced the taps on the placement's own wire estimates. After
extraction the core clock's registers came about 16 ps earlier than
estimated, while ``aclk``'s line, which is all gates, had not, and the top's
clock check failed::

    CLOCK FAIL aclk: its registers +18.1 ps from those of clk, at most 15 ps

top-12 had the estimates follow the extraction rules, built the lines of
plain buffers (delay cells drift further between FF and SS than the trees
do) and tuned them against both corners at once. Its sign-off run (no DRC)
found that the tree's nets had the names of their buffers, which the
netlist reader refuses::

    ERROR power  yosys exited with 1: ... Cannot add cell `\aclk_tap' because a signal with the same name was already created
    FAIL  parasitics  fail SS: 82 of 12619 loaded nets have no or partial parasitics: aclk_tap, aclk_tap_delay0, ...
    FAIL  slack  fail hold/func/FF: -0.027074 ns, u_bridge.ack$_SDFFE_PP0P_/QN to u_axi_slave.req$_SDFFE_PP0P_/D

With the trunk and the delay lines unannotated, the two clocks no longer
arrived together, and the crossings into ``aclk`` missed hold. top-13 names each net after its buffer
with ``_out``. Its sign-off run met setup and hold in the functional mode
at every corner, but failed IR drop at the pattern SRAMs, with the top's own
power alone, since the partitions' sign-off of that GDS was not yet there::

    fail drop/VDD: 1.9233 % (at most 1.5), 13.5 mV at u_pattern.u_ram1.u_ram (6.244, 119.664)

The current ran 20 um along M8 from the first bump column to the SRAMs at
the west edge. top-14 doubled the M8 and M9 straps to one a net every 10 um
and moved them so that the bump grid, centred on the die, has a column over
the SRAMs. top-15 also takes the west region's taps one feed stage earlier:
the free registers' tree there had been 26 ps late with no delay line left
to take away. Its sign-off run, now with each partition loaded with the
24.71 mW of its own run (113.7 mW in all, which is what the drop analysis
reports as its total power), still failed IR drop, at partition 1::

    fail drop/VDD: 1.5611 % (at most 1.5), 10.9 mV at u_part1 (192.396, 74.793)
    fail drop/VSS: 1.6046 % (at most 1.5), 11.2 mV at u_part1 (192.396, 74.409)

The same analysis with the bumps on a 30 um grid, VDD and VSS alternating,
gave 8.6 mV on either net. top-16 is the flow as committed: bumps at 30 um,
the tree builder given buffers only, and the extraction-priced estimates
taken from the router's own fragment rather than named in the hooks.

==========================================  ========  ========  ========  ========  ========  ========
figure                                      top-11    top-12    top-13    top-14    top-15    top-16
==========================================  ========  ========  ========  ========  ========  ========
setup WNS, SS, extracted (ps)               +50.7     +54.4     +47.0     +28.1     +44.9     +35.8
hold WNS, FF, extracted (ps)                +8.2      +9.0      +11.2     +10.4     +10.2     +9.2
partition clock pins apart, SS (ps)         1.8       1.3       1.2       1.7       1.1       1.5
top registers against partitions, SS (ps)   +2.8      -2.9      +6.9      +6.7      +0.8      -3.2
``aclk`` against ``clk``, SS (ps)           +18.1     +13.4     +9.4      +9.1      +7.8      +9.4
``aclk`` against ``clk``, FF (ps)           -5.8      -11.9     -11.0     -10.6     -11.0     -13.2
trunk wire on M6 and M7                     96.9%               96.6%     96.7%     96.7%     95.8%
IR drop, VDD (sign-off)                                         1.92%               1.56%     1.23%
==========================================  ========  ========  ========  ========  ========  ========

The flow's own timing reads the partitions by their views, so the setup and
hold figures above leave out paths inside them. The flat timing of top-16
over both levels (``make -f flow/flow.mk check-flat``) meets setup by
20.7 ps at SS and hold by 9.2 ps at FF in the functional mode.

top-16's whole sign-off run passed every check but one, with DRC (no marker
beyond the stock blocks'), LVS, the partitions loaded with their own run's
power, and the supply drop::

    PASS  ir  drop/VDD: 1.2259 % (at most 1.5), 8.58 mV at u_part1 (192.396, 74.793)
    PASS  ir  drop/VSS: 1.2327 % (at most 1.5), 8.63 mV at u_part1 (192.396, 74.409)
    FAIL  slack  setup/shift/SS: -2.5168 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_P_/D

The slack failure is the constraints', not the layout's: the shift mode gave
``rst_n`` the 3 ns input delay of every port and bounded it to 1 ns as well.
With ``rst_n`` held high in that mode instead, the timing checks of the same
layout pass (setup +33.2 ps at SS, hold +9.3 ps at FF), and so does the flat
timing in the shift mode.

==========================================  ==========
figure (top-16, sign-off)                   value
==========================================  ==========
setup slack, func, SS / TT / FF (ps)        +33.2 / +172.5 / +245.0
hold slack, func, SS / TT / FF (ps)         +27.0 / +14.8 / +9.3
clock latency, clk and aclk, SS (ps)        409 and 420
clock skew at the top's registers (ps)      19.1
port skew (ps)                              8.8
largest clock slew at a register (ps)       40.5
power, with the partitions (mW)             113.7
IR drop, VDD / VSS                          1.23% / 1.23%
DRC and router violations                   0 and 0
cell area of the top (um2)                  1,412.7
==========================================  ==========

The top-16 layout was built with the estimates following the extraction
rules through a fragment of the router's own, named by ``ESTIMATES_TCL``.
In a trial of top-15's scripts without it, ``aclk`` came out 27 ps late at
SS, and the top's clock check failed.
