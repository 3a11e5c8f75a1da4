.. ============================================================================
.. A_C_routing.rst
.. Routing runs A to C and the first routed sign-off
.. ============================================================================

=========================================
Runs A to C: routing and first sign-off
=========================================

1. Starting point
=================

Run T6 met setup with estimated parasitics after the clock tree, but its
global route read -4.19 ns of setup and -0.89 ns of hold, and the route
stage had no repair. Run A added repair after global routing to that
stage and routed the T6 clock tree database. Runs B and C started again
from the T6 setup-repair database with leaf trimming added to the clock
tree stage. Run B kept Metal1 for signals and was stopped during detailed
routing once run C, which routes on Metal2 to Metal5 only, showed no
overflow. The runs used the scripts of commits 8767bbb (A, B) and 4aa14b4
(route stage of C). Their clock tree databases were built with the earlier
floorplan, which still named Metal1 as the lowest signal layer and cut no
row at a macro's bottom edge.

2. Global route and repair
==========================

Repair at global route reached -0.46 ns on run A and -0.39 ns on run C
with the resizer's own estimates, but the incremental route of the changed
nets put detours back, as the lines below show.

.. code-block:: text

   run A  repair_timing final  WNS -0.455  (141 endpoints)
   run A  after hold repair and reroute:  worst slack max -2.12, min -0.42
   run C  repair_timing final  WNS -0.392  (113 endpoints)
   run C  after hold repair and reroute:  worst slack max -1.16, min -0.62
   run C  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair at global route kept none of its buffers on run C, since each
one broke setup on endpoints that miss both checks. Those endpoints sit on
the late tail of the detection tree (``core.detect.input_high``), where
the launch clock is early and the capture clock late.

On run A the global router put 11.8% of Metal1's tracks to use. The
platform's RC table gives Metal1 no capacitance and 8.5 ohm/um, so a clock
leaf of 46 fF on Metal1 and Metal2 read 1.10 ns, and the trunk net that
detoured down the spine read 0.80 ns (419 um of its guides on Metal1). Run
C leaves Metal1 to the cells.

.. table:: Global route, before and after repair

   ==============================  ==========  ==========
   Figure                          Run A       Run C
   ==============================  ==========  ==========
   Overflow                        0           0
   Usage                           16.7%       17.4%
   WNS before repair               -4.51 ns    -4.63 ns
   TNS before repair               -678 ns     -487 ns
   Hold before repair              -0.91 ns    -0.67 ns
   WNS after repair and reroute    -2.12 ns    -1.16 ns
   Hold after repair and reroute   -0.42 ns    -0.62 ns
   ==============================  ==========  ==========

3. Detailed routing
===================

Both runs routed with no violation left. Antenna repair found 28 nets on
run A and 32 on run C after the first detailed route, and both needed the
second round of repair and routing before ``check_antennas`` was clean.

.. code-block:: text

   run A  Router violations: 0, antenna violations: 0
   run C  Router violations: 0, antenna violations: 0

4. Sign-off timing of the routed databases
==========================================

``signoff run --only parasitics,slack,clocks,electrical`` on each routed
database, with the sign-off's own extraction, gave the figures below. On
run A, 25 nets failed ``parasitics`` because their names equalled an
instance's (the trunk, balance and split nets), which the SPEF cannot
tell apart. Run C names them apart and passes.

.. table:: Routed sign-off timing, slow corner unless named

   =================================  ==========  ==========
   Figure                             Run A       Run C
   =================================  ==========  ==========
   Setup, func                        -6.61 ns    -4.03 ns
   Endpoints missing setup            355         421
   Setup, func, typical corner        -0.69 ns    met
   Hold, func, fast corner            -0.33 ns    -0.37 ns
   Recovery, scan                     -3.54 ns    -2.93 ns
   Slew violations, func              385         465
   Capacitance violations, func       205         248
   =================================  ==========  ==========

The worst setup paths have a single-drive gate on 0.25 to 0.64 pF (a
register in the energy sum of the engine, the detection tournament), with
slews of 5 to 6 ns at the slow corner, so electrical repair on the
extracted parasitics is the first fix.

The clock check (``scripts/clock_check.sh``) on run C's extraction gave an
insertion delay of 4.526 ns from the ``clk`` pad pin and a spread of the
late arrivals of 1.337 ns at the slow corner, against 3.33 ns and 0.521 ns
with placement parasitics at the clock tree stage. The 950 latest sinks
(4.0 to 4.8 ns) are in detection. The tree stage's estimates are therefore
not a guide to the routed tree on this chip.

5. ECO on the extracted parasitics
==================================

``flow/scripts/eco.tcl`` reads the sign-off's SPEF of the routed database,
repairs design, setup and hold, legalizes only new and resized cells, and
reroutes the nets of every changed cell. On run A the first version locked
resized cells in place and legalization failed (DPL-0033); it now leaves
them free. Run C was repaired after the port budgets moved to the pad pin
edge (commit ed96e12).

.. code-block:: text

   run C  before:  worst slack max -4.025, min -0.366
   run C  repair_design: 339 nets repaired
   run C  repair_timing final  WNS -0.679 (8 endpoints), 362 hold buffers, hold +0.020
   run C  ECO: 978 nets rerouted
   run C  Router violations: 0, antenna violations: 1

The sign-off on the result (``--only`` the layout and timing checks)
gave the figures below. The reroute of the changed nets brought back part
of the setup miss, and the ECO repaired only func mode, so the scan
inputs, whose hold now counts from the clock's pad pin, miss hold.

.. table:: Run C before and after the ECO, sign-off extraction

   =================================  ==========  ==========
   Figure                             Before      After
   =================================  ==========  ==========
   Setup, func, slow                  -4.03 ns    -2.87 ns
   Endpoints missing setup            421         215
   Hold, func, fast                   -0.37 ns    -0.05 ns
   Hold, scan, slow                   -0.58 ns    -2.62 ns
   Slew violations, func, slow        465         115
   Capacitance violations, slow       248         157
   =================================  ==========  ==========

The ECO left ``clock_trunk_net_3`` and ``clock_trunk_net_4`` open at their
buffer pins (``routing`` opens, four minimum-area markers, partial
parasitics) although no trunk cell changed, and one net at an antenna
ratio of 202. The ECO now holds the trunk out of the repair, which has not
been run.

6. Whole sign-off of run A
==========================

``signoff run`` in full on the finished run A (routed without the ECO,
fill, seal ring and density fill) passed lock, design, size, structure,
placement, antenna, bench, crossings, equiv, grid, coverage, macros,
parasitics, corners, exceptions, power, gatesim and rtl. It failed
electrical, slack, clocks, constrained, sdc (port budgets against the mean
tree arrival, fixed at commit ed96e12 and passing on run C), routing
(bond pad pins above Metal5), lvs and ir, and mutants stayed open. The
deck reports written before this record show where DRC fails:

.. code-block:: text

   back   M1.b 1042 at y = 1471 um, 532 at y = 843 um; M1.e 521 and 267
   front  Cnt.c 6 at y = 840 and 1470 um
   wells  NW.b1 and NBL.c, NBL.d in the band at y = 1830 to 1900 um
   density  M2Fil.h 16, M3Fil.h 6, M4Fil.h 2 windows
   lvs    a wire touches its inner Metal1 at (1126.08, 680.51) and five more
   ir     drop/VDD: 1.8396 % (at most 1.6), 22.1 mV at (1674, 842.432)

The Metal1, contact, LVS, IR and worst EM faults all sit on rows whose top
ends on an SRAM's bottom edge, since the floorplan cut rows with no
vertical halo. The floorplan now cuts those rows as well (commit 4aa14b4);
no run has used it yet.
