.. ============================================================================
.. H3_fixes_145.rst
.. Record of the first run at 6.90 ns with every fix
.. ============================================================================

==================================================
Run H3: the 145 MHz fixes together, 6.90 ns
==================================================

Run H3 is a clean clone of commit f083375, the first that holds every fix
made for the 145 MHz grade: the retimed lane multipliers, detection's
per-bank add and split compare, the chain cut at the clock tree and at
global route, the SRAM input hold delays at the pins, and the shift clock
feed. It has no engine region (``runs/H1_engine_region.rst``) and no
placement of read registers at the pin faces. It was started with ``make
eco THREADS=8`` at 18:16, beside the CI check of the same commit. A run
of commit c7049e8, without detection's change, had been started at 18:05
and was stopped in placement when that change landed.

1. Up to global route
=====================

.. table:: Run H3 against run H0 up to global route, slow corner, flow estimates

   =====================================  ====================  ====================
   Figure                                 H0 (release 1.1 RTL)  H3 (every fix)
   =====================================  ====================  ====================
   placement, before repair               -0.96 ns, -21.7 ns    -0.27 ns, -0.38 ns
   design area after placement            2,010,779 um2         1,989,391 um2
   clock tree, setup / hold after repair  +0.01 / +0.03 ns      +0.06 / +0.03 ns
   SRAM input delay cells, tree stage     -                     266 at 241 pins
   hold buffers, tree stage               237                   58
   clock spread at slow, func / scan      0.507 / 0.937 ns      0.461 / 0.461 ns
   global route, before repair            -0.761 ns, -60.8 ns   -0.589 ns, -19.75 ns
   chains cut at global route             (no cut)              0
   global route, after repair             -0.477 ns, -13.3 ns   +0.019 ns, 0.0 ns
   hold after repair                      +0.03 ns              +0.03 ns
   overflow                               0                     0
   detoured nets after repair             43 (worst 5.23)       3 (worst 2.99)
   wire length                            4,940,524 um          5,067,374 um
   design area after repair               2,119,723 um2         2,096,464 um2
   =====================================  ====================  ====================

Clock figures are the tree stage's own, on placement parasitics. The
scan figure of run H0 is the corrected clock check on its tree.

Before the repair at global route, 72 endpoints fail. The classes:

.. code-block:: text

   class                   endpoints  worst ns    tns ns  logic % buffers %  hold %  wire %
   detection compare              63    -0.589    -19.10       71        28       0       2
   other                           5    -0.162     -0.39       65        34       0       1
   product multiplier              2    -0.118     -0.14       90         9       0       1
   detection squares               2    -0.113     -0.13       73        27       0       1

The compare now runs from each bank's ``write_sum`` into ``semi_value``
and ``semi_output``, and the repair closes it. The grid add and the lane
multipliers no longer fail anywhere. "other" holds the scan output
``scan_out[2]``, whose pad takes 5.56 ns of the 6.90 ns bound from its
register, and the sequencer's ``neighbour`` to ``numerator``. After the
repair no setup path fails and no repair chain was found.

The retimed multiplier keeps its three stages, so the lane still takes
five cycles and the coarse segment budget stays 7,174 cycles (the bench
measures 7,079 at both grades). ``python3 model/check_maps.py`` was run
again on commit f083375's model and maps and printed its five sections as
pass with 0 violations.

2. Routed, on the sign-off's extraction
=======================================

Detailed routing ended with 0 router and 0 antenna violations and
3,915,184 um of wire. The first ECO round's extraction of the routed
database (``signoff run signoff/teesta_acq_145.toml --only
parasitics,slack,electrical``) gives, at 6.90 ns:

.. table:: Run H3's routed database before the ECO, against run G1's at 7.30 ns

   ================================  ===========================  ===========================
   Figure                            H3 at 6.90 ns                G1 at 7.30 ns
   ================================  ===========================  ===========================
   setup, func, slow                 -0.094 ns, 3 endpoints       -0.242 ns
   setup, func, typical / fast       +2.685 / +3.194 ns           -
   hold, func, fast                  -0.0115 ns, 1 endpoint       -0.043 ns
   hold, scan, slow                  -1.935 ns, 4 endpoints       -
   setup, scan, slow                 +0.193 ns                    -
   slew, func, slow                  17 pins over                 -
   capacitance, func, slow           3 pins over                  -
   ================================  ===========================  ===========================

* Setup: ``write_sum[9]`` to ``semi_output[26]``, detection's split
  compare, the only class left.
* Func hold: ``write_sum[254]`` to ``grid_bank3`` ``A_DIN[62]``.
* Scan hold: ``scan_in[3]`` to its chain's first scan input, which the ECO
  rounds mend with delay cells, as on run G1.
* Scan setup: the bounds of ``spi_miso`` (+0.193 ns) and ``rst_n``
  (+0.218 ns), which follow the core period.
* Slew: 17 SRAM inputs, worst ``spectrum_reference`` ``A_ADDR[2]`` at
  1.485 ns (0.595 ns allowed). The hold delay cells put at SRAM pins at
  global route started on the macro's outline. The legalization moved
  them, as cells over a macro, to the column's centre line, 790 um from
  their pins. Commit aa13235 starts them 6 um outside the macro instead.
  Run H3 itself still has the old placement: on its tree stage database
  125 of 266 such cells stand more than 100 um from their load (worst
  1,030 um). The tree stage of commit aa13235, run on run H3's resize
  database with four threads, put 263 cells at 241 pins, none more than
  19.1 um from its load, with setup +0.07 and hold +0.03 ns.
* Capacitance: three ``capture_buffer0`` read registers at up to
  324.4 fF (300 allowed), the long read nets of finding V11.

3. Not yet measured
===================

The detailed route, the ECO rounds on the sign-off's extraction at
6.90 ns, the finish stage, the GDS and both grades' sign-off had not ended
when this record was written. The flow's own figures above are estimates.
