.. ============================================================================
.. H8_release12.rst
.. Record of run H8, release 1.2 from synthesis on a new machine
.. ============================================================================

===================================================
Run H8: release 1.2 from synthesis on a new machine
===================================================

Run H8 lays out the design of the main line at commit 3ed0cfd, whose RTL,
constraints, flow scripts, Makefile and sign-off configurations equal
those of commit f973501 (run H7); the commits between them change only
documents, run records and the layout picture. Run H7's databases went
with the machine that made them, so run H8 starts from synthesis. The
figures at 6.90 ns are the 145 MHz grade's, on the sign-off's extraction
where so marked.

1. Start
========

In a clean clone of commit 3ed0cfd with an empty home, ``make signoff
RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800`` started at 05:55 on
2026-12-28. The stages up to routing ended as below (the modification
times of the stage databases):

.. table:: Run H8's stage times up to routing

   ==========================  ========
   Stage ends                  time
   ==========================  ========
   synthesis                   05:59
   floorplan, scan, grid       06:00
   placement                   06:06
   resize                      06:07
   clock tree                  06:12
   global route                06:16
   detailed route              06:32
   ==========================  ========

At global route, after repair, setup was +0.02 ns and hold +0.03 ns at
6.90 ns with no overflow, as on run H6. On the sign-off's extraction the routed database
read -0.0195 ns of setup at slow in func, and -0.0527 and -0.9718 ns of
hold at fast in func and scan (-1.9386 ns in scan at slow, at the scan
inputs), the figures of run H6's routed database that run H7 started from.

2. ECO
======

Four rounds, each kept by the judge, on the sign-off's extraction at
6.90 ns:

.. table:: Run H8's ECO rounds

   =======  =====  =============  =====================  ==================
   Round    Ends   Setup at slow  Hold at fast           Slew pins over
   =======  =====  =============  =====================  ==================
   routed   06:32  -0.0195 ns     -0.0527, -0.9718 ns    4 at slow
   1        06:48  +0.0387 ns     -0.0050, +0.0188 ns    1 at slow
   2        06:58  +0.0387 ns     +0.0058, +0.0203 ns    1 at slow
   3        07:08  +0.0381 ns     +0.0191, +0.0191 ns    1 at slow
   4        07:18  +0.0381 ns     +0.0210, +0.0210 ns    0
   =======  =====  =============  =====================  ==================

Every figure of the table equals run H7's. The logs name the same edits:
26 buffers in 18 nets in the first round's design repair, the loads of
``hold22004``, ``hold22010`` and ``hold22011`` moved back to their inputs
(``ECO: 3 delay cells no longer shared with an SRAM input``), ``net22122``
held out of the design repair in the second and third rounds (on paths of
0.235 and 0.214 ns), ``fanout22123`` sized to ``sg13g2_buf_8`` in the
third, and ``_195799_`` sized from ``sg13g2_inv_1`` to ``sg13g2_inv_4`` in
the fourth.

3. Finish stage and hand-run checks
===================================

The finish stage ended at 07:19 and widened the same 12 trunk stubs to
0.40 um as run H7. Run by hand on the final database, in a work folder of
its own, with the commands of ``make signoff``:

.. code-block:: text

   spacing: 244 trunk shapes on Metal2 to Metal5 against 1127577 shapes of
   other nets, 244 at double spacing or more, nearest other net 0.440 um
   (clock_gate_feed from clock_trunk_net_4 on Metal4)
   TRUNK CHECK PASS: 5 trunk nets at double width and spacing, 1 pin-access
   stubs over their pins, 12 inside patches

   ok    hold delays at SRAM inputs 416 delay cells, 0 reach an SRAM input
         and other logic
   FLOORPLAN CHECK PASSED

The floorplan check passed with ``CORE_PERIOD_NS`` 6.90 and 7.30. The
command of ``make image_routed`` on the final database drew a picture that
equals ``runs/teesta_acq_H7_routed.png`` byte for byte (``cmp``), so that
picture stands for run H8 too.

4. Sign-off
===========

The GDS was written at 07:40, and the 145 MHz sign-off started with
fourteen threads, the strict antenna deck beside it. The 137 MHz
sign-off starts 1,800 s later at the earliest, once 26 GB are free. Not
yet ended.
