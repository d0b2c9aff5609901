eco-01 to eco-08: the DAC format select on the routed top of release 1.0
=======================================================================

Each run starts from the routed top of release 1.0 (``5_route.odb`` of the
release build, the same database as run top-18) and the netlist
synthesized from the patched RTL (4,152 cells against 4,109, five more
flip-flops). ``scripts/eco_patch.py`` finds the same change in every run:
77 changed points (``op_err``, ``op_local``, ``answer_rdata[0]`` in the
register set, the 64 sample MSBs of the DAC gather, and the D and clock
pins of the five new registers), whose cones it copies with 83 logic
cells, reusing 89 nets of the release. The runs differ in the ECO stage
(``eco/eco_top.tcl``) and in the placement hints. The figures come from the
flow's final report and from the top's clock check (``check-clock-top``)
on the ECO's extracted layout.

eco-01: repair of the whole design
----------------------------------

The first stage legalized the new cells with every released cell locked
and then ran the flow's repairs on placement estimates over the whole
design. Those estimates differ from the routed wires, and the repairs
resized 6,298 released cells and buffered 27 released nets. That is a new
layout, not an ECO, and it was dropped before routing.

eco-02: no repair
-----------------

Without any repair the DAC_FORMAT register drove its 400 um net to the
four copies from a single small flip-flop, with a slew of 1.1 ns:

    u_regs.dac_offset$_DFFE_PP_/D  -373.08 (VIOLATED)
    u_dac_gather.offset_copy[3]$_DFF_P_/D  -156.37 (VIOLATED)

Hold at FF missed by 15.0 ps on the register's own loop.

eco-03: repair of the new logic alone
-------------------------------------

Every released cell and net was held (don't touch) for the repairs, so
that they buffer and size only what the ECO added. Setup and hold were
met (+42.2 ps at SS, +10.0 ps at FF), but the clock check failed at FF:

    CLOCK FAIL aclk: its registers -15.2 ps from those of clk, at most 15 ps

The trunk's wires were unchanged (only the four leaf nets that gained a
new register differed in the DEF), yet every ``clk`` register arrived
later, by 0.5 ps in the west region and up to 1.8 ps in the south taps.
The extracted trunk nets had gained up to 1.07 fF (``clk_east_1_out``),
from new wires routed on M6 beside them along the south strip.

eco-04 and eco-05: keeping the new nets off M6 and M7
-----------------------------------------------------

Narrowing the routing layers to M2 to M5 for the ECO made the router take
up every net outside that range again, the trunk included (63 clock nets
changed, the partition clock pins 5.4 ps apart, ``aclk`` -27.1 ps at FF).
It was dropped. Keeping the release's layer range and giving M6 and M7 no
global routing capacity changed little (-15.1 ps): the new nets still ran
on M6.

eco-06: placement hints
-----------------------

The cause was placement. Each sample MSB's new XNOR sat a median 22 um
from its register, because its hint was the mean place of the cells it
meets, among them the format copy of its group, which had been anchored
next to the gather's valid copy of that group, and the valid copies of
groups 2 and 3 lie in the strip under partition 1. The long wires from the hold buffers
to the XNORs ran along the strip on M6. The copies were then left free
to settle among their loads, and a net of more than four cells pulls only
its driver, so that a cell feeding one register stays next to it. The
XNORs now sit a median 0.7 um (at most 1.35 um) from their registers, and
``aclk`` came to -14.8 ps.

eco-07: double spacing
----------------------

A non-default rule of double spacing on the rerouted nets gave -14.8 ps
again. It was dropped, together with the layer capacities of eco-05, which
gave -14.7 ps without them.

eco-08: names and reloaded nets
-------------------------------

A sign-off run on eco-07 failed parasitics on 20 nets, and power and IR
could not read the parasitics: the new registers had been created with
their brackets unescaped, unlike every released name, so the netlist and
the parasitics named them differently. It also failed slew on the new
register-read cone (0.30 ns at SS), which loads ``u_cfg_repeater.west_rdata[0]``
far from its flip-flop: that released net was held for the repair. The
new names are now escaped as the netlist gives them, and a released net
whose pins changed may be buffered; clock nets stay held.

==============================  ===========  ===========  ===========  ===========
figure                          release      eco-02       eco-03       eco-08
==============================  ===========  ===========  ===========  ===========
setup, flow report, SS          +42.9 ps     -373.1 ps    +42.2 ps     +42.8 ps
hold, flow report, FF           +10.0 ps     -15.0 ps     +10.0 ps     +10.0 ps
aclk against clk, FF            -14.6 ps                  -15.2 ps     -14.7 ps
cells added                                  88           137          134
cells removed                                16           16           16
released cells resized                       0            0            0
released cells moved                         0            0            0
nets routed again                            222          268          268
router violations               0            0            0            0
==============================  ===========  ===========  ===========  ===========

Fill and decap cells are taken out before the new cells are legalized and
put in again after routing. Where a gap changed, they are laid out afresh
(about 100 fill cells change their size), and the sign-off frozen check
does not count them.

Sign-off of eco-08 (``signoff run signoff/ssbtx_format.toml``, recorded;
the same figures in the release run of commit ac11f90): SIGNOFF PASS,
setup +43.8 ps at SS and hold +10.1 ps at FF, as release 1.0's top. Its
frozen check counts 288 rerouted nets where the stage lists 268, the nets
whose pins changed; the difference, nets whose wires the router touched
besides, was not broken down. The own clock check gives ``aclk`` +6.8 ps
at SS and -14.7 ps at FF from ``clk``.
