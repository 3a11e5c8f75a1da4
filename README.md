# Teesta-ACQ

Teesta-ACQ is a delay-Doppler acquisition correlator for paired-carrier
satellite terminals, built as one flat chip in IHP SG13G2 with a 68-pad ring,
twelve SRAM macros and a 137 MHz core clock. It captures the terminal's
transmit reference and the composite receive signal over a 24-bit sample
port, correlates them over an 8 by 256 delay-Doppler grid with a two-lane
radix-2 transform engine, zooms in on the peak, and reports delay, Doppler
and complex gain to the host over SPI.

![Routed layout of run H9's final database, release 1.2 (make image_routed)](runs/teesta_acq_H9_routed.png)

The picture above is drawn by `flow/scripts/image.py` with the command of
`make image_routed` on run H9's final database. It
outlines the twelve SRAM macros with their instance names, detection's
fence, the spare-cell clusters (green) and, in red, the clock trunk from
the `clk` pad along the north band and down the logic column; the routing
is dimmed. `runs/teesta_acq_H7_routed.png` is the same picture of run H7's final database, which the same command on run H8's drew byte for byte, and `runs/teesta_acq_H6_routed.png` of run H6's
database, `runs/teesta_acq_G1_routed.png` of run G1's
database (release 1.1), `runs/teesta_acq_routed.png` of run E4's (release
1.0, without spares), `runs/teesta_acq_H4_routed.png` of run H4's, and
`runs/teesta_acq_units.png` (`make image_units`, run E4) colours the placed
cells by unit.

## Status

The current release is **release 1.2**: a 145 MHz grade (6.90 ns) and a
137 MHz grade (7.30 ns) taken through the sign-off on one database built
at 6.90 ns, the design inputs of commit 3575a47 as laid out by run H9
(`runs/H9_ring_spacing.rst`) from synthesis in a clean clone. Only SIGNOFF
PASS is signed off. Release 1.2, like releases 1.0 and 1.1, ends its
whole sign-off in SIGNOFF OPEN at both grades with only the mutant bars
and the `tool:` row of `routing:top_layer` open under `tb/pending`, DRC
and LVS clean; every own check passes and `make signoff` exits with
status 0. `signoff run --release` on run H9's final database gives SIGNOFF
FAIL on exactly those two rows: 28 items passed at each grade, `lock`
and `record` (21 of 21) among them and DRC and LVS again, in 36 minutes
at the 145 MHz grade and 26 minutes at the 137 MHz grade.

Against run H8 (commit 3ed0cfd, `runs/H8_release12.rst`), run H9 changes
only the core ring's spacing, so that the ring keeps the kit's recommended
rule TM2.bR, which the sign-off's DRC does not report (section "Known
issues"); every placement, routing and timing figure of the flow equals
run H8's. Against release 1.1, release 1.2 adds the 145 MHz grade and
holds the mends of two faults seen at the ports, the SPI input budgets of
the new locked limits and the trunk's double spacing (section "Release
1.2"). Runs H6 and H7 laid out earlier states of these inputs (section
"Runs H6 and H7"). Run H5 (commit 441b531, `runs/H5_release12.rst`) was
made before these changes.

## Release 1.2

Release 1.2 adds a **145 MHz speed grade** (core clock 6.90 ns), with the
same function, pads, macros, outline, modes and scan clock, and takes
one database built at 6.90 ns through the sign-off of both grades: `signoff/teesta_acq.toml`
(7.30 ns) and `signoff/teesta_acq_145.toml` (6.90 ns, with the locked
limits of the grade). Releases 1.0 and 1.1 stay buildable from their own
commits.

### Design inputs

Against release 1.1 the design inputs change as follows. Each row names
its commit and the run that measured it.

| Change | Commit | Result |
|---|---|---|
| Grade configuration: `teesta_acq_145.toml`, `design_145.json`, the shared `teesta_acq_chip.toml`, the core period as the mode variable `CORE_PERIOD_NS` in both SDC files; the flow builds at 6.90 ns; `make signoff` runs both grades' sign-off; `make ci` adds lock, design, bench and `--early` of the grade | ced5276 | lock and design pass for both grades |
| Hand-off views for both grades (SDC and twelve Liberty models per grade, one corner a session, the rest shared) | 6659b30 | views check passes on run G1's database and fails on swapped SDC files |
| Clock check: spread is the latest minus the earliest arrival, judged in both modes at every corner (design review SG2) | 5c948f1 | releases 1.0 and 1.1 restated in their sections |
| Shift clock feed from the trunk, balanced against the core tree (SG3) | 1258f9c | run H5: spread 0.540 ns at slow in func and scan |
| Repair buffer chains cut back at the clock tree and global route, with a guarded removal | 66e923a, b95ea2b, a563be9 | run H0b: -0.477 to -0.248 ns at global route |
| Lane multipliers retimed within their three stages (SG4) | ee1b572 | no multiplier path fails at global route |
| SRAM input hold delays at the pins, and a floorplan verdict against shared hold delays (review V10) | c7049e8, aa13235 | run H5: 436 delay cells, none shared |
| Detection: an adder and write register for each grid bank, the clamp after it, the compare split by bank (SG1) | f083375 | bounded proof of equality with release 1.1's detection, 24 steps |
| ECO: stray buffers on near-failing setup paths moved into the box of their pins before any repair | 93ac937 | run H4: routed -0.076 ns to +0.189 ns at 6.90 ns on the extraction |
| Sequencer: the wait for a full capture buffer reads the flags only after `capture_start`, which clears them (a segment left in buffer 0 at done was processed by the next acquisition) | eecb83d | bench run `leftover`: 68 mismatches before, pass after |
| Register file: STATUS.BUSY holds through the completion cycle and START is refused there, so BUSY falls in the cycle in which DONE rises (a START in that cycle started an acquisition with DONE set) | eecb83d | bench run `start_race`: 2 mismatches before, pass after |
| SPI input budgets of the locked limits, counted from the rising edge of `spi_sck`: `spi_mosi` 20 to 36 ns, `spi_cs_n` 20 ns, chip-select bound 27.30 ns (26.90 ns at 145 MHz) | eecb83d | run H8: `spi_mosi` meets setup at slow by +3.03 ns at the 145 MHz grade |
| Bench runs beyond the sign-off bench's twelve (`tests/bench_runs.sh`, `make bench_runs`, in CI) | d8cc261 | `leftover` and `start_race` pass at 7.30 and 6.90 ns |
| Trunk double spacing: the finish stage widens each stub where it keeps double spacing, and `trunk_check.tcl` measures the spacing of every trunk wire and via | 883e1c9 | run H8: 12 stubs widened, nearest other net 0.440 um from the trunk (double spacing 0.42 um); the check failed on a copy with a wire 0.30 um beside the trunk |
| ECO: the design repair may not use `sg13g2_buf_1`; a round whose start meets every slack figure at the ECO's margins and passes every slack and electrical item is skipped; from the second round a net with more than 8 loads on a setup path within 0.5 ns of failing is held out of the design repair, and from the third its driving buffer is sized to `sg13g2_buf_8`; in the last round an inverter or buffer that drives a pin still over its slew limit is sized up | d2a2681, 843e50f, 581dad6, c42be24, cd83fcc, 4a58c75 | run H8: all four rounds kept, no slew, capacitance or fanout pin left (the rounds of run H6 that led to these rules: `runs/H6_release12.rst`, section 2) |
| ECO: the loads of a hold delay cell that lead to an SRAM input are moved back to its input (review V10) | bdb6ae6 | run H8: the first round moved the loads of 3 delay cells back; the floorplan check passes at both grades, 0 of 416 delay cells shared |
| Core ring: the VDD and VSS segments 5.0 um apart (were 3.0 um), for the kit's recommended rule TM2.bR; `scripts/topmetal2_check.py` measures that rule on the GDS in `make signoff`, and `tests/topmetal2_cases.sh` gives it seven small layouts in `make ci` | 3575a47, 69d4e95 | run H9: 0 markers of TM2.bR; on a copy of run H9's GDS with the old 3.0 um gap the check finds the two markers of `teesta_acq_145:drc:rule/TM2.bR`, at (1377.36, 353.94) and (1377.36, 2397.90) |
| The views, the own checks and the 145 MHz grade's checks run once its sign-off ends, beside the 137 MHz run (the 137 MHz run starts at least 40 minutes after the 145 MHz one, once 26 GB are free) | cbc70ee, 441b531 | run H8 |

### Run H9

Run H9 (`runs/H9_ring_spacing.rst`) builds the present design from
synthesis in a clean clone of commit 3575a47 with an empty home:
`HOME=$(mktemp -d) make signoff RECORD=--record THREADS=12
SIGNOFF_STAGGER=1800`, from 02:50 to 06:13 on 2026-12-29 (exit status 0).
Commit 69d4e95 after it adds the TopMetal2 check to `make signoff` and
its cases to `make ci`, and changes no design input; the check was run by
hand on run H9's GDS. The later commits change only documents and run
records.

| Stage | Setup at slow, func (6.90 ns) | Hold at fast, func and scan | Other |
|---|---|---|---|
| Grid | - | - | TopMetal2 ring segments of VDD and VSS 5.0 um apart on the north and south edges |
| Global route, after repair | +0.02 ns | +0.03 ns | no overflow |
| Routed, sign-off extraction | -0.0195 ns | -0.0527 and -0.9718 ns | 0 router and antenna violations |
| ECO round 1 | +0.0387 ns | -0.0050 and +0.0188 ns | one slew pin over; 3 delay cells no longer shared with an SRAM input |
| ECO round 4 | +0.0381 ns | +0.0210 and +0.0210 ns | no slew, capacitance or fanout pin over |

Every figure up to the final database equals run H8's (commit 3ed0cfd,
`runs/H8_release12.rst`): the ring lies outside the core. The judge kept
all four ECO rounds; the finish stage widened 12 trunk stubs to 0.40 um.
The GDS was written at 04:19; the 145 MHz sign-off started then and the
137 MHz one at 04:54, once 26 GB were free:

| Check | 145 MHz grade (6.90 ns) | 137 MHz grade (7.30 ns) |
|---|---|---|
| Setup at slow, func and scan | +0.0321 and +0.4654 ns | +0.4321 and +0.8654 ns |
| Hold at fast, func and scan | +0.0213 and +0.0213 ns | +0.0213 and +0.0213 ns |
| `slack`, `electrical` | 39 of 39, 19 of 19 | 39 of 39, 19 of 19 |
| `spi_mosi` setup at slow (input delay 36 ns) | +3.03 ns | the same path, independent of the core clock |
| Static IR drop, VDD and VSS | 1.22% and 0.97% | 1.15% and 0.91% |
| Peak power (sign-off's window) | 187.99 mW | 177.83 mW |
| `lvs`, `rtl`, `ir`, `equiv`, `gatesim`, `power`, `crossings`, `clocks` and 15 more | pass | pass |
| `routing` | open on the `top_layer` tool row only (5 of 6 items), tried again with signoff 1.6d | the same |
| `mutants` | open, 25 of 30 and 13 of 20, the same twelve survivors | the same |
| `drc` | **passes** (3 of 3, 4,545 s) | **passes** (3 of 3, 4,593 s) |
| TM2.bR (own check, `topmetal2_check.py`) | **passes**: 0 markers | the same GDS |
| Verdict | **SIGNOFF OPEN**: 26 passed; open only mutants and routing, the two rows of release 1.1 | **SIGNOFF OPEN**: the same |
| `runs/signoff.csv` | run H9's figures, equal to run H8's | run H9's figures, equal to run H8's |

Own checks, all run by `make signoff`, pass on run H9: the views check (44
signals and 4 supplies agree in every view, both grades), scan shift (4
chains, 3,290 cycles), the four-state check, the clock check at both
grades (spread 0.513 ns and insertion 2.672 ns at slow, in func and scan),
electromigration (worst 62.5% of half the limit on a VDD Metal1 rail at
1.25 times 181.24 mW; 59.0% at the 137 MHz grade), the floorplan check at
both grades (416 SRAM input hold delay cells, none shared), the trunk check
(nearest other net 0.440 um) and the strict antenna deck (26 markers under
the bar, worst cumulative ratio 213.2 against 220). The TopMetal2 check,
which `make signoff` runs from commit 69d4e95 on, was run by hand on run
H9's GDS and passes.

### Runs H6 and H7

Run H6 (commit 5014e83, `runs/H6_release12.rst`) ended its whole sign-off
in SIGNOFF OPEN at both grades, but its floorplan check failed: the first
ECO round's hold repair had put three delay cells on nets that reach an
SRAM input and other logic. Commit bdb6ae6 moves such loads back to the
delay cell's input. Run H7 (commit f973501, `runs/H7_release12.rst`) took
run H6's routed database through ECO rounds with that rule, and its
figures equal run H8's up to the final database, but the machine was
replaced during its sign-off, which has no report. Run H5 (commit 441b531,
`runs/H5_release12.rst`) was made before the port mends and is not a
release run of the present design.

### Known issues

Findings against the kit's rules or the project's own limits that the
sign-off command does not show are listed here by the name under which
they were reported, with their state and figure.

| Name | State | Figure |
|---|---|---|
| `teesta_acq_145:drc:rule/TM2.bR` (space of 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, a recommended rule of the kit; the 137 MHz grade has the same layout) | Closed by commit 3575a47, run H9 | Run H8's layout: 2 markers, where the core ring's VDD and VSS TopMetal2 segments stood 3.0 um apart over 2,044.6 um along the south and north core edges, at (1377.36, 353.94) and (1377.36, 2397.90). Run H9: the segments stand 5.0 um apart, and `scripts/topmetal2_check.py` finds 0 markers on its GDS; on a copy of that GDS with the old 3.0 um gap it finds the two markers above |

The kit's own deck holds TM2.bR among its recommended rules, but under
KLayout 0.30.8 its two-layer separation check gives no marker for two wide
lines facing each other: run with its recommended rules on over the
TopMetal2 table, it reported no violation on that copy with the 3.0 um gap
(`runs/H9_ring_spacing.rst`, section 3). The own check measures the rule
itself. The kit's other recommended rules are not run by the project.

### Open for release 1.2

- `signoff run --release` fails on exactly the two pending rows at both
  grades (run H9), so release 1.2 is not signed off.
- The engine region (SG4, first half): its first attempt (run H1a) made
  the grid add worse than it made the engine better and is not in the
  flow.
- Read registers are not placed at their SRAM pin faces (review V11). A
  first placement step (run H2, `runs/H2_read_registers.rst`) cost the
  old grid add more than it gained and is not in the flow.
- Cells of other units can join detection's fence: the fence's region is
  inclusive, and `join_fences` in `flow/scripts/fences.tcl` joins any cell
  without a group that stands in a fence (`runs/H2_read_registers.rst`,
  section 4). The rule is unchanged.
- Stray buffers (`runs/H4_stray_buffers.rst`, `scripts/stray_buffers.py`):
  hold delay cells on the `smp_data` pad nets that the column rule of
  `join_fences` puts in the logic column, and route-stage `wire*` buffers,
  are not moved by any stage.
- While `smp_clk` is stopped, the soft reset does not reach the sample
  receiver, whose synchronizer needs `smp_clk` edges while the clear lasts
  16 core cycles. The specification says the soft reset reaches it while
  `smp_clk` runs; what a stale receiver state does once `smp_clk` starts
  again was not simulated.
- Review findings V2, V3, V4, V5, V8 and V9 are open
  (`doc/design_review.rst`, section 6).
- The metal-only ECO stage (`make eco_metal`, `eco/irq_overrun.patch`,
  `signoff/teesta_acq*_eco.toml`) stays in the tree outside the flow and
  CI. It was last run at commit 441b531 on run H5's final database
  (`runs/H5_eco_metal_trial.rst`), whose DRC was not judged, and has not
  been run on run H8's.

## Release 1.1

Release 1.1 adds spare cells in the base layers and a scripted metal-only
ECO stage to release 1.0. The outline, pads, macros, RTL and every target
stay as they are. Release 1.1 is the design of run G1, which built the
chip from synthesis in a clean clone of commit 00dac68
(`runs/G1_release11.rst`). The commits after 00dac68 change no design
input: they add the strict antenna check (`scripts/antenna_strict.sh`,
also run by `make signoff`), documents and run records.

| Item | Release 1.1 |
|---|---|
| Release commit | a7defe5 ("Metal-only trial on run G1's database: ..."). Against 00dac68 it changes no RTL, testbench, model, constraint, flow script or sign-off configuration: only the README, `doc/physical.rst`, `runs/`, the strict antenna check (`scripts/antenna_strict.*`) and the two Makefile lines that run it |
| Design inputs | commit 00dac68 |
| Figures | run G1 (clean clone of 00dac68), `runs/signoff.csv` |
| Verdict | **SIGNOFF OPEN**: 26 checks passed; open only the two rows of `tb/pending`, as in release 1.0; `record` is not applicable to the run that writes the record, and `lock` in a clone |
| `signoff run --release` | **SIGNOFF FAIL** on exactly those two rows: 28 passed, `lock` and `record` among them, DRC and LVS too (run G1's database, commit 087b7ad, 50 minutes with six threads). A first run, made before `runs/signoff.csv` held run G1's figures, also failed `record` (`runs/G1_release11.rst`, section 8) |
| Rebuild | `HOME=$(mktemp -d) make signoff THREADS=8 RECORD=--record` in a fresh clone: 5 hours 9 minutes (run G1) |

| Change | Commit | Result on run G1 |
|---|---|---|
| Spare cells: 108 clusters of 12 cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, `buf_4`, the design's reset flop, three ties), 1,296 cells, 17,440 um2 (physical design, section 5.3) | 3a2f9b7 | 108 clusters drawn on the final database; `check_floorplan.tcl` passes every spare verdict (108 full clusters, 1,296 cells, every input tied, every output open, none over a macro, 19 in detection's fence, farthest row site 149.1 um from a full cluster and control-unit cell 97.2 um, 108 spare flops off the chains), utilization 52.3% |
| ECO rounds judged on the sign-off's extraction (`eco_judge.py`); the estimate is only printed | 3a2f9b7 | all four rounds kept, each no worse than the one before on the extraction |
| The rule that moves an unfenced cell over a macro to the column limited to the stages up to routing | 3a2f9b7 | the ECO logs of all four rounds show 0 cells moved to the column |
| Third ECO round | 894e68b | setup +0.148 to +0.170 ns |
| Fourth ECO round: a delay cell in front of each hold endpoint that still fails on the extraction | 6d4fc8d | one delay cell; fast hold -0.0070 to +0.0229 ns (func) and +0.0237 ns (scan) |
| Metal-only ECO stage, `make eco_metal`, with the trial patch `eco/irq_overrun.patch` and `signoff/teesta_acq_eco.toml` | 894e68b, 6d4fc8d, 483def9 | trial on run G1's final database (`runs/G1_eco_metal_trial.rst`): the same three spares of cluster 053 and the same 10 nets as on run F2; every other net, cell and special wire unchanged; `frozen` (base layers, pins, outline), `equiv`, `rtl`, `slack` (39 of 39), `electrical`, `antenna` and `lvs` pass, `routing` fails only on its `tool:` row; the trial's DRC on this database had not ended when this section was written (the same change's GDS on run F2's database passed DRC). A first sign-off run of the trial was killed by the machine's out-of-memory killer |
| Strict antenna deck as an own check | 82fc624 | run by hand on run G1's GDS: 2 nets into detection's grid SRAMs at 210.0 and 214.5, under the bar of 220 (the kit's deck, which the sign-off runs, passes) |

| Figure | Release 1.0 (run E5) | Release 1.1 (run G1) |
|---|---|---|
| Setup, func, slow | +0.0016 ns | +0.168 ns (`core.detect.candidate_key[12]` to `semi_value[0]`) |
| Scan, slow: setup; recovery of the reset in test mode | +4.13 ns; +0.85 ns | +4.18 ns; +0.97 ns |
| Hold, fast, func and scan | +0.0075 and +0.020 ns | +0.0236 and +0.0239 ns |
| Cell area | 1.1034 mm2 | 1.1211 mm2 (77,331 placed cells) |
| Utilization (sign-off) | 51.9% | 52.3% |
| Wire length | 3.785 m | 3.799 m |
| Peak power | 183.5 mW | 183.5 mW |
| Static IR drop | VDD 1.15%, VSS 0.89% | VDD 1.149%, VSS 0.891% |
| Insertion delay and spread at slow, restated with the corrected check (commit 5c948f1) | func 2.713 and 0.505 ns; scan 3.147 and **0.940 ns** | func 2.703 and 0.542 ns (0.383 typical, 0.285 fast); scan 3.084 and **0.923 ns** (0.581 typical, 0.388 fast). First given as 0.244 ns in func and 0.626 ns in scan, which was understated: the check also took the pad pin's arrival off the spread |
| Electromigration (share of half the limit) | 57.7% | 58.5% on a Metal1 rail (VSS) |
| DRC, LVS | pass | pass |

Runs F1 and F2 (`runs/F_spare_cells.rst`) built the same base without the
fourth round; run G1's routed database and its third round's database
equal theirs byte for byte. The metal-only trial was first made on run
F2's final database (`runs/F_eco_metal_trial.rst`), where DRC and LVS of
its GDS also passed.

## Release 1.0

Release 1.0 is the design of run E5. Its design inputs (RTL, testbench,
model, constraints, flow scripts and sign-off configuration) are those of
commit 6f2936c, from which run E5 rebuilt the chip in a clean clone; the
commits after it changed only documents, run records, the drawing script
and its picture, and `scripts/compare_reports.py`. The figures of release
1.0 are run E5's, which equal run E4's figure for figure.

| Item | Release 1.0 |
|---|---|
| Release commit | 533c488 ("Release 1.0: ..."); no design input differs from 965ff87 or from 6f2936c |
| Design inputs | commit 6f2936c |
| Figures | run E5 (clean clone of 6f2936c), equal to run E4 (`runs/signoff.csv` as of commit 533c488; it now holds run G1's) |
| Verdict | **SIGNOFF OPEN**: 27 checks passed; open only the two rows of `tb/pending` |
| `signoff run --release` | **SIGNOFF FAIL** on exactly those two rows (28 passed; run E4's database) |
| Rebuild | `HOME=$(mktemp -d) make signoff THREADS=8` in a fresh clone: 5 hours 3 minutes (run E5) |

Only SIGNOFF PASS is signed off, so release 1.0 is released with two open
items, and `signoff run signoff/teesta_acq.toml --release` on its final
database gives SIGNOFF FAIL on exactly these two:

| Pending row | Best figure | What limits it |
|---|---|---|
| `teesta_acq:mutants` | 25 of 30 (83%) and 13 of 20 control (65%) caught; bars 85% and 70% | Three recorded attempts (`runs/mutants.rst`). The survivors that change memory enables and the product's clock gate are caught only by the own enable check, which reaches inside the design, and the other nine leave every output unchanged by the arguments in `tb/pending`. The sign-off's equivalence proofs of the twelve stop at their fixed 20-second CPU limit without a verdict. |
| `teesta_acq:routing` (`tool:`) | 0 of 72,492 routed nets above Metal5 (`check_floorplan.tcl`, runs E3 and E4) | The sign-off's `top_layer` item counts the bond pads' own TopMetal2 pins as signal nets above Metal5 (44 nets; tried again with signoff 1.6d). The other five routing items pass. |

The `--release` run (`signoff run signoff/teesta_acq.toml --release -j 5`
on run E4's final database, commit 2c22fa3) passed 28 checks, failed
mutants and routing, and found frozen, rebuilt, levels and faults not
applicable. Its figures equal run E4's sign-off (`scripts/compare_reports.py`;
only the bench's run time differs). Records: `runs/E5_release_clone.rst`
(the rebuild, its figures and the worst timing paths) and
`runs/E3_detour_eco.rst` (runs E3 and E4).

### Runs and figures of release 1.0

This part gives release 1.0's runs and its table of targets; the
section "Release 1.1" gives that release's figures beside them.

Run E3 is run E2's routed database (the
whole flow from synthesis on the locked outline, 2,015 um core and 2,755 um
die, with the macros on the core's west and east edges and a logic column
between them) taken through the ECO and finish stages of commit 2bdb115 by
`make signoff RECORD=--record` with eight threads. The ECO now puts a
strong buffer beside the driver of each net that is routed round a macro
row on a path close to failing, before it estimates anything, and the
finish stage widens the clock trunk's pin-access stubs to the trunk's
double width. Run E4 is run E3's ECO database with the finish stage of
commit eec18ad, which keeps the stripes from the supply pads to the core
ring at the pad pin's width. Records: `runs/E3_detour_eco.rst` (runs E3
and E4) and `runs/E_column_floorplan.rst` (the floorplan and run E2).

**Clean-clone run E5** (`HOME=$(mktemp -d) make signoff THREADS=8` in a
fresh clone of commit 6f2936c, from synthesis, 5 hours 3 minutes): SIGNOFF
OPEN, 27 passed, open only mutants and the routing `tool:` row, and every
own check passed. It rebuilt run E4 exactly: the stage logs equal runs E2
and E3 line for line, the final DEF and netlist equal run E4's byte for
byte, and all 102 design figures of its sign-off report equal run E4's
(`scripts/compare_reports.py`). `lock` is not applicable in a clone
outside the project's working copy, where the locked limits are not
beside it. Record: `runs/E5_release_clone.rst`. The figures below, named
after runs E3 and E4, are therefore also run E5's, of commit 6f2936c.

**Whole sign-off of run E4's final database** (`signoff run
signoff/teesta_acq.toml -j 8 --record`, in `make signoff` on commit
cedde81, whose flow is that of eec18ad; its figures were in
`runs/signoff.csv` up to run G1): SIGNOFF OPEN, 27 checks passed, among them slack,
electrical, clocks, power, ir, drc, lvs, antenna, gatesim and equiv. Open
under `tb/pending`: mutants and routing (the `tool:` row). On run E4's
database `clock_check.sh` (insertion 2.713 ns, spread then given as
0.208 ns and understated, see the table below),
`em_check.py` (worst 57.7% of half the limit, on a Metal1 rail),
`trunk_check.tcl` and `check_floorplan.tcl` (51.9%) passed, run by hand
from the same database and sign-off output, and so did the steps that
`make signoff` runs after them: `make views` (its check passed, 44 signals
and 4 supplies agree in every view), the scan shift simulation (4 chains,
3,438 shift cycles at 25 MHz) and the four-state reset check.

**Whole sign-off of run E3's final database** (commit 304caa2): SIGNOFF
FAIL on drc alone, four markers of TM2.b (TopMetal2 space or notch 2.0 um)
where the finish stage had widened the pad stripes from 3.33 to 6.0 um and
each came 0.985 um from the first TopMetal2 strap of its own net over the
ring. That run showed the metal density rules, which failed on run E2,
passing with the Metal2 to Metal5 fill.

**RTL freeze** is declared at commit 6c2626f, the last RTL change.

The table gives the targets against release 1.0's measured figures (the
figures of release 1.1 are in its section). "E4 sign-off"
and "E3 sign-off" are the whole sign-off runs above; "E3 final" is run E3's
database judged by the own scripts that `make signoff` runs after the
sign-off. Runs E3 and E4 share every signal wire, and their slack and IR
figures agree.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 7.30 ns, every corner, func | no negative slack | setup +0.002 ns at slow (worst `core.engine.lane1.b_in[16]` to `multiply.data_re_sin[2][17]`), +2.73 ns typical, +3.33 ns fast; run E2 after its ECO: -0.392 ns on 6 endpoints | E3 sign-off |
| Hold, every corner and mode | no negative slack | func: +0.042 ns slow, +0.033 ns typical, +0.0075 ns fast; scan: +0.198, +0.095, +0.020 ns | E3 sign-off |
| Scan mode | no negative slack | setup +4.13 ns at slow; the reset in test mode meets its recovery check by +0.85 ns; scan-input hold met at every corner (run E2 after its ECO: -0.042 ns) | E3 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | all met (19 of 19 items) | E3 sign-off |
| ECO | converges, never worse | round 1: setup -0.405 to +0.003 ns, 8 detoured nets buffered, 236 nets rerouted; round 2: 2 slew pins and 1 hold endpoint mended, 22 nets rerouted; 0 router and 0 antenna violations | E3, `runs/E3_detour_eco.rst` |
| Global route, after repair | no overflow, setup nearly met | 0 overflow, setup -0.36 ns, hold +0.03 ns; 56 nets over twice their pin box (run D: 417) | E1 |
| Segment interval, two lanes | 9,000 cycles or fewer | 7,079 cycles | bench `workload` |
| Cells | about 64,000 planned (specification, section 9); at most 96,000 synthesized (1.5 x the locked 64,000) | 64,226 after scan insertion; 76,034 cells and macros on the final database without fill; the size check passes | E3 sign-off, E3 final |
| Utilization | 53% on the 2,015 um core | 51.9% | E3 final, `check_floorplan.tcl` |
| Die outline | 7.56 to 7.62 mm2 | 2,755 um square, 7.59 mm2 | E3 sign-off |
| Bench, gate-level simulation, equivalence, RTL match | pass | all pass | E3 sign-off |
| Coverage | 90% lines and branches | 99.15% lines, 98.64% branches | E3 sign-off |
| Mutants | 85% all, 70% control | 83% (25 of 30), 65% (13 of 20) | E3 sign-off |
| Crossings, structure, constrained, exceptions, sdc | pass | pass (chip-select bound 16 + 7.30 = 23.30 ns from its port) | E3 sign-off |
| Insertion delay, skew | 3.5 ns, 0.6 ns, every corner, both modes | insertion 2.713 ns from the pad pin at slow in func (scan 3.147 ns). Spread restated with the corrected check (commit 5c948f1) on run E5's database: func 0.505, 0.353 and 0.260 ns at slow, typical and fast; scan **0.940 ns at slow, over 0.6 ns**, 0.587 and 0.389 ns. The spread first given here (0.208 ns in func, 0.642 ns in scan, judged in func at slow only) was understated: the check also took the pad pin's arrival (0.30 ns at slow) off the spread | E5 final, corrected `clock_check.tcl` |
| Clock-pin slew at typical | 150 ps | 68.5 ps | E3 sign-off |
| Peak power | both lanes, product and grid update with capture | 183.5 mW (9.1 mW in the pads) over the overlap window (224,697 to 225,157 ns) | E3 sign-off |
| Static IR drop at peak | 1.6% | VDD 1.15%, VSS 0.89% | E4 sign-off (run E3 the same) |
| Electromigration | half the LEF limit at 1.25 x peak | passes on both nets at 1.25 x 174.5 mW; worst 57.7% of the limit on a Metal1 rail, 39.4% on a TopVia2 | E3 final, `em_check.py` |
| Router violations, antennas | none | 0 and 0 | E3 |
| LVS | clean | passes (26 of 26 items) | E4 sign-off |
| DRC | clean | passes, density included (run E3: 4 markers of TM2.b at the widened pad stripes) | E4 sign-off |
| Trunk at double width and spacing | every segment | width passes: 7 pin-access stubs widened to 0.40 um by the finish stage, none left narrow; the spacing was not measured on release 1.0 (the check measures it since commit 883e1c9) | E3 final, `trunk_check.tcl` |
| Scan shift | four chains | passes, 3,438 shift cycles at 25 MHz on the final netlist | E4 final (E3 the same), `scan_shift.sh` |
| Hand-off views | six views that agree | `make views` passes its check: 44 signals and 4 supplies agree in every view | E4 final (E3 the same) |

## Open items

Each weakness below is known. None of them fails a target of the
specification on either release's final database; the columns say what a
change to that database would meet.

| Weakness | Release 1.0 affected? | Release 1.1 affected? |
|---|---|---|
| Setup margin at slow in func | 1.6 ps (3.3 ps before the finish stage), on `core.engine.lane1.b_in[16]` to `multiply.data_re_sin[2][17]`: any change that lengthens that path can turn it negative | +0.168 ns, on `core.detect.candidate_key[12]` to `semi_value[0]` inside detection's fence; the finish stage takes 2 ps of it |
| The ECO's own estimate times a changed net as a straight wire and can disagree with the extraction either way | No: both ECO rounds of run E3, which run E5 repeated, were timed afterwards on the extraction and each left the failing figures better (`runs/E3_detour_eco.rst`, section 3) | No: every round is judged on the extraction and dropped if worse (1 ps tolerance). The estimate twice called the last hold endpoint met while the extraction read -7 ps; the fourth round mends such endpoints on the extraction |
| The finish stage's own timing report printed a worst hold of -0.63 ns. The cause is traced: that session timed ideal clocks with no parasitics, since its extraction never reached the timer. Fixed in commit 635ec74 (the stage now reads a SPEF for each corner and propagates the clocks; rerun on run G1's database it prints the sign-off's +0.1680 and +0.0236 ns) | No target fails; the sign-off reads +0.0075 ns | No target fails; the sign-off reads +0.0236 ns. Nothing in the flow judged by that report |
| An unfenced cell over a macro with no fenced neighbour is moved to the column's centre line before each legalization | Yes, in the second ECO round of runs E3 and E5: slew buffer `wire23593` (`sg13g2_buf_8`, on the net to `spectrum_composite` pin `A_DIN[13]`) stands at the column, 358 um from its driver and 827 um from its load; slew passes at every corner | No: the rule acts only up to routing; the ECO logs of run G1 show 0 cells moved to the column and one moved beside its macro, 28.6 um from its driver |
| 56 nets route at more than twice their pin box after the repair at global route (worst 4.36); the ECO buffers only those on near-failing paths | No target fails. The placement does not prevent them (engine cells on both sides of the east and west macro rows) | The same: the flow up to routing is unchanged apart from the spares |
| Only detection is fenced: the placer handles a fence only as its bounding box and counts every blockage against every fence, and the legalizer takes every site in a fence as valid | No. The engine's three-part region and the blockage keep-outs were not used (physical design, sections 1.4 and 1.5) | The same |
| Scan-mode clock spread misses 0.6 ns at slow: in shift the SPI and sample trees take `clk` through their clock muxes and are not balanced against the core tree (design review SG3). The clock check of both releases reported it as figures only, and understated it | Yes: 0.940 ns at slow with the corrected check (first reported as 0.642 ns); scan hold met at every corner (+0.020 ns at fast) | Yes: 0.923 ns at slow (first reported as 0.626 ns); scan hold met at every corner (+0.0239 ns at fast) |
| The router's rule check reports one Metal2 spacing marker between two overlapping shapes of `clock_trunk_net_4` | No: the kit's deck in the whole sign-off finds no marker there | Not seen: on run G1 the finish stage's rule checks round the seven widened stubs report no marker (the reports are empty) |
| Strict antenna deck: two nets that end on gates inside `core.detect.grid_bank1.macro` and `grid_bank3.macro` reach cumulative ratios of 214.5 and 210.0, over the deck's 200 (the kit's deck, which the sign-off runs, passes) | Not run on release 1.0 | Under the bar of 220 that the sign-off tool's closing guide lets stand (`scripts/antenna_strict.sh`); which macro pin each gate belongs to was not traced |
| Spare cells | None in the base layers: any logic fix after tapeout needs new base masks | 108 clusters; the trial change took three spares of one cluster |
| A change that needs a constant 1 | - | `make eco_metal` fails with a message: the spare tie-high was dropped in the design review, so there is none to take |
| A used spare flop has no reserved clock slot (design review S3) | - | Its clock must be routed to the nearest tree leaf by hand, with the skew that this brings |
| A spare buffer helps only within about 50 um of a driver (design review S7) | - | A long net needs a chain of spares, or new base masks |
| `signoff/teesta_acq_eco.toml` repeated much of `teesta_acq.toml`, because an include cannot override `[files]` | - | Yes at its release commit. Since commit ced5276 both grades' chip and ECO configurations include the shared `signoff/teesta_acq_chip.toml` |

The chip is one flat level, so there is no flat timing across a hierarchy
to check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, and the monitors of the enable check |
| `model/` | bit-exact Python reference model, map proofs, vector generator |
| `tests/cases/` | vectors written by the model |
| `tests/enable_check.sh` | SRAM enable and clock gate check over every bench run |
| `constraints/` | SDC for the modes `func` and `scan` |
| `flow/` | synthesis configuration, the project's Tcl stages and the rules of the hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, microarchitecture, physical design, integration notes, model, verification, design review |
| `runs/` | table of runs and the records of runs that decided something |

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy,
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

The CI test command is:

    make ci

It runs `signoff run signoff/teesta_acq.toml --only lock,design,bench,coverage,mutants`
and `signoff run signoff/teesta_acq_145.toml --only lock,design,bench` (the
bench at 6.90 ns), synthesis and the flow through global placement at
6.90 ns (failing on an unconstrained endpoint or a constraint that matches
nothing), `signoff run --early` of both grades on the placed database, the
floorplan and scan check, the scan shift simulation, the four-state reset
check, the SRAM enable and clock gate check, the bench runs `leftover`
and `start_race` at both grades (`tests/bench_runs.sh`), and the seven
small layouts of `tests/topmetal2_cases.sh`, on which the TopMetal2 check
must pass or fail. On a clean clone
of commit 69d4e95, `.ci/run` with an empty home passed in 19 minutes
(1,124 s) with eight threads at the lowest CPU priority, beside run H9's
placement and routing stages, and on commit 02ea841 in 16 minutes
(965 s) on an otherwise idle machine. The commits after 69d4e95 change
only documents, run records and the layout picture.

`make signoff` builds the chip to GDS (stages synthesis, floorplan, scan,
grid, place with the spare cells, resize, cts, route, four ECO rounds, each
judged on the sign-off's extraction at 6.90 ns, finish, gds), runs the
whole sign-off of both grades (the 145 MHz run with fourteen threads, and
the 137 MHz run with seven, started `SIGNOFF_STAGGER` seconds later, an
hour by default, once 26 GB are free, so that the two runs' many-deck DRC
stages overlap little; side by side from the start they outgrew the 47 GB
machine in run H4). As soon as the 145 MHz run ends it builds and checks
the hand-off views (`make views` with four threads: GDS, LEF, netlists and
SPEF shared, Liberty at three corners in both modes and SDC for each
grade) and runs the own checks: scan shift through all four chains, the
four-state reset check, that grade's `clock_check.sh` (insertion delay and
spread at every corner and mode), `em_check.py` (electromigration at 1.25
times the grade's peak window's power, from its sign-off's currents) and
`check_floorplan.tcl`, `trunk_check.tcl` (the trunk's double width and
spacing) and `topmetal2_check.py` (the kit's recommended rule TM2.bR,
measured on the GDS; section "Known issues"). The 137 MHz grade's three
checks follow its own run. Beside the
sign-off, on one thread, it
runs `antenna_strict.sh`, the kit's antenna deck made stricter at run time
so that a diode protects a net only at the levels where it joins it (bar
220 on the cumulative metal ratio; physical design, section 8.2). It takes several hours and runs outside
CI; `make signoff RECORD=--record` also writes the run's figures to
`runs/signoff.csv`. On run E3's database, from the ECO on, it took about
three hours with eight threads (ECO rounds 43 and 16 minutes, finish and
GDS about 40 minutes, the whole sign-off 2 hours, most of it DRC). From a
clean clone it took 5 hours 3 minutes with eight threads (run E5: to
detailed routing 70 minutes, ECO 50, finish and GDS 33, the whole sign-off
137, views and own checks 14). With the spare cells and four ECO rounds
it took 5 hours 9 minutes (run G1, commit 00dac68: to detailed routing 70
minutes, ECO 71, finish and GDS 28, the whole sign-off 126, views and own
checks 14; that commit's `make signoff` did not yet run the strict antenna
deck, which was run by hand on its GDS). Run H8 (commit 3ed0cfd, twelve
threads) took 4 hours 3 minutes: to detailed routing 37 minutes, ECO 46,
finish and GDS 22, the whole sign-off of both grades with the views and
own checks 138 (the 145 MHz run 105 minutes, the 137 MHz run 95 from its
start at 08:19). Run H9 (commit 3575a47, twelve threads) took 3 hours
23 minutes: to detailed routing 33 minutes, ECO 36, finish and GDS 20,
the whole sign-off of both grades with the views and own checks 114 (the
145 MHz run 76 minutes, from 04:19 to 05:35, the 137 MHz run 76 from its
start at 04:54). `doc/integration.rst` takes its figures from run H9.

`make eco_metal ECO_METAL_PATCH=eco/NAME.patch` makes a metal-only change
on the final database: it applies the RTL patch to a copy, resynthesizes
it, maps the changed logic onto the nearest free spare cells, reroutes only
the changed nets (and any held net that blocks them) with every other wire
kept, and builds the GDS in `build/eco_metal/`. It is judged by
`signoff run signoff/teesta_acq_eco.toml --only
frozen,equiv,rtl,slack,electrical,routing,antenna,drc,lvs`, with the
bench left out because it rightly fails on a change of function.
