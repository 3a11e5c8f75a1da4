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
