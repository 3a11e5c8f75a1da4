.. ============================================================================
.. H4_stray_buffers.rst
.. Record of the stray buffer trace on run H4
.. ============================================================================

=========================================
Stray buffers on run H4's stage databases
=========================================

Run H4's routed database missed 6.90 ns through ``place16906``, a
placement buffer far from its driver and load, until the ECO stage moved
it (``runs/H4_release12.rst``). This trace reads run H4's kept stage
databases to find which stage leaves such buffers and why. It changed no
flow file. The count is made by ``scripts/stray_buffers.py``, which
measures the Manhattan distance from each buffer's or delay cell's output
pin to the box of its input's driver and its output's loads, as the ECO
stage's ``move_stray_buffers`` does::

   DATABASE=build/pnr/4_place.odb OUTPUT=4_place.tsv \
       openroad -threads 4 -no_splash -exit -python scripts/stray_buffers.py

1. Counts by stage
==================

The table counts cells on signal nets more than 100 um outside their box.
Two clock-net buffers over 100 um from the tree stage on are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Buffers and delay cells
     - Over 100 um
     - ``place*``
     - ``hold*``
     - ``wire*``
     - Worst
   * - placement, resize
     - 4,251
     - 1
     - 1
     - 0
     - 0
     - 329 um
   * - clock tree
     - 7,530
     - 9
     - 1
     - 8
     - 0
     - 774 um
   * - global route, detailed route
     - 7,610
     - 14
     - 1
     - 8
     - 5
     - 774 um
   * - each ECO round, final
     - 7,715 to 7,725
     - 13
     - 0
     - 8
     - 5
     - 774 um

At placement, 21 buffers are more than 10 um outside their box, 11 more
than 25 um and 7 more than 50 um.

2. Placement buffers
====================

Every ``place*`` buffer is made by the ``repair_design`` calls inside
timing-driven global placement. In run H4's log the first call comes at
iteration 263 (overflow 0.634) and inserts 4,847 buffers; the second, at
iteration 1226 (overflow 0.195), removes 3,667 and inserts 4,036. Those
4,036 are the buffers present when global placement returns. The place
stage's own ``repair_design`` after the spares adds 103 (``fanout*``,
``wire*``), and the resize stage adds none.

The place stage was run again from run H4's ``3_grid.odb`` with a
database written after each step. It reproduced ``4_place.odb`` exactly,
all 4,251 buffers in the same place, and showed ``place16906`` already
331 um outside its box when global placement returns. Scan stitching, the
spares, ``repair_design`` and ``join_fences`` leave it there, and
detailed placement moves it 1 um. Its driver and load belong to
detection's fence group, and the buffer to none during global placement.
The placer runs the fence as a region of its own, which in run H4 went on
to iteration 1292 while the top-level region stopped at 1258, 32
iterations after the buffer was made. The likely cause is that the
fenced pins moved on after the buffer was put beside them. This is not
shown: a run stopped just after the second timing pass took another path
(its pass came at iteration 1241), and in it the same net's buffer stood
10 um outside its box.

``place18837``, which drives one register of detection from south of
``work_bank0`` to north of ``grid_bank0``, is 15 um outside its box and
is not a stray by this measure. Its net is routed 1,106 um for a 365 um
Manhattan gap, since the straight path crosses both SRAMs. For a
one-load buffer the placer's wire length is the same anywhere in the box,
and the placer does not see that the macros block routing.

3. Hold delay cells and route-stage buffers
===========================================

Most strays after placement are not placement buffers:

- Eight hold delay cells of the tree stage (``hold21846`` to
  ``hold21866``, ``sg13g2_dlygate4sd3_1``, 325 to 774 um) sit on the
  ``smp_data`` pad nets of the west and south edges, at x = 1381.5 um in
  the logic column, about 1,000 um from their pads. The tree stage's log
  reads "10 moved to the column": the column rule of ``join_fences``
  moved them there. No later stage moves them, because the ECO moves only
  ``sg13g2_buf_*`` cells. Where they stood before the move was not
  recorded.
- Five ``wire*`` buffers (``sg13g2_buf_8``, 230 to 328 um) come from the
  ``repair_design`` ahead of global routing. Four drive ``A_DIN`` pins of
  ``spectrum_reference``, from just east of ``work_bank2``. That stage was
  not traced.

4. A fix, tried on placement only
=================================

The ECO's rule applied in the resize stage, ahead of the legalization in
fences, would move each buffer or delay cell more than 100 um outside its
box to the middle of its pins. Tried in memory on run H4's
``4_place.odb``, it moved exactly ``place16906``, from (1462.6, 1825.7)
to (1110.7, 1833.3) um, which then stood in detection's fence and inside
its box. With placement parasitics the worst path through it went from
+0.131 to +1.571 ns; the worst slack of the design at that stage
(-0.274 ns, another path) did not change. It is not in the flow: its
effect after the tree and routing was not measured, and it catches
neither ``place18837`` nor the hold delay cells, whose cause is the
column rule.

5. Not established
==================

- Where ``place16906`` stood when it was made, and so whether its pins
  moved away or the buffer was put badly.
- How the placer treats a top-level cell inside a fence's area; its
  source was not read.
- Where the hold delay cells and ``wire*`` buffers stood before the
  column rule and the legalizer; the tree and route stages were not run
  again.
- The trace's sessions used four threads where run H4 used eight; the
  place stage's rerun still matched run H4 exactly.
