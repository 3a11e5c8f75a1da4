# Teesta-ACQ

Teesta-ACQ is a delay-Doppler acquisition correlator for paired-carrier
satellite terminals, built as one flat chip in IHP SG13G2 with a 68-pad ring,
twelve SRAM macros and a 137 MHz core clock. It captures the terminal's
transmit reference and the composite receive signal over a 24-bit sample
port, correlates them over an 8 by 256 delay-Doppler grid with a two-lane
radix-2 transform engine, zooms in on the peak, and reports delay, Doppler
and complex gain to the host over SPI.

![Routed layout, run D before its ECO](runs/teesta_acq_routed.png)

## Status

The design is **not signed off**. Run D is the whole flow from synthesis
with the scripts of commit fc610cc: rows cut 4 um clear of every macro,
one clock driver for each gap between the macro rows, and a shift-mode ECO
session. It routed with no violation, and the whole sign-off run on its
routed database before the ECO (`signoff run -D
layout=build/runD_noeco/final/teesta_acq`, whose GDS has the pad ring, seal
ring and fill) passed lock, design, size, structure, bench, crossings,
equiv, placement, antenna, parasitics, coverage, corners, grid, macros,
gatesim, power, ir, rtl, lvs, goals, exceptions and sdc. It failed slack,
electrical, routing (a tool fault, see below), constrained and mutants,
which stand in `tb/pending`, and drc, where only the metal density rules
remain. The verdict was SIGNOFF FAIL: antenna, clocks, ir and lvs were
failed only because their old pending rows had nothing left under them
(those rows are removed), and record because no run has been recorded in
`runs/signoff.csv`. The two ECO rounds of run D (scripts of commit
aa17eaa, with the first round's functional session from fc610cc) were
judged on their timing and layout checks only, and are described in
`runs/D_regional_clock.rst`.

**RTL freeze** is declared at commit 6c2626f, the last RTL change.

**Core outline.** A square core of 2,015 um gives 52.9% for the cell area of
run C after its ECO. The runs used the 2,050 um core (51% after routing),
and that outline is fixed.

The table gives the targets against the latest measured figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 7.30 ns, slow corner | no negative slack | setup -5.77 ns (289 endpoints), hold -0.08 ns (1 endpoint) | D before ECO, whole sign-off |
| Same, typical and fast corners | no negative slack | setup -0.34 ns (typical), hold -0.035 ns (fast, 15 endpoints) | D before ECO |
| Same, after the first ECO round | | setup -1.80 ns (78 endpoints), recovery -0.69 ns, hold -0.23 ns (fast, 220 endpoints) | D after ECO round 1, `--only` timing and layout checks |
| Same, after the second ECO round (the flow's result) | | setup -3.75 ns (245 endpoints), hold -0.031 ns (fast, 3 endpoints) | D after ECO round 2, `--only` timing and layout checks |
| Scan mode | no negative slack | hold -2.95 ns at the scan inputs, reset bound -2.13 ns | D before ECO |
| Scan mode, after the second ECO round | | hold -0.031 ns (fast, 3 endpoints), reset bound -0.80 ns (111 endpoints) | D after ECO round 2 |
| Segment interval, two lanes | 9,000 cycles or fewer | 7,079 cycles | bench `workload` |
| Cells | about 32,000 | 116,238 synthesized (59,986 buffers); sign-off size check passes | A, D |
| Utilization | 53% | 51% of the 2,050 um core after routing | C |
| Bench, gate-level simulation, equivalence, RTL match | pass | all pass | D |
| Coverage | 90% lines and branches | 99.15% lines, 98.64% branches | D, CI |
| Mutants | 85% all, 70% control | 83% (25 of 30), 65% (13 of 20) | D |
| Crossings, structure | pass | pass | D |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.555 ns from the pad pin, 0.436 ns spread (run C: 4.526, 1.337) | D routed, `clock_check.sh` |
| Clock-pin slew at typical | 150 ps | passes | D |
| Static IR drop | 1.6% at peak | VDD 0.88%, VSS 0.72% (run A: 1.84%) | D |
| Electromigration | half the LEF limit at 1.25 x peak | 3 segments at 107% on one VSS Metal1 rail (run A: 40 items, 157%) | D, `em_check.py` |
| Global route | no overflow | 0 overflow | D |
| Router violations, antennas | none | 0 and 0 | D |
| LVS | clean | passes (run A: six faults at SRAM edges) | D |
| DRC | clean | metal density only: M2.j, and 800 um windows over the SRAM bands (M2Fil.h 16, M3Fil.h 6, M4Fil.h 2); the macro-edge rules of run A pass | D before ECO |

## Open items

- Setup misses by 5.77 ns on run D before its ECO. The worst nets run from
  one row gap to the next round the grid-bank rows, at up to nine times the
  distance between their pins (1,678 um of wire for two pins 181 um
  apart), so the repair at global route, which sees the straight wire,
  leaves single-drive gates on 0.4 to 0.6 pF. The ECO now gives its design
  repair twice the wire RC and runs two rounds. Round 1 took setup to
  -1.80 ns and lost hold (-0.23 ns on 220 endpoints), and round 2 mended
  hold (-0.031 ns) and brought the scan reset bound to -0.80 ns while
  setup fell back to -3.75 ns. Each round routes the whole design globally
  afresh and moves thousands of nets, so the rounds do not converge. Routing
  only the changed nets again, and placing detection so that fewer nets
  cross a macro row, are the next steps. The ECO rounds were judged on
  their timing and layout checks only, with no GDS, DRC, LVS or IR.
- Run D's first ECO stopped three times on the routed database: on 11
  nets whose wires still ran to pins that the repair had swapped, on a
  diode for the held-out trunk, and on nine trunk and regional clock nets
  that the router left open. Each is fixed in the ECO scripts (commits
  62e1858 and aa17eaa) and recorded in `runs/D_regional_clock.rst`.
- Insertion delay is 55 ps over 3.5 ns at the slow corner.
- DRC fails only on metal density: global Metal2 density under 35%, and
  800 um windows over the SRAM bands, where the macros block the fill.
  A denser fill of Metal2 to Metal4 in the channels is the next step.
- `routing:top_layer` counts the bond pads' own TopMetal2 pins as signal
  nets above Metal5. It is listed as a tool fault, and
  `check_floorplan.tcl` checks the routed wires instead (0 of 74,417 nets
  above Metal5 on run D). Before this landing that check called a method
  that the database lacks and could not run on a routed database.
- The chip-select synchronizer is bounded from its pad's core pin, which
  the sign-off does not take as a bound.
- Mutants: 25 of 30 and 13 of 20 caught. Three reviews of the twelve
  survivors found none that a test the specification supports can catch
  (reasons in `tb/pending`), and the tool's proofs time out on the six that
  are equivalent.
- The trunk's pin-access stubs are 0.20 um wide, half the trunk rule.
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
the four-state reset check. On a clean clone of commit 7bc0b58 it took
19 minutes with eight threads.

`make signoff` builds the chip to GDS (stages synthesis, floorplan, scan,
grid, place, resize, cts, route, two ECO rounds, finish, gds), runs the whole sign-off
and then the own checks: scan shift through all four chains, the four-state
reset check, `clock_check.sh` (insertion delay and spread at every corner
and mode), `em_check.py` (electromigration at 1.25 times peak from the
sign-off's currents), `trunk_check.tcl` (the trunk's double width) and
`check_floorplan.tcl`. It takes several hours and runs outside CI.
