Sleet-SSBTX interface
=====================

Sleet-SSBTX takes 16 PAM4 symbols from the FEC encoder in every 1 ns core
cycle and gives the DAC 32 I and 32 Q samples of 6 bits. This page defines
what is seen at the ports of the block and of its partition, the register
map, and the outcome wherever two requests meet on one address or resource.
It is the reference for the testbench. The arithmetic of the samples is
given in the plan (Function), together with the number formats.

Clocks and resets
-----------------

==========  =====  ======================================================
port        dir    description
==========  =====  ======================================================
clk         in     core clock, 1.0 ns
aclk        in     AXI clock, 2.0 ns, rising edges aligned with every
                   other rising edge of ``clk``
rst_n       in     core reset, active low, asynchronous at the port
aresetn     in     AXI reset, active low, asserted at any time,
                   released synchronously to ``aclk``
==========  =====  ======================================================

The two clocks come from one source and are timed together, so every path
between them is a single-cycle path of 1 ns. The testbench runs ``clk`` at
1.0 ns and ``aclk`` at 2.0 ns with coincident rising edges.

``rst_n`` passes through a two-stage synchronizer. With e the first
``clk`` edge that samples ``rst_n`` low and h the first that samples it
high, the core reset is in effect at the ``clk`` edges e + 2 to h + 2. It
therefore lasts at least two ``clk`` cycles, so that an ``aclk`` edge
always sees it, and a one-cycle pulse on ``rst_n`` (h = e + 1) gives a
core reset of two cycles.

``aresetn`` may fall at any time and must rise synchronously to ``aclk``,
as the AXI rules allow. It passes a two-stage ``aclk`` synchronizer of the
same kind. It must stay low for at least three ``aclk`` cycles. What the AXI
side does from its assertion to the first access after its release is
given under AXI reset below.

1100 MHz speed grade
~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs release 1.1's block at a faster clock for a faster DAC.
Ports, registers, resets and the behavior in every cycle are those of
release 1.1, ``DAC_FORMAT`` included. Only the times change. Release 1.3
keeps the grade as it is and adds one flag, ``STATUS.SYM_GAP`` (Symbol gap
flag below).

==============================  ================  ==================
figure                          release 1.1       1100 MHz grade
==============================  ================  ==================
``clk`` period                  1.0 ns            0.909 ns
``aclk`` period                 2.0 ns            1.818 ns
scan shift period               10 ns             10 ns
symbol rate                     16 GBd            17.6 GBd
sample rate at the DAC          32 GS/s           35.2 GS/s
latency, ``sym_`` to ``dac_``   11 cycles, 11 ns  11 cycles, 10.0 ns
==============================  ================  ==================

Every figure that this page gives in cycles holds in the grade. The few
given in ns are cycles at 1.0 GHz and scale with the period. For example,
the three ``aclk`` cycles that ``aresetn`` must stay low, and that both
resets must overlap at power-up, are 5.454 ns in the grade.

Symbol input
------------

==============  =====  ===================================================
port            dir    description
==============  =====  ===================================================
sym_data[31:0]  in     16 symbols, symbol k on bits 2k+1:2k, k = 0 first
                       in time, bit 2k+1 the MSB of the Gray code
sym_valid       in     the cycle carries symbols
==============  =====  ===================================================

Symbols are sampled at every ``clk`` edge, with no ready signal and no
stall. In data mode a cycle with ``sym_valid`` low carries 16 blank symbols,
whose amplitude is 0. Gray decoding maps 00, 01, 11, 10 to the levels -3,
-1, +1, +3. With Gray decoding bypassed the two bits are the level index,
so 00, 01, 10, 11 give -3, -1, +1, +3. While the transmitter is disabled or
the core is in reset the symbols are ignored and blank symbols enter the
pipeline instead.

DAC output
----------

==============  =====  ===================================================
port            dir    description
==============  =====  ===================================================
dac_i[191:0]    out    32 I samples, sample m on bits 6m+5:6m, m = 0 first
                       in time, in the format that ``DAC_FORMAT``
                       selects
dac_q[191:0]    out    32 Q samples, same order
dac_valid       out    the samples are valid
==============  =====  ===================================================

The ports are driven from registers. Symbols presented in cycle 0 (sampled
at edge 1) reach the DAC ports at edge 11, so the latency is 11 cycles.
Sample m of cycle t is n = 32t + m and belongs to symbol s = 16t + m/2 at
phase m mod 2.

``dac_valid`` is high for the DAC word of symbol cycle t exactly when the
transmitter was enabled at the two edges that sampled the symbols of cycles
t - 1 and t (edges t and t + 1), and the core reset was not active at any
edge from edge t to edge t + 10. The word leaves at edge t + 11. So after
an enable the first valid word is the second one, whose pre-emphasis
history was computed from enabled cycles. A disable stops new symbols, and
the words already sampled leave normally. A core reset makes every word in
flight invalid, and ``dac_valid`` is 0 from the second edge of the reset
on. While ``dac_valid`` is low, ``dac_i`` and ``dac_q`` carry the zero of
the format in use on every sample.

DAC data format
~~~~~~~~~~~~~~~

Each 6-bit sample is two's complement (``DAC_FORMAT.OFFSET`` = 0, the only
format of release 1.0) or offset binary (``OFFSET`` = 1). An offset-binary
sample is the two's complement sample with its MSB inverted, so its
analog zero is code 100000. The format applies to both rails and to
muted words too.

==========================  ======================  =====================
sample                      two's complement        offset binary
==========================  ======================  =====================
+31                         011111                  111111
0                           000000                  100000
-1                          111111                  011111
-32                         100000                  000000
muted (``dac_valid`` low)   000000                  100000
==========================  ======================  =====================

A change of the setting is applied at one ``clk`` edge for all 64 samples
of a word, valid or muted. Every DAC word that leaves the block at the
first ``clk`` edge after the ``aclk`` edge at which ``s_axi_bvalid`` rises
for the OKAY response of the write, and every later word, uses the new
setting. Every word that leaves at that ``aclk`` edge or earlier uses the
old one. A ``DAC_FORMAT`` write is answered three ``aclk`` cycles after its
handshake, so the first word in the new format leaves at the seventh ``clk``
edge after the handshake edge.

Because the setting follows the write's response while ``TX_EN`` acts on
the symbols sampled just after its own write, software should select the
format before it sets ``TX_EN``. If ``TX_EN`` is written first and
``DAC_FORMAT`` right after it, the first valid words leave in the old
format (the first two when the second write is offered as soon as the
first response is taken).

AXI4-Lite slave
---------------

=====================  =====  ===========================================
port                   dir    description
=====================  =====  ===========================================
s_axi_awaddr[15:0]     in     write address, bytes
s_axi_awvalid          in
s_axi_awready          out
s_axi_wdata[31:0]      in
s_axi_wstrb[3:0]       in     ignored, every write is a whole word
s_axi_wvalid           in
s_axi_wready           out
s_axi_bresp[1:0]       out    OKAY (00) or SLVERR (10)
s_axi_bvalid           out
s_axi_bready           in
s_axi_araddr[15:0]     in     read address, bytes
s_axi_arvalid          in
s_axi_arready          out
s_axi_rdata[31:0]      out
s_axi_rresp[1:0]       out    OKAY (00) or SLVERR (10)
s_axi_rvalid           out
s_axi_rready           in
=====================  =====  ===========================================

All ports are on ``aclk``. Address bits 1:0 are ignored. The slave handles
one access at a time. It offers to take a write when it samples both
``s_axi_awvalid`` and ``s_axi_wvalid`` high while idle, raising
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and a read
likewise with ``s_axi_arready``. It is idle again from the edge after
the one at which the master takes its response. The access is accepted at
the next edge, its handshake, where valid and ready are both high; the
request reaches the core one ``aclk`` cycle later. When a read and a write
are both waiting while the slave is idle, the write is accepted first. A
read that is accepted after a write's response returns the written value.

Writes are not posted. The response of a write is given only after the core
has applied it in every partition, and the response of a read carries the
core's answer. The time from acceptance to response is not fixed. It is
at most 24 ``aclk`` cycles for a register, and at most 48 for a write of
``TONE_FREQ`` or ``TONE_AMP``, which waits for the tone constants. The
first access after an AXI reset that cut an access still running in the
core waits for that access, and may take up to 48 ``aclk`` cycles more.

An access ends with SLVERR, and a refused write changes nothing, when:

* a core reset is in effect at an ``aclk`` edge from the access's
  handshake to the edge after which its response valid rises;
* the address is not in the register map, or is read-only and written;
* the correction table is accessed while ``CTRL.CORR_EN`` is 1;
* the pattern memory is accessed while ``CTRL.SOURCE`` selects the pattern;
* ``PRBS_SEED`` is written with zero.

A write to the correction table or the pattern memory that a core reset
cuts may already have reached some or all of the SRAMs, and is answered
with SLVERR. A register write cut in the same way may have acted before
the reset, which returns the register to its reset value in any case,
except ``DAC_FORMAT``, which then holds the old or the new value. Every
read that ends with SLVERR returns 0. SRAM contents are otherwise kept
through every reset.

AXI reset
~~~~~~~~~

``aresetn`` may fall at any moment, and the master's valid, ready, address
and data outputs may fall at the same moment. Its release must meet the
setup and hold of ``aclk`` at the port, as from an ``aclk`` register. The
slave sees it through a two-stage synchronizer, so its effect follows the
``aclk`` edges after the assertion. Let E1 be the first rising edge of
``aclk`` after ``aresetn`` falls, and E2, E3, E4 the edges after it. If
``aresetn`` falls inside the setup window of E1, E1 may miss it, and every
step below then comes one edge later.

=====  ==================================================================
edge   ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
=====  ==================================================================
E1     as in normal operation, on the inputs that E1 samples
E2     as in normal operation, on the inputs that E2 samples
E3     the synchronized reset acts: all five are low after E3
=====  ==================================================================

In normal operation a ready is high for one cycle only, and only after an
edge at which the slave was idle and sampled the valid high. A response
valid, once high, stays high until an edge samples its ready high. So,
with the master's outputs low from the assertion on: a ready that is high
before E1 falls after E1; a ready rises after E1 only where E1 still
sampled a valid high, and falls again after E2; a response valid that is
high before E1 stays high until E3, unless E1 still sampled its ready high,
which completes that response at E1; and a response valid can rise after E1
or E2 for an access that the core answers then. After E3 all five stay low
until the reset ends.

An access is carried out whole in the core or not at all, never with other
data or at another address:

* An access whose ready was high at an edge that sampled its valid low had
  no handshake and is never carried out.
* An access whose handshake (valid and ready high) came before the
  synchronized reset acts, and that has no response by then, is carried
  out in every partition or in none. Which of the two is not specified.
  It gets no response: the core's answer to it is dropped.
* An access that completed before E1 is not affected.

The register set, the SRAM contents and the core's transmission are not
affected by an AXI reset, except that a ``STATUS`` read which it cuts may
clear ``SYM_GAP`` (Symbol gap flag below).

``aresetn`` must stay low for at least three ``aclk`` cycles (6 ns). Then at
least three edges sample it low, besides an edge in whose setup window it
fell, so the synchronized reset has acted by the edge at which ``aresetn``
rises: the five outputs are low at every edge that the master samples after
its own reset, and no response of an earlier access reaches it. A shorter
pulse is outside the interface.

Let R be the ``aclk`` edge after which ``aresetn`` is high, so that R + 1 is
the first edge that samples it high. The synchronized reset holds the
outputs low through edge R + 3. An access whose valid is high from the first
cycle after R is offered ready after edge R + 4 and its handshake is at
edge R + 5.

A core reset and an AXI reset are independent. Accesses to core resources
during a core reset end with SLVERR as stated above, and an AXI reset
during a core reset, or the reverse, obeys both rules.

Scan
----

=========================  =====  ========================================
port                       dir    description
=========================  =====  ========================================
scan_en                    in     scan shift enable, 0 in functional use
scan_in[SCAN_CHAINS-1:0]   in     chain inputs
scan_out[SCAN_CHAINS-1:0]  out    chain outputs
=========================  =====  ========================================

Bits below ``TOP_CHAINS`` are the top's own chains, and the 16 bits from
``TOP_CHAINS + 16p`` are those of partition p. The chains are stitched after
placement, so in the RTL the outputs are 0.

Register map
------------

Registers are 32 bits. Reserved bits read 0 and are ignored on writes.
Signed fields are sign-extended to 32 bits on reads. Every register is core
state, so an access during a core reset ends with SLVERR. A core reset
returns every register but ``DAC_FORMAT`` to its reset value, and an AXI
reset leaves every register unchanged, except that a ``STATUS`` read which
it cuts may clear ``SYM_GAP`` (Symbol gap flag below). ``DAC_FORMAT`` is
reset only while both resets are asserted together (Resets below).

========  ============  ====  ==========  ========================================
address   name          type  reset       contents
========  ============  ====  ==========  ========================================
0x0000    ID            RO    0x53534254  identification
0x0004    PARAMS        RO    see text    bits 7:0 QTAPS, bits 15:8 number of
                                          partitions (4)
0x0008    CTRL          RW    0           bit 0 TX_EN, bit 1 CORR_EN,
                                          bits 3:2 SOURCE (0 data, 1 PRBS13Q,
                                          2 pattern, 3 reserved and refused),
                                          bit 4 GRAY_BYPASS
0x000C    STATUS        RO    see text    bit 0 ``dac_valid``, bit 1 TONE_BUSY,
                                          bit 2 SYM_GAP (1100 MHz grade from
                                          release 1.3, 0 before and on the
                                          1.0 GHz releases), cleared by the
                                          read that returns it
0x0010    PRBS_SEED     RW    0x1FFF      bits 12:0, the PRBS13Q state, in use
                                          from two cycles after the response at
                                          the latest; zero is refused; a read
                                          returns the seed last written, not
                                          the running state
0x0014    PATTERN_LEN   RW    0x1FF       bits 8:0, index of the last word
                                          replayed
0x0018    TONE_FREQ     RW    default     bits 3:0, f
0x001C    TONE_AMP      RW    default     bits 8:0, amplitude A
0x0020    SYM_COUNT     RO    0           cycles sampled with ``sym_valid``
                                          high while transmitting data, wraps
0x0024    DAC_COUNT     RO    0           DAC words with ``dac_valid`` high,
                                          wraps
0x0028    COPY_SEL      RW    0           bits 1:0, the partition whose copy
                                          answers reads of 0x0100 to 0x02FF
0x002C    DAC_FORMAT    RW    see text    bit 0 OFFSET (0 two's complement,
                                          1 offset binary); from release 1.1,
                                          which release 1.0 refuses with
                                          SLVERR
0x0100    COEF[i]       RW    default     0x0100 + 4i, bits 9:0 signed;
                                          i = 0 to 15 for hI[i - 8],
                                          i = 16 to 15 + QTAPS for
                                          hQ[i - 16 - QTAPS/2]
0x0200    PRE_I[j]      RW    0,16,0      0x0200 + 4j, j = 0 to 2, bits 5:0
                                          signed, e0 to e2 of the I rail
0x020C    PRE_Q[j]      RW    0,16,0      0x020C + 4j, the same for Q
0x1000    CORR          RW    none        0x1000 + 0x100c + 4w, copy c = 0 to
                                          15 and word w = 0 to 63, bits 27:0;
                                          bits 31:28 read 0
0x2000    PATTERN       RW    none        0x2000 + 4w, word w = 0 to 511
========  ============  ====  ==========  ========================================

``default`` marks reset values that come from the reference model's default
pulse and tone, listed in the reference model page and generated into the RTL. The ``COEF`` and ``PRE`` registers are
written into all four partitions, and ``COPY_SEL`` chooses the copy that
is read. Addresses in 0x0100 to 0x02FF beyond the last coefficient and
tap are refused. ``CTRL`` is the same in both releases, and its reserved
bits 31:5 still select nothing, so a driver that sets them cannot change
the DAC format.

Symbol gap flag
~~~~~~~~~~~~~~~

``STATUS.SYM_GAP`` tells software that the data source has left out at
least one cycle since the last ``STATUS`` read. ``SYM_COUNT`` cannot show a
single such gap, since it counts the cycles that did carry symbols. The
flag is present from release 1.3 on the 1100 MHz grade only. Releases 1.0,
1.1 and 1.2 read bit 2 of ``STATUS`` as 0.

A gap is a cycle sampled with ``sym_valid`` low while ``TX_EN`` is 1 and
``SOURCE`` selects data, with ``CTRL`` taken as it applies to the symbols
of that edge (Sources and mode changes below). Such a cycle is sent as 16
blank symbols. The flag is set at the ``clk`` edge at which ``SYM_COUNT``
would have counted the cycle had ``sym_valid`` been high, which is the edge
after the one that samples ``sym_valid``. For example, with ``sym_valid``
low in cycle 5 alone (sampled at edge 6), ``SYM_COUNT`` keeps its value at
edge 7 and ``SYM_GAP`` is 1 from edge 7 on. Cycles while the transmitter
is disabled, while another source is selected, or during a core reset are
not gaps.

A ``STATUS`` read returns the flag as it stands before the ``clk`` edge at
which the core answers the read, and clears it at that edge. A gap that
sets the flag at that same edge wins, so the flag stays 1 for the next
read. Unless the core is still carrying out an earlier access that an AXI
reset has cut, it answers a ``STATUS`` read at the fifth ``clk`` edge after
the read's handshake. That edge lies halfway between the second and third
``aclk`` edges after the handshake, and ``s_axi_rvalid`` rises at the
third. With the answer at ``clk`` edge a, a single gap with the
flag 0 before it gives:

===================  ===========  ===============  ====================
``sym_valid`` low    flag set     bit 2 of this    flag after edge a
sampled at edge      at edge      read
===================  ===========  ===============  ====================
a - 2                a - 1        1                0
a - 1                a            0                1, for the next read
a                    a + 1        0                1, for the next read
===================  ===========  ===============  ====================

A core reset clears the flag at every ``clk`` edge at which it is in
effect, together with ``SYM_COUNT``. A ``STATUS`` read that ends with
SLVERR returns 0 in every bit. It always meets a core reset, which clears
the flag, so a gap flagged before that reset is never reported.

An AXI reset leaves the flag as it is, with one exception. A ``STATUS``
read cut by the AXI reset after the core has answered it may clear the
flag without returning it, because at the edge of its answer the core
cannot know whether the answer will reach the master. Let a be the ``clk``
edge at which the core answers the read (or would answer it) and E3 the
``aclk`` edge at which the synchronized AXI reset acts (AXI reset above):

* E3 before edge a: the read's answer is dropped and the flag is kept.
  For a read answered at the fifth ``clk`` edge, E3 is then at most the
  second ``aclk`` edge after the handshake.
* E3 at edge a or later, and ``s_axi_rvalid`` and ``s_axi_rready`` both
  high at an ``aclk`` edge up to and including E3: the response completes,
  and the read returns the flag and clears it as above.
* E3 at edge a or later, and the response not completed by E3: the flag
  may be cleared or kept. A gap that sets it at edge a or later is kept in
  either case.

The third case is the only window in which a gap can be lost. For a read
answered at the fifth ``clk`` edge it opens at the third ``aclk`` edge
after the handshake and lasts as long as the master leaves the response
waiting. Since E3 comes two ``aclk`` edges after E1, such a read keeps the
flag when E1 is its handshake edge or earlier, and can lose it only when
``aresetn`` falls after the handshake edge (or inside its setup window).

Lower sideband
~~~~~~~~~~~~~~

The block makes the upper sideband. Software selects the lower one by
negating the three ``PRE_Q`` taps, since the tone and the correction are
added into x ahead of the pre-emphasis filter: the whole Q rail is
negated, tone and correction included. With the default taps that is one
write, ``PRE_Q[1]`` = -16 (0x30 in bits 5:0, or 0xFFFFFFF0 sign-extended),
which takes effect as every tap write does (Configuration writes while
transmitting below). Two limits follow from the taps:

* A tap of -32 has no negative in 6 bits.
* A change of two or more non-zero taps while transmitting takes several
  writes, and the words between them mix the old and new taps.

The negated rail is not an exact mirror in two places. The pre-emphasis
rounds exact halves upwards, ``(acc + 128) >> 8``, and clip6 limits to
+31 and -32. With e1 = 16 and x = 8 the upper sideband gives +1
(128 / 256 rounded up) and the lower gives 0, not -1. A Q sample that
clips at -32 in one sideband gives +31 in the other, and the reverse.

The correction table has 16 copies, copy c being SRAM c mod 4 of partition
c / 4. A write at any copy address writes word w of all 16 copies, and a
read returns word w of copy c. The word holds the 7-bit signed corrections
I phase 0 (bits 6:0), I phase 1 (13:7), Q phase 0 (20:14) and Q phase 1
(27:21). Word w is the correction of symbol s when w = 16 L(s - 1) +
4 L(s) + L(s + 1), with L the level index 0 to 3 of -3 to +3.

The pattern memory holds words in the format of ``sym_data``. Word w lies
in SRAM w / 256 at address w mod 256.

Sources and mode changes
------------------------

``CTRL`` is applied at one ``clk`` edge. ``TX_EN``, ``SOURCE`` and
``GRAY_BYPASS`` take effect for the symbols sampled at the next edge and
after. ``CORR_EN`` acts in the partitions, so a change of it follows the
rule for configuration writes while transmitting, below.

* Data: ``sym_data`` through Gray decoding, blank in cycles without
  ``sym_valid``.
* PRBS13Q: the generator of IEEE 802.3 clause 120. Its state st[12:0] holds
  the last 13 bits, st[0] the newest. Each bit is st[0] xor st[1] xor st[11]
  xor st[12] of the state before it, and 32 bits b0 to b31 are made in
  every cycle, b0 first. Symbol k is the Gray code {b(2k), b(2k+1)}, with
  b(2k) the MSB, through the same decoding as ``sym_data`` (so
  ``GRAY_BYPASS`` applies). The generator advances in every cycle in which
  the source is PRBS13Q and the transmitter is enabled. ``sym_valid`` is
  ignored.
* Pattern: word 0 to word ``PATTERN_LEN`` in a loop, one word a cycle,
  through the same decoding. A ``PATTERN_LEN`` written below the word
  being replayed sends replay on to word 0 after that word. Replay starts
  at word 0 in the first cycle with the source selected and the
  transmitter enabled. ``sym_valid`` is ignored.

Clearing ``CTRL.TX_EN`` makes every later cycle blank, and ``dac_valid``
falls when the last word sampled while enabled has left. Setting it starts
from a blank symbol history.

Configuration writes while transmitting
---------------------------------------

A write of ``COEF``, ``PRE`` or the tone registers takes effect in all
partitions at one clock edge. Every DAC word that leaves the block before
the write is accepted uses the old value, and every DAC word that leaves 12
cycles or more after the write response uses the new one. Words in between
may use either, and for pre-emphasis may mix the two, since the filter
history spans the change.

The tone constants are recomputed whenever ``TONE_FREQ`` or ``TONE_AMP``
is written and after each core reset. They reach the 32 positions one
at a time, so words inside the window above can mix old and new constants.
``STATUS.TONE_BUSY`` is 1 while that takes place (at most 80 ``clk``
cycles), and the write response waits for it, within the bound of 48
``aclk`` cycles even when a recomputation after a reset is still running.
``TONE_BUSY`` reads 1 in an access presented in the first ``aclk`` cycle
after a core reset ends. DAC words that leave before TONE_BUSY has fallen,
plus 12 cycles, may use old or new constants. A core reset clears the
constants, so after it the old constants are zero and such words can lack
the carrier; software sets ``TX_EN`` once ``TONE_BUSY`` reads 0.

Resets
------

=========================  ==============================================
event                      outcome
=========================  ==============================================
core reset                 every register but ``DAC_FORMAT`` returns to
                           its reset value, the datapath is cleared to
                           blank symbols, ``dac_valid`` is 0 and the DAC
                           ports carry the zero of the format in use from
                           its second edge on, and ``sym_`` is ignored.
                           AXI accesses end with SLVERR as the AXI4-Lite
                           slave section states, and the AXI port keeps
                           working.
AXI reset                  the AXI outputs are low from the edge at which
                           the synchronized reset acts (AXI reset above),
                           a pending answer is dropped, and the core keeps
                           transmitting with its configuration, the DAC
                           format included.
both together              ``DAC_FORMAT`` is cleared (two's complement) at
                           every ``clk`` edge at which the core reset and
                           the synchronized AXI reset are both in effect,
                           the latter at the ``clk`` edges from the one
                           before E3 through R + 3 (AXI reset above).
                           The muted words are 000000 at the latest from
                           the third ``clk`` edge after the later of the
                           core reset's second edge and E3 (AXI reset
                           above). Otherwise each reset acts as alone.
first cycle after either   an access is accepted and handled normally, and
                           gets the register's reset value if it reads one;
                           after an AXI reset the slave offers ready from
                           the fourth edge after the release
=========================  ==============================================

At power-up ``rst_n`` and ``aresetn`` must be low together for at least
three ``aclk`` cycles (6 ns), which clears ``DAC_FORMAT``. With a shorter
overlap it may keep its value or be cleared. Until it has been cleared at
power-up, its value, and with it the MSBs of the DAC words, are unknown.
From then until the register is written the DAC gets two's complement
zeros, so a DAC that takes offset binary must be held off until software
has set ``OFFSET``.

Partition ``ssbtx_part``
------------------------

Each partition p (``u_part0`` to ``u_part3``) makes samples m = 8p to
8p + 7 of every cycle. Every input is registered inside the partition, and
every output is driven from a register.

=====================  =====  ============================================
port                   dir    description
=====================  =====  ============================================
clk                    in     core clock
rst                    in     synchronous reset, active high, from a top
                              register
win_sym[3W-1:0]        in     W = QTAPS/2 + 3 symbols, symbol j on bits
                              3j+2:3j as {blank, level index}, j = 0 for
                              symbol 4p + 1 - QTAPS/4 of the centre cycle
cfg_wr                 in     configuration write
cfg_rd                 in     configuration read
cfg_sel                in     this partition takes part in the access
cfg_addr[9:0]          in     bits 9:8 bank (0 coefficients, 1 taps,
                              2 tone constants, 3 correction), bits 7:0 the
                              index in the bank
cfg_wdata[27:0]        in     write data, the field at bit 0
cfg_rdata[27:0]        out    read data, zero unless this partition was
                              selected for the last read
cfg_tx_en              in     transmitter enabled (datapath clock)
cfg_corr_en            in     correction enabled
nbr_in_i[19:0]         in     x of samples 8p - 2 (bits 9:0) and 8p - 1
                              (bits 19:10), I rail
nbr_in_q[19:0]         in     the same, Q rail
nbr_out_i[19:0]        out    x of samples 8p + 6 (bits 9:0) and 8p + 7
                              (bits 19:10), I rail
nbr_out_q[19:0]        out    the same, Q rail
smp_i[47:0]            out    samples 8p to 8p + 7, position j on bits
                              6j+5:6j
smp_q[47:0]            out    the same, Q rail
scan_en                in     scan shift enable
scan_in[15:0]          in     scan chain inputs
scan_out[15:0]         out    scan chain outputs
=====================  =====  ============================================

The partition's configuration banks:

====  ==========================  =========================================
bank  index                       field
====  ==========================  =========================================
0     0 to 15 + QTAPS             coefficient, as ``COEF[i]``, 10 bits
1     0 to 5                      pre-emphasis tap, as ``PRE_I`` then
                                  ``PRE_Q``, 6 bits
2     bit 3 rail (0 I, 1 Q),      tone constant of position 8p + j, 10 bits
      bits 2:0 position j
3     bits 7:6 SRAM, 5:0 word     correction word, 28 bits; a write goes to
                                  all four SRAMs
====  ==========================  =========================================

A configuration access is one cycle of ``cfg_wr`` or ``cfg_rd`` with
``cfg_sel`` high. Read data is valid on ``cfg_rdata`` from the fourth edge
after the edge that drives ``cfg_rd`` from the top, and held until the next
read. Bank 3 may be accessed only while ``cfg_corr_en`` is 0; the top never
does otherwise. Bank 2 is written only by the top's tone sequencer.
