.. ============================================================================
.. E5_release_clone.rst
.. Run E5: make signoff from a clean clone, as a new user would run it
.. ============================================================================

==================================================================
Run E5: ``make signoff`` from a clean clone of commit 6f2936c
==================================================================

Run E5 is the release trial of the chip: a fresh clone of commit 6f2936c
into an empty folder, with an empty home, built only by the command that
the README gives::

   git clone REPOSITORY release_clone && cd release_clone
   HOME=$(mktemp -d) make signoff THREADS=8

Nothing was copied into the clone; every stage ran from synthesis. The
machine also ran run E4's release check (``signoff run --release -j 5``)
and a CI check during the run.

1. Time
=======

From the files' times in the clone's ``build/``:

.. table:: Stage times of run E5

   ===================================  ========  ========
   Stage                                Ended     Minutes
   ===================================  ========  ========
   start                                13:44:19  -
   synthesis                            13:47:28  3
   floorplan, scan, grid                13:47:55  0.5
   placement                            13:59:28  12
   resize                               14:01:40  2
   clock tree                           14:06:45  5
   global route                         14:13:02  6
   detailed route                       14:53:53  41
   ECO round 1 (with its extraction)    15:28:41  35
   ECO round 2 (with its extraction)    15:43:51  15
   finish                               15:45:34  2
   GDS: seal ring, metal fill, density  16:16:42  31
   whole sign-off (``-j 8``)            18:33     137
   views and own checks                 18:47:19  14
   total                                -         303
   ===================================  ========  ========

2. Same result as runs E2, E3 and E4
====================================

The flow repeats exactly at a fixed thread count. The logs of placement,
resize, clock tree, detailed route and both ECO rounds equal those of run
E2 (stages to detailed route) and run E3 (the ECO rounds) line for line,
once the lines that give times, memory and thread counts are left out. The
final DEF and netlist equal run E4's byte for byte
(md5 ``5a286e94...`` and ``f21d61e5...``). The final GDS has the same size
as run E4's; of its 13,637,456 records only the 535 that carry dates
(one ``BGNLIB`` and 534 ``BGNSTR``) differ.

The whole sign-off took 137 minutes, DRC 8,194 s of it. ``make signoff``
ended with exit status 0 after 5 hours 3 minutes.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF OPEN teesta_acq (not signed off): 27 passed; open: mutants, routing;
     not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 8194 s
   PASS  lvs          26 of 26 items passed, 3089 s
   OPEN  routing      5 of 6 items passed     (top_layer, the tool row)
   OPEN  mutants      0 of 2 items passed     (25 of 30, 13 of 20)

``lock`` is not applicable in the clone, because the locked limits that it
compares against are not beside a clone. In the working copy, run E4's
sign-off and its release check passed lock.

``scripts/compare_reports.py`` on run E4's sign-off report and run E5's:

.. code-block:: text

   check   lock                                               pass            n/a
   check   record                                              n/a           pass
   figure  rtl_simulation_s                                 16.251         12.285
   COMPARE DIFFER: 3 differences, 102 figures equal

Every figure of the design (slack at each corner and mode, power, IR drop,
wire length, cells, utilization, DRC, coverage, mutants) is equal; only the
bench's run time differs, and ``record`` was not applicable to run E4,
which wrote its record itself.

4. Own checks after the sign-off
================================

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view
   SCAN PASS: 4 chains, 3438 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   CLOCK func slow insertion 2.713 ns spread 0.208 ns
   CLOCK scan slow insertion 3.147 ns spread 0.642 ns   (figures only)
   CLOCK CHECK PASS
   Metal1 57.7 % (VSS), 57.2 % (VDD) of half the limit; Via1 to Via3 at most 10.2 %
   EM CHECK PASS: 2 supply nets
   TRUNK CHECK PASS: 5 trunk nets, 0 pin-access stubs over their pins, 7 inside patches
   ok    signal wires above Metal5  0 of 72492 routed nets
   ok    utilization                51.9% of 4051200 um2 (76034 cells and macros)
   FLOORPLAN CHECK PASSED

5. Against the README
=====================

Each figure of the README's table of targets was compared with run E5's
report and own-check output: the slack of every corner and mode, power
(183.5 mW), IR drop (VDD 1.15%, VSS 0.89%), electromigration (57.7%),
insertion delay and spread (2.713 and 0.208 ns, scan 3.147 and 0.642 ns),
utilization (51.9%), cells, die outline, coverage (99.15% and 98.64%),
mutants (25 of 30, 13 of 20), DRC, LVS, trunk, scan shift and views. All
agree. The README's figures from runs E3 and E4 are therefore also run
E5's, from commit 6f2936c.

Release 1.0 is the design of this run. Its sign-off is OPEN, not PASS,
and the release bars fail on exactly the two pending rows (run E4's
release check), which the README lists with their best figures.

6. Worst timing paths of the final database
===========================================

The paths below are taken from the whole sign-off's own reports of run
E4's final database (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of
its output folder), which run E5 equals figure for figure. No new run was
made for them. The reports list the worst five paths of each path group,
and every path of the other groups (ports, scan outputs, asynchronous
resets) has more slack than the five given here.

.. table:: Five worst setup paths, func, slow corner (1.08 V, 125 C)

   ======================================  ===================================================  ==========
   Start point                             End point                                            Slack (ns)
   ======================================  ===================================================  ==========
   ``core.engine.lane1.b_in[16]``          ``core.engine.lane1.multiply.data_re_sin[2][17]``    +0.0016
   ``core.engine.lane1.b_in[16]``          ``core.engine.lane1.multiply.data_re_sin[3][18]``    +0.0021
   ``core.engine.lane1.b_in[16]``          ``core.engine.lane1.multiply.data_re_sin[2][18]``    +0.0703
   ``core.engine.lane1.b_in[16]``          ``core.engine.lane1.multiply.data_re_sin[3][17]``    +0.1075
   ``core.engine.lane1.b_in[16]``          ``core.engine.lane1.multiply.data_re_sin[3][19]``    +0.1335
   ======================================  ===================================================  ==========

All five start at one register of the second butterfly lane and end in its
multiplier's sine products. The next path group, the scan outputs, starts
at +0.539 ns (``data_im_sin[2][18]`` to ``scan_out[1]``).

.. table:: Five worst hold paths, func, fast corner (1.32 V, -40 C)

   ==================================================  ===============================================================  ==========
   Start point                                         End point                                                        Slack (ns)
   ==================================================  ===============================================================  ==========
   ``core.detect.candidate_key[151]``                  ``core.detect.grid_bank3.macro/A_DIN[43]``                       +0.0075
   ``core.engine.reference_address[3]``                ``core.engine.product.spectrum_reference.macro/A_ADDR[3]``       +0.0195
   ``core.detect.candidate_key[122]``                  ``core.detect.grid_bank3.read_data[22]/SCD``                     +0.0200
   ``core.engine.phase[2]``                            ``core.engine.loader.partial_re_low[14]/SCD``                    +0.0215
   ``core.registers.write_data_held[0]``               ``core.engine.lane1.low[27]/SCD``                                +0.0219
   ==================================================  ===============================================================  ==========

.. table:: Five worst hold paths, scan, fast corner (1.32 V, -40 C)

   ==================================================  ===============================================================  ==========
   Start point                                         End point                                                        Slack (ns)
   ==================================================  ===============================================================  ==========
   ``core.detect.candidate_key[122]``                  ``core.detect.grid_bank3.read_data[22]/SCD``                     +0.0200
   ``core.engine.phase[2]``                            ``core.engine.loader.partial_re_low[14]/SCD``                    +0.0215
   ``core.registers.write_data_held[0]``               ``core.engine.lane1.low[27]/SCD``                                +0.0219
   ``core.capture.capture_buffer1.read_data[24]``      ``core.engine.loader.derotator.rotate_im[0]/D``                  +0.0223
   ``core.engine.lane_sine[31]``                       ``core.engine.lane1.multiply.low_im[21]/SCD``                    +0.0225
   ==================================================  ===============================================================  ==========

Register names are given without the synthesis suffix (``$_DFF_P_`` and
the like); an end point names its pin where it is not a setup path's data
input. Three of the five closest hold paths in func and four in scan end
on a scan data input (``SCD``). The two
macro end points of the functional mode are not among the five worst in
scan.

7. Clock spread restated
========================

The clock check of this run took the ``clk`` pad pin's arrival (0.30 ns
at slow) off the spread as well as off the insertion, and judged only
func at slow, so the spread above is understated. The corrected check
(commit 5c948f1) was run on this run's kept final database with its
sign-off extraction, at 7.30 ns:

.. table:: Insertion and spread with the corrected clock check (ns)

   ======  ===================  ===================  ===================
   Mode    Slow                 Typical              Fast
   ======  ===================  ===================  ===================
   func    2.713 / 0.505        1.780 / 0.353        1.248 / 0.260
   scan    3.147 / 0.940        2.015 / 0.587        1.377 / 0.389
   ======  ===================  ===================  ===================

The latest sink in func is ``core.engine.lane0.multiply.data_im_cos[0][12]``, and in scan
``core.spi.write_address[3]``. The earliest is
``capture_buffer0``'s clock pin in every case. Func meets 0.6 ns at every
corner. Scan misses it at slow, because the sample and SPI trees behind
their clock muxes end late (design review SG3).
