Sleet-SSBTX plan
================

Sleet-SSBTX is the transmit DSP of a single-sideband direct-detect fronthaul
transceiver. In every 1 ns core cycle it takes 16 PAM4 symbols and gives the
DAC 32 I and 32 Q samples of 6 bits, so it runs at 16 GBd and 32 GS/s
without stalls. It is closed on ASAP7 at the long-life grade (SS, 0.63 V,
100 C, with a 6% end-of-life late derate on cell delays on top of 5% OCV).
Ports, registers and resets are in the interface page.

Function
--------

Symbols are numbered s = 16t + k in cycle t, and samples n = 32t + m. Sample
n = 2s + phase belongs to symbol s. Each symbol has an amplitude a[s] of -3,
-1, +1 or +3, or 0 when it is blank. The upsampled sequence is u[2s] = a[s]
and u[2s + 1] = 0.

Tap array
~~~~~~~~~

For every sample::

    I[n] = sum over k = -8 .. 7             of hI[k] u[n - k]
    Q[n] = sum over k = -QTAPS/2 .. QTAPS/2-1 of hQ[k] u[n - k]

Only the terms with n - k even are non-zero, so a sum has 8 (I) or QTAPS/2
(Q) terms, each 0, +c, -c, +3c or -3c. The coefficients are 10-bit signed
integers. The sums are 16-bit signed and never wrap, since even 20 terms of
3 x 512 stay below 32768.

Sample step
~~~~~~~~~~~

::

    xI[n] = sat10( ((I[n] + 4) >>> 3) + cI[n] + tI[m] )
    xQ[n] = sat10( ((Q[n] + 4) >>> 3) + cQ[n] + tQ[m] )

``>>>`` is an arithmetic shift, and sat10 limits to -512 .. 511. cI and cQ
are the 7-bit signed corrections of symbol s at its phase, read from the
correction table at word 16 L(s - 1) + 4 L(s) + L(s + 1), where L is the
level index 0 to 3 of -3, -1, +1, +3. The correction is 0 when any of the
three symbols is blank or correction is disabled.

Tone
~~~~

The tone has frequency f x Fs/32 (f = 0 to 15) and amplitude A (0 to 511),
so it repeats every cycle and is a constant for each position m. The
quarter-wave table has the nine entries ``T[i] = round(511 sin(pi i / 16))``,
i = 0 to 8, as the reference on sine and cosine generation builds it with a
granularity of 8 and 10 bits::

    T = 0, 100, 196, 284, 361, 425, 472, 501, 511

The phase of position m is ph = (f m) mod 32, with quadrant q = ph[4:3] and
index i = ph[2:0]::

    S(ph) = T[i], T[8 - i], -T[i], -T[8 - i]   for q = 0, 1, 2, 3
    C(ph) = S((ph + 8) mod 32)
    tI[m] = (A C(ph) + 256) >>> 9
    tQ[m] = (A S(ph) + 256) >>> 9

The reference folds the table address from a running count. That folding
gives wrong values for f = 11, 13, 14 and 15, so we compute the phase of
each position directly and take only the table values from the reference.

Pre-emphasis
~~~~~~~~~~~~

For each rail, with 6-bit signed taps e0, e1, e2::

    y[n] = clip6( (e0 x[n] + e1 x[n - 1] + e2 x[n - 2] + 128) >>> 8 )

clip6 limits to -32 .. 31. The defaults are e0 = 0, e1 = 16 and e2 = 0, so
the filter delays by one sample and maps the range of x onto the DAC's.
