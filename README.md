# Teesta-ACQ

Teesta-ACQ is a delay-Doppler acquisition correlator for paired-carrier
satellite terminals, built as one flat chip in IHP SG13G2 with a 68-pad ring,
twelve SRAM macros and a 137 MHz core clock. It captures the terminal's
transmit reference and the composite receive signal over a 24-bit sample
port, correlates them over an 8 by 256 delay-Doppler grid with a two-lane
radix-2 transform engine, zooms in on the peak, and reports delay, Doppler
and complex gain to the host over SPI.

![Routed layout, run C after the ECO](runs/teesta_acq_routed.png)

## Status

The design is **not signed off**. The chip has been taken through every
stage to a GDS with its pad ring, seal ring and fill, and `signoff run` has
judged it. Run A (commit 8767bbb flow, routed without the ECO stage) went
through the whole sign-off in both modes at every corner, with the
verdict SIGNOFF FAIL (19 passed; failed routing, ir, drc, lvs, slack,
clocks, electrical, sdc, constrained and record, the last for want of a
recorded run in `runs/signoff.csv`; mutants open). The DRC figures below
come from its deck reports. Run C (leaf-trimmed clock tree, signals on Metal2 to Metal5, and
the ECO stage and SDC of commit ed96e12) was judged
on its layout and timing checks only (`--only` placement, macros, grid,
routing, antenna, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions). Every miss stands in `tb/pending` with its
figure. The runs are recorded in `runs/runs.rst` and
`runs/A_C_routing.rst`.

**RTL freeze** is declared at commit 6c2626f, the last RTL change. The
routed runs called for no RTL change: their misses lie in the tree, the
long nets of the placement and the floorplan's macro edges. Coverage is in
CI from this landing.

**Core outline.** From the cell area of run C after the ECO (2,147,561 um2
of cells and macros), a square core of 2,015 um gives 52.9%, and the die
with the 370 um pad ring on each side is 2,755 um. The runs here used the
2,050 um core (51% after routing). That outline is fixed from now on.

The table gives the targets against the latest measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 7.30 ns, slow corner | no negative slack | setup -2.87 ns (215 endpoints), hold -0.05 ns (3 endpoints, fast corner) | C after ECO, sign-off extraction |
| Same, before the ECO | | setup -4.03 ns, hold -0.37 ns | C |
| Scan mode | no negative slack | hold -2.62 ns at the scan inputs, recovery -2.84 ns from rst_n | C after ECO |
| Segment interval, two lanes | 9,000 cycles or fewer | 7,079 cycles | bench `workload` |
| Cells | about 32,000 | 116,238 synthesized (59,986 buffers); sign-off size check passes | A |
| Utilization | 53% | 51% of the 2,050 um core after routing | C |
| Bench, gate-level simulation, equivalence, RTL match | pass | all pass | A |
| Coverage | 90% lines and branches | 99.15% lines, 98.64% branches | CI |
| Mutants | 85% all, 70% control | 83% (25 of 30), 65% (13 of 20) | A |
| Crossings, structure | pass | pass | A |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 4.526 ns from the pad pin, 1.337 ns spread | C before ECO, `clock_check.sh` |
| Static IR drop | 1.6% at peak | VDD 1.84%, VSS 0.76% | A |
| Electromigration | half the LEF limit at 1.25 x peak | 40 items over, worst 157% on VDD Metal1 rails | A, `em_check.py` |
| Global route | no overflow | 0 overflow | A, C |
| Router violations, antennas | none | 0 and 0 (A); 0 and 1 (C after ECO) | A, C |
| DRC | clean | M1.b, M1.e, Cnt.c at two SRAM edges, NW.b1 and NBL in the top band, Pad.fR in the kit's pads, metal density windows over the SRAM bands | A |
| LVS | clean | six faults where rows abut SRAM bottom edges | A |

## Open items

- Setup misses by 2.87 ns on single-drive gates with 0.25 to 0.64 pF of
  routed wire. The ECO removed three quarters of the slew and capacitance
  violations but kept 115 and 157. A further ECO round, and buffering the
  long nets before routing, are the next steps.
- The routed clock tree reads 4.5 ns of insertion and 1.3 ns of spread,
  against 3.3 ns and 0.5 ns estimated at the tree stage. The estimate
  misleads on this chip, so the tree has to be balanced on extracted
  parasitics.
- The DRC and LVS faults, the IR hot spot and the worst EM rails all lie
  where cell rows end on an SRAM's bottom edge. The floorplan now cuts
  those rows (commit 4aa14b4), but no run has used it yet.
- The ECO of run C left two trunk nets open and one antenna ratio at 202;
  the ECO now holds the trunk out of the repair, untested.
- In scan mode the ECO repaired nothing, so the scan inputs miss hold and
  the reset bypass misses recovery.
- `routing:top_layer` counts the bond pads' own TopMetal2 pins as signal
  nets above Metal5. It is listed as a tool fault, and `check_floorplan.tcl`
  checks the signal wires instead.
- The chip-select synchronizer is bounded from its pad's core pin, which
  the sign-off does not take as a bound.
- Mutants: 25 of 30 and 13 of 20 caught. Every survivor is argued in
  `tb/pending` to change no output.
- The power window covers the coarse pass with capture running. The overlap
  cycles, where peak power is drawn, are a small part of it (design review
  S1 and C5).
- The locked limits give `cells = 64000`, while the specification plans
  about 32,000 cells.
- The hold cells of the SRAM inputs are placed by the repair, not at the
  pin edges as planned.
- The chip is one flat level, so there is no flat timing across a hierarchy
  to check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, map proofs, vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the modes `func` and `scan` |
| `flow/` | synthesis configuration and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, microarchitecture, physical design, model, design review |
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
placed database, the floorplan and scan check, the scan shift simulation and
the four-state reset check. On a clean clone it took 21 minutes with eight
threads.

`make signoff` builds the chip to GDS (stages synthesis, floorplan, scan,
grid, place, resize, cts, route, eco, finish, gds), runs the whole sign-off
and then the own checks: scan shift through all four chains, the four-state
reset check, `clock_check.sh` (insertion delay and spread at every corner
and mode), `em_check.py` (electromigration at 1.25 times peak from the
sign-off's currents), `trunk_check.tcl` (the trunk's double width) and
`check_floorplan.tcl`. It takes several hours and runs outside CI.
