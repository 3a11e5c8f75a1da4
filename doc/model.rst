.. ============================================================================
.. model.rst
.. Teesta-ACQ reference model, map checks and test vectors
.. ============================================================================

==============================
Teesta-ACQ reference model
==============================

1. Design
=========

The reference model in ``model/teesta_model.py`` computes every result of an
acquisition from the sample stream, bit for bit as the specification's signal
processing section defines it. It uses Python integers only, so every shift,
clamp and quotient is the one the datapath makes. Floating point appears only
in the stimulus and in the checks that compare the model with an ideal
correlator.

Each step of the datapath is a separate function, so that a unit's output can
be compared with the model at the unit's boundary. The functions below are
kept stable for the testbenches.

.. table:: Model functions

   ===========================================  ==============================================
   Function                                     Result
   ===========================================  ==============================================
   ``forward_transform(samples)``               256 bins in natural order, scaled by 2^-5
   ``inverse_transform(products)``              256 last-stage outputs, delay d at index d
   ``transform_stages(values, inverse)``        positions after each of the 8 stages
   ``butterfly(a, b, k, shift, inverse)``       one butterfly with its twiddle and stage shift
   ``derotate(samples, frac)``                  derotated composite samples, fraction in eighths
   ``spectral_product(xc, xr, m, ps)``          products P[k] in natural order
   ``reference_energy(reference, last)``        energy of samples 0 to ``last``
   ``detect(outputs)``                          power of each output
   ``grid_update(grid, row, powers, first)``    one row of the grid, returns the clamp flag
   ``update(grid, peak, row, outputs, ...)``    detection, grid update and running peak
   ``interpolate(pm, p0, pp)``                  offset in 1/256 step and the flat flag
   ``gain(y, energy, ps)``                      Q2.14 gain per component and the zero flag
   ``acquire(stream, config)``                  every result register and both grids
   ===========================================  ==============================================

Samples, spectra and outputs are lists of ``(re, im)`` tuples. Complex values
hold their real part first throughout.

2. Segments
===========

The bench sends a segment only while ``STATUS.CAPTURE_FREE`` is set, so the
segments of a stream are processed in order and none is dropped. The model
therefore takes segments 0 to N - 1 of the stream for the coarse pass and
the next ``ZOOM_SEGMENTS`` for the zoom pass, and every stream holds exactly
those segments, but ``leftover_0``, which holds one segment more that no
pass takes. Drops on a continuous stream are tested by the bench from
the segment grid alone and need no model.

3. Map checks
=============

``model/check_maps.py`` proves the memory maps of the specification over
every cycle and checks the numbers that the specification relies on. It
exits with 1 on any violation.

.. table:: Checks of check_maps.py

   ==================  ==============================================================
   Group               Claim
   ==================  ==============================================================
   Working banks       each point of both regions has its own bank word, the four
                       operands of every cycle of stages 2 to 7 and of both last
                       stages lie in four banks, every butterfly is issued once, and
                       the two stage 1 writes of a cycle lie in two banks
   Grid                each cell has its own place, each last-stage butterfly fills
                       one whole grid word, the two words of a cycle and the four of a
                       cycle pair go to different banks, and with rows back to back no
                       bank receives two words within two cycles or on both phases
   Numbers             the largest power is 2^23, 256 segments of it stay below
                       2^32, the reference energy fits 32 bits, and the derotator
                       output fits 13 bits
   Scaling             24 random echoes g times the reference at random delays and
                       product shifts give y = g E 2^-(7+ps) within 0.5% plus 4 LSB,
                       and a gain within 0.5% plus 0.003 of g
   Divider             a zero denominator gives 0 and the flat flag, a zero energy
                       gives a zero gain and its flag, and quotients are truncated
                       toward zero
   ==================  ==============================================================

The checks were seen to fail on wrong maps. With ``--bank-map modulo`` (bank
= i mod 4) the first cycle of stage 2 puts operands 0, 2, 128 and 130 in banks
0, 2, 0 and 2, and the script reports 1,216 violations and exits with 1. With
``--last-order natural`` (i with i+1 in the last inverse stage) the first
cycle puts operands 0, 128, 1 and 129 in banks 0, 3, 3 and 0, and the script
reports 64 violations. The worst scaling error seen was 0.72% of y.

4. Vector format
================

``model/make_cases.py`` writes two files per case into ``tests/cases/``. The
first line of each file is a comment that names the generator, the case and
its signal. ``make_cases.py --verify`` reads the committed files back,
reruns the model and fails on any difference.

``<case>_stream.hex`` holds one sample pair per line as 12 hex digits. Bits
47:24 are the reference beat and bits 23:0 the composite beat, each with I in
its upper 12 bits and Q in its lower 12 bits. Line 0 is pair 0, the first
pair after the start command. The first beat of pair p is driven for the
``smp_clk`` rising edge floor(50 p / 3) counted from stream cycle 0, and its
second beat on the next edge, which is 6 Msps at 100 MHz. Stream cycle 0 is
the first ``smp_clk`` rising edge at or after 2,000 ns after ``spi_cs_n``
rises at the end of the START write frame.

``<case>_expect.hex`` holds one 32-bit word per line in the order below. A run
with several acquisitions uses ``<case>_<k>_stream.hex`` and
``<case>_<k>_expect.hex`` for acquisition k.

.. table:: Expectation file words

   ======  ================================================================
   Word    Content
   ======  ================================================================
   0       ``SEGMENTS`` value written before START
   1       ``DOPPLER_BASE`` value
   2       ``PRODUCT_SHIFT`` value
   3       number of pairs in the stream file
   4       ``RESULT_DELAY``
   5       ``RESULT_DOPPLER``
   6       ``RESULT_GAIN``
   7       ``RESULT_PEAK``
   8       ``RESULT_CELLS``
   9       ``RESULT_ENERGY``
   10      ``STATUS`` after completion, with BUSY clear, DONE set and CAPTURE_FREE left out
   11      ``DROP_COUNTS``
   12      N, the number of grid spot checks
   13 on   N pairs of (row << 8 | delay) and the cell of the final zoom grid
   ======  ================================================================

5. Cases
========

The cases and the bench runs that use them are listed below. Every case has
DOPPLER_BASE -4, so coarse rows cover -4 to +3 bins. The reference is either
a sum of 96 tones within 0.3 of the sample rate, which allows any delay, or
QPSK whose segments differ from the previous segment by a random sign on each
pair of samples, opposite within the pair. That second form cancels the
wrapped part of the circular correlation at even integer delays, so the gain
equals g within rounding.

.. table:: Cases

   ==================  ==============  ======  ====  =====  ============  =======  ===============
   Case                Run             Coarse  Zoom  Shift  Delay         Doppler  Reference
   ==================  ==============  ======  ====  =====  ============  =======  ===============
   workload            workload,       4       2     0      100.40        +1.30    tones
                       grid_read
   short_0             resets          1       1     0      23            0        tones
   doppler_0           doppler         2       1     0      57.25         +2.45    tones
   doppler_1           doppler         2       1     0      41.60         -1.45    tones
   gain_0 to gain_3    gain            2       1     0 0    12 31         0        paired QPSK
                                                     0 1    8 20
   continuous_0 to 2   continuous      2       1     0      64 128 192    0        paired QPSK
   full_scale          full_scale      3       1     0      37            0        full-scale QPSK
   zero_energy         full_scale      1       1     0      50            0        zero
   ==================  ==============  ======  ====  =====  ============  =======  ===============

The gains of gain_0 to gain_3 are 0.25 at 0 degrees, 0.70 at 135, 1.10 at -75
and 1.90 at 12, the last near the Q2.14 limit. The continuous cases use 0.90
at 60 degrees with no noise.

6. Results
==========

For each case the generator checks the model three ways and stops with an
error if one fails. Both grids must agree with an exact floating-point
correlator of the same segments within 1% of the grid peak, and the peak
output and the gain must agree with that correlator at the peak cell. The
delay must lie within 0.35 sample and the Doppler within 0.30 bin of the
echo, and where the echo has an integer delay and no Doppler the gain must
lie within 1% plus 0.002 of g. No value may be clamped to 16 bits outside
full_scale. The results of the last generation are given below.

.. table:: Echo against model results

   ============  =======  =======  =======  =======  ================  ================  ======
   Case          Delay    Model    Doppler  Model    Gain              Model             STATUS
   ============  =======  =======  =======  =======  ================  ================  ======
   workload      100.40   100.160  +1.30    +1.2954  0.3830+0.3214j    0.0245+0.5008j    0x02
   short_0       23.00    22.977   0        +0.0137  0.6928-0.4000j    0.7007-0.4153j    0x02
   doppler_0     57.25    57.160   +2.45    +2.3853  0.1553+0.5796j    -0.4250-0.3700j   0x02
   doppler_1     41.60    41.770   -1.45    -1.4541  -0.2052-0.5638j   -0.4145+0.3897j   0x02
   gain_0        12.00    12.000   0        +0.0020  0.2500+0.0000j    0.2507+0.0001j    0x02
   gain_1        31.00    31.000   0        -0.0015  -0.4950+0.4950j   -0.4935+0.4916j   0x02
   gain_2        8.00     8.000    0        0.0000   0.2847-1.0625j    0.2843-1.0625j    0x02
   gain_3        20.00    20.000   0        0.0000   1.8585+0.3950j    1.8588+0.3947j    0x02
   continuous_0  64.00    64.000   0        0.0000   0.4500+0.7794j    0.4500+0.7802j    0x02
   continuous_1  128.00   128.000  0        0.0000   0.4500+0.7794j    0.4495+0.7803j    0x02
   continuous_2  192.00   192.000  0        +0.0044  0.4500+0.7794j    0.4503+0.7795j    0x02
   full_scale    37.00    37.000   0        +0.2124  1.0000            0.3721-0.4901j    0x02
   zero_energy   50.00    0.000    0        -4.5000  0                 0                 0x72
   ============  =======  =======  =======  =======  ================  ================  ======

The gain of the workload and Doppler cases carries the Doppler phase at the
start of the final segment and the loss of a fractional delay, so it is
compared with the correlator only. In full_scale 1,452 values are clamped
to 16 bits, mainly in the product, so its Doppler is off and none of its
results are compared with the echo. In zero_energy every cell is zero, so the
peak is cell (0, 0) on an edge row with a flat top and a zero energy.

7. Limitations
==============

The grid clamp cannot be reached. A power is at most 2^23 and a pass has at
most 256 segments, so a cell never exceeds 2^31. ``GRID_SATURATED`` is
therefore expected clear in full_scale, and no case sets it.

The Doppler estimate from one or two zoom segments scatters by about 0.2 bin
with the tone reference. The zoom rows are 1/8 bin apart, so their powers
differ by only 1 to 5%, while the wrapped part of the circular correlation
varies from row to row by several percent. The interpolation of a delay on
power is biased toward the peak cell, by up to about 0.25 sample for a
reference that fills the band, which is why the tone reference is limited to
0.3 of the sample rate.

``RESULT_DOPPLER`` holds the low 16 bits of F, so a Doppler beyond 16 bins
wraps. The cases stay within 3 bins.
