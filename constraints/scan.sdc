# =============================================================================
# scan.sdc
# Scan shift constraints of the Teesta-ACQ chip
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

create_clock -name clk -period 40.00 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode makes every clock mux select clk and every reset come from rst_n
set_case_analysis 1 [get_ports test_mode]

# Shift holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Board drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set_input_delay  -clock clk -max 8.0 [get_ports {scan_in[*]}]
set_input_delay  -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 8.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Reset and status
# -----------------------------------------------------------------------------

# The chip reset reaches every flop through the test bypass. The tester
# holds it inactive through shift and the specification gives it no tester
# budget, so it keeps the one-period bound of an asynchronous input, which
# the buffered reset tree must meet across the die
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Interrupt and done are asynchronous levels and are not observed in shift
set_max_delay $core_period -ignore_clock_latency -to [get_ports {irq done}]
set_false_path -hold -to [get_ports {irq done}]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# The sample and SPI inputs have no budget in shift, where every flop takes
# its scan input, so they are bounded like asynchronous ports
set_max_delay $core_period -ignore_clock_latency -from [get_ports {smp_valid smp_data[*] spi_mosi spi_cs_n}]
set_false_path -hold -from [get_ports {smp_valid smp_data[*] spi_mosi spi_cs_n}]

# The SPI output is not observed by the tester during shift
set_max_delay $core_period -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
