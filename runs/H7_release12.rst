.. ============================================================================
.. H7_release12.rst
.. Record of run H7, release 1.2 with the rule against shared hold delays
.. ============================================================================

==================================================================
Run H7: release 1.2 with the rule against shared hold delays
==================================================================

Run H7 lays out the design of the main line at commit f973501. Its design
inputs differ from run H6's (commit 5014e83) only in the ECO script, which
since commit bdb6ae6 moves the loads of a hold delay cell that lead to an
SRAM input back to the delay cell's input (design review V10), and in
``tb/pending``, whose rows name run H6. The figures at 6.90 ns are the
145 MHz grade's, on the sign-off's extraction where so marked.

1. Start: run H6's routed database
==================================

Every input of synthesis, floorplan, placement, clock tree and routing is
the same at commit f973501 as at commit 5014e83 (``git diff --stat 5014e83
f973501`` lists only documents, run records, ``runs/signoff.csv``,
``tb/pending`` and ``flow/scripts/eco.tcl``), so run H7 starts in run
H6's clone from its routed database. Run H6's ECO round and final
databases were copied aside, the clone was moved to commit f973501, and
``make signoff RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800`` started at
03:20 with an empty home. The stamps of synthesis to routing held, so make
kept those databases, and the changed stamp of the ECO inputs redid every
ECO round from the extraction of the routed database: -0.0195 ns of setup
at slow in func, -1.939 ns of hold at the scan inputs, as on run H6.

2. ECO
======

Four rounds, each kept by the judge, on the sign-off's extraction at
6.90 ns (hold in func and scan at the fast corner):

.. table:: Run H7's ECO rounds

   =======  =====  =============  =====================  ==================
   Round    Ends   Setup at slow  Hold at fast           Slew pins over
   =======  =====  =============  =====================  ==================
   routed   03:22  -0.0195 ns     -0.0527, -0.9718 ns    4 at slow
   1        03:52  +0.0387 ns     -0.0050, +0.0188 ns    1 at slow
   2        04:09  +0.0387 ns     +0.0058, +0.0203 ns    1 at slow
   3        04:26  +0.0381 ns     +0.0191, +0.0191 ns    1 at slow
   4        04:45  +0.0381 ns     +0.0210, +0.0210 ns    0
   =======  =====  =============  =====================  ==================

The first round repaired the design with 26 buffers in 18 nets and hold
with 46 delay cells. Three of these (``hold22004``, ``hold22010``,
``hold22011``, on the scan path of ``core.capture.capture_buffer0``'s write
data, the cells that run H6's floorplan check found shared) also drove a
placement buffer towards an SRAM input; the new rule moved that load of
each back to the delay cell's input::

   ECO: hold22011 no longer delays 1 loads towards an SRAM input
   ECO: hold22010 no longer delays 1 loads towards an SRAM input
   ECO: hold22004 no longer delays 1 loads towards an SRAM input
   ECO: 3 delay cells no longer shared with an SRAM input

The second round held ``net22122`` (10 loads, on a path of 0.235 ns) out of
the design repair and added one buffer and one delay cell; the third sized
its driver ``fanout22123`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8``; the
fourth sized ``_195799_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_4`` for the
slew at ``core.detect.grid_bank1.macro/A_DIN[45]`` and added one buffer and
one delay cell. No later round found a shared delay cell. Every round's
reroute left 0 router and 0 antenna violations.

3. Finish stage
===============

The finish stage ended at 04:48 and widened 12 trunk stubs to 0.40 um, the
nearest other net 0.615 um from a widened stub (double spacing 0.42 um).
The metal fill started at 04:49. Run by hand on the final database, in a
work folder of its own, with the commands of ``make signoff``:

.. code-block:: text

   spacing: 244 trunk shapes on Metal2 to Metal5 against 1127577 shapes of
   other nets, 244 at double spacing or more, nearest other net 0.440 um
   (clock_gate_feed from clock_trunk_net_4 on Metal4)
   TRUNK CHECK PASS: 5 trunk nets at double width and spacing, 1 pin-access
   stubs over their pins, 12 inside patches

   ok    hold delays at SRAM inputs 416 delay cells, 0 reach an SRAM input
         and other logic
   FLOORPLAN CHECK PASSED

The floorplan check passed with ``CORE_PERIOD_NS`` 6.90 and 7.30 (70 items
each). The layout picture ``runs/teesta_acq_H7_routed.png`` was drawn at
04:55 with the command of ``make image_routed`` on the final database.

4. Sign-off
===========

The GDS was written at 05:28, and the 145 MHz sign-off started with
fourteen threads, the strict antenna deck beside it. The machine was
replaced during that sign-off, before the 137 MHz run had started; every
process ended with it, and no sign-off report, strict antenna report or
own check after the GDS was written. The routed, ECO and final databases
and the GDS were in the build folder, which is not committed, and went
with the machine. Run H7 therefore has no sign-off. Its ECO, finish and
hand-run figures above stand as measured; run H8
(``H8_release12.rst``) lays out the same design inputs again from
synthesis.
