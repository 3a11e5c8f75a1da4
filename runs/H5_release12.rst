.. ============================================================================
.. H5_release12.rst
.. Record of the release 1.2 run
.. ============================================================================

======================================
Run H5: release 1.2, built at 6.90 ns
======================================

Run H5 is ``HOME=$(mktemp -d) make signoff RECORD=--record THREADS=8`` in
a clean clone of commit 441b531, started at 04:49. That commit holds the
flow of run H4 with the two fixes that run H4 found (``runs/H4_release12.rst``):
the ECO moves a stray buffer on a near-failing path into the box of its
pins (93ac937), and the finish stage places each widened trunk stub clear
of other nets (f02012a). It also starts the 137 MHz sign-off an hour after
the 145 MHz one, once 26 GB are free, with seven threads, where run H4 ran
both side by side from the start and lost the 137 MHz run to the kernel's
out-of-memory killer. The make ran unattended; the own checks of
section 3 and the layout picture were run by hand in the clone beside it,
in work folders of their own, and read only its outputs.

1. Up to the final database
===========================

Every stage database up to the fourth ECO round equals run H4's byte for
byte (``cmp`` of ``4_place``, ``5_resize``, ``6_cts``, ``8_route``,
``9_eco`` to ``9_eco3`` and the fourth round's trial database), so the
figures of run H4's sections 1 and 2 stand for run H5: global route
+0.02 ns with 2 detoured nets after repair, routed -0.0759 ns through
``place16906``, which the first round moved 355 um, and four rounds kept
by the judge.

.. table:: ECO rounds of run H5 on the sign-off's extraction, 145 MHz configuration

   ==============================  ==========  ==========  ==========  ==========  ==========
   Figure                          routed      round 1     round 2     round 3     round 4
   ==============================  ==========  ==========  ==========  ==========  ==========
   setup, func, slow               -0.0759     +0.1894     +0.1894     +0.1894     +0.1894
   hold, func, fast                -0.0085     +0.0061     +0.0217     +0.0223     +0.0226
   hold, scan, fast                -0.9837     +0.0060     +0.0217     +0.0223     +0.0232
   judge                           -           keep        keep        keep        keep
   ==============================  ==========  ==========  ==========  ==========  ==========

The finish stage's report, which reads a SPEF of each corner, printed
+0.1870 ns of setup and +0.0229 ns of hold. Its widened stubs at the
place of run H4's spacing fault now stand clear of other nets:

.. code-block:: text

   Trunk stub: clock_trunk_net_4 Metal2 at (1376.160 1283.520) widened 0.000 um to one side,
       ends pulled back 0.000 and 0.100 um, 0.247 um from the nearest other net
   Trunk stub: clock_trunk_net_4 Metal2 at (1377.120 1282.000) widened -0.100 um to one side,
       ends pulled back 0.000 and 0.000 um, 0.235 um from the nearest other net

The final ``.odb``, ``.def`` and ``.v`` equal those that the finish stage
of f02012a wrote from run H4's fourth ECO database by hand in the tenth
session (``runs/H4_release12.rst``, section 4), on which the trunk check
passed and the sign-off's ``routing`` failed only ``top_layer``.

.. table:: Run H5's stage times, eight threads (a CI run shared the machine up to 05:27)

   ==========================  ========
   Stage ends                  time
   ==========================  ========
   synthesis                   04:57
   placement                   05:12
   clock tree                  05:29
   global route                05:39
   detailed route              06:28
   ECO rounds 1 to 4           07:03, 07:25, 07:45, 08:07
   finish                      08:09
   ==========================  ========

2. Sign-off
===========

``make signoff`` wrote the GDS at 08:48 and started the 145 MHz
sign-off with fourteen threads, and the strict antenna deck beside it.
The 137 MHz sign-off waited for the stagger and then for 26 GB of free
memory, and started at 10:28 with seven threads:

.. code-block:: text

   stagger_wait.sh: 5982 s after the first run's start, 27 GB available: starting

The metal-only trial's sign-off runs on this database
(``runs/H5_eco_metal_trial.rst``) shared the machine from 08:11, which
delayed that start; the trial's DRC was stopped at 10:59 when free memory
fell under 7 GB. The largest processes were each run's main process
(8.2 to 8.9 GB), the single-thread deck ``extra0`` (3.9 GB) and the other
decks (1 to 3.6 GB each); the 145 MHz run held at most six decks at once.

Every check but ``drc`` has ended in both runs, with the same result:

.. code-block:: text

   PASS  design, placement, bench, size, structure, crossings, antenna, grid,
         coverage, parasitics, electrical (19 of 19), equiv, slack (39 of 39),
         corners, macros, clocks, constrained, exceptions, sdc, gatesim,
         power, rtl, ir, lvs (26 of 26)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 2337.000 2650.000 um, ...
   OPEN  mutants      0 of 2 items passed (25 of 30 and 13 of 20 caught)
   N/A   lock, frozen, rebuilt

``routing`` now fails only its ``top_layer`` tool item: run H4's four
Metal2 spacing markers at the widened stub are gone. Worst slack of each
mode and corner in the sign-off's own timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ns, equal to run
H4's:

.. table:: Run H5's final database, whole sign-off timing

   ====================  ==========  ==========  ==========  ==========
   Mode, corner          137 setup   137 hold    145 setup   145 hold
   ====================  ==========  ==========  ==========  ==========
   func, slow            +0.5870     +0.0765     +0.1870     +0.0765
   func, typical         +3.1473     +0.0469     +2.7473     +0.0469
   func, fast            +3.4142     +0.0229     +3.2142     +0.0229
   scan, slow            +0.5853     +0.1860     +0.1853     +0.1860
   scan, typical         +3.2571     +0.0875     +2.8571     +0.0875
   scan, fast            +4.6256     +0.0229     +4.2256     +0.0229
   ====================  ==========  ==========  ==========  ==========

Static drop (``ir/VDD.log``, ``ir/VSS.log``): VDD 1.13% and VSS 0.86% at
the 137 MHz grade's peak, VDD 1.20% and VSS 0.91% at the 145 MHz grade's,
against 1.6%. The strict antenna deck passed (worst cumulative ratio
215.2 on TopMetal2, bar 220).

The **145 MHz run ended in SIGNOFF OPEN** after 11,024 s, with DRC
clean and open only the two pending rows of release 1.1:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11024 s
         note: not counted: 865 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF OPEN teesta_acq_145 (not signed off): 26 passed; open: mutants, routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... wire_length_um=3.8425e+06 power_mw=182.22 period_ns=6.9
         setup_slack_ns=0.1853 hold_slack_ns=0.022898 ...

Its figures were written to the clone's ``runs/signoff.csv`` and copied
to the main line. The 137 MHz run's DRC, in its single-thread deck since
10:55, had not ended at this session's last commit, so that grade has no
verdict yet and its rows in ``runs/signoff.csv`` are still run G1's.

3. Own checks run by hand
=========================

The own checks that need only the final database were run by hand in the
clone at 09:58, beside the sign-off, with the commands that ``make
signoff`` runs after it and their own work folders:

.. code-block:: text

   TRUNK CHECK PASS: 5 trunk nets, 0 pin-access stubs over their pins, 11 inside patches
   ok    utilization                51.8% of 4051200 um2 (78316 cells and macros)
   ok    spare control reach        1038 cells of sequencer registers spi capture, farthest 98.7 um
   ok    hold delays at SRAM inputs 436 delay cells, 0 reach an SRAM input and other logic
   FLOORPLAN CHECK PASSED
   SCAN PASS: 4 chains, 3290 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns

The floorplan check ran with the 145 MHz grade's period (6.90 ns). Once
the 145 MHz run had ended, its clock check and electromigration were run
by hand in the same way, from that run's extraction and currents:

.. code-block:: text

   CLOCK func slow insertion 2.712 ns spread 0.540 ns
   CLOCK func typical insertion 1.787 ns spread 0.373 ns
   CLOCK func fast insertion 1.263 ns spread 0.271 ns
   CLOCK scan slow insertion 2.712 ns spread 0.540 ns
   CLOCK scan typical insertion 1.787 ns spread 0.373 ns
   CLOCK scan fast insertion 1.263 ns spread 0.279 ns
   CLOCK CHECK PASS
   Limits at 1.25 times the current of 181.03 mW against 0.5 of .../sg13g2_tech.lef
     Metal1      53.3%    0.0939     0.440  VDD Metal1 0.44 um wide, (1402.24 1281.42) to (1402.96 1281.42)
   EM CHECK PASS: 2 supply nets

The clock check and electromigration at the 137 MHz grade, and the views,
were not run: they need the 137 MHz run's output, and ``make signoff``
runs them after it.
