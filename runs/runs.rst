.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

==================
Teesta-ACQ runs
==================

1. Runs
=======

Each run of the flow is listed below with the stage it reached and its
figures at the slow corner. Timing before the clock tree uses ideal clocks
and estimated parasitics, with no timing repair. A dash marks a figure that
the stage does not give.

.. table:: Flow runs

   ====  ==========  ==========  ==========  ==========  =========  ========  ===  ==============  =====================
   Run   RTL commit  Stage       WNS (ns)    TNS (ns)    Hold (ns)  Overflow  DRC  Area            Record
   ====  ==========  ==========  ==========  ==========  =========  ========  ===  ==============  =====================
   S1    fda5dac+    synthesis   -           -           -          -         -    109,243 cells   P1_first_placement
   P1    fda5dac+    placement   -10.20      -2,316      -0.31      -         -    57.1% of 1,810  P1_first_placement
   P2    c7be2ff     placement   -5.59       -1,615      -          -         -    49.3% of 1,950  P2_core_and_crossing
   P3    c7be2ff+    placement   -7.33       -2,903      -          -         -    51.7% of 1,950  P2_core_and_crossing
   P4    7b556bf     placement   -3.87       -683        -          -         -    52.1% of 1,950  P4_pipelined
   R4    7b556bf     resize      -0.29       -0.6        -          -         -    52.2% of 1,950  P4_pipelined
   P5    f5dfd34     placement   -2.77       -643        -          -         -    47.1% of 2,050  P4_pipelined
   R5    01accc9     resize      -1.34       -3.2        -          -         -    47.2% of 2,050  R5_grid_add
   U5    01accc9     resize      -1.32       -54.5       -          -         -    -               R5_grid_add
   P6    6c2626f     placement   -3.40       -579        -          -         -    47.4% of 2,050  R5_grid_add
   R6    6c2626f     resize      -1.01       -6.8        -          -         -    47.5% of 2,050  R5_grid_add
   E6    6c2626f     resize      -1.10       -96.8       -          -         -    -               R5_grid_add
   C6    6c2626f     clock tree  -1.64       -33.3       +0.03      -         -    -               C6_clock_tree
   G6    6c2626f     global rt   -7.25       -1,183      -1.13      0         -    -               C6_clock_tree
   T6    ee44f19     placement   -0.22       -1.06       -          -         -    47.4% of 2,050  T6_timing_driven
   T6    ee44f19     resize      +0.01       0.0         -          -         -    47.5% of 2,050  T6_timing_driven
   T6    ee44f19     clock tree  +0.03       0.0         +0.01      -         -    -               T6_timing_driven
   T6    ee44f19     global rt   -4.19       -           -0.89      0         -    -               T6_timing_driven
   A     8767bbb     global rt   -2.12       -65.1       -0.42      0         -    -               A_C_routing
   A     8767bbb     detail rt   -6.61       -186        -0.33      -         0    -               A_C_routing
   B     8767bbb     clock tree  -0.01       -0.02       +0.02      -         -    -               A_C_routing
   C     4aa14b4     global rt   -1.16       -97.9       -0.62      0         -    -               A_C_routing
   C     4aa14b4     detail rt   -4.03       -160        -0.37      -         0    -               A_C_routing
   C     ed96e12     ECO         -2.87       -99.7       -0.05      -         0    51% of 2,050    A_C_routing
   D     fc610cc     placement   -0.47       -8.89       -          -         -    47% of 2,050    D_regional_clock
   D     fc610cc     resize      -0.02       -0.1        -          -         -    47% of 2,050    D_regional_clock
   D     fc610cc     clock tree  -0.63       -0.66       +0.03      -         -    -               D_regional_clock
   D     fc610cc     global rt   -0.89       -33.0       -0.28      0         -    -               D_regional_clock
   D     fc610cc     detail rt   -5.77       -273        -0.08      -         0    -               D_regional_clock
   D     aa17eaa     ECO 1       -1.80       -29.5       -0.23      -         0    -               D_regional_clock
   D     aa17eaa     ECO 2       -3.75       -148        -0.03      -         0    -               D_regional_clock
   E1    f2b0517*    placement   -1.14       -8.04       -          -         -    49% of 2,015    E_column_floorplan
   E1    f2b0517*    resize      -0.02       0.0         -          -         -    -               E_column_floorplan
   E1    f2b0517*    clock tree  -0.13       -0.13       +0.02      -         -    51% of 2,015    E_column_floorplan
   E1    f2b0517*    global rt   -0.36       -3.15       +0.03      0         -    52% of 2,015    E_column_floorplan
   E2    f2b0517     global rt   -0.36       -3.14       +0.03      0         -    -               E_column_floorplan
   E2    f2b0517     detail rt   -0.41       -1.60       -0.04      -         0    51.8% of 2,015  E_column_floorplan
   E2    f26daab     ECO 1       -0.32       -1.10       -0.03      -         0    -               E_column_floorplan
   E2    f26daab     ECO 2       -0.39       -1.52       -0.04      -         0    51.9% of 2,015  E_column_floorplan
   E3    2bdb115     ECO 1       +0.003      0.0         -0.0001    -         0    -               E3_detour_eco
   E3    2bdb115     ECO 2       +0.003      0.0         +0.006     -         0    -               E3_detour_eco
   E3    2bdb115     final       +0.002      0.0         +0.008     -         -    -               E3_detour_eco
   E4    eec18ad     final       +0.002      0.0         +0.008     -         -    51.9% of 2,015  E3_detour_eco
   E5    6f2936c     final       +0.002      0.0         +0.008     -         -    51.9% of 2,015  E5_release_clone
   F1    3a2f9b7     placement   -1.14       -8.04       -          -         -    -               F_spare_cells
   F1    3a2f9b7     global rt   -0.30       -1.07       +0.03      0         -    -               F_spare_cells
   F1    3a2f9b7     detail rt   -0.242      -           -0.043     -         0    -               F_spare_cells
   F1    3a2f9b7     ECO 1       +0.112      -           -0.0065    -         0    -               F_spare_cells
   F1    3a2f9b7     ECO 2       +0.148      -           -0.0070    -         0    -               F_spare_cells
   F2    894e68b     ECO 3       +0.170      -           -0.0070    -         0    52.3% of 2,015  F_spare_cells
   G1    00dac68     detail rt   -0.242      -           -0.043     -         0    -               G1_release11
   G1    00dac68     ECO 3       +0.170      -           -0.0070    -         0    -               G1_release11
   G1    00dac68     ECO 4       +0.170      -           +0.0229    -         0    -               G1_release11
   G1    00dac68     final       +0.168      -           +0.0236    -         0    52.3% of 2,015  G1_release11
   G1@   00dac68     final       -0.232      -11.62      +0.0236    -         0    -               H0_grade145_measure
   H0    ced5276     placement   -0.96       -21.7       -          -         -    50% of 2,015    H0_grade145_measure
   H0    ced5276     clock tree  +0.01       0.0         +0.03      -         -    52% of 2,015    H0_grade145_measure
   H0    ced5276     global rt   -0.477      -13.27      +0.03      0         -    52% of 2,015    H0_grade145_measure
   H0b   66e923a     global rt   -0.248      -3.05       +0.03      0         -    52% of 2,015    H0_grade145_measure
   H1a   b95ea2b+    global rt   -0.321      -20.10      +0.03      0         -    52% of 2,015    H1_engine_region
   H1n   b95ea2b     global rt   -0.249      -0.93       +0.03      0         -    52% of 2,015    H1_engine_region
   H2n   b653cbc     global rt   -0.38       -14.63      +0.03      0         -    -               H2_read_registers
   H2    b653cbc+    global rt   -0.95       -26.78      +0.03      0         -    -               H2_read_registers
   H3    f083375     placement   -0.27       -0.38       -          -         -    49% of 2,015    H3_fixes_145
   H3    f083375     clock tree  +0.06       0.0         +0.03      -         -    51% of 2,015    H3_fixes_145
   H3    f083375     global rt   +0.019      0.0         +0.03      0         -    52% of 2,015    H3_fixes_145
   H3    f083375     detail rt   -0.094      -0.14       -0.0115    -         0    -               H3_fixes_145
   H4    f7b4b82     placement   -0.27       -0.38       -          -         -    49% of 2,015    H4_release12
   H4    f7b4b82     clock tree  +0.07       0.0         +0.03      -         -    51% of 2,015    H4_release12
   H4    f7b4b82     global rt   +0.02       0.0         +0.03      0         -    52% of 2,015    H4_release12
   H4    f7b4b82     detail rt   -0.076      -0.076      -0.0085    -         0    -               H4_release12
   H4x   f7b4b82     ECO 1       -0.195      -0.21       +0.0056    -         0    -               H4_release12
   H4    93ac937     ECO 4       +0.189      0.0         +0.0226    -         0    -               H4_release12
   H4    93ac937     final       +0.187      0.0         +0.0229    -         2    51.8% of 2,015  H4_release12
   H5    441b531     global rt   +0.02       0.0         +0.03      0         -    52% of 2,015    H5_release12
   H5    441b531     detail rt   -0.076      -0.076      -0.0085    -         0    -               H5_release12
   H5    441b531     ECO 4       +0.189      0.0         +0.0226    -         0    51.8% of 2,015  H5_release12
   H5    441b531     final       +0.187      0.0         +0.0229    -         0    51.8% of 2,015  H5_release12
   H6    02a5e71     clock tree  +0.01       0.0         +0.03      -         -    -               H6_release12
   H6    02a5e71     global rt   +0.02       0.0         +0.03      0         -    52% of 2,015    H6_release12
   H6    02a5e71     detail rt   -0.019      -           -1.939     -         0    -               H6_release12
   H6x   02a5e71     ECO 1       -0.080      -           -0.0047    -         0    -               H6_release12
   H6    843e50f     ECO 1       +0.0386     0.0         +0.0058    -         0    -               H6_release12
   H6    4a58c75     ECO 4       +0.0385     0.0         +0.0198    -         0    -               H6_release12
   H6    5014e83     final       +0.0326     0.0         +0.0197    -         0    51.8% of 2,015  H6_release12
   H7    f973501     ECO 1       +0.0387     0.0         -0.0050    -         0    -               H7_release12
   H7    f973501     ECO 4       +0.0381     0.0         +0.0210    -         0    -               H7_release12
   H8    3ed0cfd     global rt   +0.02       -           +0.03      0         -    -               H8_release12
   H8    3ed0cfd     detail rt   -0.019      -           -0.9718    -         0    -               H8_release12
   H8    3ed0cfd     ECO 1       +0.0387     0.0         -0.0050    -         0    -               H8_release12
   H8    3ed0cfd     ECO 4       +0.0381     0.0         +0.0210    -         0    -               H8_release12
   H8    3ed0cfd     final       +0.0321     0.0         +0.0213    -         0    51.8% of 2,015  H8_release12
   H9    3575a47     detail rt   -0.019      -           -0.9718    -         0    -               H9_ring_spacing
   H9    3575a47     ECO 4       +0.0381     0.0         +0.0210    -         0    -               H9_ring_spacing
   H9    3575a47     final       +0.0321     0.0         +0.0213    -         0    51.8% of 2,015  H9_ring_spacing
   ====  ==========  ==========  ==========  ==========  =========  ========  ===  ==============  =====================

From run G1@ on, the figures are at the 145 MHz grade's core clock of
6.90 ns. G1@ is run G1's final database judged at 6.90 ns on the
sign-off's extraction; H0 and H0b were built at 6.90 ns. H1a is commit
b95ea2b with the engine region's fence files added, and H2 is commit
b653cbc with ``runs/H2_read_registers.patch``.

Run H4 is the release 1.2 run: a clean clone of commit f7b4b82 through
detailed routing, whose first ECO round (H4x) was dropped by the judge;
the clone then moved to commit 93ac937, which changes only the ECO stage,
and went on from the extraction of the routed database. Its routed and ECO
rows are the sign-off's extraction at 6.90 ns, with the hold column the
fast corner's in func. Its final row is the 145 MHz grade's whole
sign-off, whose DRC found the two M2.b markers at a widened trunk stub.

Run H5 is the release run of release 1.2, a clean clone of commit 441b531
with ``make signoff RECORD=--record``. Every stage database up to the
fourth ECO round equals run H4's byte for byte, and so do its figures.
Its final row is the 145 MHz grade's whole sign-off, SIGNOFF OPEN.

Run H6 builds the design of the main line with the mends of two
faults at the ports, the SPI budgets and the trunk spacing: a clean clone
of commit 02a5e71 through the ECO rounds with twelve threads, then the
main line's commit for the finish stage and the sign-off. Its routed row
is the sign-off's extraction at 6.90 ns, whose hold column is the worst
of both modes (the scan inputs, which the first ECO round mends). Its ECO
rows are the extraction too, with the hold column the fast corner's in
func. H6x is the first round of 02a5e71, which the judge dropped; the
rounds of the later commits are in the record. Its final row is the
145 MHz grade's whole sign-off, SIGNOFF OPEN.

Run H7 starts from run H6's routed database in run H6's clone, moved to
commit f973501, whose only change to the flow is the ECO rule against
shared SRAM input hold delays (commit bdb6ae6); make redid every ECO
round. Its ECO rows are the sign-off's extraction at 6.90 ns, with the
hold column the fast corner's in func. The machine was replaced during
its 145 MHz sign-off, and its databases and GDS went with it, so run H7
has no final row.

Run H8 lays out the same design inputs as run H7 (commit 3ed0cfd, whose
flow, RTL and constraints equal f973501's) from synthesis in a clean clone
with ``make signoff RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800``.
Its global-route row is the flow's estimate after repair; its routed row
is the sign-off's extraction at 6.90 ns with the hold column the fast
corner's in scan, and its ECO rows that extraction with the hold column
the fast corner's in func. Its ECO rows equal run H7's. Its final row is the
145 MHz grade's whole sign-off, SIGNOFF OPEN, with the hold column the
worst of both modes at every corner (the fast corner, +0.0213 ns in func
and in scan).

Run H9 lays out commit 3575a47, which differs from commit 3ed0cfd only
in the core ring's spacing (5.0 um between the VDD and VSS segments, for
the kit's recommended rule TM2.bR), from synthesis in a clean clone with
the command of run H8. Its rows are read as run H8's, and every figure of
them equals run H8's; its final row is the 145 MHz grade's whole sign-off,
SIGNOFF OPEN.

S1 and P1 ran on the RTL of commit fda5dac with the engine and detection of
the working tree at that time and ``(* keep *)`` on the scan input pads.

P3 repeated P2 with the ABC speed script (``ABC_AREA=0``), on the working
tree of that time, which held the first pipelining edits of the engine.

E6 repeated the repair of R6 without buffer moves (``-skip_buffering``). G6
is the global route of C6, stopped after the first antenna repair because
its timing was far from met, so no detailed route was started.

The first ECO round of run D used the functional session of commit
fc610cc. Runs A to D time their routed databases with the sign-off's extraction
(``signoff run --only parasitics,slack``); the hold figure there is the
fast corner's. Run B was stopped during detailed routing.

Run E3 starts from run E2's routed database (the flow of commit f2b0517 up
to detailed routing) and runs the ECO and finish stages of commit 2bdb115.
Its hold column gives the worst hold of both modes at every corner.

Run E5 is ``make signoff`` from a clean clone of commit 6f2936c, from
synthesis; its final DEF and netlist equal run E4's byte for byte.

Run F1 is ``make signoff`` from a clean clone of commit 3a2f9b7, the first
with spare cells, stopped during its GDS stage after two ECO rounds. Run F2
continues it in the same clone with commit 894e68b, whose third ECO round
starts from F1's second. Their hold column is the fast corner's in func,
and their ECO figures are the sign-off's extraction of each round's
database.

Run G1 is ``make signoff`` from a clean clone of commit 00dac68, from
synthesis, and is the base of release 1.1. Its routed database equals run
F1's and its third round's equals run F2's, byte for byte; its fourth
round is new. Its hold column, as for runs F1 and F2, is the fast
corner's in func; its final row is the whole sign-off's, where the fast
corner in scan gives +0.0239 ns.

T6 is run P6 again with timing-driven global placement, from the same
floorplan, scan and power grid database. Its placement script became the
flow's at commit ee44f19, so the run's figures belong to that commit.

2. Function checks
==================

The mutant bars are not a flow run; their three attempts and the twelve
survivors of run E4's sign-off are recorded in ``runs/mutants.rst``.
