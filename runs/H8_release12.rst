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
sign-off started at 08:19 with seven threads, once 26 GB were free.

4.1 The 145 MHz grade
---------------------

The 145 MHz sign-off ended at 09:25:

.. code-block:: text

   SIGNOFF OPEN teesta_acq_145 (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC passed (3 of 3 items, 5,415 s), LVS (26 of 26, 2,048 s), slack (39 of
39), electrical (19 of 19), clocks, power, ir, antenna, equiv, rtl and
gatesim among the rest. ``routing`` failed only its ``top_layer`` item, on
the 44 bond pads' TopMetal2 pins (the ``tool:`` row, tried again), and
``mutants`` caught 25 of 30 and 13 of 20 in control logic, with the
survivors 6, 7, 13, 21, 28, 90, 92, 93, 95, 101, 102 and 105 of
``runs/mutants.rst``. ``lock`` is not applicable in a clone outside the
working copy. Its figures:

.. table:: Run H8's worst slack at 6.90 ns on the sign-off's extraction

   =====  =======  ===========  ===========
   Mode   Corner   Setup        Hold
   =====  =======  ===========  ===========
   func   slow     +0.0321 ns   +0.0676 ns
   func   typical  +2.5774 ns   +0.0627 ns
   func   fast     +3.1645 ns   +0.0213 ns
   scan   slow     +0.4654 ns   +0.2093 ns
   scan   typical  +3.0724 ns   +0.0881 ns
   scan   fast     +4.4421 ns   +0.0213 ns
   =====  =======  ===========  ===========

``spi_mosi`` to ``core.spi.write_data[0]`` meets setup at slow in func by
+3.034 ns with the input delay of 36 ns. Peak power is 187.99 mW (6.75 mW
in the pads) over 215,359 to 215,793 ns of the workload; static drop at
that power is 1.2167% on VDD and 0.9658% on VSS. 78,258 placed cells,
1.0997 mm2 of cell area, 51.8% utilization, 3.879 m of wire.

After it, ``make signoff`` ran the views check (``VIEWS CHECK PASS: 44
signals and 4 supplies agree in every view``, both grades), scan shift
(``SCAN PASS: 4 chains, 3290 shift cycles at 25 MHz``, 0 bits wrong), the
four-state check (``XCHECK PASS``), the clock check (insertion 2.672 ns
and spread 0.513 ns at slow, 1.772 and 0.356 ns typical, 1.255 and
0.257 ns fast, the same in func and scan), electromigration (``EM CHECK
PASS``: worst 62.4% of half the limit on a VDD Metal1 rail, 58.4% on VSS,
at 1.25 times 181.24 mW), the floorplan check (passes; 416 SRAM input
hold delay cells, none shared) and the trunk check (passes, nearest other
net 0.440 um). The strict antenna deck passed: 26 markers under the bar,
worst cumulative ratio 213.2 against 220.

4.2 The 137 MHz grade
---------------------

The 137 MHz sign-off ended at 09:54:

.. code-block:: text

   SIGNOFF OPEN teesta_acq (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC passed (3 of 3 items, 5,681 s) and LVS (26 of 26); ``routing`` and
``mutants`` failed on the same items as at the 145 MHz grade. Its figures:

.. table:: Run H8's worst slack at 7.30 ns on the sign-off's extraction

   =====  =======  ===========  ===========
   Mode   Corner   Setup        Hold
   =====  =======  ===========  ===========
   func   slow     +0.4321 ns   +0.0676 ns
   func   typical  +2.9774 ns   +0.0627 ns
   func   fast     +3.3645 ns   +0.0213 ns
   scan   slow     +0.8654 ns   +0.2093 ns
   scan   typical  +3.4724 ns   +0.0881 ns
   scan   fast     +4.8421 ns   +0.0213 ns
   =====  =======  ===========  ===========

Peak power is 177.83 mW over the same window; static drop at that power
is 1.1497% on VDD and 0.91258% on VSS. After it, ``make signoff`` ran that
grade's clock check (passes, the same figures as at 6.90 ns),
electromigration (``EM CHECK PASS``: worst 59.0% of half the limit on a
VDD Metal1 rail, at 1.25 times 171.33 mW) and floorplan check (passes),
and exited with status 0 at 09:58.

5. Release runs
===============

``signoff run --release`` ran in the working copy (commits 4901662 and
053af8d, which change only run records and the README after 3ed0cfd) with
run H8's ``build/final`` and ``build/synth`` and its ``runs/signoff.csv``
in place, one grade after the other:

.. code-block:: text

   SIGNOFF FAIL teesta_acq_145 (not signed off): 28 passed; failed: mutants,
   routing; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF FAIL teesta_acq (not signed off): 28 passed; failed: mutants,
   routing; not applicable: frozen, rebuilt, levels, faults

The 145 MHz grade ran from 09:35 to 10:13 (DRC 2,090 s), the 137 MHz
grade from 10:20 to 10:55 with twelve threads (DRC 1,890 s). At both,
``lock`` passed 3 of 3 items and ``record`` 21 of 21, DRC and LVS passed
again, and only the two pending rows failed, with the same items as in
the sign-off runs above. Release 1.2 is therefore not signed off.
