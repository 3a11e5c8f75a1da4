.. ============================================================================
.. E3_detour_eco.rst
.. Run E3: the ECO buffers the drivers of detoured nets
.. ============================================================================

=====================================================
Run E3: the ECO buffers the drivers of detoured nets
=====================================================

Run E3 is run E2's routed database (``build/pnr/8_route.odb`` of commit
f2b0517) with the ECO and finish stages of commit 2bdb115, run by
``make signoff`` with eight threads.

1. Cause
========

After run E2's two ECO rounds six setup endpoints of the engine's
multipliers still missed (-0.322 ns after round 1, -0.392 ns after round 2).
The worst path, as the sign-off's extraction timed it after round 2:

.. code-block:: text

   core.engine.lane1.b_in[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)   at (1815, 1081) um
   _118341_/Y (sg13g2_nand2_2)  145.6 fF  0.620 ns           at (1874, 1089)
     net _032116_: 688 um routed, pin box 187 um, to place18964 at (1873, 903)
   place17932/X (sg13g2_buf_8)  166.9 fF  0.235 ns           at (1920, 900)
     net to _118392_ and _118400_ at (1932, 1066): 684 um routed, pin box 175 um
   _118392_/Y (sg13g2_nor2_2)   165.2 fF  0.940 ns           at (1932, 1066)
     net _032167_: 673 um routed, pin box 171 um, to _118394_ at (1931, 896)
   slack -0.392 ns

The cells stand east of the logic column, on both sides of an east macro
row, so each of these nets runs west round the row through the column
and back. The ECO timed every net that it touched as a straight wire. It
upsized or swapped the pins of such a gate, the estimate showed the path
met (round 2: +0.002 ns after three pin swaps and no resize), and the
reroute brought the detour back.

2. Fix
======

Before anything is estimated, the ECO (``flow/scripts/eco.tcl``) walks
every setup path within 0.20 ns of failing on the extracted parasitics, and
gives each net that is routed over twice its pin box and over 300 um a
``sg13g2_buf_8`` beside its driver, unless a buffer or inverter of size 8
or 16 already drives it. The gate then drives a few micrometres, and the
buffer the detour. In the same commit the ECO times its fast scenes with
the fast corner's wire capacitance (0.786 of the slow one, as in every
other stage), and the first scan pin of each chain takes delay cells up to
0.15 ns of hold, not 0.02 ns.

3. Rounds
=========

.. code-block:: text

   Round 1 (9_eco, 43 min)  8 detoured nets buffered, among them _032116_ (688 um)
                            and _032167_ (673 um); design repair 40 buffers in 34 nets;
                            scan inputs 4 to 5 delay cells each; 7 hold buffers;
                            489 cells and 426 nets changed, 236 nets rerouted,
                            18 diodes, 0 router and 0 antenna violations
   Round 2 (9_eco2, 16 min) 3 more detoured nets buffered; 5 buffers in 3 nets for
                            slew; 2 hold buffers; 38 cells and 23 nets changed,
                            22 nets rerouted, 0 router and 0 antenna violations

Each round's database timed on the sign-off's extraction (``signoff run
--only parasitics,corners,slack,clocks,electrical``):

.. table:: Run E3, worst slack on the sign-off's extraction (ns)

   ==============  ===========  ===========  ===========  ===========
   Check           E2 ECO 2     E3 round 1   E3 round 2   Corner
   ==============  ===========  ===========  ===========  ===========
   Setup, func     -0.392 (6)   +0.003       +0.003       slow
   Hold, func      +0.042       -0.0001 (1)  +0.006       fast
   Hold, scan      -0.042 (1)   +0.020       +0.020       fast
   Setup, scan     +0.80        +0.85        +0.85        slow
   Slew            passes       2 SRAM pins  passes       slow
   ==============  ===========  ===========  ===========  ===========

After round 1 two SRAM data inputs (``capture_buffer1`` ``A_DIN[38]`` at
0.602 ns and ``spectrum_composite`` ``A_DIN[13]`` at 0.601 ns, against
0.595 ns) were over their slew limit and one SRAM address input was
0.1 ps short of hold at the fast corner; round 2 mended all three. The
worst setup path after round 2 starts at the same register,
``core.engine.lane1.b_in[16]``, and ends at ``data_re_sin[2][17]``.
Clock insertion of ``clk`` at the slow corner is 2.642 ns (mean over the
registers) and clock-pin slew 68.5 ps at typical.

4. Whole sign-off
=================

``make signoff THREADS=8 RECORD=--record`` then built the final database
(the finish stage widened 170 TopMetal straps to 6.0 um and the trunk's
seven pin-access stubs to 0.40 um), the GDS with the Metal2 to Metal5 fill,
and ran the whole sign-off on it (2 hours 2 minutes, most of it DRC),
recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL teesta_acq (not signed off): 26 passed; failed: drc;
     open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39    setup +0.001629 ns, hold +0.007501 ns
   PASS  electrical   19 of 19
   PASS  lvs          26 of 26
   PASS  ir           2 of 2      VDD 1.1487 %, VSS 0.8875 % (at most 1.6)
   PASS  power        5 of 5      183.5 mW over 224,697 to 225,157 ns
   FAIL  drc          3 of 4      rule/TM2.b: 4 of 'Min. TopMetal2 space or notch: 2.0 um'
                                  at (360.08, 456.15), (360.08, 1061.05), (2394.64, 456.15)
                                  and 1 more
   OPEN  routing      5 of 6      top_layer (the tool row)
   OPEN  mutants      0 of 2      83.3 %, 65 %

Every metal density rule passed, so the fill closes the windows that failed
on run E2. Each TM2.b marker is an edge pair 0.985 um apart at y = 455.655
and 456.64 um (and 1,060.655 and 1,061.44 um) over the VSS ring on the west
and east sides. The finish stage had widened every horizontal TopMetal2
stripe narrower than 6.0 um, among them the stripes from the VSS pads to
the ring (3.33 um, from the grid stage's pad connection), so the stripe at
449.655 to 455.655 um came 0.985 um from the first core strap of VSS at
456.64 um over the ring. The finish stage now widens only straps that lie
inside the outer edge of the core ring (106 straps; 64 pad stripes keep
their width); its DRC and IR are judged by the next whole sign-off.

The own checks of ``make signoff`` on the same database all passed:

.. code-block:: text

   SCAN PASS: 4 chains, 3438 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   CLOCK func slow insertion 2.713 ns spread 0.208 ns        (3.5 ns, 0.6 ns)
   CLOCK scan slow insertion 3.147 ns spread 0.642 ns        (figures only)
   EM CHECK PASS: 2 supply nets    worst Metal1 57.7 %, TopVia2 39.4 % of half the limit
   TRUNK CHECK PASS: 5 trunk nets, 0 pin-access stubs over their pins, 7 inside patches
   FLOORPLAN CHECK PASSED          51.9 %, 0 of 72,492 routed nets above Metal5
   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view

5. Run E4: the pad stripes kept at their width
==============================================

Run E4 is run E3's ECO database (``9_eco2.odb``) with the finish stage of
commit eec18ad, which widens only the straps inside the outer edge of the
core ring, run by ``make signoff THREADS=8 RECORD=--record``. Against run
E3, 64 stripes from the supply pads to the ring keep their width of
3.33 um, and 106 straps are widened to 6.0 um.

.. code-block:: text

   SIGNOFF OPEN teesta_acq (not signed off): 27 passed; open: mutants, routing
   PASS  slack        39 of 39
   PASS  electrical   19 of 19
   PASS  ir           2 of 2      VDD 1.15 %, VSS 0.89 % (as on run E3)
   PASS  drc          3 of 3      no TM2.b marker; density passes
   PASS  lvs          26 of 26
   OPEN  routing      5 of 6      top_layer (the tool row)
   OPEN  mutants      0 of 2

On run E4's database, run by hand from the same database and sign-off
output while ``make signoff`` was still building the views:

.. code-block:: text

   CLOCK func slow insertion 2.713 ns spread 0.208 ns
   EM CHECK PASS: 2 supply nets    worst Metal1 57.7 %, TopVia2 39.4 % of half the limit
   TRUNK CHECK PASS: 5 trunk nets, 0 pin-access stubs over their pins, 7 inside patches
   FLOORPLAN CHECK PASSED          51.9 %, 0 of 72,492 routed nets above Metal5

The session that ran ``make signoff`` ended while it built the timing
views. The rest was then run on the same database and sign-off output:
``make views`` (with the final database and GDS taken as built), the scan
shift simulation and the four-state check, and ``signoff run --only
routing`` once more for the ``tool:`` row:

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view
   SCAN PASS: 4 chains, 3438 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   OPEN  routing      5 of 6 items passed, 626 s
           fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 2337.000 2650.000 um, ...
