.. ============================================================================
.. H1_engine_region.rst
.. Record of the engine region trial at 6.90 ns
.. ============================================================================

======================================================
Runs H1a and H1n: the engine region at global route
======================================================

The plan gives the engine's lanes, crossbar and twiddle tables a region
of their own in channel E, between the two working-bank rows, to remove
the detours of nets between the engine's cells on either side of the
macro rows. The region was tried at global route against the same flow
without it, at 6.90 ns.

1. The region
=============

An exclusive fence over the full core width, from 40 um above the top of
``work_bank2`` and ``work_bank3`` to 40 um below ``work_bank0`` and
``work_bank1``, rounded to the rows: (370.08, 1092.42) to (2384.64,
1462.86) um, 98 whole rows, 0.746 mm2. It holds the lanes and their
twiddle tables, the working-bank wrappers' registers, the crossbar and the
issue control, about 24,000 cells of the scan netlist (43.9% of the box
before placement). The loader, derotator and spectral product stay
unfenced. The whole engine would fill 74.9% of the box. The fence was
built by the same rules as detection's in ``flow/scripts/fences.tcl``.

2. Runs
=======

Both runs are clean clones of commit b95ea2b (repair buffer chains cut at
the clock tree and at global route, the shift clock balance), synthesized
and placed at 6.90 ns and taken through global route: run H1a with the
region (eight threads), run H1n without it (six threads). Both still have
the multiplier of release 1.1, which commit ee1b572 later retimed.

.. table:: Runs H1a and H1n up to global route, slow corner, flow estimates

   ======================================  =====================  =====================
   Figure                                  H1a, engine region     H1n, no region
   ======================================  =====================  =====================
   clock tree stage, setup after repair    0.00 ns                +0.01 ns
   chains cut at the clock tree            2 (34 buffers)         0
   func clock spread at slow (estimate)    0.578 ns               0.488 ns
   scan clock spread at slow (estimate)    0.578 ns               0.488 ns
   design area after the tree              2,089,778 um2          2,096,448 um2
   global route, before repair             -0.61 ns, -79.04 ns    -0.77 ns, -60.34 ns
   chains cut at global route              11 (296 buffers)       6 (83 buffers)
   global route, after repair              -0.321 ns, -20.10 ns   -0.249 ns, -0.93 ns
   failing endpoints after repair          98, all grid add       14: 4 lane
                                                                  multiplier, 10 grid
                                                                  add (-0.047 ns)
   detoured nets after repair              13                     44
   wire length                             5,065,833 um           4,942,324 um
   design area after repair                2,112,770 um2          2,119,291 um2
   ======================================  =====================  =====================

The region does what it is for: no lane path fails, and the detoured nets
fall from 44 to 13. It costs the grid add in detection, which is outside
the region: 98 endpoints at -0.321 ns against 10 at -0.047 ns. The worst
grid add path of both runs launches at about 2.80 ns and captures at
2.42 ns (0.23 ns after reconvergence), and its data path is 0.26 ns longer
with the region. The engine's cells fill channel E and push the loader
and product into the column and channel C, and the clock tree's spread
grows from 0.488 to 0.578 ns, close to the 0.6 ns bar. A trial of the same
region on the flow before the chain cut (one run, four threads) had shown
chains of 31 and 32 buffers on detection's and the product's paths.

3. Decision
===========

The region is not taken into the flow for now: at global route it costs
more total slack than it saves, and the clock spread it brings leaves
0.02 ns under the bar. The engine's own misses are better answered by the
retimed multiplier (commit ee1b572). This is the first attempt at the
plan's region. Its files are kept out of the main line. What a second
attempt needs, from this run and from the design review of the fixes
(findings V7 and V8):

* the spare clusters in the region joined it only by position, and the
  spare control reach read 114.6 um against 110 um;
* the grid add must first be answered in detection itself (design review
  SG1), so that the region's cost there can be judged apart from it;
* the tree's leaves in the region need balancing against the rest.

Detailed routing, extraction and the ECO were not run for either run.
