.. ============================================================================
.. verification.rst
.. Testbench runs, own checks and their status
.. ============================================================================

===========================
Teesta-ACQ verification
===========================

1. Testbench
============

The self-checking testbench ``tb/teesta_acq_tb.sv`` drives the chip top
through its pads, as a sample source and an SPI host, and compares every
result with the reference model's vectors in ``tests/cases/``. It was
written from the specification and the interface description, not from the
RTL. Each run is selected by ``+test=NAME`` and ends with BENCH PASS or
BENCH FAIL. The runs are listed below.

.. table:: Bench runs

   ==================  ========================================================
   Run                 Content
   ==================  ========================================================
   ``workload``        sustained 6 Msps through a coarse and a zoom pass, every
                       result register, grid spot checks, ``segment_cycles``
                       and the power window
   ``registers``       register map, reserved bits, unlisted addresses,
                       CONTROL contention outcomes, ``irq`` and ``done``
   ``grid_read``       posted grid reads during an acquisition, VALID, a
                       replacing window write
   ``cs_hold``         shortest chip-select setup and hold, short frames
   ``bursts``          one- and three-beat bursts, drops on the segment grid,
                       pairs with no acquisition running, reset release across
                       a pair
   ``full_scale``      full-scale input, and a zero reference (ZERO_ENERGY,
                       FLAT_PEAK)
   ``doppler``         Doppler 0.45 bin above and below a coarse row
   ``gain``            four echoes of known complex gain
   ``continuous``      continuous streams delayed by 64, 128 and 192 samples
   ``resets``          each reset alone and together, mid-traffic, at minimum
                       length, from a random state, and an access in the first
                       cycle after each
   ``reset_release``   ``rst_n`` released at each allowed point against SPI
                       frames
   ``test_mode``       resets and clocks in test mode, with the core clock
                       stopped, and an SPI read clocked by ``clk``
   ==================  ========================================================

The twelve runs take 12 to 17 s together in Verilator. The source sends a
segment only while ``STATUS.CAPTURE_FREE`` is set, so the model knows
exactly which pairs form each processed segment.

The sign-off bench holds twelve runs at most, so the two runs below, of the
same testbench, are built and run by ``tests/bench_runs.sh`` (``make
bench_runs``, in CI) at 7.30 and 6.90 ns.

.. table:: Runs outside the sign-off bench

   ==================  ========================================================
   Run                 Content
   ==================  ========================================================
   ``leftover``        a full capture segment left unprocessed in buffer 0 at
                       done, from a source that waits for CAPTURE_FREE and from
                       one that runs freely at 6 Msps, then a new start whose
                       results must be the model's for the first 256 and the
                       next 256 pairs after it
   ``start_race``      START written across the completion in 16 steps of one
                       core cycle; each outcome ignored (BUSY clear, DONE set)
                       or started (BUSY set, DONE clear), ``done`` and ``irq``
                       rising once for each acquisition that ends
   ==================  ========================================================

2. Own checks
=============

The checks below are the project's own and cover what the sign-off command
does not measure. Each was seen to fail once on a bad input.

.. table:: Own checks

   ===========================  =================================  ==================================
   Check                        Command                            Bad input that failed it
   ===========================  =================================  ==================================
   bank and grid maps, ranges   ``python3 model/check_maps.py``    ``--bank-map modulo``, 1,216
                                                                   violations
   vectors equal the model      ``python3 model/make_cases.py``    a changed word in a committed
                                ``--verify``                       expect file
   floorplan and scan targets   ``make check_floorplan``           a macro rotated to R90, a top
                                                                   signal layer of TopMetal1, one
                                                                   cell of the detection fence
                                                                   moved out of it
   scan shift, four chains      ``make scan_shift``                two chain connections swapped
   no unknown control output    ``make xcheck``                    the reset of ``done_flag``
   after reset                                                     removed
   SRAM enables and clock       ``make enable_check``              the read enable of
   gates as specified                                              ``capture_buffer0`` held high
                                                                   (9 of 12 runs fail), the
                                                                   composite spectrum always
                                                                   enabled, the product gate's test
                                                                   pin inverted (12 of 12 fail)
   leftover segment and START   ``make bench_runs``                the sequencer and register file
   across the completion                                           before the mend (``leftover``:
                                                                   68 mismatches, ``start_race``:
                                                                   2), at both periods
   detection equal to its       ``tests/detect_equivalence.sh``    ``>`` for ``>=`` in the compare
   release 1.1 revision, 24                                        (step 9), the clamp removed
   steps from reset (bounded)                                      (step 6)
   ===========================  =================================  ==================================

The X check simulates the RTL after elaboration by Yosys, because Icarus
Verilog cannot read loop-indexed assignments to packed arrays in the RTL.
An elaborated multiplexer passes an unknown select on, so the check is no
weaker than a simulation of the RTL text.

The layout checks below run after the whole sign-off in ``make signoff``.
Each was seen to fail on a bad copy of its input (a disconnected SRAM clock
pin, a cut line in a current file, a trunk net without its rule; the trunk
check also failed run E2's final database, whose seven pin-access stubs
were not yet widened). The finish stage's own check of the widened trunk
stubs (the router's ``check_drc`` round each stub) stopped the stage on
run E2's final database when a 6 um square patch took the place of each
widened stub (18 violations). The trunk check's spacing failed on a copy of
run H6's routed database, widened as the finish stage does, with a wire of
a new net 0.30 um beside a trunk segment on Metal3.

.. table:: Layout checks

   =====================  ======================================================
   Script                 Check
   =====================  ======================================================
   ``clock_check.sh``     latest arrival of ``clk`` at every flop, latch and
                          SRAM clock pin in each mode and corner, one corner a
                          session on the sign-off's SPEF; insertion from the
                          ``clk`` pad pin at most 3.5 ns, and spread (latest
                          minus earliest arrival) at most 0.6 ns, at every
                          corner in func and scan; failed by a copy of a
                          slow SPEF with one leaf made 0.19 ns late
   ``em_check.py``        every supply strap and via at 1.25 times the
                          sign-off's currents against half the technology
                          LEF's DC limit
   ``trunk_check.tcl``    every trunk net carries the ``clock_trunk`` rule and
                          each wire on Metal1 to Metal5 is twice the minimum
                          width, or is a pin-access stub wholly over its pin,
                          or lies inside a double-width shape of its own net
                          and layer; and each trunk wire and via on Metal2 to
                          Metal5 stands at least twice the layer's minimum
                          spacing from every routed and special shape of other
                          nets (Metal1 shapes lie over the cells' own pins)
   ``check_floorplan``    utilization without fill, keep-outs, pin faces,
                          orientation and signal layers of the final database
   =====================  ======================================================

Clock-gate clock pins are listed by the clock check but set neither figure,
because the gates take the clock early from the trunk's end by design.

3. Status
=========

Sign-off's ``design`` and ``bench`` checks pass, and coverage reached 99.1%
of lines and 98.6% of branches. The mutant check catches 25 of 30 mutants
over all modules (85% needed) and 13 of 20 in control logic (70% needed).
The survivors, and the reasons each is believed to change no output, stand
in ``tb/pending``. On the routed run A, gate-level simulation of the
synthesized and final netlists, equivalence and the RTL match passed in the
whole sign-off run.
