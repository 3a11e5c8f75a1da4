.. ============================================================================
.. H4_release12.rst
.. Record of the release 1.2 run
.. ============================================================================

==============================================
Run H4: release 1.2, built at 6.90 ns
==============================================

Run H4 is ``HOME=$(mktemp -d) make signoff RECORD=--record THREADS=8`` in
a clean clone of commit f7b4b82, started at 20:49, with the flow of run H3
and the SRAM input hold delays started 6 um outside the macros (commit
aa13235). Its first two ECO rounds were dropped by the judge (section 2).
The make was stopped at 22:36, the clone was moved to commit 93ac937,
which changes only ``flow/scripts/eco.tcl``, and the same command was run
again in the same clone at 22:38. The stages are redone when the content
of their inputs changes, so every stage up to detailed routing was kept
and the run went on from the extraction of the routed database.

1. Up to detailed routing
=========================

The placed and resized databases equal run H3's byte for byte (the
placement does not read the hold delay step). Figures are the flow's own
estimates at the slow corner.

.. table:: Run H4 up to routing

   =====================================  ==============================
   Figure                                 H4
   =====================================  ==============================
   placement, before repair               -0.27 ns, -0.38 ns
   design area after placement            1,989,391 um2 (49%)
   clock tree, setup / hold after repair  +0.07 / +0.03 ns
   SRAM input delay cells, tree stage     263 at 241 pins
   clock spread at slow, func / test      0.461 / 0.461 ns
   design area after the tree             2,073,274 um2 (51%)
   global route, before repair            -0.54 ns, -16.48 ns
   chains cut at the tree / global route  0 / 0
   global route, after repair             +0.02 ns, 0.0 ns; hold +0.03 ns
   overflow                               0
   detoured nets after repair             2 (worst 2.95, ``net18836``)
   design area after repair               2,094,719 um2 (52%)
   detailed route                         0 violations after 4 passes
   =====================================  ==============================

The only net over twice its pin box that matters is ``net18836``: the
``sg13g2_buf_1`` ``place18837`` drives 1,087 um to
``core.detect.input_high[1]``, which is not on a failing path.

2. ECO rounds
=============

The routed database, extracted by the 145 MHz configuration (6.90 ns),
read setup -0.0759 ns at slow on one endpoint, fast hold -0.0085 ns in
func, the chains' first scan pins down to -2.0095 ns of hold in scan,
17 pins over their slew limit at slow (SRAM data inputs of
``grid_bank0`` and ``grid_bank2``, up to 0.986 ns against 0.595 ns, each
driven by a gate about 190 um away) and 9 over their capacitance limit
(``capture_buffer0`` read registers, up to 340 fF against 300 fF).

The worst setup path (``core.detect.write_sum[10]`` to
``core.detect.semi_output[26]``, and the next four) ran through one
buffer:

.. code-block:: text

   _194828_/Y   (sg13g2_nand4_1)  82.9 fF  slew 1.503  delay 1.442 ns
   place16906/X (sg13g2_buf_4)    85.3 fF              delay 0.552 ns

The nand4_1 stands at (1084, 1837) um, its path's next gate ``_194830_``
at (1133, 1826) um, and the buffer between them at (1463, 1830) um, where
the placement had left it: 389 um of wire out and 339 um back. The first
round of commit f7b4b82 upsized the buffer to ``sg13g2_buf_8``; its
estimate timed the changed net as a straight wire and read +0.154 ns, and
the extraction read the nand4_1 slower under the larger load:

.. code-block:: text

   _194828_/Y   (sg13g2_nand4_1)  94.1 fF  slew 1.697  delay 1.582 ns
   place16906/X (sg13g2_buf_8)    82.6 fF              delay 0.537 ns
   setup_slack_func_slow_1p08V_125C_ns   -0.0759   -0.1951
   ECO JUDGE DROP: 1 figures worse on the extraction

The second round started from the same database with the same script and
was dropped in the same way. The third would have had the same start and
script, and the fourth runs the same repairs before its delay cells, so
the routed database, with its hold misses, would have gone to the finish
stage.
Commit 93ac937 moves such a buffer before any repair (physical design,
section 8.5):

.. code-block:: text

   Stray buffer place16906 (sg13g2_buf_4): 329 um outside the box of its pins (61 um),
       nets routed 728 um, slack -0.076 ns: moved 355 um
   ECO: 1 buffers far from their pins moved between them
   [INFO RSZ-0098] No setup violations found

.. table:: ECO rounds on the sign-off's extraction, 145 MHz configuration

   ==============================  ==========  ==========  ==========  ==========  ==========
   Figure                          routed      round 1     round 2     round 3     round 4
   ==============================  ==========  ==========  ==========  ==========  ==========
   setup, func, slow               -0.0759     +0.1894     +0.1894     +0.1894     +0.1894
   setup, scan, slow               +0.1879     +0.1879     +0.1879     +0.1879     +0.1879
   hold, func, fast                -0.0085     +0.0061     +0.0217     +0.0223     +0.0226
   hold, scan, fast                -0.9837     +0.0060     +0.0217     +0.0223     +0.0232
   hold, scan, slow                -2.0095     +0.1861     +0.1860     +0.1860     +0.1860
   slew pins over, slow            17          0           0           0           0
   capacitance pins over, slow     9           0           0           0           0
   cells changed, nets rerouted    -           310, 92     27, 21      0, 11       0, 11
   judge                           -           keep        keep        keep        keep
   ==============================  ==========  ==========  ==========  ==========  ==========

The rerouted nets of rounds 3 and 4 are the trunk's nets under its
non-default rule, which every round routes afresh. Round 4 found no hold
endpoint failing on the extraction, so it added no delay cell. No round
strung a buffer chain of three or more. The finish stage's own report,
which reads a SPEF of each corner, printed +0.1870 ns of setup and
+0.0229 ns of hold.

3. Whole sign-off
=================

``make signoff`` then ran both grades' whole sign-off side by side, with
seven threads each, beside the strict antenna deck.

The **137 MHz run was killed** by the kernel's out-of-memory killer
5,280 s in, during its DRC (``Out of memory: Killed process 25483
(python3) ... anon-rss:9218704kB``). Each run's main process held about
9 GB, and its rule decks up to 16 GB more (``extra0``, ``extra3`` to
``extra5`` and the tiled deck at once). It wrote no report, so it gave no
verdict. The checks that it had printed before, all on this database:

.. code-block:: text

   PASS  design, size, structure, bench, placement, antenna, crossings, equiv,
         coverage, grid, parasitics, electrical (19 of 19), slack (39 of 39),
         corners, clocks, constrained, exceptions, sdc, macros, power, gatesim, ir
   OPEN  routing      4 of 6 items passed
         fail rules/Metal_Spacing/Metal2: 4 in .../routing/violations.txt:
              clock_trunk_net_4 and net5537 at 1377.407 1283.100 um, ...
         fail top_layer: 44 nets above Metal5 (the tool row)

The **145 MHz run** went on alone. Every check but ``drc`` had ended
when this section was written:

.. code-block:: text

   PASS  design, size, structure, bench, antenna, placement, crossings, equiv,
         coverage, grid, parasitics, electrical (19 of 19), slack (39 of 39),
         corners, constrained, clocks, exceptions, sdc, power, macros, gatesim,
         ir, lvs (26 of 26), rtl (6 of 6)
   OPEN  routing      4 of 6 items passed (the same two items)
   OPEN  mutants      25 of 30 and 13 of 20 caught, as before

Worst slack of each mode and corner in the sign-off's own timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), in ns:

.. table:: Run H4's final database, whole sign-off timing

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
against 1.6%.

The 145 MHz run then ended in **SIGNOFF FAIL** on ``drc`` after 10,409 s:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10409 s
         fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
              at (1377.41, 1283.10) in teesta_acq, (1377.41, 1283.48) in teesta_acq
   SIGNOFF FAIL teesta_acq_145 (not signed off): 25 passed; failed: drc;
         open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=182.22 period_ns=6.9 setup_slack_ns=0.1853 hold_slack_ns=0.022917 ...

The kit's deck finds the same fault as the router's check, at the same
place (section 4). The run wrote its figures to the clone's
``runs/signoff.csv``; they are not copied into the main line, whose record
stays release 1.1's.

The ``routing`` check fails on a real rule item besides the tool row. The
pending rows ``teesta_acq:routing`` and ``teesta_acq_145:routing`` name
only ``top_layer``, but the tool counts a check with a pending row as
open whatever item fails, so the verdict OPEN of this database would hide
the spacing markers. This database is therefore **not released**.

4. The spacing markers at a widened trunk stub
==============================================

The finish stage widens the trunk's pin-access stubs to the trunk's double
width, centred on each stub. At (1377.12, 1282.0 to 1283.52) um the
widened Metal2 stub of ``clock_trunk_net_4`` reached x = 1377.32 um, and a
Via2 of ``net5537`` starts at x = 1377.455 um: 0.135 um, under Metal2's
0.21 um. The 0.20 um stub had kept 0.235 um. The stage's own router check
round each stub (``trunk_stubs_drc.*``) reported nothing: run on the final
database again with a box round that spot, ``drt::check_drc`` found only a
marker inside ``clock_trunk_net_4`` and not the one against ``net5537``,
which the sign-off's checker, reading the layout afresh with the LEF's
spacing, finds.

Commit f02012a places each widened stub clear of other nets by geometry
(physical design, section 7.1). Its finish stage, run by hand on run H4's
last ECO database (``9_eco4.odb``, four threads, 4 minutes):

.. code-block:: text

   Trunk stub: clock_trunk_net_4 Metal2 at (1376.160 1283.520) widened 0.000 um to one side,
       ends pulled back 0.000 and 0.100 um, 0.247 um from the nearest other net
   Trunk stub: clock_trunk_net_4 Metal2 at (1377.120 1282.000) widened -0.100 um to one side,
       ends pulled back 0.000 and 0.000 um, 0.235 um from the nearest other net
   Trunk stubs widened: 11

``scripts/trunk_check.tcl`` passed on that database (5 trunk nets, 11
stubs inside patches of the double width), and ``signoff run
signoff/teesta_acq_145.toml --only routing`` on it gave 5 of 6 items, with
only ``top_layer`` (the tool row) failing. No GDS was made from it, and no
other check has judged it.

5. Memory
=========

Commit f02012a also runs the two grades' sign-off one after the other
(``SIGNOFF_THREADS`` 14). Side by side they do not fit the 47 GB machine.
``make signoff`` from a clean clone then takes about three hours to the
GDS and about two for each sign-off, so the release run needs a session
of its own from its first minute.

6. Own checks
=============

After the 145 MHz run, ``make signoff`` (commit 93ac937 in the clone) ran
the views and the own checks, and ended with ``Error 1``:

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view, teesta_acq at 7.30 ns, teesta_acq_145 at 6.90 ns
   SCAN PASS: 4 chains, 3290 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   CLOCK CHECK PASS                                          (137 MHz grade)
   EM CHECK FAIL: cannot read build/signoff/teesta_acq/report.json
   FLOORPLAN CHECK PASSED                                    (137 MHz grade)
   CLOCK CHECK PASS                                          (145 MHz grade)
   EM CHECK PASS: 2 supply nets                              (145 MHz grade)
   FLOORPLAN CHECK PASSED                                    (145 MHz grade)
   TRUNK CHECK PASS: 5 trunk nets, 0 pin-access stubs over their pins, 11 inside patches
   ANTENNA STRICT PASS

Electromigration at the 145 MHz grade: 1.25 times the current of
181.03 mW (182.22 mW peak, 1.20 mW of it in the pads), worst 53.3% of
half the LEF limit on a VDD Metal1 rail. The trunk check passes on the
widened stubs, whose spacing to ``net5537`` it does not judge.

Before that, these ran by hand on run H4's final database with the scripts
of the main line at the time (commit 6d90a38):

.. code-block:: text

   scripts/clock_check.sh, 145 MHz sign-off's extraction (CORE_PERIOD_NS=6.90)
   Parasitics of all 73719 routed nets, and of no other net, in .../slow_1p08V_125C.spef
   CLOCK func slow insertion 2.712 ns spread 0.540 ns
   CLOCK func typical insertion 1.787 ns spread 0.373 ns
   CLOCK func fast insertion 1.263 ns spread 0.271 ns
   CLOCK scan slow insertion 2.712 ns spread 0.540 ns
   CLOCK scan typical insertion 1.787 ns spread 0.373 ns
   CLOCK scan fast insertion 1.263 ns spread 0.279 ns
   CLOCK CHECK PASS

The same with the 137 MHz run's extraction (CORE_PERIOD_NS=7.30) gave the
same figures and passed. Shift's spread at slow is 0.540 ns, where
releases 1.0 and 1.1 had 0.940 and 0.923 ns (design review SG3), so both
modes meet 0.6 ns at every corner.

.. code-block:: text

   scripts/check_floorplan.tcl (CORE_PERIOD_NS=6.90)
   ok    utilization                51.8% of 4051200 um2 (78316 cells and macros)
   ok    hold delays at SRAM inputs 436 delay cells, 0 reach an SRAM input and other logic
   FLOORPLAN CHECK PASSED   (70 verdicts, all ok)

``scripts/antenna_strict.sh``, run by ``make signoff`` beside the
sign-off: ``ANTENNA STRICT PASS``, 32 markers, worst cumulative metal
ratio 215.2 against the bar of 220.

``scripts/em_check.py`` reads the peak power from the sign-off's
``report.json``. The killed 137 MHz run wrote none, so it could not run
at that grade.
``scripts/fence_members.tcl`` found no cell of another unit in
detection's fence.

7. Picture
==========

``runs/teesta_acq_H4_routed.png`` is run H4's final database, drawn by
``flow/scripts/image.py`` with the command of ``make image_routed`` in the
run's clone (``Picture ... 1600 x 1716, 12 macros, 68 pads, 198 trunk
segments, 112 spare clusters of 1344 cells``). It is the database that
the 145 MHz sign-off failed on DRC, and not a release.
