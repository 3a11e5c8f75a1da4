.. ============================================================================
.. mutants.rst
.. The mutant bars: attempts and survivors
.. ============================================================================

======================================
Mutant bars: attempts and survivors
======================================

The sign-off's mutant check draws 30 mutants over all modules (26 must be
caught) and 20 more in control logic (14 must be caught). The draw comes
from each expression's own text. The engine, detection and sequencer were
pipelined after attempt 1 (commits 591d996, 7b556bf and 6c2626f), so
attempt 1 may have met a slightly different draw; every sign-off run
since run A has left the same twelve survivors. The design and the draw stay as they are; only the bench and
the specification were changed.

1. Attempts
===========

.. table:: Attempts on the mutant bars

   =======  ===========================================  =====================  ======================================
   Attempt  What changed                                 Result                 Run that gave it
   =======  ===========================================  =====================  ======================================
   1        self-checking top-level bench from the       21 of 30 caught        ``signoff run --only bench,mutants``
            specification, eleven runs                                          on commit c7be2ff
   2        test-mode run (``+test=test_mode``): resets  25 of 30, 13 of 20     ``signoff run --only
            and clocks that a start from zeros hides;    in control logic       bench,coverage,mutants`` on commit
            the burst run fixed                                                 9d97990
   3        specification sections on memory enables     3 survivors caught     ``tests/enable_check.sh`` on copies of
            and clock gating; an own check with          when applied by hand;  the RTL with survivors 21, 28 and 93
            monitors on every SRAM macro pin and the     the sign-off's count   applied by hand; run E4's whole
            product clock gate over every bench run      stays 25 of 30 and     sign-off on commit cedde81
                                                         13 of 20
   =======  ===========================================  =====================  ======================================

Attempt 3 could not move the sign-off's count. Its monitors read the
macros' enable pins and the clock gate's test pin inside the design, and
the sign-off's bench may not reach inside ``dut``; the mutant simulation
also runs a flattened design. The own check's failures on the three edited
copies were:

.. code-block:: text

   survivor 21  ENABLE MISMATCH at 70975 ns: capture_buffer1 enabled with read enable 1 and write enable 1
                ENABLE CHECK FAIL: 9 of 12 runs
   survivor 28  ENABLE MISMATCH at 8 ns: product clock test enable pin is 1, expected 0
                ENABLE CHECK FAIL: 12 of 12 runs
   survivor 93  ENABLE MISMATCH at 129 ns: spectrum_composite enabled with no acquisition running
                ENABLE CHECK FAIL: 12 of 12 runs

2. Survivors in run E4's whole sign-off
=======================================

Run E4's sign-off (commit cedde81) read 25 of 30 (83.3%) and 13 of 20
(65%), with "0 others proved equivalent". The check gives each survivor a
proof on the flattened design under a CPU limit of 20 seconds
(``prlimit --cpu=20``); eleven of the twelve proof logs are empty, that is
the proof ended at the limit without a verdict, and the proof of survivor
28 found a difference once the clock gate was cut out (``SATISFIABLE``).
The set-aside analysis for RAM pins and clock-gate test pins named none of
the twelve.

.. table:: Survivors

   ======  =======  ===================================================  ==========================================
   Number  Draw     Mutant (sign-off's text, shortened)                  Reason it is believed to change no output
   ======  =======  ===================================================  ==========================================
   6       all      ``core.registers.read_seen`` is never reset          differs only until the first edge after
                                                                         rst_n; a stale answer reloads read_word
                                                                         without moving the acknowledge, and the
                                                                         next read rewrites it before it is sent
   7       all      ``first_stage.sum_im[8]`` inverted in                a 17-bit sum exceeds 32767 by bits 16 and
                    ``value > 32767``                                    15 alone
   13      all      ``low_im_square.square[0]`` stuck at 0               a sum of two squares with one odd term is
                                                                         never a multiple of eight, so the power
                                                                         after its three dropped bits is unchanged
   21      all      capture_buffer0 read enable (``~write``) stuck at 1  extra reads during writes that no output
                                                                         uses (caught by attempt 3)
   28      all      product clock gate's test pin inverted               the product clock runs in every cycle; the
                                                                         gate's enable spans every valid stage of
                                                                         the product (caught by attempt 3)
   90      control  ``segment == 8'd0`` stuck at 1 for coarse_timing     the extra set comes only when the flag is
                                                                         already set
   92      control  ``FEED_IDLE`` match inverted for feed_first          outside idle it still holds the same
                                                                         segment's flag at the hand-off
   93      control  composite spectrum read enable stuck at 1            extra reads that no output uses (caught by
                                                                         attempt 3)
   95      control  job_first stuck at 1 during clear                    reloaded at the next hand-off before any
                                                                         result is valid
   101     control  ``begin_run`` match stuck at 1 for zoom_segments     needs a start outside idle, where none is
                                                                         taken
   102     control  ``core.engine.feed_buffer`` is never reset           differs only until the first edge after
                                                                         rst_n
   105     control  soft reset of ``valid_previous`` lost                the receiver acts as if the soft reset
                                                                         ended one sample cycle earlier; the
                                                                         specification leaves that crossing's
                                                                         latency open by one cycle
   ======  =======  ===================================================  ==========================================

The reasons are arguments read from the RTL, not proofs: the sign-off's
proofs of these mutants did not finish. One more caught mutant in each
draw would meet both bars. No test was found that the specification
supports and that reaches any of the twelve from the ports; a test that
fixed the soft reset's latency to the sample cycle (survivor 105) would
test behaviour that the specification leaves open, so none was written.

3. Status
=========

The mutant bars stay open in ``tb/pending`` (``teesta_acq:mutants``) after
three attempts. The SRAM enable and clock gate rules that survivors 21, 28
and 93 break are checked by ``make enable_check`` in CI.
