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
is not the step's: that engine register stands inside detection's fence
in both runs, 934 um from its driver, and only the repair's course
differs. It is listed as a weakness of the fence rules.

3. Decision
===========

The step is not taken into the flow. Detection's per-bank add (commit
f083375) removes the column crossing that made the step costly, and run
H3 with that change meets 6.90 ns at global route without the step. The
step is to be tried again on that flow, where the grid registers already
stand about 54 um from their pins (30 over 60 um, worst 509 um, on the
detection trial's database).
