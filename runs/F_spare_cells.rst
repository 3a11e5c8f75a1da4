.. ============================================================================
.. F_spare_cells.rst
.. Runs F1 and F2: spare cells in the base layers
.. ============================================================================

================================================
Runs F1 and F2: spare cells in the base layers
================================================

Run F1 is the first build with spare cells (physical design, section 5.3)
and with ECO rounds judged on the sign-off's extraction. It is ``make
signoff`` from a fresh clone of commit 3a2f9b7 with an empty home::

   git clone REPOSITORY rel11 && cd rel11
   HOME=$(mktemp -d) make signoff THREADS=8 RECORD=--record

Run F1 was stopped during its GDS stage, after its second ECO round had
left one hold endpoint failing on the extraction (section 3). Run F2
continues it in the same clone, pulled to commit 894e68b, with the same
command. Its third ECO round starts from F1's second, and the finish
stage, the GDS and the whole sign-off follow.

1. Time
=======

From the files' times in the clone's ``build/``:

.. table:: Stage times of runs F1 and F2

   ===================================  ========  ========
   Stage                                Ended     Minutes
   ===================================  ========  ========
   start (F1)                           00:19:06  -
   synthesis                            00:21:32  2
   floorplan, scan, grid                00:21:57  0.5
   placement with spares                00:32:26  10
   resize                               00:34:05  2
   clock tree                           00:38:59  5
   global and detailed route            01:34:13  55
   ECO round 1 with both extractions    01:57:44  24
   ECO round 2 with its extraction      02:17:15  20
   stopped in the GDS stage             02:41     -
   start (F2)                           02:44:15  -
   ECO round 3 with its extraction      02:57:31  13
   finish                               02:57:58  0.5
   GDS: seal ring, metal fill, density  03:28:07  30
   whole sign-off (``-j 8``)            05:38:49  131
   ===================================  ========  ========

2. Spare cells
==============

The place stage added the clusters after global placement and scan
stitching, and the design's own cells kept their global placement: the
placed timing equals run E2's (setup -1.14 ns, TNS -8.04 ns, ideal clocks).

.. code-block:: text

   Spare clusters: 108 (76 on the grid, 15 for reach, 17 near control units, 19 in detect_fence)
   Spare cells: sg13g2_inv_1 216, nand2_1 108, nor2_1 108, a21oi_1 108, o21ai_1 108,
                mux2_1 108, buf_4 108, sdfrbpq_1 108, tielo 324
   Spare total: 1296 cells, 17440 um2
   check_setup: 108 lines on spare cells left out

``check_floorplan.tcl`` on the final database of run F2:

.. code-block:: text

   ok    signal wires above Metal5  0 of 72821 routed nets
   ok    utilization                52.3% of 4051200 um2 (77342 cells and macros)
   ok    flops on chains            6747 of 6747 flops, 108 spare flops left out
   ok    spare cells                1296 cells (12 a cluster), 17440 um2, 0 misnamed
   ok    spare inputs tied          2268 inputs, 0 not on a tielo of their cluster
   ok    spare outputs open         972 outputs, 0 connected
   ok    spare tie fanout           324 tie nets, largest fanout 7, limit 8
   ok    spares over macros         1296 cells, 0 over a macro
   ok    spares in fence            19 clusters inside detect_fence, 0 across its edge or out of its group
   ok    spare reach                39675 row sites, farthest 149.1 um from a full cluster, limit 150 + 10
   ok    spare control reach        1038 cells of sequencer registers spi capture, farthest 97.2 um, limit 100 + 10
   ok    spares off chains          108 spare flops, 0 on a chain
   FLOORPLAN CHECK PASSED

The spares take 1.7% of the placed cells and 0.43% of the core, and
utilization rose from 51.9% (run E4) to 52.3%, under the 53% of the
specification.

3. ECO rounds
=============

Each round's database was extracted and timed by ``signoff run --only
parasitics,slack,electrical`` and judged by ``eco_judge.py`` against the
round's start. Every round was kept.

.. table:: Runs F1 and F2, worst slack on the sign-off's extraction (ns)

   ===========================  ========  ==========  ==========  ==========
   Figure                       Routed    Round 1     Round 2     Round 3
   ===========================  ========  ==========  ==========  ==========
   Setup, func, slow            -0.242    +0.112      +0.148      +0.170
   Setup, scan, slow            +0.675    +0.973      +0.973      +0.973
   Hold, func, fast             -0.043    -0.0065     -0.0070     -0.0070
   Hold, scan, fast             -0.892    -0.0065     -0.0070     -0.0070
   Hold, scan, slow             -2.002    +0.152      +0.149      +0.149
   Slew and capacitance, slow   35 pins   2 pins      none        none
   Cells changed                -         486         8           5
   Nets rerouted                -         238         14          13
   ===========================  ========  ==========  ==========  ==========

Setup at the slow corner in func ends at +0.170 ns, against +0.002 ns on
run E4, with the same flow up to the ECO apart from the spares. Why the
margin grew was not traced.

The legalization rule held to the stages up to routing. Every round's log
reports no cell moved to the column; the second round moved one slew
buffer beside the macro that it stood over instead:

.. code-block:: text

   9_eco.log   Fences joined: 17 cells by position, 0 over macros or keep-outs by their
               neighbours, 0 moved to the column, 0 moved beside a macro or keep-out
   9_eco2.log  Fences joined: 0 cells by position, 0 over macros or keep-outs by their
               neighbours, 0 moved to the column, 1 moved beside a macro or keep-out
   9_eco3.log  Fences joined: 0 cells by position, 0 over macros or keep-outs by their
               neighbours, 0 moved to the column, 0 moved beside a macro or keep-out

That buffer, ``wire23597`` (``sg13g2_buf_4``, on the net to
``capture_buffer1`` pin ``A_DIN[19]``), stands at (1779.8, 468.7) um, 28.6 um
from its driver and 106 um from its load. Run E3's rule had put its
counterpart 358 um from its driver.

One hold endpoint stayed 7 ps short at the fast corner in both modes,
``spectrum_composite.read_data[20]`` to the scan data input of
``multiply.high_im[24]``. The second round's hold repair started from it
at -0.007 ns and ended with +0.020 ns on its estimate and no cell in front
of it. The third round did the same and put its one hold buffer in front of
another endpoint (``read_data[29]``). Each round was kept, because no
figure got worse by more than 1 ps, but neither mended the endpoint.

4. Last hold endpoint
=====================

The fourth ECO round (``ECO_HOLD_DELAYS``), added after run F2 had passed
its ECO stage, puts one delay cell in front of each hold endpoint that
fails on the extraction and whose net the round's repair left alone. It was tried by hand on run F2's third-round
database, with four threads, and its result was extracted and timed by the
sign-off (``signoff run --only parasitics,slack,electrical -j 2``):

.. code-block:: text

   ECO: 1 hold endpoints fail on the extraction
   Hold on the extraction: core.engine.product.multiply.high_im[24]$_DFF_P_/SCD gets a
     delay cell, now 0.275 ns on the estimate
   ECO: 2 cells and 2 nets changed, 11 nets rerouted
   Router violations: 0, antenna violations: 0
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   figures: setup_slack_ns=0.17017 hold_slack_ns=0.022852

Run F2 itself went on without that round, so its sign-off fails on the
one hold endpoint.

5. Whole sign-off of run F2
===========================

``make signoff`` ran the whole sign-off on run F2's final database and GDS
with eight threads (03:28 to 05:39, DRC 7,835 s of it):

.. code-block:: text

   SIGNOFF FAIL teesta_acq (not signed off): 25 passed; failed: slack;
     open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  slack        37 of 39    hold -0.006973 ns at fast in func and scan, 1 endpoint,
                                  read_data[20] to high_im[24]/SCD; setup +0.168 ns
   PASS  equiv        6 of 6      with 108 unclocked spare flip-flops
   PASS  gatesim      24 of 24
   PASS  structure    7 of 7
   PASS  constrained  19 of 19
   PASS  electrical   19 of 19
   PASS  clocks       13 of 13    clock-pin slew 67.6 ps at typical
   PASS  power        5 of 5      183.5 mW over the peak window
   PASS  ir           2 of 2      VDD 1.149 %, VSS 0.891 % (at most 1.6)
   PASS  lvs          26 of 26
   PASS  drc          3 of 3
   OPEN  routing      5 of 6      top_layer, the tool row
   OPEN  mutants      0 of 2      25 of 30, 13 of 20

Apart from that endpoint, the spare cells and the new ECO rounds passed
every check of the sign-off, DRC, LVS and the equivalence proof among
them. The own checks that ``make signoff`` runs after the sign-off all
passed on run F2's final database (``make signoff`` itself ended with
status 2, because the sign-off failed):

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view
   scan flops in netlist: 6747, stitched: 6747, spare flops left out: 108
   SCAN PASS: 4 chains, 3438 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   CLOCK func slow insertion 2.703 ns spread 0.244 ns          (3.5 ns, 0.6 ns)
   CLOCK scan slow insertion 3.084 ns spread 0.626 ns          (figures only)
   EM CHECK PASS: 2 supply nets     worst Metal1 58.5 % of half the limit (VSS)
   TRUNK CHECK PASS: 5 trunk nets, 1 pin-access stubs over their pins, 7 inside patches
   ok    utilization                52.3% of 4051200 um2 (77342 cells and macros)
   FLOORPLAN CHECK PASSED

``lock`` is not applicable in a clone outside the working copy.
``make signoff`` wrote the run's figures to the clone's
``runs/signoff.csv``, which was not copied into the repository, because
run F2 is not a release.

6. Strict antenna deck on run F2's GDS
======================================

The sign-off tool's closing guide (section ihp-sg13g2) warns that the
kit's antenna deck counts a net as protected by a diode that only a
higher metal joins, and that the sign-off does not see the antenna
charge on nets across a macro's edge. The deck derived as the guide
gives (``scripts/antenna_strict.sh``, one thread, 57 minutes) was run on
run F2's final GDS, and ``scripts/antenna_strict.py`` read its report:

.. code-block:: text

   Markers: 16; worst cumulative metal ratio 214.5
   ok   Ant.b_Metal4 .. Ant.b_TopMetal2  (1986.915, 2166.11), (1986.915, 2164.51)   210.0
   ok   Ant.b_Metal4 .. Ant.b_TopMetal2  (1986.915, 1756.39), (1986.915, 1754.365)  214.5
   ANTENNA STRICT PASS

The 16 markers are two nets, each with two gate shapes, seen at every
level from Metal4 up. Both lie inside SRAM macros at the same x:
``core.detect.grid_bank3.macro`` and ``core.detect.grid_bank1.macro``
(found by the instance outline at each point). Almost all of each net's
ratio is Metal4 (187.2 and 191.0 of the sum), and no diode joins either net
through Metal4 or below. Both are over the deck's 200 and under the 220 that
the guide lets stand. Which macro pin each gate belongs to was not traced.
The same parser with the bar at 200 fails on all 16 markers, which shows
that it can fail.
