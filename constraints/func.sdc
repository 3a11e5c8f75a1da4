# =============================================================================
# func.sdc
# Functional mode constraints of the Teesta-ACQ chip
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock period
# -----------------------------------------------------------------------------

# Each speed grade gives the core clock's period: the sign-off's mode
# variables and the flow's environment carry it as CORE_PERIOD_NS. Every
# crossing bound that follows the period reads it from here.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS is not set: the core clock's period comes from the speed grade"
}
set core_period $::env(CORE_PERIOD_NS)

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name smp_clk -period 10.00 [get_ports smp_clk]
create_clock -name spi_sck -period 40.00 [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test inputs are held low in functional operation, so the clock muxes pass
# the port clocks and every scan flop takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock input of each clock mux is cut as well, because the timer's
# check for registers with several clocks ignores the constant select
set_disable_timing -from A1 -to X [get_cells {core.clocks.*_clock_mux.*}]

# -----------------------------------------------------------------------------
# Board drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# Sample port
# -----------------------------------------------------------------------------

# Pad ports are timed against the clock at its own pad pin, where the board
# budgets are given, so the tree's latency does not enter the delays
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock smp_clk -max 4.0 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs

# -----------------------------------------------------------------------------
# SPI
# -----------------------------------------------------------------------------

# Both input budgets count from the rising edge of spi_sck. The host is a
# mode 0 controller and changes spi_mosi on the falling edge, 20 ns after the
# rising edge, so with its 16 ns of board delay spi_mosi moves 20 to 36 ns
# after the rising edge and reaches the sampling edge 4 ns early.
# spi_cs_n falls at least 20 ns before the first rising edge of a frame and
# rises at least 20 ns after the last, so it moves 20 ns after a rising edge.
set_input_delay  -clock spi_sck -max 36.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sck -min 20.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sck -max 20.0 [get_ports spi_cs_n]
set_input_delay  -clock spi_sck -min 20.0 [get_ports spi_cs_n]
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Crossings between clocks
# -----------------------------------------------------------------------------

# Sample pairs reach the core through a two-phase request with held data and
# a synchronizer, so only the skew between request and data is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# The acknowledge and the soft reset return to the sample domain through
# synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# SPI requests and held words cross into the core through synchronized toggles
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# The chip-select level is also synchronized into the core, to arm the frame
# reset flag. The bound starts at the port and therefore holds the 20 ns
# input delay from the rising edge, plus one core period on chip
# (20.00 + 7.30 = 27.30 ns at 137 MHz, 20.00 + 6.90 = 26.90 ns at 145 MHz).
set_max_delay [expr {20.00 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# Answers and read words are held stable while their toggle crosses to SPI
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# -----------------------------------------------------------------------------
# Reset and status
# -----------------------------------------------------------------------------

# The chip reset asserts asynchronously and is released through synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Interrupt and done are asynchronous levels sampled by the host
set_max_delay $core_period -ignore_clock_latency -to [get_ports {irq done}]
set_false_path -hold -to [get_ports {irq done}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The scan ports carry no function in this mode and have no budget in it, so
# they are bounded like asynchronous ports
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Chain outputs leave through the scan output pads, which no one samples in
# this mode
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
