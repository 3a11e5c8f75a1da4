# ------------------------------------------------------------------------------
# teesta_acq.limits.toml
# Specification limits for the Teesta-ACQ chip
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

# Static drop is linear in current, so 2% at 1.25 times peak power
# is 1.6% at the peak power of the workload.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Crossings are bounded by one core clock period. The chip-select level
# is the one asynchronous input bounded from its port, so its bound adds
# its 20 ns budget to the period.
[timing]
max_delay_ns = 27.30

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.30
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "smp_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["scan"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Sample port
[[timing.port]]
name     = "smp_data*"
modes    = ["func"]
input_ns = [1.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "smp_valid"
modes    = ["func"]
input_ns = [1.0, 4.0]
driver   = "sg13g2_buf_4"

# SPI. The host changes spi_mosi on falling edges (mode 0), half a period
# after the rising edge from which the budget counts, so its 16 ns board
# delay is 20 + 16 ns from that edge, and it changes no earlier than 20 ns.
[[timing.port]]
name     = "spi_mosi"
modes    = ["func"]
input_ns = [20.0, 36.0]
driver   = "sg13g2_buf_4"

# spi_cs_n falls at least 20 ns before the first rising edge of a frame
# and rises at least 20 ns after the last, so it moves 20 ns after the
# rising edge before it.
[[timing.port]]
name     = "spi_cs_n"
modes    = ["func"]
input_ns = [20.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "spi_miso"
modes     = ["func"]
output_ns = [0.0, 18.0]
load_ff   = 10000

# Scan shift, tester timing at 20% of the shift period
[[timing.port]]
name     = "scan_in*"
modes    = ["scan"]
input_ns = [0.0, 8.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["scan"]
output_ns = [0.0, 8.0]
load_ff   = 10000

# Board driver and load on every other port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One segment every 9,000 cycles or fewer at two lanes
[[goal]]
figure = "bench_segment_cycles"
max    = 9000

# Outline fixed at RTL freeze: a square core of 2,015 um holds the
# design at 53% utilization, and the pad ring adds 370 um on each side,
# so the die is 2,755 um square
[[goal]]
figure = "die_area_um2"
min    = 7560000
max    = 7620000
