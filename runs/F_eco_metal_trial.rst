.. ============================================================================
.. F_eco_metal_trial.rst
.. Trial of the metal-only ECO stage on run F2's final database
.. ============================================================================

================================================================
Metal-only ECO trial on run F2's final database
================================================================

The trial takes a late logic change through ``make eco_metal`` on the
final database of run F2, the first with spare cells. The change is made
only in a scratch copy of the RTL and is never released: ``irq`` also rises
on ``SAMPLE_OVERRUN``, under the same ``IRQ_ENABLE`` as ``DONE``
(``eco/irq_overrun.patch``, one line of the register file)::

   make eco_metal ECO_METAL_START=build/f2_final/teesta_acq.odb THREADS=4
   signoff run signoff/teesta_acq_eco.toml -D eco_start=build/f2_final/teesta_acq \
       --only frozen,equiv,rtl,slack,electrical,routing,antenna -j 4

``build/f2_final`` holds run F2's final ``.odb``, ``.def`` and ``.v``,
copied from its clone. The flow of commit 483def9 was used. Run F2's
database still carries the hold endpoint that its ECO left 7 ps short
(``runs/F_spare_cells.rst``, section 3), so the trial's base fails slack
before the change.

1. Change and spares
====================

The patched copy was resynthesized with the project's settings. A
random-word simulation of the old and new netlists found one changed
endpoint among 23,414 and three new gates, all in the spare mix:

.. code-block:: text

   Endpoints: 23414 compared, 1 changed, 0 left unread
   spare 0: inv    A  <- core.registers.done_flag
   spare 1: inv    A  <- core.registers.irq_enable
   spare 2: a21oi  A1 <- _212988_/Y (the existing inverter of overrun), A2 <- spare 0, B1 <- spare 1
   endpoint core.registers.irq$_DFF_PN0_/D <- spare 2

Each gate took the free spare nearest the middle of its own pins, from the
endpoint backwards, and all three came from cluster 053:

.. table:: Spares used

   ================================  =====================================
   Spare                             Takes
   ================================  =====================================
   ``spare_053_a21oi_0``             the new ``irq`` next state
   ``spare_053_inv_0``               ``irq_enable`` inverted
   ``spare_053_inv_1``               ``done_flag`` inverted
   ================================  =====================================

A first mapping, which chose every spare near the middle of the whole
change, put the AOI in cluster 063, 300 um from the ``irq`` flop, and the
new net broke the antenna rule there (cumulative Metal3 ratio 297 against
200). No diode can be added in a metal-only change, and three rounds of
jumper repair did not mend it, so the mapping was changed to the rule
above.

2. Reroute
==========

Every net outside the change was held as special wiring. The first route
left one Metal2 spacing violation between ``core.registers.done_flag`` and
the held net ``net22526``; the stage released ``net22526`` and the second
route ended with no violation and no antenna. Ten nets were rerouted:

.. code-block:: text

   _000628_  (the old next state, now unread)   _019126_
   core.registers.done_flag    core.registers.irq_enable
   spare_053_a21oi_0_out    spare_053_inv_0_out    spare_053_inv_1_out
   spare_053_tie_0    spare_053_tie_1    net22526  (released)

The stage's own comparison of the start DEF with the ECO's DEF:

.. code-block:: text

   COMPONENTS    248020 before,  248020 after, 0 differ
   SPECIALNETS       48 before,      48 after, 0 differ
   NETS           72814 unchanged nets: 972057 wires and vias before, 972057 after, 0 nets differ

3. Sign-off
===========

.. code-block:: text

   PASS  frozen       3 of 3    base_layers, pins, outline: 0 changes
                                cells_added 0, cells_removed 0, cells_resized 0,
                                cells_moved 0, nets_rerouted 10
   PASS  equiv        6 of 6    against the patched RTL's resynthesized netlist
   PASS  rtl          6 of 6    6959 registers' next states proved equal to the patched RTL
   PASS  antenna      1 of 1
   PASS  electrical   19 of 19
   FAIL  slack        37 of 39  hold -0.00695 ns at fast, func and scan, at the base's
                                endpoint high_im[24]/SCD, as before the change
   FAIL  routing      5 of 6    top_layer, the tool row (44 bond-pad pins counted)
   SIGNOFF FAIL teesta_acq_eco: 5 passed; failed: routing, slack
   PASS  lvs          26 of 26  on the trial's GDS (a second run, --only drc,lvs)
   PASS  drc          3 of 3    on the trial's GDS (a third run, --only drc, -j 4,
                                6,894 s; 865 markers inside the kit's pad cells
                                not counted, as in every run of the chip)

The ECO configuration carries no pending list, so the ``tool:`` row of
``routing`` fails here where the chip's own configuration lists it.

.. table:: Worst slack before and after the change (ns), sign-off extraction

   ===============  ===========  ==========  ===========  ==========
   Mode and corner  Setup, base  Setup, ECO  Hold, base   Hold, ECO
   ===============  ===========  ==========  ===========  ==========
   func, slow       +0.1680      +0.1680     +0.0486      +0.0487
   func, typical    +2.8671      +2.8671     +0.0645      +0.0645
   func, fast       +3.3682      +3.3682     -0.0070      -0.0069
   scan, slow       +0.9711      +0.9703     +0.1485      +0.1485
   scan, typical    +3.5050      +3.5046     +0.0676      +0.0676
   scan, fast       +4.9066      +4.9065     -0.0070      -0.0070
   ===============  ===========  ==========  ===========  ==========

The base figures are ``signoff run --only parasitics,slack`` on run F2's
final database. The bench was left out, because it rightly fails on a
change of function. The GDS stage of ``make eco_metal`` (seal ring, metal
fill and density fill through the project's own recipe) was run, and LVS
of that GDS passed. Its DRC, started in the same run, was stopped
unfinished; it was run again on its own on the
same GDS (``signoff run signoff/teesta_acq_eco.toml -D
eco_start=build/f2_final/teesta_acq --only drc -j 4``) and passed.

4. What the trial showed
========================

The mix held the change, and one cluster within 130 um held every gate. A
spare chosen for the whole change rather than for its own pins can put a
long new net on a flip-flop input, and an antenna there cannot be mended
in metal. A constant 1 now has no spare tie-high to take it from, and the
stage fails with a message where a change needs one; the mix in the base
was not changed for it, since the trial did not need one.
