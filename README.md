# Teesta-ACQ

Teesta-ACQ is a delay-Doppler acquisition correlator for paired-carrier
satellite terminals, built as one flat chip in IHP SG13G2 with a 68-pad ring,
twelve SRAM macros and a 137 MHz core clock. It captures the terminal's
transmit reference and the composite receive signal over a 24-bit sample
port, correlates them over an 8 by 256 delay-Doppler grid with a two-lane
radix-2 transform engine, zooms in on the peak, and reports delay, Doppler
and complex gain to the host over SPI.

![Routed layout, run E4 final database (`make image_routed`)](runs/teesta_acq_routed.png)

## Status

The design is **not signed off**: the whole sign-off of run E4's final
database ends in SIGNOFF OPEN, with only the mutant bars (blocked, see
below) and the `tool:` row of `routing:top_layer` open under `tb/pending`.
Only SIGNOFF PASS is signed off. Run E3 is run E2's routed database (the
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
cedde81, whose flow is that of eec18ad; its figures are in
`runs/signoff.csv`): SIGNOFF OPEN, 27 checks passed, among them slack,
electrical, clocks, power, ir, drc, lvs, antenna, gatesim and equiv. Open
under `tb/pending`: mutants and routing (the `tool:` row). On run E4's
database `clock_check.sh` (insertion 2.713 ns, spread 0.208 ns),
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

The table gives the targets against the measured figures. "E4 sign-off"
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
| Insertion delay, skew | 3.5 ns, 0.6 ns | 2.713 ns from the pad pin, 0.208 ns spread at slow in func (run D: 3.555, 0.436); in scan 3.147 ns and 0.642 ns, figures only | E3 final, `clock_check.sh` |
| Clock-pin slew at typical | 150 ps | 68.5 ps | E3 sign-off |
| Peak power | both lanes, product and grid update with capture | 183.5 mW (9.1 mW in the pads) over the overlap window (224,697 to 225,157 ns) | E3 sign-off |
| Static IR drop at peak | 1.6% | VDD 1.15%, VSS 0.89% | E4 sign-off (run E3 the same) |
| Electromigration | half the LEF limit at 1.25 x peak | passes on both nets at 1.25 x 174.5 mW; worst 57.7% of the limit on a Metal1 rail, 39.4% on a TopVia2 | E3 final, `em_check.py` |
| Router violations, antennas | none | 0 and 0 | E3 |
| LVS | clean | passes (26 of 26 items) | E4 sign-off |
| DRC | clean | passes, density included (run E3: 4 markers of TM2.b at the widened pad stripes) | E4 sign-off |
| Trunk at double width | every segment | passes: 7 pin-access stubs widened to 0.40 um by the finish stage, none left narrow | E3 final, `trunk_check.tcl` |
| Scan shift | four chains | passes, 3,438 shift cycles at 25 MHz on the final netlist | E4 final (E3 the same), `scan_shift.sh` |
| Hand-off views | six views that agree | `make views` passes its check: 44 signals and 4 supplies agree in every view | E4 final (E3 the same) |

## Open items

- Setup margin. Setup at the slow corner in func is met by 1.6 ps on the
  final database (3.3 ps before the finish stage). A change to the final
  database that lengthens `core.engine.lane1.b_in[16]` to
  `multiply.data_re_sin[2][17]` can turn it negative.
- The ECO's guard against a worse round works on its own estimate, which
  can disagree with the extraction in both directions. A net that the
  repair changes is timed as a straight wire, and the detour buffers of
  run E3 are chosen on the extraction only for nets routed over twice their
  pin box; a round is judged by the extraction that follows it.
- Before each legalization, an unfenced cell that stands over a macro and
  has no fenced neighbour is moved to the column's centre line. In an ECO
  trial on run D's database this moved a setup buffer on an SRAM output far
  from its pin (330 fF against 64 fF). On run E2's and E3's ECO rounds no
  cell was moved that way, but the rule is not yet limited to placement.
- Scan-mode clock spread is 0.642 ns (figures only). In shift the SPI and
  sample trees take `clk` through their clock muxes and are not balanced
  against the core tree.
- Detours. 56 nets still route at more than twice their pin box after the
  repair at global route (worst 4.36). They belong to the engine, whose
  cells stand on both sides of the east and west macro rows (design review,
  F2). The ECO buffers those on near-failing paths (11 on run E3); the
  placement does not prevent them.
- Only detection is fenced. The placer handles a fence only as its
  bounding box and counts every placement blockage against every fence, and
  the legalizer takes every site in a fence as valid, so the engine's
  three-part region and the blockage keep-outs could not be used
  (physical design, sections 1.4 and 1.5).
- The router's rule check reports one Metal2 spacing marker between two
  overlapping shapes of `clock_trunk_net_4` (a jog, 2 um from the nearest
  widened stub); the kit's deck in the whole sign-off found no marker there.
- Mutants: 25 of 30 and 13 of 20 caught. The survivors that change memory
  enables and the product's clock gate are caught by the own enable check
  (`make enable_check`, which reaches inside the design), but not by the
  bench, which the sign-off keeps outside the design. The other nine leave
  every output unchanged by the arguments in `tb/pending`; the sign-off's
  proofs of all twelve end at their CPU limit without a verdict. The three
  attempts are recorded in `runs/mutants.rst`.
- `routing:top_layer` counts the bond pads' own TopMetal2 pins as signal
  nets above Metal5. It is listed as a tool fault (tried again on run E4's
  final database with signoff 1.6d: 44 nets above Metal5, the other five
  routing items passed), and `check_floorplan.tcl` checks the routed wires
  instead (0 of 72,492 nets above Metal5 on runs E3 and E4).
- Release 1.0 (issue 10) is not made: the sign-off is OPEN, not PASS, and
  `signoff run --release` fails on the two pending rows. The clean-clone
  `make signoff` (run E5) agrees with the figures here.
- The chip is one flat level, so there is no flat timing across a hierarchy
  to check.

## Release

Release 1.0 is **not made**. A release needs SIGNOFF PASS under the release
bars, where an item listed in `tb/pending` fails instead of staying open.
`signoff run signoff/teesta_acq.toml --release -j 5` on run E4's final
database (commit 2c22fa3, whose flow is that of 6f2936c) gave **SIGNOFF
FAIL**: 28 checks passed; failed: mutants (25 of 30, 13 of 20) and routing
(`top_layer`, the `tool:` row); not applicable: frozen, rebuilt, levels
and faults. Every figure of that run equals run E4's sign-off (checked
with `scripts/compare_reports.py`; only the bench's run time differs).
The pending rows are:

- `teesta_acq:mutants`: 25 of 30 and 13 of 20 caught, after three attempts
  (`runs/mutants.rst`).
- `teesta_acq:routing`: `tool:` the `top_layer` item counts the bond pads'
  TopMetal2 pins as signal nets; `check_floorplan.tcl` stands in.

A clean-clone `make signoff THREADS=8` of commit 6f2936c, run as the
README says (run E5), gave SIGNOFF OPEN with the same two pending rows and
the same figures as run E4 (`runs/E5_release_clone.rst`).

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

It runs `signoff run signoff/teesta_acq.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through global placement (failing on an unconstrained
endpoint or a constraint that matches nothing), `signoff run --early` on the
placed database, the floorplan and scan check, the scan shift simulation,
the four-state reset check and the SRAM enable and clock gate check.
On a clean clone of commit 304caa2 with an empty home it passed in 24
minutes (1,462 s) with eight threads, while a whole sign-off run shared the
machine.

`make signoff` builds the chip to GDS (stages synthesis, floorplan, scan,
grid, place, resize, cts, route, two ECO rounds, finish, gds), runs the
whole sign-off, builds and checks the hand-off views (`make views`: GDS,
LEF, Liberty at three corners in both modes, netlists, SPEF, SDC), and then
runs the own checks: scan shift through all four chains, the four-state
reset check, `clock_check.sh` (insertion delay and spread at every corner
and mode), `em_check.py` (electromigration at 1.25 times the peak window's
power, from the sign-off's currents), `trunk_check.tcl` (the trunk's double
width) and `check_floorplan.tcl`. It takes several hours and runs outside
CI; `make signoff RECORD=--record` also writes the run's figures to
`runs/signoff.csv`. On run E3's database, from the ECO on, it took about
three hours with eight threads (ECO rounds 43 and 16 minutes, finish and
GDS about 40 minutes, the whole sign-off 2 hours, most of it DRC). From a
clean clone it took 5 hours 3 minutes with eight threads (run E5: to
detailed routing 70 minutes, ECO 50, finish and GDS 33, the whole sign-off
137, views and own checks 14). `doc/integration.rst` takes its figures
from run E3, which runs E4 and E5 repeat.
