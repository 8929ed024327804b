# Both modes at once, for synthesis and the layout flow

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_input_transition 0.5 [get_ports core_clk]

# Scan clock
create_clock -name scan_clk -period 40.0 -add [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MAC interface clock
create_clock -name mac_clk -period 10.0 [get_ports mac_clk]
set_clock_uncertainty -setup 0.3 [get_clocks mac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mac_clk]
set_input_transition 0.5 [get_ports mac_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
set_input_transition 0.5 [get_ports spi_sclk]

# Forwarded AFE clocks
# Each port's clock is the exclusive OR of a rising-edge and a falling-edge
# flip-flop. Its rising edge comes from the rising-edge one, so that one is
# the source, and the timer follows that edge alone through the gate. The
# data leave on the falling edge of core_clk, half a period before the
# forwarded clock's next rising edge.
create_generated_clock -name afe_a_clk -source [get_pins {u_core.u_tx_out.u_port_a.rise_phase*/CLK}] \
  -master_clock core_clk -divide_by 1 [get_ports afe_a_clk]
create_generated_clock -name afe_b_clk -source [get_pins {u_core.u_tx_out.u_port_b.rise_phase*/CLK}] \
  -master_clock core_clk -divide_by 1 [get_ports afe_b_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {afe_a_clk afe_b_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {afe_a_clk afe_b_clk}]

# Duty cycle of core_clk
# The board's clock is allowed 45/55%, so its falling edge may come 0.5 ns
# early or late. Paths between opposite edges of core_clk take that on top
# of the 0.3 and 0.05 ns: the AFE data, launched on the falling edge and
# sampled on the forwarded clocks' rising edge, and the paths into the
# falling-edge registers.
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks {core_clk afe_a_clk afe_b_clk}] -setup 0.8
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks {core_clk afe_a_clk afe_b_clk}] -hold 0.55
set_clock_uncertainty -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] -setup 0.8
set_clock_uncertainty -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] -hold 0.55

# Duty cycle of the scan clock
# The tester's falling edge is held to the same 0.5 ns as the board's, on
# top of the 0.3 and 0.05 ns, for paths between opposite edges. That is
# within 1.25% of its 40 ns period.
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -setup 0.8
set_clock_uncertainty -fall_from [get_clocks scan_clk] -rise_to [get_clocks scan_clk] -hold 0.55
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -setup 0.8
set_clock_uncertainty -rise_from [get_clocks scan_clk] -fall_to [get_clocks scan_clk] -hold 0.55

# Modes
# scan_mode and scan_en have no case analysis here, so that the repair sees
# the functional paths, the shift paths and the capture paths between the
# clock trees at once. The scan clock and the functional clocks never run
# together: they share the core_clk pad, and scan_mode selects one or the
# other at the muxes.
set_clock_groups -physically_exclusive -group {scan_clk} -group {core_clk mac_clk spi_sclk afe_a_clk afe_b_clk}
# The functional core clock never passes the scan inputs of the MAC and SPI
# clock muxes, which only the scan clock uses.
set scan_mux_inputs [get_pins {u_core.u_clk_rst.u_mac_clk_mux.u_cell/A1 u_core.u_clk_rst.u_spi_clk_mux.u_cell/A1}]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $scan_mux_inputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board loads
set_load 10.0 [all_outputs]

# MAC interface
set mac_inputs [get_ports {mac_data[*] mac_valid mac_sym_start}]
set_input_delay -clock mac_clk -max 4.5 $mac_inputs
set_input_delay -clock mac_clk -min 1.0 $mac_inputs
set_input_transition 0.5 $mac_inputs

# AFE ports
set_output_delay -clock afe_a_clk -max 4.0 [get_ports {afe_a_data[*]}]
set_output_delay -clock afe_a_clk -min -1.0 [get_ports {afe_a_data[*]}]
set_output_delay -clock afe_b_clk -max 4.0 [get_ports {afe_b_data[*]}]
set_output_delay -clock afe_b_clk -min -1.0 [get_ports {afe_b_data[*]}]

# SPI
# In mode 0 the master changes spi_cs_n and spi_mosi on the falling edge of
# spi_sclk, and they are sampled on the next rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 22.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_input_transition 0.5 $spi_inputs
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Chip reset
set_input_transition 0.5 [get_ports rst_n]
# rst_n is asynchronous, and in scan mode it reaches every clear pin
# directly, so the whole reset tree gets the bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Asynchronous status outputs
set status_outputs [get_ports {mac_buf_free irq tx_en_a tx_en_b}]
# These are levels that the board reads without a clock.
set_max_delay 10.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_input_transition 0.5 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]
# scan_mode is static during a test and in normal operation.
set_false_path -from [get_ports scan_mode]

# Functional ports under the tester
set tester_inputs [get_ports {mac_data[*] mac_valid mac_sym_start spi_cs_n spi_mosi}]
set_input_delay -clock scan_clk -max 10.0 -add_delay $tester_inputs
set_input_delay -clock scan_clk -min 0.0 -add_delay $tester_inputs
set tester_outputs [get_ports {afe_a_data[*] afe_a_clk afe_b_data[*] afe_b_clk spi_miso}]
set_output_delay -clock scan_clk -max 10.0 -add_delay $tester_outputs
set_output_delay -clock scan_clk -min 0.0 -add_delay $tester_outputs

# Crossings between core_clk and mac_clk
# The MAC FIFO's Gray pointers, the strobe and overflow toggles and the
# handshakes of the reset and the free flag pass through synchronizers, and
# the FIFO words are read only after their pointer has crossed.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# Crossings between core_clk and spi_sclk
# Received items cross on a toggle synchronizer and are read while held, and
# the read word is held until the shift register loads it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
