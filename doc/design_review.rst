.. ============================================================================
.. design_review.rst
.. Plan review findings and the checks that cover them
.. ============================================================================

============================
Teesta-ACQ design review
============================

1. Plan review
==============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each fault found is listed below with
its failing case, its severity, the fix now in the specification, and the
bench run or check that covers it. Bench runs are named by their
``+test=`` plusarg. No requirement was eased.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host grid read that meets the last stage of a row waits about 526 ns
       (22 ns crossing, 489 ns of busy bank, 15 ns read), but one dummy byte
       gives 320 ns, so a stale word is shifted out with no error.
     - high
     - Grid reads are posted through ``GRID_WINDOW`` into ``GRID_DATA`` with
       a VALID bit.
     - ``grid_read``
   * - R2
     - The grid keeps only power, so after the zoom pass no unit holds the
       complex correlation at the peak and the gain has no phase.
     - high
     - Detection latches the complex output of the running-peak cell on the
       final zoom segment, and the sequencer divides it by the reference
       energy with its shared divider.
     - ``gain``, ``workload``
   * - R3
     - With an ``rst_n`` synchronizer clocked by ``spi_sck``, a reset
       released between frames is seen only on the first edges of the next
       frame, which loses the first command bits.
     - high
     - The frame logic has no synchronizer. It is held in reset while
       ``spi_cs_n`` is high or a flag set by ``rst_n`` is set, and the flag
       clears only while ``spi_cs_n`` is high.
     - ``reset_release``, crossings entry for ``spi_cs_n``
   * - R4
     - A write whose ``spi_cs_n`` rises 20 ns after the last edge is lost or
       doubled if ``spi_cs_n`` resets the request and its held word.
     - medium
     - Request flags and held words are reset by ``rst_n`` alone.
     - ``cs_hold``
   * - R5
     - A reset that ends between the two beats of a pair shifts every later
       capture word by one beat.
     - high
     - A pair starts only after a cycle with ``smp_valid`` low, the
       previous-valid register resets to one, and bursts of other than two
       beats are dropped and counted.
     - ``bursts``, ``resets``
   * - R6
     - In scan shift ``spi_cs_n`` idles high and holds the SPI flip-flops in
       reset, so chains through them shift zeros.
     - high
     - In test mode every reset comes from ``rst_n`` through a bypass mux.
     - scan shift simulation, case analysis in the scan constraints
   * - R7
     - A full-scale power reaches 2^31, so a cell saturates after two
       segments and the peak and interpolation are lost.
     - medium
     - Each power is shifted right by eight bits, so 256 segments fit.
       Saturation stays as a guard with ``GRID_SATURATED``, and the divider
       returns 0 for a zero denominator.
     - ``full_scale``, model map and range check
   * - R8
     - Eight zoom rows centred on the coarse peak row span 7/8 bin, so an
       offset near half a bin ends on an edge row with no outer neighbour.
     - medium
     - The zoom rows are centred on the Doppler interpolated from the three
       coarse rows around the peak.
     - ``doppler``
   * - R9
     - A 130 um channel A with 40 um halos holds 107% of its cells before
       the clock tree.
     - high
     - Channels C, B and A of about 190, 310 and 190 um and a north band of
       about 270 um, each near 50% before the tree.
     - placed run density and congestion maps in ``runs/``
   * - R10
     - A core sized from synthesized area reaches about 57% once hold cells,
       the tree, repairs and scan are added.
     - medium
     - The core is sized from the expected final area and fixed at RTL
       freeze from the first routed run.
     - utilization check on the placed and final layouts

2. Second review of the plan
============================

A second reading of the plan found the cases below. Each was worked by
reasoning on the plan. The fixes are in the specification and the model.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Power activity averaged over a whole coarse and zoom run counts only
       a fraction of detection's and the product's active power, so drop
       and electromigration pass at average, not peak, power.
     - high
     - The power window is the coarse pass with capture running, printed by
       the workload run as ``coarse_start_ns`` and ``coarse_end_ns``. The
       remaining gap between that average and the overlap cycles is open
       (section 4).
     - ``workload`` window, power and drop runs
   * - S2
     - With a continuous stream delayed by d, only 256 - d composite samples
       echo reference samples of the same segment, so dividing by the whole
       segment's energy reports (256 - d)/256 of the gain.
     - high
     - The energy is summed over reference samples 0 to 255 - d0 only,
       with d0 the coarse peak delay.
     - ``continuous``
   * - S3
     - With even and odd zoom rows on different segments, the peak value
       comes from one segment but the energy is summed over two, so the
       gain is about half.
     - high
     - Each zoom segment runs all eight rows, and the peak value and the
       energy both come from the final zoom segment.
     - ``gain``, ``continuous``
   * - S4
     - With even and odd zoom rows on segments of different energy, row
       powers are scaled differently, the peak moves to a neighbouring row
       and the interpolation is biased by about 0.085 bin.
     - medium
     - Each zoom segment runs all eight rows on the same data, so all rows
       see the same segments.
     - ``doppler``, ``workload``

3. Review of the changed plan
=============================

The two changes above (all eight zoom rows on each zoom segment, and the
fixed segment grid of capture) were reviewed again against the
requirements and the plan by working concrete cases in floating point,
without quantization or noise. The findings and their dispositions are
listed below.

.. list-table:: Findings on the changed plan
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - With a buffer held for the whole coarse segment, inputs between 4.89
       and 5.85 Msps give a mean segment interval above 9,000 cycles (9,565
       at 5.5 Msps), since two of every three segments are processed.
     - high
     - Fixed. In the coarse pass a buffer is released once both forward
       transforms are done, so the engine is the only limit.
     - ``workload`` at 6 Msps. No run at a lower rate (open).
   * - C2
     - The gain is taken at the zoom row's fraction, up to 1/16 bin from the
       true Doppler, which leaves a phase error of pi delta (255 + d0)/256
       (11 degrees at d0 = 0). The phase reference was not defined.
     - high
     - Phase reference defined as the first pair of the final zoom segment.
       The residual error is a stated limit of the gain (specification,
       section 3.10).
     - ``gain`` against the model only, so the limit itself is not tested
   * - C3
     - The gain is read at the integer delay, so a delay half a sample off
       reads 0.64 g for a white reference.
     - high
     - None. Stated limit of the gain (specification, section 3.10).
     - not covered
   * - C4
     - The circular correlation at lag d0 also holds d0 products across the
       segment wrap, an rms gain error of about sqrt(d0)/(256 - d0).
     - medium
     - None. Stated limit of the gain (specification, section 3.10).
     - ``continuous`` against the model only
   * - C5
     - Averaged over the coarse pass, the lanes run 60% and detection 7% of
       the time, against 100% in the overlap, so the window understates
       peak power by more than the 1.25 margin.
     - high
     - Open. Power is to be measured over row-length windows of both passes
       and drop and electromigration judged at the largest.
     - open item (section 4)
   * - C6
     - Release times drift across the segment grid when the engine is
       backlogged, so a model without cycle timing cannot know which
       segments were kept.
     - medium
     - Fixed. ``STATUS.CAPTURE_FREE`` tells the source when a segment will
       be kept, and the bench sends a segment only then.
     - every bench run with vectors
   * - C7
     - At ps = 8 a full-scale echo overflows the last stage, and at ps = 23
       the gain moves in steps of 0.5. Nothing flags a saturated output.
     - medium
     - E is unsigned 32-bit and the divider takes a 60-bit dividend. The
       choice of ps is a stated rule. No saturation flag (open).
     - ``full_scale``
   * - C8
     - A full-scale composite rotated by 45 degrees needs 13 bits.
     - low
     - Already handled. The derotator output is 13 bits.
     - ``doppler``
   * - C9
     - E uses the coarse delay d0, while the zoom peak may be at d0 + 1,
       which leaves the gain 1/56 low at d0 = 200.
     - low
     - None. Stated limit (specification, section 3.10).
     - not covered
   * - C10
     - A running peak that updates only on a strictly larger value can keep
       a complex value from an earlier segment.
     - low
     - Already handled. The peak is cleared at the start of the pass and
       follows only final-segment updates, which touch every cell.
     - ``gain``, ``workload``
   * - C11
     - A long acquisition drops more than 2^16 pairs, and whole-segment
       drops hide overrun drops.
     - low
     - Already handled. ``DROPPED_PAIRS`` saturates, and overrun has its
       own flag.
     - ``bursts``

4. Review of the redesigned floorplan
=====================================

The floorplan of run E (macros on the core's west and east edges, a logic
column between them, and fences for detection and the engine, described in
the physical design, section 1) was reviewed against the requirements and
the plan before its first routing. The review worked cases by hand from the
macros' LEF views, measured run D's metal coverage in its GDS, and ran a
small placement with two exclusive fences in the installed placer. Its
findings and their dispositions are listed below. The placement of run E
was started before the findings arrived and was redone with the fixes for
F10 and F11.

.. list-table:: Findings on the redesigned floorplan
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The column between channels D and E has 1,825 vertical tracks on
       Metal2 and Metal4 at the grid-bank rows. Detection to engine and to
       the sequencer (950 nets) take 52%, and all listed pairs 75%, while
       the sequencer and register file are likely to stand there too.
     - medium
     - None before routing. Judged at global route.
     - global route overflow and usage in the column (run E)
   * - F2
     - Cells of one fence on the same side of the column, one above and one
       below a macro row (an engine cell in the upper half of channel C and
       one in channel E at x = 200 um), are 390 um apart but 1,396 um by
       way of the column. The placer sees only the direct distance.
     - high
     - None in the floorplan. Counted at global route.
     - nets routed over twice their half-perimeter (run E)
   * - F3
     - Detection after repair (0.33 to 0.34 mm2) fills channel D's
       0.64 mm2 of rows to 52 to 54%.
     - low
     - Holds.
     - fence density at placement (run E)
   * - F4
     - The engine fills its 1.21 mm2 to 53 to 55%. The unfenced units have
       0.82 mm2 in five pieces, two of them closed in beside the spectrum
       memories.
     - low
     - The engine is not fenced (see F10), and shares the unfenced area
       with the smaller units.
     - placement picture (run E)
   * - F5
     - The clock path from the pad to ``capture_buffer0`` is about
       3,600 um, and run D measured 3.555 ns against 3.5 ns with the same
       corner pad. Macros on the core edges put SRAM clock pins 811 to
       866 um from their row's driver.
     - medium
     - None before the tree. Measured after it.
     - ``clock_check.sh`` (run E)
   * - F6
     - Run D had three Metal1 segments of one rail at 107% of the
       electromigration limit, and the grid is unchanged.
     - medium
     - Open.
     - ``em_check.py`` (run E)
   * - F7
     - ``capture_buffer0`` now fills the southwest corner that the plan
       gives the sample receiver, so ``smp_clk`` routes 300 to 600 um
       round it.
     - low
     - The receiver is unfenced and follows its pads. Setup has about 6 ns
       of margin.
     - sign-off slack on the sample port
   * - F8
     - From an east pad to a register at the west end of channel D,
       ``rst_n`` runs about 2,565 um and fans out to about 6,500 registers
       inside the 7.30 ns bound in test mode, which run D missed by 2.13 ns.
     - medium
     - The reset in shift is timed as a tester input against the test
       clock.
     - sign-off slack in scan mode
   * - F9
     - A chain hop between two channels is one net of about 1,834 um.
     - low
     - Holds at the 40 ns shift period. Lockup latches join a fence by
       position.
     - ``scan_shift.sh``
   * - F10
     - Timing-driven global placement inserts buffers (322 of 384 cells in
       a trial) that belong to no group, and the legalizer moved every one
       out of its fence, by up to 241 um.
     - high
     - Every cell without a group that stands in a fence joins it before
       each detailed placement, global placement's buffers included. The
       first placement of run E also showed that the placer counts every
       blockage against each fence's area and treats a fence of several
       boxes as its bounding box, and that the legalizer takes every site
       in a fence as valid (5,903 cells left outside rows). Only detection
       is fenced, in one box of whole rows, and the pin-face keep-outs are
       kept by the fence's edges.
     - ``check_floorplan.tcl`` fence rows
   * - F11
     - A buffer without a group 370 um inside a fence, or one placed over a
       macro, stops the legalizer (DPL-0036).
     - high
     - Cells over a macro or keep-out join the fence of most of their
       neighbours before each detailed placement.
     - placement and every later stage (run E)
   * - F12
     - All signal pins are Metal2 on one long edge, under the 40 um
       keep-out. The back faces carry no pins.
     - low
     - Holds.
     - ``check_floorplan.tcl``
   * - F13
     - With the macros on the core edges the central 800 um windows hold
       less macro area. A model from run D's coverage predicts 12 of 36
       windows under 25% Metal2 and global Metal2 at 34.6% against 35%.
     - high
     - Metal fill in the logic area on Metal1 to Metal5.
     - sign-off DRC density rules
   * - F14
     - The die is 7,590,025 um2, inside the limit. The east macros' flush
       positions are not on the site grid.
     - low
     - Positions are rounded inward.
     - ``check_floorplan.tcl`` positions
   * - F15
     - The shared grid address (65 nets) runs 1,230 um along channel D.
     - low
     - Holds, about 1 ns buffered against 5.8 ns.
     - sign-off slack
   * - F16
     - Only the crossing between channels D and E is sized from its count.
       The engine's own crossing of the spectrum and work-bank rows and
       the column between channel D and the north band are not.
     - medium
     - The engine's crossing lies inside its fence through the column at
       the work banks' width (608 um).
     - nets routed over twice their half-perimeter (run E)

5. Review of the spare cells
============================

The spare cells of the physical design, section 5.3, were reviewed against
the requirements and the plan before the first run that carries them. The
review worked five late changes through the plan on run E4's final
database (a missed enable on a register-file write, an inverted status bit
read over SPI, one more register, a buffer on a slow net and one more
condition on ``irq``), recomputed the reach and the count from the rows,
and tried the supply connection and legalization of ``dont_touch`` cells
in the installed tools on small netlists. Cases (a), (b) and (e) found a
cluster within 60 um of the logic to change. The other findings and their
dispositions are listed below.

.. list-table:: Findings on the spare cells
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flip-flop with its clock tied low is an unclocked register,
       and the place stage stops on any line of its timing setup check.
     - high
     - The place stage leaves out only lines that name a spare pin, and
       still fails on any other line (seen failing on a report with one
       added line). The sign-off's early run passes ``constrained`` with
       the spare flip-flops: no register clock pin without a clock, no
       unconstrained endpoint.
     - ``signoff run --early`` in CI; ``constrained`` in the whole sign-off
   * - S2
     - Spare flip-flops are on no scan chain, so the floorplan check's rule
       that the chains hold every flip-flop fails. A flip-flop stitched in
       later would unbalance the chains (1,686 to 1,688).
     - high
     - Spares stay off the chains by design, and a used spare flip-flop
       stays off them too. The floorplan check and the scan shift leave
       spares out by name and fail when a spare is on a chain.
     - ``check_floorplan.tcl`` (spares off chains, flops on chains);
       ``scan_shift.sh``
   * - S3
     - One more register near the register file needs a clock: 39 of the
       40 leaves there already drive 8 loads, the fanout limit.
     - medium
     - None in the base. A flip-flop fix takes the nearest leaf with fewer
       than 8 loads, or makes the cluster's buffer a new leaf; the
       physical design says so.
     - sign-off electrical and clocks on a trial that uses a spare
       flip-flop (not yet run)
   * - S4
     - The supply connection skips ``dont_touch`` cells, and the legalizer
       still moves them.
     - medium
     - Supplies are connected before ``dont_touch`` is set. Later
       legalizations may move a spare by a few sites, so the reach is
       checked again on the final database.
     - sign-off grid and LVS; ``check_floorplan.tcl`` on the final database
   * - S5
     - The 260 by 225 um grid alone reaches 150.06 um at best, and the
       plan did not say how the distance is measured.
     - medium
     - Reach is the straight-line distance, and points are added until
       every sampled row site is within 150 um. The routed wire can be
       about 210 um.
     - ``check_floorplan.tcl`` spare reach
   * - S6
     - The plan gave no count. With a ``sg13g2_tiehi`` in each cluster the
       trial placement gave 1,404 cells, 1.8% of the placed cells, and the
       design already holds over 8,000 tie cells.
     - medium
     - The spare ``sg13g2_tiehi`` is dropped (12 cells a cluster). The
       count and area are stated from the run.
     - ``check_floorplan.tcl`` spare cells and utilization
   * - S7
     - A spare ``sg13g2_buf_4`` 150 um from a slow net's driver makes a
       300 um net slower (0.644 against 0.595 ns at slow).
     - medium
     - None in the base. A buffer fix is made only where a cluster stands
       within about 50 um of the driver.
     - timing of a trial buffer fix (not yet run)
   * - S8
     - The ECO stage adds buffers and diodes, which change the base
       layers, and no spare is a delay cell or a diode.
     - medium
     - A separate metal-only ECO stage maps a change onto spares and
       reroutes only the changed nets. Hold and antenna fixes that need
       new cells stay outside a metal-only change.
     - ``frozen`` with ``base_layers`` on the metal-only trial (passes
       on run F2's database)
   * - S9
     - Snapping grid points off the macros puts 19 to 40 clusters in the
       40 um keep-out bands in front of the SRAM pins.
     - low
     - Clusters keep out of those bands.
     - ``check_floorplan.tcl`` spares over macros

6. Review of the fixes for the 145 MHz grade
============================================

The plan's section on the 145 MHz grade was first reviewed on its own
(findings SG1 to SG4 below). The fixes made for it were then reviewed
before the first full run at 6.90 ns. That review read the requirements,
the plan, the fixes and the records of runs G1 and H0, and worked cases
with small timer sessions on the databases of runs H0, H0b, G1 (on the
sign-off's extraction at 6.90 ns) and the region trial, and with a
simulation of the multiplier. It ran no flow stage and no sign-off, so
every figure of runs H0 and H0b below is a flow estimate.

.. list-table:: Findings of the plan review for the 145 MHz grade
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG1
     - The grid's one-cycle add from ``grid_bank0.read_data[1]`` to
       ``candidate_key[20]`` is +0.203 ns on run G1, so about -0.20 ns at
       6.90 ns, and no SRAM remedy reaches it.
     - high
     - An adder and write register for each grid bank beside its pin
       face; the add stays one cycle.
     - run H0 (the add fails at -0.477 ns after repair at global route);
       commit f083375 (no failing path after repair at global route);
       ``tests/detect_equivalence.sh``; the bench
   * - SG2
     - The clock check took the pad pin's arrival off the spread, so run
       G1's 0.244 ns is really 0.542 ns, and it judged only func at slow.
     - high
     - Spread as latest minus earliest arrival, judged in both modes at
       every corner; no macro clock offset.
     - the corrected ``clock_check.tcl`` (commit 5c948f1), failed by a
       SPEF with one leaf 0.19 ns late; releases 1.0 and 1.1 restated
   * - SG3
     - In shift the sample and SPI trees end about 0.38 ns late: 0.923 ns
       on run G1 with the corrected check.
     - high
     - The muxes take their test clock from the trunk's end and are
       balanced against the core tree.
     - ``cts.tcl`` (commit 1258f9c): 0.937 to 0.488 ns at slow on run
       H0's placement estimate; on run H4's final database the corrected
       clock check reads 0.540 ns at slow in both modes, on the
       sign-off's extraction
   * - SG4
     - The engine region does not fit beside its banks, and the lane
       multiplier is about -0.40 ns at 6.90 ns.
     - high
     - A region for the lanes, crossbar and twiddle tables only; the
       multiplier retimed within its three stages.
     - multiplier: commit ee1b572 (no multiplier path fails at global
       route); region: trials at global route only

.. list-table:: Findings of the review of the fixes
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``remove_buffers`` with one unmatched name removed 7,982 buffers of
       run H0's global route database, the clock tree among them. The
       chain removal guarded only against an empty list.
     - medium
     - Names are resolved first, and the instance count must fall by
       exactly their number, or the stage stops.
     - ``remove_named_buffers`` in ``buffer_chains.tcl``, seen failing on
       an unknown name, an empty list and a session without Liberty
   * - V2
     - The ECO rounds repair setup with buffering and cannot remove
       buffers, so they can string new chains (13 to 32 cells, up to
       4.2 ns, were seen before repair cuts).
     - medium
     - Count the chains in each round, and treat a new chain as worse, or
       repair by sizing only in the ECO.
     - each round's log counts them (run H4: none in any of its four
       rounds); the round's judge does not yet treat a new chain as worse
       (open)
   * - V3
     - Nothing repairs slew or capacitance after a cut. On run H0 every
       chain spans at most 26 um, but a chain whose head stands at the
       driver and tail at a far load would leave a ``buf_1`` on the wire.
     - low
     - Cut only chains that lie within about 50 um of their farthest
       load, or run ``repair_design`` before the sizing repair.
     - sign-off ``electrical`` on the first routed run; open
   * - V4
     - The test clock balance can end short: the route stage later splits
       nets of more than 8 loads under the SPI mux, a delay cell moves
       the tree by about 0.10 ns against a planned step of 0.16 ns, and
       the stage fails on no spread.
     - medium
     - Split fanout before balancing, measure the step, and stop on a
       test-mode spread over about 0.5 ns.
     - the clock check on the first routed run; the stage check is open
   * - V5
     - Scan hold across the boundary between the muxed trees and the core
       tree is repaired only by the ECO (one chain-input endpoint at
       -0.535 ns at the tree stage; ``spi.write_request`` to its
       synchronizer falls from +0.141 to +0.054 ns at fast).
     - low
     - Run the tree and global route hold repairs in scan mode as well.
     - sign-off ``slack`` hold in scan at fast: run H4's routed database
       read -2.01 ns at the chains' first scan pins, and its final
       database +0.0229 ns after the ECO rounds; the tree and global route
       repairs are unchanged (open)
   * - V6
     - The clock check does not tie its SPEF to the database, so another
       extraction with the same clock net names would be read.
     - low
     - Fail on missing objects when the SPEF is read, or compare design
       name and net count. Done: the check fails unless the SPEF names the
       block, is not older than the database, and holds exactly the
       database's routed signal and clock nets.
     - ``clock_check.tcl``: passes on run G1's database with its own
       extraction (72,822 of 72,822 nets; the figures are unchanged) and
       fails with run H3's routed extraction on the same database (30,919
       routed nets without parasitics)
   * - V7
     - The region trial's detection and product misses run through chains
       of 32 repair buffers (4.17 and 3.89 ns), and it ran on the old
       flow and multiplier.
     - medium
     - Rerun the region on the current flow before judging it.
     - run H1a (region with chain removal) and run H1n (without region)
   * - V8
     - With the engine region the spare clusters in channel E join its
       group only by position, and the spare control reach reads
       114.6 um against 110 um at global route.
     - medium
     - ``spares.tcl`` handles every fence, and control cells are covered
       at about 85 um.
     - ``check_floorplan.tcl`` on the region run; open
   * - V9
     - The per-bank adder still takes the lane's power across the column,
       964 um between a west and an east bank's data pins, and the
       compare now crosses it.
     - low
     - One power register per bank at each pin face if the reports show
       the add short (96 flops, about 6,000 um2).
     - the grade's timing reports of ``write_sum`` and ``semi_value``:
       on run H4's final database the whole sign-off's worst setup at
       6.90 ns is +0.187 ns at slow; the compare was the worst class
       before the ECO (-0.076 ns, through a stray placement buffer,
       ``runs/H4_release12.rst``)
   * - V10
     - On run G1 at 6.90 ns, 95 hold delay cells in front of grid data
       pins also drive detection logic; their worst paths all end at
       ``semi_value``, five of them negative (down to -0.232 ns).
     - high
     - Put the SRAM input hold delays at each macro pin alone, before the
       flow's hold repair.
     - a check that no delay cell reaches both a macro input and other
       logic (run G1 fails it with 102); run H4's final database passes
       it (436 delay cells, none shared); run H6's fails it (3 of 422,
       put on by the ECO's hold repair), and runs H7 and H8, whose ECO
       moves such loads back to the delay cell's input, pass it (416,
       none shared; run H8 at both grades in ``make signoff``)
   * - V11
     - Read registers are not at the pin faces: on run G1 the median is
       99 um from the data pin and the worst 1,137 um; 269 are over
       100 um, and ``spectrum_reference`` ``A_DOUT[7]`` misses 6.90 ns by
       0.053 ns through 0.99 ns of buffers.
     - high
     - Place each wrapper's read register beside its data pin, outside
       the keep-out, before global placement, and check the distance.
     - a floorplan check verdict on the distance; open
   * - V12
     - No fault found in the retimed multiplier: 3,719,124 vectors
       against exact products, every combination of 26 edge values, and
       widths 10 to 18; a moved segment carry was caught.
     - -
     - None.
     - the reviewer's simulation; bench, gate-level simulation and
       ``rtl`` at sign-off

7. Open items
=============

S1 is only partly closed. The window averages over the coarse pass, in which
the full overlap of both lanes, the product, the grid update and capture
lasts about 74 of every 720 cycles of a row.
