.. ============================================================================
.. interface.rst
.. Teesta-ACQ ports, SPI protocol and registers
.. ============================================================================

=============================
Teesta-ACQ interface
=============================

1. Ports
========

The chip has 44 signal pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The table below lists them by interface.

.. table:: Signal ports

   ===============  =====  ==========  =========================================
   Port             Dir    Clock       Function
   ===============  =====  ==========  =========================================
   ``clk``          in     (clock)     core clock, 137 MHz
   ``rst_n``        in     async       chip reset, active low
   ``smp_clk``      in     (clock)     sample port clock, 100 MHz
   ``smp_valid``    in     smp_clk     beat valid
   ``smp_data``     in     smp_clk     24-bit beat, I in [23:12], Q in [11:0]
   ``spi_sck``      in     (clock)     SPI clock, mode 0, 25 MHz or slower
   ``spi_cs_n``     in     spi_sck     SPI chip select, active low
   ``spi_mosi``     in     spi_sck     SPI data in
   ``spi_miso``     out    spi_sck     SPI data out
   ``irq``          out    async       interrupt, active high level
   ``done``         out    async       acquisition done, active high level
   ``test_mode``    in     static      test mode
   ``scan_en``      in     static      scan shift enable
   ``scan_in``      in     clk         scan chain inputs [3:0]
   ``scan_out``     out    clk         scan chain outputs [3:0]
   ===============  =====  ==========  =========================================

``test_mode`` and ``scan_en`` must be low in functional operation. In test
mode every reset is taken directly from ``rst_n``, the sample and SPI
domains are clocked by ``clk``, and the SPI frame logic runs from the
release of ``rst_n``.

2. SPI protocol
===============

The chip is an SPI target in mode 0. ``spi_sck`` runs at 25 MHz or slower,
with every half period at least 20 ns, and may pause between edges.
``spi_mosi`` is sampled on the rising edge of ``spi_sck``. ``spi_miso`` is
launched on the rising edge of ``spi_sck`` and is sampled by the host on the
next rising edge. The host changes ``spi_mosi`` on falling edges. A frame
starts when ``spi_cs_n`` falls and ends when it rises. Bits are sent most
significant first.

The first byte of a frame is the command: bit 7 is 1 for a read and 0 for a
write, and bits 6:0 are the register address.

- Write frame: the command, then four data bytes. The register is written
  once the 32nd data bit has been sampled. A frame that ends earlier writes
  nothing, and bits after the 40th are ignored.
- Read frame: the command, one dummy byte, then four data bytes on
  ``spi_miso``. The bit sampled by the host at rising edge 16 + j of the
  frame (the first rising edge is edge 0) is data bit 31 - j. ``spi_miso``
  is low at every other time.

``spi_cs_n`` must fall at least 20 ns before the first rising edge of a
frame and rise at least 20 ns after the last one. The register value of a
read is taken within five core clock cycles after rising edge 7, which
completes the command byte.

3. Registers
============

Registers are 32 bits wide. Unlisted addresses read as zero and ignore
writes. Reserved bits read as zero. After ``rst_n`` every register reads
zero except ``ID``, and ``STATUS`` reads CAPTURE_FREE alone. In ``CONTROL``
only IRQ_ENABLE reads back, and the write-one bits read as zero.

.. table:: Register map

   =======  ==================  ====  ================================================
   Address  Name                Type  Fields
   =======  ==================  ====  ================================================
   0x00     ``ID``              RO    0x54414351
   0x01     ``CONTROL``         RW    [0] START (write 1), [1] SOFT_RESET (write 1),
                                      [2] IRQ_ENABLE, [3] DONE_CLEAR (write 1)
   0x02     ``STATUS``          RO    see below
   0x03     ``SEGMENTS``        RW    [7:0] COARSE_SEGMENTS, [15:8] ZOOM_SEGMENTS
   0x04     ``DOPPLER_BASE``    RW    [7:0] signed bin offset of coarse row 0
   0x05     ``PRODUCT_SHIFT``   RW    [3:0] product shift minus 8
   0x08     ``RESULT_DELAY``    RO    [15:0] delay in 1/256 sample
   0x09     ``RESULT_DOPPLER``  RO    [15:0] signed Doppler in 1/2048 bin
   0x0A     ``RESULT_GAIN``     RO    [31:16] gain I, [15:0] gain Q, Q2.14
   0x0B     ``RESULT_PEAK``     RO    zoom peak cell value
   0x0C     ``RESULT_CELLS``    RO    [26:24] zoom row k1, [23:16] zoom delay d1,
                                      [10:8] coarse row r0, [7:0] coarse delay d0
   0x0D     ``RESULT_ENERGY``   RO    reference energy E of the final zoom segment
   0x0E     ``COARSE_CYCLES``   RO    core cycles of the coarse pass
   0x0F     ``DROP_COUNTS``     RO    [31:16] BROKEN_BURSTS, [15:0] DROPPED_PAIRS
   0x10     ``GRID_WINDOW``     RW    [31] VALID (read only), [10:8] row, [7:0] delay
   0x11     ``GRID_DATA``       RO    grid cell of the last completed window read
   =======  ==================  ====  ================================================

A segment count of 0 means 256. ``RESULT_DOPPLER`` holds the low 16 bits
of the Doppler, so ``DOPPLER_BASE`` must lie between -12 and 4, which keeps
every row and the result within 16 bins. ``GRID_SATURATED`` is a guard that
valid input never sets, since a power is at most 2^23 and 256 segments sum
to at most 2^31. ``DROPPED_PAIRS`` and ``BROKEN_BURSTS`` stop at 65535.
Writes to ``SEGMENTS``, ``DOPPLER_BASE`` and ``PRODUCT_SHIFT`` take effect
at the next start command, since the sequencer copies them when it starts.

.. table:: STATUS fields

   =====  ==================  ===================================================
   Bit    Name                Meaning
   =====  ==================  ===================================================
   0      BUSY                an acquisition is running
   1      DONE                the last acquisition completed (also the done pin)
   2      ZOOM                the zoom pass is running
   3      GRID_SATURATED      a grid sum was clamped since the start command
   4      FLAT_PEAK           an interpolation had a zero denominator
   5      EDGE_ROW            a Doppler peak was on row 0 or row 7
   6      ZERO_ENERGY         the gain had a zero energy
   7      SAMPLE_OVERRUN      a pair arrived before the previous one was taken
   8      CAPTURE_FREE        at least one capture buffer is not held
   =====  ==================  ===================================================

4. Operation
============

The host writes ``SEGMENTS``, ``DOPPLER_BASE`` and ``PRODUCT_SHIFT``, then
writes ``CONTROL`` with START set. Capture begins with the next pair. After
the coarse pass and the zoom pass the results are loaded, and BUSY falls in
the core cycle in which DONE rises. ``done`` follows DONE and ``irq`` is
DONE and IRQ_ENABLE. DONE is cleared by DONE_CLEAR or by the next START.

A start command and the soft reset clear the result registers,
``COARSE_CYCLES``, ``DROP_COUNTS``, and the STATUS bits GRID_SATURATED,
FLAT_PEAK, EDGE_ROW, ZERO_ENERGY and SAMPLE_OVERRUN. While BUSY is set the
results may read zero or partly loaded. They are complete once DONE rises,
and stay so until the next start command or soft reset.

A grid read is posted. Writing ``GRID_WINDOW`` clears VALID and starts a read
of the addressed cell at the next idle cycle of its grid bank. When the read
completes, ``GRID_DATA`` holds the cell and VALID is set.

5. Contention
=============

Where two requests meet on one register or resource, the outcome is as
listed below.

.. table:: Outcomes of contention

   ===========================================  =====================================================
   Case                                         Outcome
   ===========================================  =====================================================
   START while BUSY or in the completion cycle  ignored (STATUS shows BUSY in that cycle)
   START and SOFT_RESET in one write            the soft reset wins, nothing starts
   DONE_CLEAR and START in one write            the acquisition starts, DONE is clear
   configuration write while BUSY               stored, used from the next START
   ``GRID_WINDOW`` write while a read is        the earlier read is abandoned, and VALID rises only
   pending                                      for the new address
   grid read against a running update           the read waits for an idle cycle of the bank, and
                                                returns the cell as it is then
   ``GRID_DATA`` read before VALID              returns the previous value
   sample pair while both buffers are held      dropped and counted in ``DROPPED_PAIRS``
   sample pair while no acquisition runs        ignored, not counted
   sample pair before the previous is taken     dropped, SAMPLE_OVERRUN set
   sample pair during ``rst_n`` or the soft     ignored, and a pair under way when the reset
   reset                                        ends is skipped, not counted, and not taken as
                                                the previous pair for SAMPLE_OVERRUN
   SPI frame during ``rst_n``                   ignored: reads return zero, writes do nothing
   SPI frame during the soft reset              served: the register file is not reset
   soft reset during a posted grid read         the read is abandoned, VALID stays low
   ===========================================  =====================================================
