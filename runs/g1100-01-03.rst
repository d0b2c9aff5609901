g1100-01 to g1100-03: the first layouts of the 1100 MHz grade
=============================================================

The grade starts from release 1.1's RTL (the released partition and the
patched top) synthesized against the grade's constraints, and from
release 1.0's layout settings. The plan expected the partition to be about
80 ps short at 909 ps, because its worst path used 957 ps of the 1.0 GHz
period. That figure belongs to the netlist synthesized for 1000 ps. Given
909 ps, synthesis built the partition faster and a little smaller:

================================  ==============  ==============
synthesis (``counts.txt``)        1.0 GHz         1100 MHz
================================  ==============  ==============
cells                             29,204          28,270
SLVT share                        5.8%            9.1%
clock met by the estimate         +1 ps of 1000   +1 ps of 909
================================  ==============  ==============

g1100-part-01 and g1100-part-02: release 1.0's settings
-------------------------------------------------------

The first placement (part-01, on 8 threads) used release 1.0's settings
unchanged, to measure what was missing. Nothing was: the placed partition
met 909 ps with ideal clocks (+26.0 ps), the tree and its repair left
+1.4 ps at SS, and the routed partition +3.7 ps by the flow's report. The
layout was then run again on the 4 threads that the grade's builds are
pinned to (part-02), with the same figures at every stage. Sign-off of
part-02 passed every check but ``record`` (the grade had no recorded
figures yet), with the worst paths on scan and neighbour inputs::

    Startpoint: scan_in[13] (input port clocked by clk)
                                            0.0078   slack (MET)
    Startpoint: nbr_in_q[14] (input port clocked by clk)
                                            0.0106   slack (MET)

The worst register-to-register path was a tap sum (``u_taps_i.u_reduce``
to ``u_taps_i.total[14]``, +17.3 ps by the flow's report). So neither the
SLVT re-repair of the near-critical cones nor a change of the Q sums'
pipeline was needed, and the RTL stays release 1.1's.

The partition's own clock check failed on the datapath gate's branch::

    CLOCK FAIL gates: u_datapath_gate.u_icg is -10.1 ps from the free clock, at most 10 ps

Its 1,999 registers were clocked before the 116 registers of the free
clock at SS. The final stage's hook only brought late branches in, by
swapping their cells to LVT, and this branch was early while its cells
were already the slow flavor.

g1100-part-03: the free clock brought in
----------------------------------------

The hook now also handles an early branch (``CLOCK_FREE_VT_PS``, set to
5 ps for the grade alone). It swaps the buffers that clock only free
registers and SRAMs to LVT, from the leaves inward, and undoes a step that
leaves any branch more than 10 ps off at either corner. The free clock's
eight leaf buffers moved it 10.8 ps earlier, which made the three
configuration gates late, and the existing step then swapped each of their
ICGs to LVT::

    Free clock: the earliest branch is -10.1 ps from it at slow
      8 free clock buffers to LVT: earliest branch +0.7 ps at slow, branches up to +5.7 ps at fast
      1 cells to LVT, from u_cfg.u_coef_gate.u_icg: -4.8 ps at slow, +1.7 ps at fast

Release 1.0 sets nothing, and its routed partition came out byte for byte
as before with the new hook.

g1100-top-01 to g1100-top-03
----------------------------

The top was laid out with release 1.0's settings on each partition's
views. Its own checks passed on top-02 and top-03. The ``aclk`` tap's
delay line misses its target by +6.3 ps at SS and -7.3 ps at FF on the
tree's estimates, and routing widens that to +8.4 and -11.8 ps (top-03),
which leaves 3.2 ps to the clock check's 15 ps at FF, against 0.3 ps in
release 1.1.

Figures
-------

Flow figures are the flow's final report; the rest are the own checks and
sign-off on the named run.

============================================  =========  =========  =========
figure                                        part-02    part-03    part-14
                                                                    (1.0 GHz)
============================================  =========  =========  =========
setup at SS, flow (ps)                        +3.7       +14.0
hold at FF, flow (ps)                         +11.4      +8.6
setup at SS, sign-off (ps)                    +7.8       +10.8      +13.1
hold at FF, sign-off (ps)                     +9.4       +8.6       +13.5
clock gates at SS (ps)                        -10.1      -5.0 to    -5.5 to
                                              to -1.1    +0.5       +3.4
clock gates at FF (ps)                        +0.2 to    +0.9 to    +1.6 to
                                              +1.9       +4.5       +6.4
global route overflow (tracks)                2          2          1
utilization after routing                     48.1%      48.1%      48.4%
placed utilization (floorplan check)          46.4%      46.4%      46.6%
SLVT share, routed                            7.6%       7.6%       5.8%
IR drop, sign-off                             0.41%      0.41%      0.37%
============================================  =========  =========  =========

============================================  =========  =========
figure                                        top-02     top-03
============================================  =========  =========
setup at SS, flow (ps)                        +36.5      +28.7
hold at FF, flow (ps)                         +10.0      +10.5
setup at SS, sign-off (ps)                               +33.8
hold at FF, sign-off (ps)                                +10.4
``aclk`` against ``clk``, SS / FF (ps)        +5.7 /     +8.4 /
                                              -12.8      -11.8
flat, func SS setup / FF hold (ps)            +17.3 /    +17.3 /
                                              +10.7      +10.5
trunk on M6-M7                                96.4%      96.1%
SLVT share, routed                                       10.9%
IR drop, sign-off                                        1.47%
============================================  =========  =========

Blank cells were not measured on that run. Sign-off of part-03 and top-03
(``--record``) gave SIGNOFF PASS with 28 and 29 checks; their excerpts are
``runs/signoff-g1100-part-03.txt`` and ``runs/signoff-g1100-top-03.txt``.
The top's drop, 1.47% against 1.5%, needed no new straps. On the top the
reset paths keep +50.4 ps (``rst_n``) and +69.2 ps (``aresetn``) under
their 1.0 ns bound::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reset_sync.stage1$_DFF_P_
                                            0.0504   slack (MET)

The pictures ``runs/g1100-part-03-routed.png`` and
``runs/g1100-top-03-routed.png`` were drawn by
``scripts/render_routed.tcl`` (``make -f flow/flow.mk part-picture-routed
top-routed-picture GRADE=1100``). Not run on these layouts: further DRC
draws beyond sign-off's, and the port-slack report of the partition's
timing model.
