.. ============================================================================
.. microarchitecture.rst
.. Teesta-ACQ units and their internal interfaces
.. ============================================================================

=================================
Teesta-ACQ microarchitecture
=================================

1. Hierarchy
============

The chip top ``teesta_acq`` holds the 68 pads and the core ``acq_core``. The
core holds the units below. ``LANES`` is 2, and the bank and grid maps of the
specification are written for two lanes.

.. table:: Units

   ======================  ==========================================  =========
   Module                  Function                                    Clock
   ======================  ==========================================  =========
   ``clock_reset``         reset synchronizers, soft reset, test       all
                           clock muxes, reset bypass in test mode
   ``sample_receiver``     port registers, pair framing, held pair     smp_clk
                           with a two-phase request, overrun flag
   ``capture``             request synchronizer, ping-pong buffers,    clk
                           segment grid, drop counts
   ``transform_engine``    loaders, bank map, crossbar, working        clk
                           banks, twiddle table, row overlap
   ``butterfly_lane``      one pipelined radix-2 butterfly             clk
   ``fine_derotator``      phase accumulator, sine and cosine table    clk
   ``spectral_product``    spectra, bin rotation, conjugate product,   clk
                           first inverse stage
   ``detect_accumulate``   power, grid update, running peak, grid      clk
                           read ports
   ``sequencer``           passes, segment and row commands,           clk
                           interpolation, gain, shared divider
   ``spi_target``          SPI frames, request and answer crossings    spi_sck
   ``register_file``       registers, posted grid reads, irq, done     clk
   ======================  ==========================================  =========

The derotator and the spectral product never run at the same time, so the
derotator's complex multiply uses the spectral product's multiplier with a
shift of 14 in place of the product shift. The reference energy is summed in
the forward loader while it reads the reference samples.

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through ``sram_sp_256x48``, ``sram_sp_256x32``, ``sram_tp_256x32``,
``sram_sp_256x64``, ``clock_gate``, ``clock_mux`` and ``sync_cell``. Every
SRAM wrapper has a read latency of two cycles: with the address sampled at
the end of cycle t, ``read_data`` holds the word in cycle t+2, and keeps it
until the next read.

2. Common signals
=================

Every core-domain unit takes ``clk``, ``rst_n`` (asynchronous assertion,
synchronous release) and ``clear``, a synchronous clear that the soft reset
holds high for 16 cycles. ``test_mode`` disables the SRAMs and
``test_enable`` (``test_mode`` or ``scan_en``) holds the clock gates open.

3. Capture to engine and sequencer
==================================

.. table:: capture ports toward the core

   ==================  ====  ======  ================================================
   Signal              Dir   Width   Meaning
   ==================  ====  ======  ================================================
   ``run``             in    1       acquisition running, from the sequencer
   ``start``           in    1       pulse: segment grid restarts, buffer order at 0,
                                     counts cleared
   ``buffer_full``     out   2       buffer b holds a full segment not yet released
   ``buffer_release``  in    2       pulse: buffer b is free again
   ``read_enable``     in    1       engine read
   ``read_buffer``     in    1       buffer to read
   ``read_address``    in    8       pair index
   ``read_data``       out   48      capture word, two cycles after the read
   ``dropped_pairs``   out   16      saturating count
   ``broken_bursts``   out   16      saturating count
   ``overrun``         out   1       sticky, synchronized into the core domain
   ==================  ====  ======  ================================================

4. Sequencer to engine
======================

The sequencer issues one command at a time with ``cmd_valid`` and
``cmd_ready``. A command is taken in a cycle where both are high.

.. table:: Engine commands

   ==========  ===========================================================
   cmd_op      Operation
   ==========  ===========================================================
   0 FWD_BOTH  load both streams of ``cmd_buffer`` with stage 1 (composite
               through the derotator at ``cmd_frac``), stages 2 to 8, both
               spectra written; sums the reference energy when
               ``cmd_energy`` is set
   1 FWD_COMP  the same for the composite stream only
   2 ROW       product at bin offset ``cmd_bin``, inverse transform, last
               stage to detection as grid row ``cmd_row``
   ==========  ===========================================================

.. table:: Engine command port

   =====================  ====  =====  ==============================================
   Signal                 Dir   Width  Meaning
   =====================  ====  =====  ==============================================
   ``cmd_valid``          in    1
   ``cmd_ready``          out   1
   ``cmd_op``             in    2      operation
   ``cmd_buffer``         in    1      capture buffer (FWD)
   ``cmd_frac``           in    3      derotator fraction in eighths of a bin (FWD)
   ``cmd_energy``         in    1      sum the reference energy (FWD_BOTH)
   ``cmd_energy_last``    in    8      last sample index counted, 255 - d0
   ``cmd_bin``            in    8      bin offset m mod 256 (ROW)
   ``cmd_row``            in    3      grid row (ROW)
   ``cmd_first``          in    1      first segment of the pass (ROW)
   ``cmd_final``          in    1      final segment of the pass (ROW)
   ``product_shift``      in    4      static during an acquisition
   ``engine_idle``        out   1      no command in progress and nothing in flight
   ``ref_energy``         out   32     energy of the last FWD_BOTH with cmd_energy
   =====================  ====  =====  ==============================================

The engine takes a ROW command while the previous row's last stage is still
running, and serializes everything else. A FWD command waits until the
previous row has left the engine.

5. Engine to detection
======================

Each lane output is one last-stage butterfly of delays d and d+128, which is
one grid word. ``result_first``, ``result_final`` and ``result_row`` are the
tags of the row command and stay constant during its last stage.

.. table:: Result stream

   ====================  ====  ===========  =============================================
   Signal                Dir   Width        Meaning
   ====================  ====  ===========  =============================================
   ``result_valid``      out   [1:0]        lane L output valid this cycle
   ``result_delay``      out   [1:0][6:0]   delay d of lane L
   ``result_low``        out   [1:0][31:0]  output at delay d, {re, im}
   ``result_high``       out   [1:0][31:0]  output at delay d+128, {re, im}
   ``result_row``        out   3
   ``result_first``      out   1
   ``result_final``      out   1
   ====================  ====  ===========  =============================================

The outputs come in the order of the grid map (specification, section 6.3),
so that a grid bank never receives two words within two cycles.

6. Detection to sequencer and register file
===========================================

.. table:: detect_accumulate ports

   =======================  ====  =====  =========================================
   Signal                   Dir   Width  Meaning
   =======================  ====  =====  =========================================
   ``peak_clear``           in    1      pulse at the start of a pass
   ``status_clear``         in    1      pulse at a start command
   ``peak_value``           out   32
   ``peak_row``             out   3
   ``peak_delay``           out   8
   ``peak_re``              out   16     complex output of the peak cell
   ``peak_im``              out   16
   ``saturated``            out   1      sticky until ``status_clear``
   ``detect_idle``          out   1      no update in flight
   ``seq_read_request``     in    1      pulse, with row and delay
   ``seq_read_row``         in    3
   ``seq_read_delay``       in    8
   ``seq_read_done``        out   1      pulse, with data
   ``seq_read_data``        out   32
   ``host_read_request``    in    1      pulse, with row and delay
   ``host_read_row``        in    3
   ``host_read_delay``      in    8
   ``host_read_done``       out   1      pulse, with data
   ``host_read_data``       out   32
   =======================  ====  =====  =========================================

A host request while one is pending replaces it. Sequencer reads take
priority over host reads, and both wait for an idle cycle of the bank.

7. Register file to sequencer
=============================

The register file gives the sequencer ``start`` (one-cycle pulse),
``cfg_coarse_segments``, ``cfg_zoom_segments``, ``cfg_doppler_base`` and
``cfg_product_shift``. The sequencer gives ``busy``, ``zoom``, ``finish``
(one-cycle pulse when results are loaded), the result registers of the
interface, ``coarse_cycles``, and the sticky flags ``flat_peak``,
``edge_row`` and ``zero_energy``, cleared at each start.

8. Pipeline
===========

Each stage between registers holds at most one wide add or one level of
partial products, so that the placed design can meet 7.30 ns at the slow
corner. The main latencies are listed below.

.. table:: Pipeline latencies

   ===============================  ==========================================
   Path                             Stages
   ===============================  ==========================================
   Complex multiply (lanes,         three multiply stages (nibble sums in
   product, derotator)              three segments, byte sums, join) and
                                    one add
   Sine and cosine tables           folded index, table, sign and swap, each
                                    registered
   Detection power                  two squaring stages, sum, shift
   Grid update                      read address, read data, a 32-bit add
                                    into each bank's own write register,
                                    clamp and write
   Peak                             two tournament levels, then the running
                                    peak compare
   Shared divider                   one quotient bit every two cycles
   ===============================  ==========================================

With these stages a coarse segment takes 7,079 cycles in the workload run.
