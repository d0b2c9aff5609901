top-18: the AXI reset change
============================

The top netlist (e73e83efef99) with the AXI reset synchronizer and the slave that decides
at the handshake edge (4,109 cells, 1,163 flip-flops, 91 of them on
``aclk``), placed and routed on the frozen die with the views of run
part-14, the flow's thread count pinned at 8. The partition is unchanged.
Nothing else in the flow or the floorplan changed. Scan stitching keeps
``u_axi_reset_sync``'s first stage off a chain's end, as it does for
``rst_n``'s.

Sign-off (``signoff run signoff/ssbtx.toml --record``) passed every check.
It was recorded again, since the two new exceptions on ``aresetn`` (a
1000 ps bound and no hold check) and the bench's new runs moved the
exception count, the excepted endpoints and the power:

    fail excepted_endpoints: 4, recorded as 2 (within 0.02)
    fail exceptions: 8, recorded as 5 (within 0.02)

A first sign-off run, while the bench still checked the old AXI reset
rule, failed bench, coverage, gatesim and mutants on ``reset_axi`` and
``reset_corr`` (the outputs stayed high for two edges after E1, as the new
rule allows) and read 14.8 mW of power from those failing runs. Every
layout check passed in it.

The crossing check accepts ``aresetn`` into ``u_axi_reset_sync.stage1``
through the configuration's new entry. The worst setup path at SS is now
``rst_n`` into its synchronizer under the 1000 ps bound (+43.8 ps), and
``aresetn``'s, with the 450 ps input row, has +66.5 ps. Both bound paths
are met with the wire from the pin to the first stage in real time.

==================================  ===============  ===============  =====================
figure                              top-17           top-18           source
==================================  ===============  ===============  =====================
setup slack, func SS                +61.0 ps         +43.8 ps         sign-off slack
hold slack, func FF                 +9.1 ps          +10.1 ps         sign-off slack
flow: worst setup                   +58.5 ps         +42.9 ps         final report
global route overflow               0                0                flow
router violations                   0                0                sign-off routing
synthesized cells                   4,099            4,109            sign-off size
placed cells                        11,747           11,897           sign-off placement
cells in all levels                 120,147          120,156          sign-off levels
wire length                         118,838 um       118,786 um       sign-off routing
power at TT, partitions included    113.9 mW         112.4 mW         sign-off power
IR drop                             1.36%            1.33%            sign-off ir
IR drop of both levels              1.73%            1.70%            scripts/check_ir_total.py
clock latency, skew, port skew      405, 19, 9 ps    406, 28, 12 ps   sign-off clocks
clock slew                          30.7 ps          25.5 ps          sign-off clocks
trunk on M6-M7                      96.1%            96.4%            check-trunk-top
partition clock pins apart          1.7 / 1.3 ps     1.8 / 1.3 ps     check-clock-top, SS / FF
aclk against clk                    +10.3 / -13.0    +7.1 / -14.6 ps  check-clock-top, SS / FF
flat timing, func SS setup          +14.2 ps         +14.2 ps         check-flat
flat timing, func FF hold           +9.2 ps          +10.8 ps         check-flat
coverage, lines and branches        100%, 99.5%      100%, 99.5%      sign-off coverage
mutants, all and control            96.7%, 95.0%     96.7%, 95.0%     sign-off mutants
==================================  ===============  ===============  =====================

``aclk``'s registers now sit 14.6 ps before ``clk``'s at FF, against the
clock check's 15 ps: the three new flip-flops on ``aclk`` moved the mean of
its tap. It passes with 0.4 ps to spare.

The extra DRC draws on this layout and on part-14's are in
``runs/drc-seeds.txt``: two further seeds at each level, each with its own
output folder, every one passing with no marker outside the stock rules.

Not checked here: the SRAMs have typical-only timing views and no layout;
DRC ran on 135 of the die's 675 windows in each draw.
