.. ============================================================================
.. H0_grade145_measure.rst
.. Record of the measurement at the 145 MHz grade
.. ============================================================================

======================================================
Run H0: the released design measured at 6.90 ns
======================================================

Before any change for the 145 MHz grade, the design of release 1.1 was
timed at the grade's core clock of 6.90 ns in two ways: run G1's final
database (release 1.1, built at 7.30 ns) on the sign-off's own extraction,
and run H0, which takes the same RTL through synthesis, placement, the
clock tree and global route at 6.90 ns. Run H0 ran in a clean clone of
commit ced5276 with eight threads (``make cts``, then ``route.tcl`` up to
its global route database, stopped before detailed routing).

The failing endpoints are sorted by ``scripts/endpoint_classes.py`` from a
report of every failing setup path (``report_checks -format full -fields
{input_pins net}``). The shares split each class's data-path delay, from
the launching clock pin to the end point, into synthesized cells, repair
buffers, hold delay cells and interconnect. Interconnect is the wire's own
RC delay: the load that a wire puts on its driver counts in the driver's
cell delay, so long wires show up mostly as buffer and cell delay.

1. Release 1.1's database at 6.90 ns
====================================

``signoff run signoff/teesta_acq_145.toml -D layout=<run G1 final> --only
parasitics,slack`` gives:

.. code-block:: text

   FAIL  slack   38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.23195 ns (at least 0),
         core.detect.candidate_key[12]$_DFF_P_/Q to core.detect.semi_value[0]$_DFF_P_/D;
         149 of 14214 endpoints miss, by 11.62 ns in all
   figures: period_ns=6.9 setup_slack_ns=-0.23195 hold_slack_ns=0.023607

``scripts/failing_paths.tcl`` on the same database and slow extraction
gives the same worst slack, total and count. The grid add runs from the
read registers and ``power`` into ``candidate_key``, and the compare from
``candidate_key`` into ``semi_value`` and ``semi_output``. The classes:

.. table:: Failing endpoints of run G1's final database at 6.90 ns (sign-off extraction, slow corner)

   ===============================================  =========  ==========  =========  =======  =========  ====  ====
   Class                                            Endpoints  Worst (ns)  TNS (ns)   Logic %  Buffers %  Hold  Wire
   ===============================================  =========  ==========  =========  =======  =========  ====  ====
   detection compare                                35         -0.232      -2.52      61       26         13    1
   grid add                                         99         -0.197      -8.04      90       9          0     1
   lane multipliers                                 14         -0.192      -1.00      79       20         0     1
   from ``spectrum_reference``                      1          -0.053      -0.05      85       14         0     1
   ===============================================  =========  ==========  =========  =======  =========  ====  ====

The worst path, ``candidate_key[12]`` to ``semi_value[0]``, carries a hold
delay cell of 0.909 ns (``hold23193``, ``sg13g2_dlygate4sd3_1``) right at
the launching flop. The net after it also drives
``grid_bank1.macro/A_DIN[1]``, whose hold at the fast corner the cell was
put in for, and the compare's first gates. Without that cell the path
would pass by about 0.6 ns. The compare is therefore bound by a shared
hold fix, not by its depth.

The one macro path, ``spectrum_reference`` ``A_DOUT[7]`` to its wrapper's
read register, spends 5.49 ns in the macro's clock-to-output and then
about 1 ns in buffers and wire, because the read register is not placed at
the pin face.

2. Run H0: the present RTL built at 6.90 ns
===========================================

.. table:: Run H0 against run G1 (7.30 ns) up to global route, slow corner, flow estimates

   =====================================  ===================  ===================
   Stage                                  H0 at 6.90 ns        G1 at 7.30 ns
   =====================================  ===================  ===================
   synthesis, chip area                   3,383,363 um2        3,383,363 um2
   placement, before repair               -0.96 ns, -21.7 ns   -1.14 ns, -8.0 ns
   resize                                 -0.023 ns            -0.022 ns
   clock tree, after repair               +0.01 / +0.03 ns     -0.13 / +0.02 ns
   global route, before repair            -0.761 ns, -60.8 ns  -1.17 ns, -67.0 ns
   global route, after repair             -0.477 ns, -13.3 ns  -0.30 ns, -1.07 ns
   hold after repair                      +0.03 ns             +0.03 ns
   overflow                               0                    0
   detoured nets after repair             43 (worst 5.23)      57 (worst 4.36)
   design area after repair               2,119,723 um2        2,115,294 um2
   =====================================  ===================  ===================

Synthesis gives the same netlist at both periods, since the area script
of the flow does not map by the clock. The clock tree stage meets setup
on its placement estimate, and global route finds the misses again.

.. table:: Failing endpoints of run H0 at global route, before repair (236 endpoints)

   ===================  =========  ==========  =========  =======  =========  ====  ====  ========
   Class                Endpoints  Worst (ns)  TNS (ns)   Logic %  Buffers %  Hold  Wire  Detoured
   ===================  =========  ==========  =========  =======  =========  ====  ====  ========
   lane multipliers     36         -0.761      -7.78      85       15         0     1     6
   grid add             130        -0.549      -46.18     90       9          0     1     0
   lane add             17         -0.353      -1.26      96       4          0     0     0
   product multiplier   25         -0.339      -2.72      86       13         0     1     0
   detection compare    23         -0.307      -2.65      66       21         11    2     0
   detection squares    3          -0.080      -0.12      89       11         0     0     0
   other                2          -0.039      -0.07      89       11         0     1     0
   ===================  =========  ==========  =========  =======  =========  ====  ====  ========

.. table:: Failing endpoints of run H0 at global route, after repair (69 endpoints)

   ===================  =========  ==========  =========  =======  =========  ====  ====  ========
   Class                Endpoints  Worst (ns)  TNS (ns)   Logic %  Buffers %  Hold  Wire  Detoured
   ===================  =========  ==========  =========  =======  =========  ====  ====  ========
   grid add             63         -0.477      -11.78     87       12         0     1     0
   lane multipliers     6          -0.410      -1.49      80       19         0     1     0
   ===================  =========  ==========  =========  =======  =========  ====  ====  ========

No crossbar path and no path into a macro fails at either point.

3. Buffer chains from the repair
================================

The repair at global route inserted 188 buffers. Both worst paths after
it run through chains of ``rebuffer`` cells (``sg13g2_buf_1``), each
driving only the next:

* grid add, ``grid_bank2.read_data[32]`` to ``candidate_key[153]``
  (-0.477 ns): 25 buffers in series, 2.97 ns in all;
* lane multiplier, ``lane1.b_in[19]`` to ``multiply.data_re_sin[1][10]``
  (-0.410 ns): 13 buffers in series, 1.55 ns in all.

The thirteen buffers of the second chain stand within 10 um of one another
beside their load, 110 um from the driver, so they add delay and no drive.
The repair's own table reached -0.286 ns on 66 endpoints before the
incremental route and the hold repair. The sign-off tool's closing guide
names the same trap. The flow now takes such chains out after the setup
repair (``flow/scripts/buffer_chains.tcl``) and repairs those paths again
by sizing alone; its trial is recorded in section 5.

4. What binds, and what is planned
==================================

.. table:: Causes at 6.90 ns and the planned fix

   ==================  ===================================================  =====================================
   Class               Cause seen                                           Fix
   ==================  ===================================================  =====================================
   grid add            one-cycle saturating add of a west and an east       an adder and write register for each
                       bank's word, driving both banks' data pins across    grid bank beside its pin face (design
                       the column; after repair a 25-buffer chain           review SG1); buffer chains removed
   lane multipliers    16 by 5 nibble products in one stage, an             retimed stages (SG4); engine region;
                       overloaded ``xnor2_1`` (1.13 ns), and a 13-buffer    buffer chains removed
                       chain after repair; 6 of 36 paths through detoured
                       nets before repair
   detection compare   a 0.909 ns hold delay cell shared with the path to   split or retimed, and the hold fix
                       ``grid_bank1`` ``A_DIN``                              kept off the compare's branch
   read registers      ``spectrum_reference`` read register about 1 ns      read registers at the pin face
                       and, in run H0, 677 um of detour from its macro
   ==================  ===================================================  =====================================

5. Run H0b: the chains taken out
================================

Run H0b repeats run H0's global route stage on the same clock tree
database (six threads) with the chain removal: after the setup repair,
every run of three or more ``rebuffer`` cells that each drive only the
next is cut back to its first cell, the changed nets are rerouted, and
``repair_timing -setup -skip_buffering`` repairs the paths by sizing.

.. code-block:: text

   Buffer chains of 3 or more: 6, 83 buffers removed
   worst slack max -0.38          (after removal, before sizing)
   worst slack max -0.25          (after sizing, rerouting and hold repair)
   tns max -3.05

.. table:: Run H0b against run H0 at global route, after repair

   ===================  ===================  ===================
   Figure               H0                   H0b
   ===================  ===================  ===================
   worst setup          -0.477 ns            -0.248 ns
   failing endpoints    69                   33
   TNS                  -13.27 ns            -3.05 ns
   grid add             63, -0.477 ns        29, -0.177 ns
   lane multipliers     6, -0.410 ns         4, -0.248 ns
   hold                 +0.03 ns             +0.03 ns
   detoured nets        43 (worst 5.23)      45 (worst 16.39)
   design area          2,119,723 um2        2,119,166 um2
   ===================  ===================  ===================

The worst ratio of run H0b is net ``net24358``, a kept chain head whose
22 um pin box was routed over 367 um by the incremental route; it is on
no failing path. The grid add and the multipliers still fail, so the RTL
fixes of section 4 stay needed.

6. Not done in this run
=======================

Detailed routing, extraction and the ECO rounds were not run, so every run
H0 figure is the flow's estimate. The scan mode and the hold corners were
timed only by the flow's own repair.
