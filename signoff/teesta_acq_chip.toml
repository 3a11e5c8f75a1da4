# ------------------------------------------------------------------------------
# teesta_acq_chip.toml
# Sign-off settings that both speed grades of Teesta-ACQ share
# ------------------------------------------------------------------------------

# Each grade's configuration includes its own limits and this file, and
# gives the core clock's period in [vars] core_period, which the modes pass
# to the constraints as CORE_PERIOD_NS

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Peak power is drawn where the last stage of a coarse row runs with the
# next row's product, the grid update and a capture fill. The workload
# prints the 63 cycles of that overlap in the final coarse segment.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are built after synthesis"

# ------------------------------------------------------------------------------
# Board loads
# ------------------------------------------------------------------------------

# The output pads' Liberty tables reach the 10 pF board load, but their
# capacitance limit lies below it
[[timing.macro_pin]]
name   = ["pad_spi_miso/pad", "pad_irq/pad", "pad_done/pad", "pad_scan_out_0/pad", "pad_scan_out_1/pad", "pad_scan_out_2/pad", "pad_scan_out_3/pad"]
reason = "the 10 pF board load of the specification exceeds the pad's Liberty capacitance limit, and its delay tables cover it"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n", "core.capture.pair_acknowledge", "core.clocks.clear", "core.receiver.broken_toggle", "core.receiver.overrun_toggle", "core.receiver.pair_request", "core.registers.read_acknowledge", "core.spi.read_request", "core.spi.write_request"]
reason = "chip select level, soft reset level and the request and acknowledge toggles of the sample and SPI handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["core.receiver.pair_word"]
to     = ["core.capture.pair_data"]
reason = "a sample pair is held from its request toggle until the synchronized acknowledge returns, and capture loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core.spi.write_data", "core.spi.write_address", "core.spi.read_address"]
to     = ["core.registers.write_data_held", "core.registers.write_address_held", "core.registers.read_address_held"]
reason = "SPI words are held from their request toggle until the register file has taken them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core.registers.read_word"]
to     = ["core.spi.shift", "core.spi.spi_miso"]
reason = "the read word is held from its acknowledge toggle and is loaded into the shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["core.clocks.frame_armed"]
reason = "asynchronous reset of the SPI frame logic with spi_cs_n; the flag rises only while the synchronized spi_cs_n is high, when that reset is already held by the chip select, so its edge never releases the frame logic"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "rst_n asserts every reset asynchronously; the core and sample resets are released through synchronizers, and the SPI flags and held words take it directly because spi_sck is idle between frames, so their release meets no clock edge"
