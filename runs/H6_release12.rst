.. ============================================================================
.. H6_release12.rst
.. Record of run H6, release 1.2 after the port fixes
.. ============================================================================

==========================================
Run H6: release 1.2 with the port fixes
==========================================

Run H6 builds the design of the main line from synthesis in a clean clone,
with an empty home and twelve threads. Its design inputs differ from run
H5's (commit 441b531) in the sequencer's wait for a full capture buffer,
STATUS.BUSY through the completion cycle, the SPI input budgets of the new
locked limits (``spi_mosi`` 20 to 36 ns and ``spi_cs_n`` 20 ns from the
rising edge of ``spi_sck``, chip-select bound 27.30 and 26.90 ns), and the
trunk's double spacing at the widened stubs. The figures at 6.90 ns are
the 145 MHz grade's, on the sign-off's extraction where so marked.

1. Up to the routed database
============================

``make eco THREADS=12`` started at 19:16 in a clone of commit 02a5e71. The
first stages ended as below; synthesis took five minutes.

.. table:: Run H6's stage times up to routing

   ==========================  ========
   Stage ends                  time
   ==========================  ========
   synthesis                   19:21
   placement                   19:28
   resize                      19:30
   clock tree                  19:38
   global and detailed route   20:18
   ==========================  ========

At global route, after repair, setup was +0.02 ns and hold +0.03 ns at
6.90 ns with no overflow, and 12 nets were routed over twice their pin box
(worst 3.31 on ``net18997``, none on the 100 worst setup paths). The
router left 0 violations and 0 antenna violations. On the sign-off's
extraction the routed database read -0.0195 ns of setup at slow in func
(4 endpoints), and -1.939 ns of hold at the scan inputs, which the ECO
mends with delay cells.

2. ECO
======

2.1 First round dropped
-----------------------

The first round on commit 02a5e71 repaired 5 slew, 6 capacitance and 9
fanout violations of its own timer (27 buffers in 18 nets), then setup on
its estimate (+0.040 ns). On the extraction the judge dropped it:

.. code-block:: text

   worse: setup_slack_func_slow_1p08V_125C_ns -0.0796 ns, was -0.0195 ns
   ECO JUDGE DROP: 1 figures worse on the extraction

The three worst paths start at ``core.detect.grid_bank1.read_data[5]``
and pass the new fanout buffer ``fanout22123``, an ``sg13g2_buf_1`` that
the design repair put on eight of the eleven loads of ``place20401``:

.. code-block:: text

   3   73.1731  0.1377  0.2557  3.4770 ^ place20401/X (sg13g2_buf_4)
   8  117.3070  0.7441  0.6576  4.1347 ^ fanout22123/X (sg13g2_buf_1)

The sign-off's own fanout count had passed on the routed database (at
most 7 against 8), so nothing that the sign-off judges needed that
buffer. Since the second and third rounds start from the same database
and extraction, they would have repeated the first, and the make was
stopped in the second round. Two changes followed:

- The design repair in the ECO may not use ``sg13g2_buf_1`` (commit
  d2a2681).
- A round whose start meets every slack figure at the ECO's margins (setup
  0.0 ns, hold 0.02 ns) and passes every slack and electrical item is
  skipped, its start standing for it (``eco_judge.py --met``, commit
  843e50f), which saves a router pass and an extraction.

The clone was brought to commit 843e50f and ``make eco`` restarted at
20:56 from the routed database, which those commits do not touch.

2.2 Second round dropped
------------------------

The first round of 843e50f was kept at 21:27: setup -0.0195 to +0.0386 ns
at slow in func, hold at fast +0.0058 ns in func and +0.0195 ns in scan,
and one slew pin left (``core.detect.grid_bank1.macro/A_DIN[45]``,
0.6164 ns against 0.5952 ns). The second round repaired that pin and one
fanout violation, with one buffer, and the judge dropped it at 21:42:

.. code-block:: text

   worse: setup_slack_func_slow_1p08V_125C_ns -0.0097 ns, was 0.0000 ns
   worse: setup/func/slow_1p08V_125C failed: -0.009709 ns (at least 0),
       core.detect.grid_bank1.read_data[5]$_DFF_P_/Q to core.detect.write_carry[2]$_DFF_P_/D

Its fanout repair had split ``net22122``, the 10-load net of the first
round's ``fanout22123`` (now ``sg13g2_buf_2``), once more, and the new
``sg13g2_buf_2`` drove 8 loads at 129 fF with 0.417 ns of slew. The third
round would have repeated the second from the same start. From the second
round on, a net with more than 8 loads on a setup path within 0.5 ns of
failing is now held out of the design repair (``ECO_FANOUT_HOLD``, commits
581dad6 and c42be24; a first bound of 0.2 ns missed ``net22122``, whose
path stood at +0.249 ns). The first round's code path is unchanged, so in
the clone the stamp of the ECO inputs was rewritten and the first round's
database touched to keep it, and the second to fourth rounds were removed
and rerun from 21:55:

.. code-block:: text

   ECO: net22122 (10 loads) on a path of 0.249 ns held out of the design repair

2.3 Second round kept, third round sizes the held driver
--------------------------------------------------------

With the hold-out, the second round was kept at 22:12 (setup unchanged at
+0.0386 ns, hold at fast +0.0109 ns in func and +0.0143 ns in scan), but
the slew pin at ``core.detect.grid_bank1.macro/A_DIN[45]`` stayed at
0.6164 ns: it is a load of the held ``net22122``. From the third round on,
a buffer that drives a held net is sized up to ``sg13g2_buf_8``
(``ECO_FANOUT_SIZE``, commit cd83fcc), which needs no split. The stamp was
rewritten and the first two rounds' databases touched as before, and the
third round started at 22:13:

.. code-block:: text

   ECO: net22122 (10 loads) on a path of 0.221 ns held out of the design repair
   ECO: fanout22123 on net22122 sized from sg13g2_buf_2 to sg13g2_buf_8

2.4 Fourth round sizes the driver of the last slew pin
------------------------------------------------------

The third round was kept at 22:28 (setup +0.0386 ns, hold at fast
+0.0143 ns in func and scan), and the slew pin at
``core.detect.grid_bank1.macro/A_DIN[45]`` stood at 0.6164 ns still:
``net22122`` is not its net. Its driver is ``_195799_``, an
``sg13g2_inv_1`` on ``core.detect.grid_bank1.write_data[45]``, and the
design repair reported
the violation and inserted nothing in any round. In the last round an
inverter or buffer that drives a pin still over its slew limit is now
sized up to four times its drive, at most 8 (commit 4a58c75). The first three
rounds' databases were touched as before, and the fourth round started at
22:31:

.. code-block:: text

   ECO: _195799_ sized from sg13g2_inv_1 to sg13g2_inv_4 for the slew at core.detect.grid_bank1.macro/A_DIN[45]

.. table:: ECO rounds of run H6 on the sign-off's extraction, 145 MHz configuration

   ==============================  ==========  ==========  ==========  ==========  ==========
   Figure                          routed      round 1     round 2     round 3     round 4
   ==============================  ==========  ==========  ==========  ==========  ==========
   setup, func, slow               -0.0195     +0.0386     +0.0386     +0.0386     +0.0385
   hold, func, fast                -0.0527     +0.0058     +0.0109     +0.0143     +0.0198
   hold, scan, fast                -0.9718     +0.0195     +0.0143     +0.0143     +0.0246
   slew pins over, func, slow      4           1           1           1           0
   judge                           -           keep        keep        keep        keep
   ==============================  ==========  ==========  ==========  ==========  ==========

Round 1 is that of commit 843e50f, rounds 2 to 4 those of commits c42be24,
cd83fcc and 4a58c75. The fourth round ended at 22:45 and ``make eco``
exited 0.

3. Finish stage
===============

``make signoff RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800`` started at
22:47 in the clone at commit 5014e83, and its stamps left every stage up to
the fourth ECO round as it was. The finish stage widened 106 top straps
and 12 trunk stubs, each centred, the nearest other net 0.440 um from any
of them:

.. code-block:: text

   Trunk stub: clock_trunk_net_3 Metal2 from (1380.480 1782.480) to (1381.920 1782.480)
       now 0.400 um wide, 0.440 um from the nearest other net
   Trunk stubs widened: 12

Its own report on its extraction read +0.0326 ns of setup and +0.0197 ns
of hold. ``trunk_check.tcl`` on the final database, run by hand in the
clone at 22:52 beside the GDS step:

.. code-block:: text

   spacing: 213 trunk shapes on Metal2 to Metal5 against 1127645 shapes of other nets,
       213 at double spacing or more, nearest other net 0.440 um (clock_gate_feed from
       clock_trunk_net_3 on Metal2)
   TRUNK CHECK PASS: 5 trunk nets at double width and spacing, 0 pin-access stubs over
       their pins, 12 inside patches

No delay cell stands on ``spi_mosi`` or ``spi_cs_n``: the pad output of
``spi_mosi`` drives an ``sg13g2_and2_1`` and an ``sg13g2_inv_1``, and that
of ``spi_cs_n`` the first stage of its synchronizer and an
``sg13g2_o21ai_1``. The layout picture ``runs/teesta_acq_H6_routed.png``
was drawn from the final DEF with the command of ``make image_routed``.

4. Sign-off
===========

The GDS was written at 23:27, and the 145 MHz sign-off started with
fourteen threads, the strict antenna deck beside it. Every check but
``drc`` had ended by 23:53 (log ``build/signoff_145.log``):

.. code-block:: text

   PASS  design, size, placement, structure, bench, antenna, grid, parasitics,
         electrical (19 of 19), slack (39 of 39), corners, crossings, equiv, clocks,
         constrained, sdc, macros, exceptions, coverage, gatesim, power, ir, rtl
   OPEN  mutants      0 of 2 items passed (25 of 30 and 13 of 20 caught)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 2337.000 2650.000 um, ...
   N/A   rebuilt, frozen, lock

``routing`` fails only its ``top_layer`` tool item again, tried once more on
this database with signoff 1.6d: the 44 bond pads' own TopMetal2 pins. The
mutant check draws the same twelve survivors as before. Worst slack of each
mode and corner in the sign-off's own reports (``timing/MODE/CORNER``), in
ns:

.. table:: Run H6's final database, 145 MHz sign-off timing

   ====================  ==========  ==========
   Mode, corner          setup       hold
   ====================  ==========  ==========
   func, slow            +0.0326     +0.0694
   func, typical         +2.5727     +0.0646
   func, fast            +3.1653     +0.0197
   scan, slow            +0.4673     +0.2114
   scan, typical         +3.0736     +0.1003
   scan, fast            +4.4421     +0.0246
   ====================  ==========  ==========

The worst setup path at slow in func is the finish stage's +0.0326 ns. The
``spi_mosi`` path to ``core.spi.write_data[0]`` meets its setup check at
slow by +3.03 ns with the input delay of 36 ns (pad 0.96 ns, 0.49 ns of
logic, against 1.34 ns of ``spi_sck`` insertion). Static drop: VDD 1.22%
and VSS 0.97% at the 145 MHz grade's peak, against 1.6%.

The **145 MHz run ended in SIGNOFF OPEN** after 8,095 s of DRC, with
DRC and LVS clean and open only the two pending rows of release 1.1:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 2457 s
   PASS  drc          3 of 3 items passed, 8095 s
         note: not counted: 865 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF OPEN teesta_acq_145 (not signed off): 26 passed; open: mutants, routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.0998e+06 wire_length_um=3.879e+06 power_mw=187.99
         period_ns=6.9 setup_slack_ns=0.032575 hold_slack_ns=0.019737 ...

Its figures were written to the clone's ``runs/signoff.csv`` and copied to
the main line; the 137 MHz grade's rows there are still run G1's.

After the run, ``make signoff`` ran the views check (the views made by hand
were up to date, so only the check ran), scan shift, the four-state check,
the 145 MHz grade's clock, electromigration and floorplan checks and the
trunk check. All passed as in section 5 but the floorplan check, with the
same miss, and electromigration passed:

.. code-block:: text

   Limits at 1.25 times the current of 181.24 mW against 0.5 of .../sg13g2_tech.lef
     Metal1      62.4%    0.1099     0.440  VDD Metal1 0.44 um wide, (884.32 1931.58) to (885.04 1931.58)
     Metal1      58.4%    0.1028     0.440  VSS Metal1 0.44 um wide, (1515.15 1262.52) to (1516.61 1262.52)
   EM CHECK PASS: 2 supply nets

The strict antenna deck, started beside the sign-off, ended at 00:22:

.. code-block:: text

   Markers: 26; worst cumulative metal ratio 213.2
   ANTENNA STRICT PASS

5. Own checks run by hand
=========================

The own checks that need only the final database or the 145 MHz run's
extraction were run by hand in the clone from 23:36, in work folders of
their own, with the commands of ``make signoff``. ``make views`` (four
threads, the 145 MHz run's extraction):

.. code-block:: text

   VIEWS CHECK PASS: 44 signals and 4 supplies agree in every view, teesta_acq at 7.30 ns,
       teesta_acq_145 at 6.90 ns

Clock check at 6.90 ns, floorplan check, scan shift and four-state check:

.. code-block:: text

   CLOCK func slow insertion 2.651 ns spread 0.521 ns
   CLOCK func typical insertion 1.752 ns spread 0.364 ns
   CLOCK func fast insertion 1.236 ns spread 0.264 ns
   CLOCK scan slow insertion 2.651 ns spread 0.521 ns
   CLOCK scan typical insertion 1.752 ns spread 0.364 ns
   CLOCK scan fast insertion 1.236 ns spread 0.264 ns
   CLOCK CHECK PASS
   MISS  hold delays at SRAM inputs 422 delay cells, 3 reach an SRAM input and other logic
         hold22011 hold22010 hold22004
   FLOORPLAN CHECK FAILED: 1 misses
   SCAN PASS: 4 chains, 3290 shift cycles at 25 MHz
   XCHECK PASS: irq=0 done=0 spi_miso=0 scan_out=0000 at 4290.00 ns

The floorplan check's only miss is the rule of design review V10. The three
``sg13g2_dlygate4sd3_1`` cells were added by the first ECO round's hold
repair on the ``write_data`` nets of ``core.capture.capture_buffer0``
(bits 26, 29 and 33). Each drives the scan input of the next
``read_data`` flop, the shift path that needed the delay, and a
placement buffer (``place19616``, ``place19610``, ``place19600``, each an
``sg13g2_buf_1`` into another buffer), through which the check traced the
net to the SRAM's data input, so that input takes the delay as well. The sign-off's timing passes with
it; the check fails, and the layout does not meet that target. No ECO rule
keeps the hold repair off a net that also reaches an SRAM input. The
electromigration check needs the sign-off's report, which is written at
the end of the run, and had not run at this point.

6. The 137 MHz sign-off
=======================

The 137 MHz sign-off started at 00:13 with seven threads, once 26 GB were
free:

.. code-block:: text

   stagger_wait.sh: 2741 s after the first run's start, 26 GB available: starting

Its processes were marked as the first victims of the kernel's
out-of-memory killer by a watcher started by hand, so that a shortage
would end it rather than the 145 MHz run. By 00:36 these checks had
passed: design, size, structure, bench, crossings, placement, equiv,
parasitics, electrical (19 of 19), slack (39 of 39), corners, antenna,
grid, coverage, exceptions, constrained, clocks, sdc, macros, gatesim and
power; ``routing`` failed only its ``top_layer`` tool item.

.. table:: Run H6's final database, 137 MHz sign-off timing

   ====================  ==========  ==========
   Mode, corner          setup       hold
   ====================  ==========  ==========
   func, slow            +0.4326     +0.0694
   func, typical         +2.9727     +0.0646
   func, fast            +3.3653     +0.0197
   scan, slow            +0.8673     +0.2114
   scan, typical         +3.4736     +0.1003
   scan, fast            +4.8421     +0.0246
   ====================  ==========  ==========

By 00:56 ``ir`` (VDD 1.15% and VSS 0.91% at the 137 MHz grade's peak)
and ``lvs`` (26 of 26) had passed too, and by 01:07 ``rtl``, with
``mutants`` open on the same twelve survivors; ``drc`` was the only check
left running. At 145 MHz ``lvs`` passed 26 of 26 at 00:20.

The **137 MHz run ended in SIGNOFF OPEN** at 02:35, after 8,495 s of DRC,
with DRC (3 of 3) and LVS clean and open only the two pending rows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8495 s
   SIGNOFF OPEN teesta_acq (not signed off): 26 passed; open: mutants, routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=177.82 ... setup_slack_ns=0.43257 hold_slack_ns=0.019737 ...

Its figures were copied from the clone's ``runs/signoff.csv`` to the main
line, which now holds run H6's figures for both grades.

``make signoff`` then ran the 137 MHz grade's checks and ended at 02:39
with status 2, from the floorplan miss alone; electromigration passed at
that grade:

.. code-block:: text

   Limits at 1.25 times the current of 171.32 mW against 0.5 of .../sg13g2_tech.lef
     Metal1      59.0%    0.1039     0.440  VDD Metal1 0.44 um wide, (884.32 1931.58) to (885.04 1931.58)
   EM CHECK PASS: 2 supply nets
   FLOORPLAN CHECK FAILED: 1 misses

The clock check at 7.30 ns, run by hand from this run's extraction, gives
the same figures as at 6.90 ns and passes; the floorplan check at 7.30 ns
fails on the same three shared hold delays.

7. Trial of a rule against shared hold delays
=============================================

To mend the floorplan miss, a rule was added after the ECO's hold repair:
the loads of a delay cell that lead to an SRAM input through buffers are
moved back to the delay cell's input, where the SRAM's own input delays
serve them. It was tried in a clone of the main line at 01:18, beside the
sign-offs, as a fifth round on a copy of run H6's fourth-round database
and its extraction, with the fourth round's settings and four threads:

.. code-block:: text

   ECO: hold22011 no longer delays 1 loads towards an SRAM input
   ECO: hold22010 no longer delays 1 loads towards an SRAM input
   ECO: hold22004 no longer delays 1 loads towards an SRAM input
   ECO: 3 delay cells no longer shared with an SRAM input
   ECO: 5 cells and 8 nets changed
   ECO: 17 nets rerouted
   Router violations: 0, antenna violations: 0

On the sign-off's extraction at 6.90 ns (``--only
parasitics,slack,electrical``) the judge kept the round: setup +0.0370 ns
at slow in func (was +0.0385 ns), hold at fast +0.0233 ns in func and
+0.0246 ns in scan, no slew, capacitance or fanout pin over, slack 39 of 39
and electrical 19 of 19. The floorplan check on the trial database:

.. code-block:: text

   ok    hold delays at SRAM inputs 423 delay cells, 0 reach an SRAM input and other logic
   FLOORPLAN CHECK PASSED

The rule is in the ECO script from the commit after this section, in every
round. It is not part of run H6's layout, whose design inputs are those of
commit 5014e83, and no finish stage, GDS or sign-off was run on the trial.
