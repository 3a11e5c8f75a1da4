.. ============================================================================
.. H5_eco_metal_trial.rst
.. The metal-only ECO trial on release 1.2's final database
.. ============================================================================

====================================================
Metal-only ECO trial on run H5's final database
====================================================

The trial takes the late logic change of the earlier trials through
``make eco_metal`` on the final database of run H5, the release run of
release 1.2 (``runs/H5_release12.rst``). The change is made only in a
scratch copy of the RTL and is never released: ``irq`` also rises on
``SAMPLE_OVERRUN``, under the same ``IRQ_ENABLE`` as ``DONE``
(``eco/irq_overrun.patch``).

It ran in a fresh clone of commit 6305960, whose metal-only stage and ECO
configurations equal those of 441b531, run H5's commit. The start
database was copied to ``build/eco_base`` before run H5's finish stage had
ended: it is the finish stage of f02012a run by hand on run H4's fourth
ECO database (``runs/H4_release12.rst``, section 4). Run H5's final
``.odb``, ``.def`` and ``.v`` equal it byte for byte (``cmp``), so the
trial's start is run H5's final database::

   make eco_metal ECO_METAL_START=build/eco_base/teesta_acq.odb THREADS=4

1. Change, spares and route
===========================

The change takes the same two spares of cluster 055 as the trial on run
H4 (``runs/H4_eco_metal_trial.rst``), with the same eight nets. The route
stage's jumpers left the antenna on the new data pin net, and the stage
routed the changed nets again below Metal5, as commit 8924e6d intends:

.. code-block:: text

   Endpoints: 22526 compared, 1 changed, 0 left unread
   New gates: 2, as 2 spare gates
   Antenna violations left after the jumpers: the changed nets are routed again on Metal2 to Metal4
   Routed: 7 of 8 changed nets, router violations: 0
   Antenna violations: 0 changed nets, 0 nets in the design
   COMPONENTS    250119 before,  250119 after, 0 differ
   SPECIALNETS       48 before,      48 after, 0 differ
   NETS           73782 unchanged nets: 995082 wires and vias before, 995082 after, 0 nets differ

2. Sign-off
===========

Commands, in the clone, each with its own output folder::

   signoff run signoff/teesta_acq_145_eco.toml -D eco_start=build/eco_base/teesta_acq \
       --only frozen,equiv,slack -j 2 --out build/eco_trial_145
   signoff run signoff/teesta_acq_eco.toml -D eco_start=build/eco_base/teesta_acq \
       --only frozen,equiv,rtl,slack,electrical,routing,antenna,lvs -j 3 \
       --out build/eco_trial_signoff
   signoff run signoff/teesta_acq_eco.toml -D eco_start=build/eco_base/teesta_acq \
       --only drc -j 6 --out build/eco_trial_drc

The DRC ran in a run of its own so that it could be stopped, without
losing the rest, if the release run's sign-off needed the memory.

At the 145 MHz grade:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       3 of 3 items passed, 172 s
   PASS  slack        39 of 39 items passed, 318 s
   figures: period_ns=6.9 setup_slack_ns=0.1853 hold_slack_ns=0.022897

At the 137 MHz grade:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  electrical   19 of 19 items passed, 327 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  frozen       3 of 3 items passed, 466 s
   FAIL  routing      5 of 6 items passed, 888 s
         fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 2337.000 2650.000 um, ...
   PASS  rtl          6 of 6 items passed, 1457 s
   PASS  lvs          26 of 26 items passed, 3087 s
   figures: wire_length_um=3.8432e+06 period_ns=7.3 setup_slack_ns=0.5853 hold_slack_ns=0.022897
   SIGNOFF FAIL teesta_acq_eco (not signed off): 7 passed; failed: routing; not run: ...

The change keeps every corner and mode met at both grades; the hold
figure is 0.02 ps under the base's (+0.022917 ns). LVS of the changed
GDS passes. ``routing`` fails only on the ``top_layer`` tool item, the
same 44 bond-pad pins as the release's pending rows: the ECO
configurations have no pending list. The spacing markers of the trial on
run H4 are gone with the base's widened stub.

The DRC run was **stopped unfinished**, so the trial's DRC is not judged.
It started at 08:11 with six threads, and its decks but one had ended by
09:35; the last, ``extra0``, which takes one thread, was still running
when the release run's 137 MHz sign-off started its own decks at 10:55.
To keep the release run's two sign-offs clear of the out-of-memory killer,
a watchdog stopped the trial's run and its tools whenever free memory
fell under 7 GB; it did so at 10:59, 2 hours 48 minutes in. As with
release 1.1's trial, the change's DRC is therefore open. Its LVS passes.
