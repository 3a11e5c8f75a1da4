.. ============================================================================
.. H4_eco_metal_trial.rst
.. The metal-only ECO trial on release 1.2's final database
.. ============================================================================

================================================================
Metal-only ECO trial on run H4's final database (release 1.2)
================================================================

The trial takes the late logic change of the earlier trials
(``runs/F_eco_metal_trial.rst``, ``runs/G1_eco_metal_trial.rst``) through
``make eco_metal`` on the final database of run H4, the base of release
1.2. The change is made only in a scratch copy of the RTL and is never
released: ``irq`` also rises on ``SAMPLE_OVERRUN``, under the same
``IRQ_ENABLE`` as ``DONE`` (``eco/irq_overrun.patch``). It ran in a fresh
clone of commit 152e747 (whose metal-only stage equals f7b4b82's), with
run H4's final ``.odb``, ``.def`` and ``.v`` copied to ``build/h4_final``
(the copied database's SHA-256 equals the original's)::

   make eco_metal ECO_METAL_START=build/h4_final/teesta_acq.odb THREADS=4

1. Change and spares
====================

.. code-block:: text

   Endpoints: 22526 compared, 1 changed, 0 left unread
   New gates: 2, as 2 spare gates
     spare 0: inv    for _203602_: A <- core.registers.irq_enable$_DFFE_PN0P_/Q (core.registers.irq_enable)
     spare 1: a21oi  for _203604_: A1 <- _211177_/Y (_014010_), A2 <- _205908_/Y (_008375_), B1 <- spare 0
     endpoint core.registers.irq$_DFF_PN0_/D <- spare 1
   ECO: spare 1 (a21oi, for _203604_) on spare_055_a21oi_0, 95.1 um from the middle of its pins
   ECO: spare 0 (inv, for _203602_) on spare_055_inv_1, 65.8 um from the middle of its pins

This database's synthesis already has a gate for the overrun term
(``_014010_``), so the change takes two spares of cluster 055, where run
G1's took three of cluster 053. Eight nets are routed; the old next state
``_000698_`` loses its only load and keeps no wire.

2. First attempt: an antenna on the new data pin net
====================================================

With the stage of commit 152e747, the route ended with no router
violation, and the finish step stopped:

.. code-block:: text

   Antenna violations: 1 changed nets, 1 nets in the design
   Error: eco_metal_finish.tcl, 58 changed nets break the antenna rules: spare_055_a21oi_0_out

The a21oi stands at (1492.8, 1375.9) um and the irq register at
(1461.6, 1043.3) um. The new net ran from the register's data pin up
Metal4 for 296 um, jogged on Metal5 near the a21oi and came down to it:

.. code-block:: text

   NEW Metal4 ( 1468320 1346940 ) ( * 1378440 )
   NEW Metal5 ( 1463040 1346940 ) ( 1468320 * )
   NEW Metal4 ( 1463040 1050420 ) ( * 1346940 )
   Layer: Metal4  Cumulative area ratio: 268.66  Required ratio: 200.00 (VIOLATED)

Until Metal5 is made, the long Metal4 run is joined to the register's
gate and not to the a21oi's output, so the gate alone collects its
charge. The stage's three rounds of ``repair_antennas -jumper_only`` each
found the violation and added no jumper: a jumper goes up one layer, and
Metal5 runs across Metal4.

Commit 8924e6d routes every changed net again on Metal2 to Metal4 when
the jumpers leave a violation, so that each jog lies below the long runs
and joins them to the driver first. The stage ran again in the same clone
with that commit's route script, which redid the route and everything
after it:

.. code-block:: text

   Antenna violations left after the jumpers: the changed nets are routed again on Metal2 to Metal4
   Routed: 7 of 8 changed nets, router violations: 0
   Antenna violations: 0 changed nets, 0 nets in the design
   COMPONENTS    250119 before,  250119 after, 0 differ
   SPECIALNETS       48 before,      48 after, 0 differ
   NETS           73782 unchanged nets: 995082 wires and vias before, 995082 after, 0 nets differ

3. Sign-off
===========

The clone's ``git pull`` to the commit of the route script was refused
because the script was already changed in place, so the sign-off ran on
commit 152e747 with the route script of 8924e6d in the working tree;
the configurations and limits it reads are the same in both commits.
Commands, in the clone::

   signoff run signoff/teesta_acq_145_eco.toml -D eco_start=build/h4_final/teesta_acq \
       --only frozen,equiv,slack -j 2 --out build/eco_trial_145
   signoff run signoff/teesta_acq_eco.toml -D eco_start=build/h4_final/teesta_acq \
       --only frozen,equiv,rtl,slack,electrical,routing,antenna,drc,lvs -j 3 \
       --out build/eco_trial_signoff

At the 145 MHz grade:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       3 of 3 items passed, 188 s
   PASS  slack        39 of 39 items passed, 370 s
   figures: period_ns=6.9 setup_slack_ns=0.1853 hold_slack_ns=0.022917

The change keeps every corner and mode of the 145 MHz grade met, with the
same worst setup and hold as the base (run H4, section 3). The 137 MHz
run, with DRC and LVS, started at 01:50 and had printed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        39 of 39 items passed, 328 s
   PASS  frozen       3 of 3 items passed, 451 s
   FAIL  routing      4 of 6 items passed, 1119 s
   PASS  lvs          26 of 26 items passed, 6983 s

``routing`` fails on the base's four Metal2 spacing markers at the
widened trunk stub (run H4, section 4) and on ``top_layer``; the ECO
configuration has no pending list. LVS of the changed GDS passes.
