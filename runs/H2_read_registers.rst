.. ============================================================================
.. H2_read_registers.rst
.. Record of the read register placement trial
.. ============================================================================

================================================
Run H2: read registers at the SRAM pin faces
================================================

The design review of the 145 MHz fixes (finding V11) found the SRAM
wrappers' read registers far from their data pins on run G1: median
99 um, worst 1,137 um, and one read arc 0.053 ns short at 6.90 ns. The
trial below places each read register in front of its pin after global
placement. Its change is kept beside this record as
``runs/H2_read_registers.patch`` (against commit b653cbc), and it is not in
the flow.

1. The step
===========

After global placement and before the scan chains are stitched, each SRAM
output is followed past antenna diodes and buffers to exactly one D pin of
a ``*.read_data*`` register, or the stage stops. The register is put at
the pin's x, on the first row clear of the 40 um keep-out, with the
registers of one face packed outward row by row and clamped into the
unit's fence. A register already nearer its pin than that spot stays
where it is, so only the 256 grid-bank registers moved (45 um on average).
A floorplan verdict fails when an SRAM output reaches no read register or
the register's D pin lies more than 70 um from the pin (about 0.07 ns of
wire). It fails on run H0's placed database (173 over 70 um) and run G1's
final one (331), and passes on the trial's.

2. Result at global route
=========================

Both runs are clones of commit b653cbc (the flow with the chain cut and
the retimed multiplier, detection of release 1.1), four threads, stopped
after global route. Figures are the flow's estimates.

.. table:: Read registers moved, against the same flow without the step

   ============================================  =====================  =====================
   Figure                                        Without                With
   ============================================  =====================  =====================
   distance median / 90th percentile / worst     25.2 / 81.3 / 413.5    25.2 / 55.9 / 59.4
   read arc, worst                               +0.643 ns              +0.643 ns
   read arcs of the grid banks                   +0.757 to +0.910 ns    +0.915 to +1.009 ns
   global route after repair                     -0.38 ns, -14.63 ns    -0.95 ns, -26.78 ns
   grid add: endpoints, worst                    98, -0.381 ns          130, -0.405 ns
   hold buffers at global route                  31                     44
   ============================================  =====================  =====================

On this flow no read arc fails, and the move costs the grid add: the
timing-driven placer had pulled the west grid banks' registers toward the
adder in the column, and the step put them back. The worst path of the
trial, ``core.engine.loader.energy_im[3]`` to ``partial_im_high[14]``,
is not the step's: that path's endpoint stands inside detection's fence
in both runs, far from its driver, and only the repair's course differs.
It is listed as a weakness of the fence rules.

Traced later on the baseline's databases with
``scripts/fence_members.tcl``, which lists every member of a fence's group
whose name carries another unit (section 4).

3. Decision
===========

The step is not taken into the flow. Detection's per-bank add (commit
f083375) removes the column crossing that made the step costly, and run
H3 with that change meets 6.90 ns at global route without the step. The
step is to be tried again on that flow, where the grid registers already
stand about 54 um from their pins (30 over 60 um, worst 509 um, on the
detection trial's database).

4. The engine register in detection's fence
===========================================

The register in the fence is the path's endpoint,
``core.engine.loader.partial_im_high[14]``, and it is a member of
detection's group ``detect_cells``. On the baseline's placed database
it stands at (1072.32, 1814.40) um, on the fence's bottom row, while its
driver ``core.engine.loader.energy_im[3]`` stands at (1103.04, 767.34) um,
about 1,080 um away (Manhattan). The same holds on that run's global-route
database.

The cause is in ``flow/scripts/fences.tcl``. The fence's region is
``INCLUSIVE``: it holds its members in, and does not keep other cells out.
Global placement put the register on the fence's bottom edge, and
``join_fences``, which is meant for the buffers that repair and the clock
tree add, joins any cell without a group that stands inside a fence,
whatever unit its name gives. From then on the legalizer keeps it in
detection's rows. The same probe found such members on other databases:

.. table:: Cells of other units in detection's group

   ==========================================  ==========================================================
   Database                                    Members named for another unit
   ==========================================  ==========================================================
   baseline of this trial, placed and global   ``core.clocks.spi_clock_mux.mux_cell``,
   route                                       ``core.engine.loader.partial_im_high[14]``
   run G1, final (release 1.1)                 ``core.clocks.spi_clock_mux.mux_cell``,
                                               ``core.sequencer.shared_divider.quotient[8]``
   run H3, global route and routed             none
   ==========================================  ==========================================================

Each stands at y = 1814.40 um, the fence's bottom edge. No target of
release 1.1 fails on them. The rule is not changed on the main line
before release 1.2's run, whose database is probed the same way; a fix
would let ``join_fences`` take only cells that carry no unit's name.
