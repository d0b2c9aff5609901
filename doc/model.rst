Reference model and default coefficients
========================================

``model/ssbtx_model.py`` is the bit-exact reference model of Sleet-SSBTX. It
follows the arithmetic of the plan (Function) and the behaviour at the ports
given in the interface page, one symbol cycle at a time, from the ``sym_``
port, the PRBS13Q generator or the pattern memory to the DAC word. The same
file derives the default coefficients and the default tone, and checks that
they never saturate the samples. Two generators use it:
``model/gen_defaults.py`` writes ``rtl/ssbtx_defaults_pkg.sv``, and
``tests/cases/gen_vectors.py`` writes the testbench vectors described in
``tests/cases/README.rst``.

The model needs Python 3.11 and NumPy. The commands are run from the top of
the repository.

================================================  ==================================================
command                                           result
================================================  ==================================================
``python3 model/ssbtx_model.py report``           default design, headroom check and error figures
                                                  for the ``QTAPS`` of ``rtl/ssbtx_pkg.sv``; exits
                                                  with 1 if x can saturate or the DAC can clip
``python3 model/ssbtx_model.py report --all``     the same for every accepted ``QTAPS``
``python3 model/ssbtx_model.py compare``          the design with the reference's other windows,
                                                  other roll-offs and other carrier ratios
``python3 model/ssbtx_model.py run SYM DAC``      DAC words of a symbol file in the workload format,
                                                  all registers at their defaults
``python3 model/gen_defaults.py [--check]``       writes (or checks) ``rtl/ssbtx_defaults_pkg.sv``
``python3 tests/cases/gen_vectors.py [--check]``  writes (or checks) the vectors in ``tests/cases``
``python3 -m pytest model/test_model.py``         self-tests of the model
================================================  ==================================================

Datapath model
--------------

``Transmitter.step(sym_data, sym_valid)`` takes the port inputs of symbol
cycle t, with ``Transmitter.ctrl`` holding the ``CTRL`` fields in effect for
those symbols, and returns the DAC word of cycle t - 1, because that word
needs the symbols of cycle t. The word carries its cycle number, its valid
flag (the transmitter was enabled in cycles t - 2 and t - 1) and the packed
``dac_i`` and ``dac_q``, which are zero while the word is not valid. A new
``Transmitter`` is the block just after a core reset, with a blank symbol
history. The model has no pipeline, so the testbench adds the latency of
11 cycles.

Every stage is a plain function of the plan: ``tap_sums``,
``symbol_corrections``, ``sample_step``, ``tone_constants``, ``preemphasis``
and ``pack_samples``. The streaming class only keeps the history between
cycles: the levels of the two cycles before, their enables, and the last two
x of each rail for the pre-emphasis filter. Where the contract leaves a
choice to the implementation, the model takes the following view.

* The correction of a symbol is enabled by the ``CORR_EN`` in effect for the
  cycle that holds the symbol, even though its address also uses the first
  symbol of the next cycle. The interface lets a change of ``CORR_EN`` act
  anywhere in the window of a configuration write, so the testbench compares
  no word inside that window.
* The tone constants are taken as already computed. After a core reset the
  testbench waits for ``STATUS.TONE_BUSY`` to fall before it compares words.
* A ``Config`` holds ``COEF``, ``PRE`` and the tone registers, and a new one
  applies from the next ``step``. The interface lets a word in the 12 cycles
  after a configuration write use either value, so the testbench compares
  only the words outside that window.

Default pulse
-------------

I pulse
~~~~~~~

The I pulse is a raised cosine with roll-off 0.2, sampled at two samples per
symbol, ``hI[k] = rc(k / 2)`` for k = -8 to 7. The raised cosine is the
pulse that the FPGA demonstrator reference derives from the condition of no
intersymbol interference (section 5.1, Impulsformung), and 0.2 is the
roll-off that it estimates for its DAC's interpolation filter. We use it rather than a
root raised cosine because a direct-detect receiver has no matched filter,
so the transmitted pulse itself must be free of intersymbol interference.
The raised cosine is zero at every whole symbol away from its centre, which
makes every even tap but ``hI[0]`` zero. The phase-0 sample of each symbol
therefore carries that symbol alone, and ``hI[-8]``, which has no partner at
k = 8, is zero as well, so the 16-tap array holds a symmetric pulse.

Q pulse
~~~~~~~

The Q pulse is the Hilbert transform of that 16-tap I pulse, windowed to
``QTAPS`` taps::

    hQ[k] = w[k + QTAPS/2] * sum over j of h[j] hI[k - j],   k = -QTAPS/2 .. QTAPS/2 - 1
    h[n]  = 2 / (pi n) * sin^2(pi n / 2)

The kernel h is the discrete Hilbert transform of the single sideband
modulator reference (section The Hilbert Transform), 2 / (pi n) at odd n and
0 at even n. Because hI is finite, the sum is exact. The window w is one of
the five that the same reference offers (Appendix A, Hilbert Transform),
evaluated over ``QTAPS + 1`` points centred on k = 0, whose last point has no
tap. We chose the Hamming window from the comparison below, because it gives
the best sideband suppression above Fs/32 and the lowest error at the DAC.
The is antisymmetric about k = 0 except for the lone tap ``hQ[-QTAPS/2]``,
which is -1.

Common scale
~~~~~~~~~~~~

The floating-point pulses (``hI[0]`` = 1) are multiplied by one common scale
and rounded to the nearest integer (halves away from zero), like the
reference's coefficients. The reference scales its 10-bit Hilbert coefficients by
SC = 2^(NC-1) - 2 = 510 and reduces SC by hand when the Q output overflows
(section Hilbert Transform Hardware Implementation, and Future Work, which
asks for an automatic choice). The model makes that choice. It starts at
510 and lowers the scale in steps of 1/64 until the worst x fits, with

* every symbol sequence (the worst sum of a phase is 3 times the sum of the
  magnitudes of its coefficients),
* a correction of +63 or -64,
* the tone at the default amplitude and at any of the 16 frequencies, so
  that a later ``TONE_FREQ`` write can not saturate x either.

The limit is x <= 503 and x >= -512. 503 is the largest x that the default
pre-emphasis (e1 = 16, so y = round(x / 16)) maps to a DAC code without
clipping, so with the defaults neither ``sat10`` nor ``clip6`` ever acts. At
each step the tone amplitude follows the scale, as described next.

Tone
~~~~

The default tone is f = 0 with A = 269. At f = 0 the tone is a constant
``tI`` = (269 x 511 + 256) >> 9 = 268 on the I rail and ``tQ`` = 0, a
carrier at the lower edge of the upper sideband that I + jQ occupies.
Direct detection gives ``|carrier + I + jQ|^2``, whose beat term is
2 x 268 x I, the raised-cosine PAM4 waveform itself. The planned
carrier-to-signal ratio is 10 dB, the carrier power over the mean power of
xI + jxQ for independent equiprobable symbols. The amplitude is the one
nearest that ratio, and gives 9.99 dB.

The Hilbert filter can not follow the transform's jump from -j to +j at DC,
where the raised cosine has its full spectral density, so the unwanted
sideband is concentrated within about Fs/32 (1 GHz) of the carrier. At such
frequencies the fiber's dispersion causes no noticeable power fading over
20 km (well under 0.01 dB at 1 GHz for 17 ps/nm/km), which is why the
suppression figures below are also given above Fs/32.

Default values for QTAPS = 28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design uses QTAPS = 28, the length whose partition comes nearest the
planned 30,000 cells (see the runs table). The run ``python3
model/ssbtx_model.py report`` gives a common scale of 228.41 and:

=====================  =====================================================
register               values
=====================  =====================================================
hI[-8..7]              0 -13 0 23 0 -45 0 144 228 144 0 -45 0 23 0 -13
hQ[-14..-1]            -1 -1 -1 -2 -3 -5 -5 -11 -27 -22 -5 -44 -136 -144
hQ[0..13]              0 144 136 44 5 22 27 11 5 5 3 2 1 1
``TONE_FREQ``          0
``TONE_AMP``           269
=====================  =====================================================

``rtl/ssbtx_defaults_pkg.sv`` holds these values as ``COEF_DEFAULT`` (in
``COEF[i]`` order), ``TONE_FREQ_DEFAULT`` and ``TONE_AMP_DEFAULT``, together
with ``TONE_TABLE`` and the reset values of the pre-emphasis taps
(``PRE_TAP_DEFAULT``), of ``PRBS_SEED`` and of ``PATTERN_LEN``, so that every
non-zero reset value comes from one package. The generator must be run again
when ``QTAPS`` changes. Icarus Verilog can not read the package, because it
does not support unpacked array parameters.

Headroom
--------

From the same run. The sums are (S + 4) >>> 3 for the worst symbol
sequences.

=========  ==============
rail       worst sum
=========  ==============
I phase 0  +86 / -85
I phase 1  +169 / -169
Q phase 0  +133 / -133
Q phase 1  +172 / -172
=========  ==============

With the largest correction (+63 / -64) and the tone at any frequency, x
stays within -504 to 503, and at the default tone within -236 to 500. The
DAC codes stay within -31 to 31. On random PAM4 (16,384 symbols, correction
off) x spans 103 to 434 on I and -161 to 167 on Q, and the DAC codes 6 to 27
on I and -10 to 10 on Q.

Error figures
-------------

The errors are measured on 16,384 random PAM4 symbols at the defaults, with
correction off, against two floating-point references at the same scale.
The design reference uses the pulses before rounding and a carrier of
A x 511/512. The exact reference uses the untruncated raised cosine and its
exact Hilbert transform. Errors are given in DAC codes (x / 16), rms per
rail, against a signal of 3.75 codes rms per rail. The SNR is the signal
power (I + jQ without the carrier) over the error power, over the whole band
and above Fs/32.

==========================  ==============  ========  ===============
error                       rms (codes)     SNR (dB)  above Fs/32 (dB)
==========================  ==============  ========  ===============
coefficient rounding        0.018           46.4      46.6
sample shift rounding       0.023           44.5      46.5
tone table                  0.021           45.1      (all at DC)
x, all of the above         0.026           43.1      43.5
DAC output                  0.296           22.1      22.0
design against exact        0.654           15.2      25.0
DAC output against exact    0.724           14.3      20.2
==========================  ==============  ========  ===============

The sideband suppression, wanted over unwanted sideband power for
independent random symbols, is 18.6 dB over the whole band and 29.9 dB above
Fs/32 for the integer coefficients. At the DAC output it is 17.5 dB and
23.8 dB, which is the level of the 6-bit quantization noise that falls into
the unwanted sideband.

Release 1.1
-----------

Release 1.1 adds the DAC data format select. The model of release 1.0
stays as it is, and the release 1.1 model is that file with
``eco/dac_format_model.patch`` applied (``patch -p1`` from the top of a
copy of the tree, as the build does). Its commands and tests are the same,
and they are run from the top of the patched copy. Release 1.1 has 54
self-tests.

Output formats
~~~~~~~~~~~~~~

``Transmitter.offset_binary`` stands for ``DAC_FORMAT.OFFSET`` and is
False by default, which gives exactly the words of release 1.0. With True
the MSB of every sample on both rails is inverted, so a valid sample's code
is its two's complement value plus 32, and a muted word carries 100000 on
all 64 samples. ``dac_valid`` does not change. The setting can be changed
between two calls of ``step`` and applies to the word that the next call
returns. The model has no register timing, so the testbench maps the edge
given in the interface page onto the words. ``run`` takes
``--offset-binary`` for the same setting.

The tests compare every sample of both formats on the default
configuration, valid and muted (at start-up and after a disable), with the
format changed between calls, and check one short case in both formats
against typed-in hex words.

Lower sideband
~~~~~~~~~~~~~~

A ``Config`` whose three ``PRE_Q`` taps are negated gives the lower
sideband (with the default taps, ``pre_q = (0, -16, 0)``), because the tone
and the correction are added into x ahead of the pre-emphasis. The model
rounds as the RTL does, ``(acc + 128) >> 8``, so exact halves round upwards
in both sidebands. With e1 = 16 and x = 8 the upper sideband gives +1 and
the lower gives 0, not -1. clip6 limits to +31 and -32, so a sample that
clips at -32 in the upper sideband gives +31 in the lower, and a tap of -32
has no negative. The tests check that I is unchanged and that every Q
sample is the negated upper-sideband sample except at exact halves (about
one Q sample in 16 at the default taps, each one code higher) and at
clipped samples (within one code).

Note that the headroom limit of 503 holds for the upper sideband only. With
e1 = -16, x = -504 maps to +32 and clips to +31. Q reaches -504 only with a
correction of -64 and the tone at a frequency other than 0. At the default
tone Q stays within -236 to 235, so the lower sideband never clips
either.

The suppression at the DAC output, computed in the same way for both
sidebands from the random PAM4 run of the error figures, is from
``python3 model/ssbtx_model.py report`` on the release 1.1 model
(QTAPS = 28).

===============  ==========  ===========
sideband         whole band  above Fs/32
===============  ==========  ===========
upper            17.5 dB     23.8 dB
lower            17.5 dB     23.8 dB
===============  ==========  ===========

Fixed-point widths
------------------

The 6-bit DAC sets the error floor (0.30 codes rms, SNR 22.1 dB), and all the
arithmetic before it together stays 21 dB below that floor (0.026 codes).
The figures therefore support every width of the plan.

=============================  ============================================
width                          figure
=============================  ============================================
sample shift 3                 0.023 codes rms of rounding. The defaults
                               fill x to 503 with coefficients no larger
                               than 228, so full-scale coefficients still
                               drive x into saturation.
10-bit coefficients            0.018 codes rms of rounding. The defaults
                               need only 9 bits, but a carrier-to-signal
                               ratio of 6 dB needs a scale of 288, which
                               needs the tenth.
16-bit tap sums                20 terms of 3 x 512 stay below 32,768.
7-bit correction               +63 / -64 in x is about 4 DAC codes, 1.1 times
                               the signal rms per rail. Its reserve costs
                               64 of the 503 in the headroom.
10-bit tone                    0.021 codes rms of table error, all of it a
                               DC offset at f = 0.
6-bit taps, >>> 8              e1 = 16 maps x onto the DAC range exactly,
                               with 4 bits of x below the DAC's LSB, so the
                               default filter adds nothing to the DAC
                               rounding. A tap step is 1/16 of the main tap.
=============================  ============================================

Q filter length
---------------

From ``python3 model/ssbtx_model.py report --all``. Suppression is for the
integer coefficients and at the DAC output, above Fs/32. Every length keeps
the same headroom limit.

=====  ======  ===  ============  ==========  ==========================
QTAPS  scale   A    coefficients  DAC output  DAC against exact, SNR
=====  ======  ===  ============  ==========  ==========================
24     232.28  271  27.5 dB       23.0 dB     19.6 dB
28     228.41  269  29.9 dB       23.8 dB     20.2 dB
32     224.23  265  33.6 dB       24.7 dB     20.8 dB
36     220.66  262  35.2 dB       24.2 dB     20.7 dB
40     217.20  259  38.1 dB       24.7 dB     21.0 dB
=====  ======  ===  ============  ==========  ==========================

Beyond 32 taps the gain is hidden under the DAC's quantization noise. At 28
taps the suppression at the DAC output drops by about 1 dB, and at 24 taps
by about 2 dB.

Window, roll-off and carrier ratio
----------------------------------

From ``python3 model/ssbtx_model.py compare``, at QTAPS = 28, each line
changing one choice of the default design. Suppression is for the integer
coefficients, the SNR at the DAC output is against the design reference,
and the last SNR is against the exact reference above Fs/32.

=====================  ======  ===  ===========  ===========  =======  =========  ===========
variant                scale   A    suppression  above Fs/32  DAC SNR  exact SNR  signal rms
=====================  ======  ===  ===========  ===========  =======  =========  ===========
rectangular window     204.98  247  21.3         29.9         21.8     20.1       3.47
Bartlett window        235.89  267  17.1         23.5         22.2     18.0       3.73
Hanning window         230.69  271  18.3         29.2         22.0     19.9       3.78
Hamming window         228.41  269  18.6         29.9         22.1     20.2       3.75
Blackman window        233.31  270  17.2         25.4         22.3     18.9       3.78
roll-off 0.1           223.80  266  18.7         29.0         22.3     17.5       3.71
roll-off 0.3           230.69  268  18.4         31.9         22.2     21.3       3.74
roll-off 0.5           234.39  265  18.2         33.6         22.5     21.7       3.70
ratio 6 dB             295.25  219  18.6         30.2         24.3     21.6       4.85
ratio 8 dB             260.81  243  18.7         30.5         24.0     21.6       4.28
ratio 12 dB            197.39  292  18.7         30.4         20.9     19.8       3.24
=====================  ======  ===  ===========  ===========  =======  =========  ===========

A roll-off of 0.3 would gain about 1 dB against the exact signal, for a
signal band 8% wider (10.4 GHz instead of 9.6 GHz). A lower carrier ratio
gives the signal more of the DAC's range, which the receiver may prefer if
it cancels the signal-signal beat. ``TONE_AMP`` is a register, so both are
settings rather than design decisions.

Self-tests
----------

``python3 -m pytest model/test_model.py`` runs 48 tests in about 12 s. They
check the tone at all 16 frequencies and all 32 positions against the sine
formula, the PRBS13Q period of 8191 and its recurrence, the symbol mapping
of PRBS13Q and of Gray decoding, the saturation, clipping and rounding
arithmetic, the tap array against the plan's sums term by term at every
accepted ``QTAPS``, the correction lookup, the DAC word layout, the
``dac_valid`` rule, the sources, the streaming model against a whole-stream
computation, the first 60 cycles of the committed workload against the
plan's formulas, the headroom of the defaults at every ``QTAPS``, and that
the generated package and vectors are current. Each test was seen to fail
once on a deliberately wrong input or model.

References
----------

* H. S. Axtell, Characterization and Design of a Completely Parameterizable
  VHDL Digital Single Sideband Modulator Circuit for Quick Implementation in
  FPGA or ASIC Electronic Warfare Platforms, thesis, Wright State
  University, 2010. Sections The Hilbert Transform, Hilbert Transform
  Hardware Implementation and Future Work, and Appendix A.
* S. Appel, Konzeption, Implementierung und Test eines Demonstrators auf
  FPGA-Basis zur Datenübertragung mit Millimeterwellen-Frontends, master's
  thesis, Fachhochschule Westküste and HAW Hamburg, 2012. Section 5.1, Impulsformung.
