# Scan shift mode

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_input_transition 0.5 [get_ports core_clk]

# Duty cycle of the scan clock
# The tester's falling edge is held to the same 0.5 ns as the board's, on
# top of the 0.3 and 0.05 ns, for paths between opposite edges. That is
# within 1.25% of its 40 ns period.
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -setup 0.8
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -hold 0.55
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -setup 0.8
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -hold 0.55

# Test controls
# scan_mode switches the MAC and SPI domains onto the scan clock and takes
# every reset straight from rst_n, which the tester holds high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester loads
set_load 10.0 [all_outputs]

# Scan ports
# scan_en has a budget like the chain inputs, and no case analysis, so that
# both the shift paths and the capture paths are timed on the scan clock.
# This includes the paths between the MAC, SPI and core clock trees, which
# are crossings in the functional mode but one clock here.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_input_transition 0.5 $scan_inputs
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports under the tester
set tester_inputs [get_ports {mac_data[*] mac_valid mac_sym_start spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_input_transition 0.5 $tester_inputs
set tester_outputs [get_ports {afe_a_data[*] afe_a_clk afe_b_data[*] afe_b_clk spi_miso mac_buf_free irq tx_en_a tx_en_b}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min 0.0 $tester_outputs
set_input_transition 0.5 [get_ports {mac_clk spi_sclk}]
