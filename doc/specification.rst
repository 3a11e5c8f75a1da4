.. ============================================================================
.. specification.rst
.. Teesta-ACQ functional and physical specification
.. ============================================================================

=================================
Teesta-ACQ specification
=================================

1. Design
=========

Teesta-ACQ is a delay-Doppler acquisition correlator for paired-carrier
satellite terminals. It finds the terminal's own transmit echo in the
composite receive signal and reports its delay, Doppler offset and complex
gain to the modem's echo canceller. The chip is one flat design in IHP
SG13G2 with a 68-pad ring, twelve SRAM macros and a 137 MHz core clock
(7.30 ns).

The chip captures the transmit reference and the composite signal as
segments of 256 sample pairs, transforms both, and for each of eight Doppler
rows multiplies the composite spectrum, rotated by the row's bin offset, by
the conjugate reference spectrum. The inverse transform of each product is
one row of 256 delays, whose power is summed over segments into an 8 by 256
grid. A coarse pass uses integer bin offsets. A zoom pass then reruns the
grid at 1/8-bin spacing around the Doppler interpolated from the coarse
grid. The sequencer interpolates delay and Doppler on the zoom grid and
forms the complex gain. The host configures the chip and reads results
over SPI.

The sizing parameter ``LANES`` (number of butterfly lanes) is 2.

2. Sample port and capture
==========================

2.1 Sample pairs
----------------

A sample pair is a two-beat burst on the sample port, timed by the
forwarded clock ``smp_clk`` (rising edge, SDR). ``smp_valid`` is high for
exactly two consecutive cycles. The first beat carries the reference
sample, the second the composite sample. Each beat holds a 12-bit two's
complement I in ``smp_data[23:12]`` and Q in ``smp_data[11:0]``.

Pair starts are at least 16 ``smp_clk`` cycles apart (6.25 Msps at
100 MHz), which covers the rated 6 Msps. A pair starts only on a beat whose
previous cycle had ``smp_valid`` low. The register that holds the previous
``smp_valid`` resets to one, so a burst that is under way when a reset ends
is skipped. A burst of one beat or of three or more beats is dropped whole
and counted in ``BROKEN_BURSTS``. Broken bursts may come at any spacing, and
each is counted.

``smp_clk`` may stop, or start only after the release of ``rst_n``, while no
acquisition runs.

2.2 Capture buffers
-------------------

The two capture buffers (``capture_buffer0`` and ``capture_buffer1``) are
used as a ping-pong pair. Each holds one segment of 256 pairs. A pair is
stored at the address of its index in the segment as the word below.

.. table:: Capture buffer word

   ========  ==========================
   Bits      Content
   ========  ==========================
   47:36     composite I
   35:24     composite Q
   23:12     reference I
   11:0      reference Q
   ========  ==========================

Capture fills buffers only while an acquisition is running. The pairs that
arrive after a start command are divided into segments of 256 consecutive
pairs, counted from the first pair after the start command. A segment is
captured whole into a free buffer, from address 0, or dropped whole when its
first pair arrives while both buffers are held. A dropped segment adds 256
to ``DROPPED_PAIRS``. When address 255 is written the buffer is full and is
handed to the sequencer. Buffers are filled and processed in alternating
order, starting with buffer 0 after each start command.

In the coarse pass a buffer is released as soon as both forward transforms
of its segment are complete, because the spectra then hold all that the rows
need. In the zoom pass the buffer is held until the segment's last row,
because each row reloads the composite stream through the derotator.

Segment boundaries stay on a fixed grid of the pair stream. A source that
sends a segment only while ``STATUS.CAPTURE_FREE`` is set therefore knows
exactly which pairs form each processed segment.

3. Signal processing
====================

All arithmetic is two's complement. A right shift is arithmetic (rounds
toward minus infinity). ``sat16`` clamps to [-32768, 32767]. The reference
model in ``model/`` is bit-exact to this section and is the authority where
a case below is unclear.

3.1 Transform
-------------

The transform is a 256-point radix-2 decimation-in-time FFT with
bit-reversed input order and natural output order. Stage s (1 to 8) has
span h = 2^(s-1). It combines positions i and i+h for every i whose bit
s-1 is zero, with twiddle index k = (i mod h) * (128 / h).

The twiddle table holds C(k) = round(16384 cos(2 pi k / 256)) and
S(k) = round(16384 sin(2 pi k / 256)) for k = 0 to 127, rounded half away
from zero. The forward transform uses W = C - jS and the inverse W = C + jS.
For operands a and b the butterfly forms

- forward: t_re = (b_re C + b_im S) >> 14, t_im = (b_im C - b_re S) >> 14
- inverse: t_re = (b_re C - b_im S) >> 14, t_im = (b_im C + b_re S) >> 14
- out_i = sat16((a + t) >> g), out_(i+h) = sat16((a - t) >> g), per component

with the stage shift g = 0 for stages 1 to 3 and g = 1 for stages 4 to 8.
Stage 1 has k = 0 (t = b) and is performed by the loaders. Each transform is
therefore scaled by 2^-5.

3.2 Forward transforms
----------------------

Position p of the forward input holds sample bitrev8(p) of the segment.
Stage 1 combines samples n and n+128, where n = bitrev8(2q) for position
pair (2q, 2q+1). The reference input is the reference sample as captured.
The composite input is the composite sample after the fine derotator.

3.3 Fine derotator
------------------

For a zoom row with fraction f (0 to 7, in eighths of a bin), composite
sample n is multiplied by exp(-j 2 pi f n / 2048). The phase index is
q = (f n) mod 2048 and the table gives Cd(q) = round(16384 cos(2 pi q / 2048))
and Sd(q) = round(16384 sin(2 pi q / 2048)), rounded half away from zero.

- d_re = (x_re Cd + x_im Sd) >> 14
- d_im = (x_im Cd - x_re Sd) >> 14

The result is a 13-bit value. With f = 0 the derotator leaves the sample
unchanged, and the coarse pass always uses f = 0.

3.4 Spectral product
--------------------

A row with integer bin offset m (taken mod 256) uses the composite spectrum
rotated by m and the conjugate reference spectrum:

- X = Xc[(k + m) mod 256], R = Xr[k]
- P_re = sat16((X_re R_re + X_im R_im) >> ps)
- P_im = sat16((X_im R_re - X_re R_im) >> ps)

with the product shift ps = 8 + ``PRODUCT_SHIFT``. Position p of the inverse
input holds P[bitrev8(p)], and stage 1 of the inverse is performed by the
spectral product.

3.5 Detection and grid
----------------------

Each output y of the last inverse stage at delay d of row r gives the power
w = (y_re^2 + y_im^2) >> 8 (at most 2^23). On the first segment of a pass the
grid cell G[r][d] is set to w. On each later segment it becomes
min(G[r][d] + w, 2^32 - 1), and a sum that is clamped sets the status bit
``GRID_SATURATED``.

On the final segment of a pass the running peak follows the updated cell
values. The peak is the largest cell. Of equal cells, the one with the
lowest index 256 r + d wins, so the result does not depend on update order.
With the peak the complex output y of its cell on that segment is kept.

3.6 Coarse pass
---------------

Coarse row r (0 to 7) uses the bin offset m = ``DOPPLER_BASE`` + r and f = 0.
Each of ``COARSE_SEGMENTS`` segments gets one forward transform of each
stream and eight rows. After the last segment the coarse peak (r0, d0) is
taken from the grid.

3.7 Interpolation
-----------------

The offset of a peak P0 between neighbours Pm (before) and Pp (after), in
1/256 of a step, is

   delta = (Pp - Pm) * 128 / (2 P0 - Pm - Pp)

with the quotient truncated toward zero, and delta = 0 when the denominator
is zero (a flat top, which sets ``FLAT_PEAK``). Delay neighbours are taken
modulo 256. A Doppler peak on row 0 or row 7 has no outer neighbour, so its
Doppler delta is 0 and ``EDGE_ROW`` is set.

The coarse Doppler is interpolated from the rows r0-1, r0, r0+1 at delay d0
and rounded to eighths of a bin:

   c8 = 8 (``DOPPLER_BASE`` + r0) + ((delta + 16) >> 5)

3.8 Zoom pass
-------------

Zoom row k (0 to 7) has the offset o_k = c8 + k - 4 in eighths of a bin, so
the rows are centred on the interpolated coarse Doppler. The integer part
m_k = o_k >> 3 is applied by bin rotation and the fraction f_k = o_k & 7 by
the fine derotator. Each zoom segment runs all eight rows on the same
captured segment: one reference transform and, for each row, a derotated
composite transform and the row's product and inverse transform.

During the zoom pass the reference energy of the overlapping part of the
segment is summed while the reference samples are read:

   E = sum over n = 0 to 255 - d0 of (ref_re[n]^2 + ref_im[n]^2)

Only samples that the delayed composite overlaps add coherently at the peak,
so E is the energy that the peak correlation holds.

3.9 Results
-----------

After ``ZOOM_SEGMENTS`` segments the zoom peak (k1, d1), its power and its
complex output y from the final segment are taken. The results are:

- delay in 1/256 sample: D = (256 d1 + delta_d) mod 65536, from cells
  d1-1, d1, d1+1 of row k1
- Doppler in 1/2048 bin: F = 256 o_k1 + delta_f, from rows k1-1, k1, k1+1
  at delay d1
- gain in Q2.14: g = sat16(y * 2^(21 + ps) / E) per component, with the
  quotient truncated toward zero, and g = 0 with ``ZERO_ENERGY`` set when
  E = 0, where E is the energy of the final zoom segment

The phase of the gain refers to the first pair of the final zoom segment.
The gain follows from the scaling of the chain. For an echo g times the
reference, delayed by d0, the last inverse stage gives y = g E 2^-(7 + ps).

3.10 Limits of the gain
-----------------------

The gain is the correlation of the zoom peak cell divided by the overlap
energy. It is exact for an echo at an integer delay whose Doppler lies on a
zoom row. Otherwise it is an estimate, with these limits:

- a Doppler offset delta from the row leaves a phase error of
  pi delta (255 + d0) / 256, at most 1/16 bin from the nearest row
- a delay between samples lowers the magnitude by the reference's
  autocorrelation at that fraction (0.64 for a white reference at half a
  sample)
- the d0 products across the segment wrap add an rms error of about
  sqrt(d0) / (256 - d0)
- E is summed up to the coarse delay d0, so a zoom peak at d0 + 1 reads
  low by 1 / (256 - d0)

The product shift must be chosen so that the peak output fits 16 bits, that
is 2^ps > g E / 2^22, and small enough that the gain step 2^(7+ps) / E stays
below the wanted resolution.

4. Schedule
===========

A segment starts when a full capture buffer is available and the datapath
is idle. The bank map (section 6) lets both lanes run every cycle. Stages
2 to 7 take 64 butterfly cycles and about 10 cycles of drain. The product
and stage 1 of row r+1 run while the lanes finish the last stage of row r
into the grid. This overlap, with capture filling the other buffer, is the
peak-power phase.

.. table:: Coarse segment cycle budget

   ===============================================  ========
   Phase                                            Cycles
   ===============================================  ========
   Load both streams with stage 1                   266
   Stages 2 to 7 of both forward transforms         888
   Last forward stage into both spectra             266
   8 rows of product with stage 1, stages 2 to 7    5,754
   Segment                                          7,174
   ===============================================  ========

The figure ``segment_cycles`` is the mean interval between coarse segment
starts, and must be 9,000 or fewer. The chip measures it in
``COARSE_CYCLES``, the core cycles from the start of the first coarse
segment to the end of the last, so the mean is ``COARSE_CYCLES`` divided by
``COARSE_SEGMENTS``.

A zoom segment runs eight composite transforms and takes about 14,000
cycles. A segment arrives every 5,845 cycles at 6 Msps, so capture drops
pairs during the zoom pass.

5. Resets
=========

.. table:: Resets

   ==============  =================================  ==================
   Reset           Effect                             Minimum length
   ==============  =================================  ==================
   ``rst_n`` pad   every register of every domain     100 ns
   soft reset      acquisition datapath and sample    internal, 16 core
                   receiver, not the register file    cycles
   SPI frame       bit counter and shift register     ``spi_cs_n`` high
                                                      for 40 ns
   ==============  =================================  ==================

``rst_n`` asserts asynchronously in every domain and is released through a
synchronizer in the core and sample domains. It must be released while
``spi_cs_n`` is high, and ``spi_cs_n`` must stay high for at least 40 ns
after the release, because the flag is cleared in the core domain through a
synchronizer on ``spi_cs_n``. The SPI frame logic is held in reset while
``spi_cs_n`` is high or while a flag set by ``rst_n`` is set, and the flag
clears only while ``spi_cs_n`` is high, so a frame under way when ``rst_n``
ends is ignored.

The soft reset (``CONTROL.SOFT_RESET``) stops an acquisition, clears
capture, the datapath and the result registers, and reaches the sample
receiver through a synchronizer while ``smp_clk`` runs. Configuration registers keep their values.
No reset clears the grid memory. A cell keeps its value until an acquisition
writes it. ``SAMPLE_OVERRUN``, ``DROPPED_PAIRS`` and ``BROKEN_BURSTS`` clear
at a start command and at the soft reset. ``DROPPED_PAIRS`` counts only
while an acquisition runs, and ``BROKEN_BURSTS`` counts at any time. A burst
skipped at a reset release is not counted. The soft reset abandons a pending
grid read but leaves DONE, IRQ_ENABLE, ``GRID_WINDOW`` and ``GRID_DATA`` as
they are.

No port accepts a transfer while the logic behind it is in reset: sample
beats are ignored, and SPI frames return zeros and write nothing.

6. Memory maps
==============

6.1 Transform working banks
---------------------------

The four working banks hold two regions of 256 points, each point a word
with the real part in bits 31:16 and the imaginary part in bits 15:0. Point
i (bits i7 to i0) of region r is stored in

- bank 2 (i7 xor i0) + (parity(i) xor r)
- word 128 r + (i >> 1)

Each cycle the lanes take two butterflies whose four operands lie in four
different banks:

.. table:: Butterfly pairing by stage

   ====================  =======================================  ==============
   Stage                 Butterflies in one cycle                 Regions
   ====================  =======================================  ==============
   2 to 7                (i, i+h) and (i+128, i+128+h)            one
   8, inverse            (i, i+128) and (i xor 3, (i xor 3)+128)  one
   8, forward            (i, i+128) of each stream                both
   ====================  =======================================  ==============

The forward last stage issues one butterfly of each stream every two cycles,
since each spectrum takes one word a cycle. The stage 1 loaders write one
point of each stream a cycle, and point i of the two regions lies in
different banks.

6.2 Spectra
-----------

``spectrum_reference`` and ``spectrum_composite`` hold bin k at word k, in
the format of the working banks.

6.3 Grid
--------

The grid has eight rows of 256 delays, each a 32-bit unsigned cell. The last
inverse stage gives delays d and d+128 (d < 128) from one butterfly, and both
are kept in one word:

- grid bank d mod 4
- word 32 r + (d >> 2)
- delay d in bits 31:0, delay d+128 in bits 63:32

The last inverse stage issues its butterflies in the order below, so that
each grid bank receives one word every two cycles. In cycle pair n (0 to 31)
lane 0 takes i = 4n and lane 1 takes i = 4n+3 in the first cycle, and lane 0
takes 4n+1 and lane 1 takes 4n+2 in the second.

Each update is a read-modify-write: the read address in cycle 0, the read
data register in cycle 1, the 32-bit add into the bank's own write
register in cycle 2, and the saturating clamp and the write in cycle 3. A bank reads on its even cycles and
writes on its odd ones. A word is never read while its update is pending,
and host and sequencer reads take idle cycles of the bank.

7. Memory enables
=================

7.1 Enable pins
---------------

An SRAM is enabled only in a cycle that reads or writes a word that the
datapath uses, so SRAM power follows the schedule of section 4. Every
macro is disabled while ``test_mode`` is high. An enabled single-port macro
makes exactly one access, a read or a write, and its read enable is low
while it writes, because the write-through read of the macros is never
used. The wrappers drive the macro pins as follows.

.. table:: Macro enable pins

   ====================================  ==============================  ===========  ===========
   Macro port                            Chip enable (MEN)               Write (WEN)  Read (REN)
   ====================================  ==============================  ===========  ===========
   capture buffers, spectra, grid banks  access, and ``test_mode`` low   write        not write
   working bank, port A                  read, and ``test_mode`` low     low          high
   working bank, port B                  write, and ``test_mode`` low    high         low
   ====================================  ==============================  ===========  ===========

7.2 Accesses by phase
---------------------

The ports enabled in each phase of a coarse segment are listed below. In
every phase the buffer being filled is also written once for each pair
that capture stores.

.. table:: Enabled ports in a coarse segment

   ========================  ================  ==============  ====================  ====================
   Phase                     Capture buffer    Spectra         Working banks         Grid banks
                             being processed
   ========================  ================  ==============  ====================  ====================
   load with stage 1         read every cycle  none            two writes a cycle    none
   stages 2 to 7             none              none            four reads and four   none
                                                               writes a cycle
   last forward stage        none              each written    four reads every      none
                                               every cycle     second cycle
   row: product and stage 1  none              both read       one write a cycle     none
                                               every cycle
   row: stages 2 to 7        none              none            four reads and four   none
                                                               writes a cycle
   row: last inverse stage   none              none            four reads a cycle    each bank every
                                                                                     cycle, reads on even
                                                                                     and writes on odd
   ========================  ================  ==============  ====================  ====================

A zoom segment loads the reference with the composite of row 0, as in the
coarse pass, and reloads the composite alone through the derotator for each
of rows 1 to 7. A composite-only load reads the capture buffer for 256
cycles, writes one working bank a cycle, runs stages 2 to 7 on one region,
and writes only ``spectrum_composite`` in its last stage. Each row then
runs as in the coarse pass.

The peak-power phase is the overlap of section 4, where the product and
stage 1 of row r+1 run while the lanes finish the last stage of row r. In
one cycle of it both spectra are read, four working bank ports read and one
writes, every grid bank makes one access, and the buffer being filled may
take a pair. At most 12 of the 16 macro ports are enabled in one cycle.

7.3 Accesses per segment
------------------------

Every enabled cycle carries one word, so the accesses of each macro follow
from the schedule. An acquisition of Sc coarse and Sz zoom segments makes
the accesses below.

.. table:: Accesses per segment

   ==========================  ==========================  ==========================
   Macro                       Coarse segment              Zoom segment
   ==========================  ==========================  ==========================
   capture buffers             256 reads                   2,048 reads
   ``spectrum_reference``      256 writes, 2,048 reads     256 writes, 2,048 reads
   ``spectrum_composite``      256 writes, 2,048 reads     2,048 writes, 2,048 reads
   working banks, together     17,920 reads and 17,920     30,464 reads and 30,464
                               writes                      writes
   grid banks, together        1,024 writes and 1,024      1,024 writes and 1,024
                               reads                       reads
   ==========================  ==========================  ==========================

A transform reads and writes every point once in each stage that the lanes
run, and its stage 1 only writes, so one transform makes 1,792 working bank
reads and 1,792 writes. A coarse segment runs 10 transforms and a zoom
segment 17. The first segment of each pass writes the grid without reading
it, so an acquisition makes 1,024 (Sc + Sz - 2) update reads of the grid.
The interpolation adds two to six neighbour reads, and each host grid read
adds one. Capture writes each stored segment whole, 256 words, into a free
buffer.

While ``STATUS.BUSY`` is low, the only SRAM accesses are host grid reads
and the write of a pair taken in the last cycle of an acquisition.

8. Clock gating
===============

Six clock gates (``clock_gate`` on ``sg13g2_slgcp_1``) stop the clocks of
the wide datapath registers while their unit holds no work. The test enable
of every gate is ``test_mode`` or ``scan_en``, so either input holds every
gate open. In functional mode both are low, and each gated clock runs only
in the cycles listed below.

.. table:: Gated clocks

   ====================  ==============================================  ==============  ===============
   Gate                  Runs                                            Coarse segment  Zoom segment
   ====================  ==============================================  ==============  ===============
   capture write         one cycle for each pair of the sample           one a pair      one a pair
                         handshake, with or without an acquisition
   forward loader        each forward load, 256 cycles and 9 of          265             2,120
                         pipeline
   spectral product      each forward load (derotation) and each         2,358           4,192
                         row's product, 256 cycles and 6 of pipeline
   lane 0, lane 1        each butterfly pass of the lane, with 4         about 4,880     about 7,740
                         cycles of pipeline                              each            (lane 0), 9,550
                                                                                         (lane 1)
   detection             while a point is in the detection pipeline,     about 550       about 580
                         and during the soft reset
   ====================  ==============================================  ==============  ===============

A composite-only load uses lane 1 alone in its last forward stage, so lane
1 runs longer in a zoom segment. With no acquisition running and both test
inputs low, only the capture write clock runs, and the detection clock
during a soft reset. In the peak-power overlap both lane clocks, the product
clock and the detection clock run together.

9. Planned size
===============

At ``LANES = 2`` the core holds about 64,000 standard cells before the
clock tree, twice the 32,000 of the first estimate. The count below was
taken from the scan-inserted netlist of run D. Registers carry their unit
in their instance name, and each unnamed gate is counted with the unit of
most of its neighbours, so the split between units that share many nets is
approximate to a few hundred cells.

.. table:: Standard cells by unit (run D, scan-inserted netlist)

   ========================  ========================  ======  ==========  ========
   Unit                      Module                    Cells   Area (um2)  Estimate
   ========================  ========================  ======  ==========  ========
   Sample receiver           ``sample_receiver``       364     9,200       1,000
   Capture                   ``capture``               901     18,400      800
   Fine derotator            ``fine_derotator``        1,251   15,800      3,500
   Transform engine          ``transform_engine``,     28,357  400,900     12,000
                             ``butterfly_lane``
   Spectral product          ``spectral_product``      10,656  141,700     3,500
   Detect and accumulate     ``detect_accumulate``     17,894  281,500     5,000
   Sequencer                 ``sequencer``             3,912   66,700      3,500
   Host interface            ``spi_target``,           838     20,000      2,500
                             ``register_file``
   Clocks, resets and test   ``clock_reset``, scan     53      1,100       200
                             output ties
   Total                                               64,226  955,500     32,000
   ========================  ========================  ======  ==========  ========

The two lanes hold 19,329 of the transform engine's cells. The rest is the
forward loader with the reference energy, the bank addressing and
crossbar, the twiddle tables and the output registers of the working
banks.

The estimate counted a butterfly lane with its share of detection at about
5,500 cells, and the multipliers and squarers are far larger than that
allowed. Each complex multiplier (one in each lane, and one in the spectral
product that also serves the derotator) forms, for each coefficient nibble
and each of the real and imaginary parts, the sum of two 16 by 4-bit
products, and joins them over three pipeline stages. Synthesized alone, one
multiplier maps to about 7,000 cells and each of the eight squarers of
detection to about 900, about 28,500 cells together. This is an estimate,
since the chip's synthesis shares and buffers logic across module
boundaries. Detection also holds eight 32-bit saturating adders for the
grid update (each grid bank has its own adders and write register beside
its pins), the peak
tournament, and the complex points that travel alongside the powers.

Placement and chain stitching add 4,646 repair buffers and two lockup
latches, and replace the four scan output ties with two tie cells, which
gives 68,872 cells in the placed database of run D after its timing
repair. The
clock tree and the hold and timing repairs bring the routed database of run
D before its ECO to 78,032 cells. The sign-off size check holds the
synthesized netlist, buffers and ties aside, to at most 1.5 times the
planned 64,000 cells, and run D's synthesized netlist has 56,160 such
cells.
