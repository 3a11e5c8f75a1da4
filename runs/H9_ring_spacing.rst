.. ============================================================================
.. H9_ring_spacing.rst
.. Record of run H9, release 1.2 with the core ring 5.0 um apart
.. ============================================================================

============================================================
Run H9: release 1.2 with the core ring segments 5.0 um apart
============================================================

Run H9 lays out the design of the main line at commit 3575a47 from
synthesis in a clean clone. Against commit 3ed0cfd (run H8) its only
change to a design input is the core ring's spacing in
``flow/scripts/grid.tcl``: the VDD and VSS ring segments, 10 um wide on
TopMetal1 and TopMetal2, stand 5.0 um apart instead of 3.0 um.

1. The rule
===========

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um.
The ring's TopMetal2 segments run along the north and south core edges, so
on run H8's layout the two nets' segments stood 3.0 um apart over the whole
core width. The sign-off's DRC does not report the rule.

The kit's own deck has the rule among its recommended rules: it derives the
wide parts of TopMetal2 and checks the separation between TopMetal2 and
those parts. Under KLayout 0.30.8 that two-layer check gives no marker for
two wide lines facing each other: two 10 um lines 3 um apart over 200 um
give none, while a 10 um line beside a 3 um line gives one. So the rule is
measured by an own check, ``scripts/topmetal2_check.py`` (commit 69d4e95),
which takes the rule's three values from the kit's rule table, merges
TopMetal2 less the inductor layer, takes its wide parts by shrinking by
2.5 um and growing back, and reports every space or notch under 5.0 um
whose edges project onto each other by more than 50 um where either edge
lies on a wide part. ``tests/topmetal2_cases.sh`` (in ``make ci``) gives it
seven small layouts; the three with a wide line under 5.0 um from another
over a long run fail (the ring's old 3.0 um gap, a wide line beside a thin
one, and a gap of 4.995 um), the four others pass (the 5.0 um gap, two
4 um lines, a 40 um run, two lines of exactly 5.0 um).

2. Flow
=======

In a clean clone of commit 3575a47 with an empty home, ``make signoff
RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800`` started at 02:50 on
2026-12-29. The grid stage ended at 02:54; in its database the TopMetal2
ring segments of VDD lie at y 340.44 to 350.44 um and 2,401.40 to
2,411.40 um, those of VSS at 355.44 to 365.44 um and 2,386.40 to
2,396.40 um, 5.0 um apart on both edges.

Detailed routing ended at 03:23. On the sign-off's extraction the routed
database read -0.0195 ns of setup at slow in func and -0.0527 and
-0.9718 ns of hold at fast in func and scan, run H8's figures. The four ECO
rounds (ended 03:37, 03:44, 03:51 and 03:59) were all kept by the judge and
give run H8's figures round by round, ending at +0.0381 ns of setup at slow
and +0.0210 ns of hold at fast in both modes with no slew, capacitance or
fanout pin over; their logs name run H8's edits (26 buffers in 18 nets in
the first round, 3 delay cells no longer shared with an SRAM input,
``net22122`` held out in the second and third rounds, ``_195799_`` sized
to ``sg13g2_inv_4`` in the fourth). The ring lies outside the core, and no
placement, routing or timing figure of the flow changed with it. The finish
stage widened 106 straps to 6.0 um, kept the 64 pad stripes outside the
ring, and widened the same 12 trunk stubs. The GDS was written at 04:19.

3. The TopMetal2 check on the GDS
=================================

Run by hand on run H9's GDS (``make signoff`` of commit 3575a47 does not
yet run it; that of commit 69d4e95 does):

.. code-block:: text

   TopMetal2 in teesta_acq: 289 merged shapes, 218 wide parts (wider than
   5.0 um), 0 spaces under 5.0 um over a run of more than 50.0 um
   TOPMETAL2 CHECK PASS: 0 markers of TM2.bR (space 5.0 um beside a line
   wider than 5.0 um over a run of more than 50.0 um)

A copy of the same GDS with each outer (VDD) TopMetal2 ring segment widened
by 2 um towards the inner one, which restores run H8's 3.0 um gap, fails
with the two markers of the finding:

.. code-block:: text

   TM2.bR at (1377.36, 353.94): space 3.000 um over 2044.6 um
   TM2.bR at (1377.36, 2397.90): space 3.000 um over 2044.6 um
   TOPMETAL2 CHECK FAIL: 2 markers of TM2.bR

The kit's rule runner on that copy, with the TopMetal2 table alone and its
recommended rules on (``run_drc.py --table topmetal2 --no_offgrid
--no_angle``, 153 s), logged ``Executing rule TM2.bR`` and reported no
violation.

4. Sign-off
===========

The 145 MHz sign-off started at 04:19 with fourteen threads, the strict
antenna deck beside it, and ended at 05:35:

.. code-block:: text

   SIGNOFF OPEN teesta_acq_145 (not signed off): 26 passed; open: mutants,
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The 137 MHz sign-off started at 04:54 with seven threads and ended at
06:10 with the same verdict for ``teesta_acq``. DRC passed at both grades
(3 of 3 items, 4,545 and 4,593 s) and LVS (26 of 26). ``routing`` failed
only its ``top_layer`` item, on the 44 bond pads' TopMetal2 pins (the
``tool:`` row, tried again with signoff 1.6d), and ``mutants`` caught 25
of 30 and 13 of 20 in control logic, the same twelve survivors as before.
The figures that the sign-off wrote to ``runs/signoff.csv`` equal run
H8's, and so does every worst slack of each mode and corner:

.. table:: Run H9's worst slack on the sign-off's extraction

   =====  =======  ===========  ===========  ===========
   Mode   Corner   Setup 6.90   Setup 7.30   Hold
   =====  =======  ===========  ===========  ===========
   func   slow     +0.0321 ns   +0.4321 ns   +0.0676 ns
   func   typical  +2.5774 ns   +2.9774 ns   +0.0627 ns
   func   fast     +3.1645 ns   +3.3645 ns   +0.0213 ns
   scan   slow     +0.4654 ns   +0.8654 ns   +0.2093 ns
   scan   typical  +3.0724 ns   +3.4724 ns   +0.0881 ns
   scan   fast     +4.4421 ns   +4.8421 ns   +0.0213 ns
   =====  =======  ===========  ===========  ===========

The func figures are the ``slack`` items, the scan figures the first path
of the sign-off's reports (``timing/scan/CORNER``), as for run H8.

Peak power is 187.99 mW (145 MHz) and 177.83 mW (137 MHz), as on run H8.
The static drop at peak is 1.2189% on VDD and 0.96583% on VSS at the
145 MHz grade, and 1.1518% and 0.91258% at the 137 MHz grade (run H8:
1.2167%, 0.9658%, 1.1497% and 0.91258%): the outer ring segments, VDD's,
lie 2.0 um further out.

``make signoff`` then ran every own check, and each passed: the views
check (44 signals and 4 supplies agree in every view, both grades), scan
shift (4 chains, 3,290 cycles at 25 MHz), the four-state check, the clock
check at both grades (insertion 2.672, 1.772 and 1.255 ns and spread
0.513, 0.356 and 0.257 ns at slow, typical and fast, in func and scan),
electromigration (worst 62.5% of half the limit on a VDD Metal1 rail at
1.25 times 181.24 mW, run H8 62.4%; 59.0% at 1.25 times 171.33 mW), the
floorplan check at both grades (51.8% utilization, 6,451 flip-flops on
four chains of 1,612 and 1,613, 416 SRAM input hold delay cells, none
shared), the trunk check (nearest other net 0.440 um) and the strict
antenna deck (26 markers under the bar, worst cumulative ratio 213.2
against 220). ``make signoff`` exited with status 0 at 06:13. The pad
table of the integration notes, written again from run H9's final
database, has the same 68 rows.
The command of ``make image_routed`` on run H9's final database drew
``runs/teesta_acq_H9_routed.png``.

5. Release runs
===============

``signoff run --release`` ran in the working copy, at commit 69d4e95 and
then a4332cc and 6456b64 (whose changes after 3575a47 are the own check,
its cases, documents and run records), with run H9's ``build/final`` and
``build/synth`` copied in and ``runs/signoff.csv`` unchanged, one grade
after the other with twelve threads:

.. code-block:: text

   SIGNOFF FAIL teesta_acq_145 (not signed off): 28 passed; failed: mutants,
   routing; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF FAIL teesta_acq (not signed off): 28 passed; failed: mutants,
   routing; not applicable: frozen, rebuilt, levels, faults

The 145 MHz grade ran from 06:14 to 06:50 (DRC 1,822 s), the 137 MHz
grade from 06:50 to 07:16 (DRC 1,407 s). At both, ``lock`` passed 3 of 3
items and ``record`` 21 of 21, DRC and LVS passed again, and only the two
pending rows failed, with the same items as in the sign-off runs above.
Release 1.2 is therefore not signed off.
