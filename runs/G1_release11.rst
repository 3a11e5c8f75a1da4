.. ============================================================================
.. G1_release11.rst
.. Run G1: make signoff from a clean clone, the base of release 1.1
.. ============================================================================

==================================================================
Run G1: ``make signoff`` from a clean clone of commit 00dac68
==================================================================

Run G1 builds release 1.1: a fresh clone of commit 00dac68, the flow with
spare cells and four ECO rounds, built from synthesis with an empty home
by the command that the README gives::

   git clone REPOSITORY rel11b && cd rel11b
   HOME=$(mktemp -d) make signoff THREADS=8 RECORD=--record

Nothing was copied into the clone. While it ran, the machine also ran the
metal-only ECO trial on its final database (``runs/G1_eco_metal_trial.rst``),
the release check of its final database, the strict antenna deck on its GDS
and, in the first two hours, the DRC of run F2's trial GDS and the strict
antenna deck on run F2's GDS. Its stages therefore ran beside up to seven
other threads.

1. Time
=======

From the files' times in the clone's ``build/``:

.. table:: Stage times of run G1

   ===================================  ========  ========
   Stage                                Ended     Minutes
   ===================================  ========  ========
   start                                06:24:06  -
   synthesis                            06:26:49  3
   floorplan, scan, grid                06:27:15  0.5
   placement with spares                06:38:25  11
   resize                               06:40:12  2
   clock tree                           06:44:22  4
   global route                         06:50:59  7
   detailed route                       07:33:52  43
   ECO round 1 (with its extraction)    07:59:06  25
   ECO round 2 (with its extraction)    08:19:51  21
   ECO round 3 (with its extraction)    08:32:18  12
   ECO round 4 (with its extraction)    08:44:33  12
   finish                               08:45:03  0.5
   GDS: seal ring, metal fill, density  09:12:58  28
   whole sign-off (``-j 8``)            11:19:00  126
   views and own checks                 11:33:15  14
   total                                -         309
   ===================================  ========  ========

2. Same as runs F1 and F2 up to the third round
===============================================

The flow repeats exactly at a fixed thread count. Run G1's routed database
(``8_route.odb``) equals run F1's byte for byte, and its database after
the third ECO round (``9_eco3.odb``) equals run F2's, although F2 ran the
third round in F1's clone after a pull. The synthesized netlist equals the
one in the project's working copy. Only the fourth round is new.

3. ECO rounds
=============

Each round's database was extracted and timed by ``signoff run --only
parasitics,slack,electrical`` and judged by ``flow/scripts/eco_judge.py``
against the round before it (tolerance 1 ps). All four were kept.

.. table:: ECO rounds of run G1 on the sign-off's extraction (ns)

   =====  =================  ================  ================  =================================
   Round  Setup, func, slow  Hold, func, fast  Hold, scan, fast  Pins over their slew or cap limit
   =====  =================  ================  ================  =================================
   start  -0.2424            -0.0428           -0.8916           16 slew, 19 capacitance at slow
   1      +0.1118            -0.0065           -0.0065           2 slew at slow
   2      +0.1479            -0.0070           -0.0070           0
   3      +0.1702            -0.0070           -0.0070           0
   4      +0.1702            +0.0229           +0.0237           0
   =====  =================  ================  ================  =================================

The fourth round found one hold endpoint failing on the extraction,
``core.engine.product.multiply.high_im[24]`` at its scan data input (from
``spectrum_composite.read_data[20]``), and put one delay cell in front of
it. Every other figure of the round stayed within 0.1 ps.

The ECO logs of the final database give, for each round, the cells that
the fence rule placed::

   9_eco.log:  Fences joined: 17 cells by position, 0 over macros or keep-outs by their neighbours, 0 moved to the column, 0 moved beside a macro or keep-out
   9_eco2.log: Fences joined: 0 cells by position, 0 over macros or keep-outs by their neighbours, 0 moved to the column, 1 moved beside a macro or keep-out
   9_eco3.log: Fences joined: 0 cells by position, 0 over macros or keep-outs by their neighbours, 0 moved to the column, 0 moved beside a macro or keep-out
   9_eco4.log: Fences joined: 0 cells by position, 0 over macros or keep-outs by their neighbours, 0 moved to the column, 0 moved beside a macro or keep-out

No ECO round moved a cell to the column's centre line. The one cell of
round 2 moved beside a macro is the one that run F2 recorded (28.6 um from
its driver).

4. Sign-off
===========

The whole sign-off of run G1's final database (``signoff run
signoff/teesta_acq.toml -j 8 --record``, inside ``make signoff``):

.. code-block:: text

   SIGNOFF OPEN teesta_acq (not signed off): 26 passed; open: mutants, routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39    setup +0.168 ns (slow, func), hold +0.0236 ns (fast, func)
   PASS  electrical   19 of 19
   PASS  equiv         6 of 6
   PASS  gatesim      24 of 24
   PASS  power         5 of 5     183.5 mW over the peak window
   PASS  ir            2 of 2     VDD 1.149 %, VSS 0.891 % (at most 1.6)
   PASS  lvs          26 of 26    2,536 s
   PASS  drc           3 of 3     7,558 s
   OPEN  routing       5 of 6     top_layer, the tool row: 44 bond-pad pins on TopMetal2
   OPEN  mutants       0 of 2     25 of 30, 13 of 20

``record`` is not applicable to the run that writes the record, and
``lock`` is not applicable in a clone outside the working copy. Against
release 1.0 (run E5, 27 passed) the only difference in the list is
``record``, which run E5 compared against the record that run E4 had
written. The ``tool:`` row of ``routing`` was tried again, as the sign-off
tool's notes ask of every such row: signoff 1.6d still counts the 44 bond
pads' own TopMetal2 pins (``clk`` at 2337, 2650 um and so on) as signal
nets above Metal5.

.. table:: Slack of run G1's final database on the sign-off's extraction (ns)

   ===============  ===========  ==========
   Mode and corner  Setup        Hold
   ===============  ===========  ==========
   func, slow       +0.1680      +0.0486
   func, typical    +2.8672      +0.0645
   func, fast       +3.3683      +0.0236
   scan, slow       +0.9711      +0.1486
   scan, typical    +3.5050      +0.0677
   scan, fast       +4.9066      +0.0239
   ===============  ===========  ==========

The scan figures of the setup column are the worst of setup and recovery:
at the slow corner in scan the reset in test mode meets its recovery check
by +0.971 ns and plain setup is +4.181 ns. The finish stage, which widens
the trunk's pin-access stubs, took setup from the fourth round's +0.1702
to +0.1680 ns.

5. Worst timing paths of the final database
===========================================

From the whole sign-off's own reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of its output folder), which list the worst five paths of
each path group:

.. table:: Five worst setup paths, func, slow corner (1.08 V, 125 C)

   ==========================================  ===============================================  ==========
   Start point                                 End point                                        Slack (ns)
   ==========================================  ===============================================  ==========
   ``core.detect.candidate_key[12]``           ``core.detect.semi_value[0]/D``                  +0.1680
   ``core.detect.candidate_key[12]``           ``core.detect.semi_value[1]/D``                  +0.1950
   ``core.detect.grid_bank0.read_data[1]``     ``core.detect.candidate_key[20]/D``              +0.2034
   ``core.detect.candidate_key[12]``           ``core.detect.semi_value[2]/D``                  +0.2034
   ``core.detect.grid_bank0.read_data[1]``     ``core.detect.candidate_key[16]/D``              +0.2061
   ==========================================  ===============================================  ==========

The butterfly lane's multiplier path, the worst of release 1.0 at
+0.0016 ns, is no longer among the five. The worst paths are now inside
detection's fence, and the next path group, the scan outputs, starts at
+0.652 ns.

.. table:: Five worst hold paths, func, fast corner (1.32 V, -40 C)

   ==========================================================  ================================================================  ==========
   Start point                                                 End point                                                         Slack (ns)
   ==========================================================  ================================================================  ==========
   ``core.engine.composite_address[5]``                        ``core.engine.product.spectrum_composite.macro/A_ADDR[5]``        +0.0236
   ``core.capture.capture_buffer0.read_data[26]``              ``core.capture.pair_data[27]/SCD``                                +0.0239
   ``core.engine.lane_sine[25]``                               ``core.engine.lane1.multiply.data_re_sin[3][6]/SCD``              +0.0254
   ``core.engine.product.spectrum_composite.read_data[29]``    ``core.engine.product.data_re[13]/D``                             +0.0257
   ``core.engine.phase[3]``                                    ``core.engine.loader.derotator.table_lookup.table_index[3]/D``    +0.0262
   ==========================================================  ================================================================  ==========

.. table:: Five worst hold paths, scan, fast corner (1.32 V, -40 C)

   ==========================================================  ================================================================  ==========
   Start point                                                 End point                                                         Slack (ns)
   ==========================================================  ================================================================  ==========
   ``core.capture.capture_buffer0.read_data[26]``              ``core.capture.pair_data[27]/SCD``                                +0.0239
   ``core.engine.lane_sine[25]``                               ``core.engine.lane1.multiply.data_re_sin[3][6]/SCD``              +0.0254
   ``core.engine.product.spectrum_composite.read_data[29]``    ``core.engine.product.data_re[13]/D``                             +0.0257
   ``core.engine.phase[3]``                                    ``core.engine.loader.derotator.table_lookup.table_index[3]/D``    +0.0262
   ``core.engine.lane_sine[31]``                               ``core.engine.lane1.multiply.low_im[21]/SCD``                     +0.0263
   ==========================================================  ================================================================  ==========

Register names are given without the synthesis suffix. The endpoint that
the fourth round mended (``multiply.high_im[24]/SCD``) is not among the
five in either mode.

6. Own checks after the sign-off
================================

``make signoff`` ended with exit status 0 after 5 hours 9 minutes. The
own checks that it runs after the sign-off printed:

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view
   scan flops in netlist: 6747, stitched: 6747, spare flops left out: 108
   SCAN PASS: 4 chains, 3438 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns
   CLOCK func slow insertion 2.703 ns spread 0.244 ns      (3.5 ns, 0.6 ns)
   CLOCK scan slow insertion 3.084 ns spread 0.626 ns      (figures only)
   CLOCK CHECK PASS
   Metal1 58.5 % (VSS), 57.0 % (VDD) of half the limit; TopMetal1 at most 20.7 %
   EM CHECK PASS: 2 supply nets
   TRUNK CHECK PASS: 5 trunk nets, 1 pin-access stubs over their pins, 7 inside patches
   ok    signal wires above Metal5  0 of 72822 routed nets
   ok    utilization                52.3% of 4051200 um2 (77343 cells and macros)
   ok    flops on chains            6747 of 6747 flops, 108 spare flops left out
   ok    spare clusters             108 clusters numbered 000 to 107, 0 not full
   ok    spare cells                1296 cells (12 a cluster), 17440 um2, 0 misnamed
   ok    spare inputs tied          2268 inputs, 0 not on a tielo of their cluster
   ok    spare outputs open         972 outputs, 0 connected
   ok    spares over macros         1296 cells, 0 over a macro
   ok    spares in fence            19 clusters inside detect_fence, 0 across its edge or out of its group
   ok    spare reach                39675 row sites, farthest 149.1 um from a full cluster, limit 150 + 10
   ok    spare control reach        1038 cells of sequencer registers spi capture, farthest 97.2 um, limit 100 + 10
   ok    spares off chains          108 spare flops, 0 on a chain
   FLOORPLAN CHECK PASSED

The views were written one corner to a session, so no corner's view
carries another corner's delays.

7. Strict antenna deck on run G1's GDS
======================================

Commit 00dac68's ``make signoff`` does not yet run the strict antenna deck,
so ``scripts/antenna_strict.sh`` (commit 82fc624) was run by hand on run
G1's final GDS while the sign-off ran (one thread, about an hour):

.. code-block:: text

   Markers: 16; worst cumulative metal ratio 214.5
   ANTENNA STRICT PASS

The markers are the same as on run F2's GDS (``runs/F_spare_cells.rst``,
section 6): two nets, at 210.0 and 214.5, each ending on a gate inside
``core.detect.grid_bank3.macro`` or ``core.detect.grid_bank1.macro``,
over the deck's 200 and under the bar of 220. The kit's own antenna deck,
which the sign-off runs, passes.

8. Release check
================

``signoff run signoff/teesta_acq.toml -D layout=build/g1_final/teesta_acq
--release -j 4`` in the working copy, on run G1's final database (a link to
the clone's ``build/final``), from 09:41 to 10:44, while ``runs/signoff.csv``
still held release 1.0's figures:

.. code-block:: text

   SIGNOFF FAIL teesta_acq (not signed off): 27 passed; failed: mutants, routing, record;
     not applicable: frozen, rebuilt, levels, faults
   PASS  lock          2 of 2
   PASS  drc           3 of 3     2,716 s
   PASS  lvs          26 of 26    3,746 s
   FAIL  record       19 of 21    excepted_endpoints: 2734, recorded as 2724 (within 0.02)
                                  setup_slack_ns: 0.16805, recorded as 0.001629 (within 0.146)

``record`` compares the run's figures with ``runs/signoff.csv``, which
then held run E4's. Run G1's own ``--record`` wrote its figures to the
clone's copy, which was committed (087b7ad), and the release check was
started again at 11:21 with ``-j 6`` (``build/release_G1b``).

The second run (``-j 6``, ``--out build/release_G1b``, 11:21 to 12:11)
on the same database, with ``runs/signoff.csv`` holding run G1's figures:

.. code-block:: text

   SIGNOFF FAIL teesta_acq (not signed off): 28 passed; failed: mutants, routing;
     not applicable: frozen, rebuilt, levels, faults
   PASS  lock          2 of 2
   PASS  record       21 of 21
   PASS  drc           3 of 3     2,723 s
   PASS  lvs          26 of 26    2,996 s
   FAIL  routing       5 of 6     top_layer, the tool row
   FAIL  mutants       0 of 2     25 of 30, 13 of 20

The release bars fail on exactly the two pending rows, as for release 1.0.

9. Clock spread restated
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
   func    2.703 / 0.542        1.766 / 0.383        1.233 / 0.285
   scan    3.084 / 0.923        1.964 / 0.581        1.336 / 0.388
   ======  ===================  ===================  ===================

The latest sink in func is ``core.engine.lane0.multiply.data_re_sin[1][10]``, and in scan
``core.spi.write_address[3]``. The earliest is
``capture_buffer0``'s clock pin in every case. Func meets 0.6 ns at every
corner. Scan misses it at slow, because the sample and SPI trees behind
their clock muxes end late (design review SG3).
