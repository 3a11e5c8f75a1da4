.. ============================================================================
.. G1_eco_metal_trial.rst
.. The metal-only ECO trial on release 1.1's final database
.. ============================================================================

================================================================
Metal-only ECO trial on run G1's final database (release 1.1)
================================================================

The trial takes the late logic change of the first trial
(``runs/F_eco_metal_trial.rst``) through ``make eco_metal`` on the final
database of run G1, the base of release 1.1. The change is made only in a
scratch copy of the RTL and is never released: ``irq`` also rises on
``SAMPLE_OVERRUN``, under the same ``IRQ_ENABLE`` as ``DONE``
(``eco/irq_overrun.patch``, one line of the register file). It ran in a
fresh clone of commit bd04379, whose ECO stage equals 00dac68's, with run
G1's final ``.odb``, ``.def`` and ``.v`` copied to ``build/g1_final``::

   make eco_metal ECO_METAL_START=build/g1_final/teesta_acq.odb THREADS=4
   signoff run signoff/teesta_acq_eco.toml -D eco_start=build/g1_final/teesta_acq \
       --only frozen,equiv,rtl,slack,electrical,routing,antenna,drc,lvs -j 6 \
       --out build/eco_trial_signoff

The clone's own synthesis of the base RTL gave a netlist equal to run G1's
byte for byte, so the changed cones were found against the netlist of the
database that was changed. The bench was left out of the sign-off,
because it rightly fails on a change of function.

1. Change and spares
====================

A random-word simulation of the old and new netlists found one changed
endpoint among 23,414 and three new gates, all in the spare mix. Each gate
took the free spare nearest the middle of its own pins, from the endpoint
backwards:

.. code-block:: text

   Endpoints: 23414 compared, 1 changed, 0 left unread
   spare 0: inv    A  <- core.registers.done_flag
   spare 1: inv    A  <- core.registers.irq_enable
   spare 2: a21oi  A1 <- _212988_/Y (the existing inverter of overrun), A2 <- spare 0, B1 <- spare 1
   endpoint core.registers.irq$_DFF_PN0_/D <- spare 2
   ECO: spare 2 (a21oi) on spare_053_a21oi_0, 126.6 um from the middle of its pins
   ECO: spare 1 (inv)   on spare_053_inv_0,    80.2 um from the middle of its pins
   ECO: spare 0 (inv)   on spare_053_inv_1,    82.7 um from the middle of its pins

.. table:: Spares used

   ================================  =====================================
   Spare                             Takes
   ================================  =====================================
   ``spare_053_a21oi_0``             the new ``irq`` next state
   ``spare_053_inv_0``               ``irq_enable`` inverted
   ``spare_053_inv_1``               ``done_flag`` inverted
   ================================  =====================================

The same three spares of cluster 053 as in the first trial: the fourth ECO
round of run G1 added one delay cell far from the register file and
changed nothing near it.

2. Reroute
==========

Every net outside the change was held as special wiring. The first route
left one violation between a changed net and the held net ``net22526``;
the stage released ``net22526``, and the second route ended with no router
violation and no antenna violation. Ten nets were rerouted (the old next
state ``_000628_`` lost its only load and has no wire left):

.. code-block:: text

   _000628_  (the old next state, now unread)   _019126_
   core.registers.done_flag    core.registers.irq_enable
   spare_053_a21oi_0_out    spare_053_inv_0_out    spare_053_inv_1_out
   spare_053_tie_0    spare_053_tie_1    net22526  (released)

The stage's own comparison of run G1's final DEF with the ECO's DEF:

.. code-block:: text

   COMPONENTS    248021 before,  248021 after, 0 differ
   SPECIALNETS       48 before,      48 after, 0 differ
   NETS           72815 unchanged nets: 972066 wires and vias before, 972066 after, 0 nets differ

3. Sign-off
===========

The first sign-off run of the trial (09:37 to 09:57, ``-j 6``) was killed
by the machine's out-of-memory killer, which took its main process
(9.3 GB) while run G1's sign-off, the release check and two DRC runs
shared the 47 GB machine. The checks that had ended printed:

.. code-block:: text

   PASS  electrical   19 of 19
   PASS  slack        39 of 39
   PASS  antenna       1 of 1
   PASS  equiv         6 of 6    against the patched RTL's resynthesized netlist
   PASS  frozen        3 of 3    base_layers, pins, outline
   FAIL  routing       5 of 6    top_layer, the tool row (44 bond-pad pins counted)

``rtl``, ``drc`` and ``lvs`` had not ended, and no report was written, so
they are not judged by that run and its ``frozen`` figures were not read.
The run was started again with the same command and its own ``--out``
(``build/eco_trial_signoff2``) at 11:34. By 13:00 it had printed:

.. code-block:: text

   PASS  antenna       1 of 1
   PASS  electrical   19 of 19
   PASS  slack        39 of 39
   PASS  equiv         6 of 6    against the patched RTL's resynthesized netlist
   PASS  frozen        3 of 3    base_layers, pins, outline
   FAIL  routing       5 of 6    top_layer, the tool row (44 bond-pad pins counted)
   PASS  lvs          26 of 26   2,661 s
   PASS  rtl           6 of 6    3,068 s, against the patched RTL

Its DRC was still in the last of its decks (single-threaded, which took
6,282 s in the DRC of run F2's trial GDS) when this record was written, so
the trial's DRC on run G1's database is not judged here, and the run's
report, which holds the ``frozen`` counts and the slack of each corner,
had not been written. The base's slack is run G1's (``runs/G1_release11.rst``,
section 4), and ``slack`` passing 39 of 39 items on the trial means that
no corner or mode of either has negative slack after the change. DRC of
the same change on run F2's database, with the same spares and nets, passed
(``runs/F_eco_metal_trial.rst``).

The ECO configuration carries no pending list, so the ``tool:`` row of
``routing`` fails here where the chip's own configuration lists it. The
bench was left out, because it rightly fails on a change of function.

4. What the trial showed
========================

The spare mix and pitch held the change a second time, on the release
database: one cluster within 130 um held every gate, and no spare type was
missing, so the mix in the base was not changed. A change that needs a
constant 1 would fail, because the spares carry no tie-high.
