# Functional mode

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_input_transition 0.5 [get_ports core_clk]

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

# Test controls
# Both are tied low on the board in normal operation: the scan muxes pass the
# functional clocks and resets, and every scan flip-flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# spi_miso is launched on the rising edge and sampled by the master on the
# next one, so the default full-cycle check is the intended one.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 22.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_input_transition 0.5 $spi_inputs
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Chip reset
set_input_transition 0.5 [get_ports rst_n]
# rst_n is asynchronous and reaches only the reset synchronizers and the
# asynchronous clear of the SPI transfer logic, so it gets a bound, not a budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Asynchronous status outputs
set status_outputs [get_ports {mac_buf_free irq tx_en_a tx_en_b}]
# These are levels that the board reads without a clock, so they get a bound
# on the delay from their register, not a board budget.
set_max_delay 10.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# Scan ports
set_input_transition 0.5 [get_ports {scan_in[*] scan_en scan_mode}]
# The chains carry nothing in this mode: their inputs reach only the scan
# data pins of the first flip-flops, and their outputs show the state of
# the last ones, which no one samples. Both get the bound of the other
# unclocked ports.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings between core_clk and mac_clk
# The MAC FIFO's Gray pointers, the strobe and overflow toggles and the
# handshakes of the reset and the free flag pass through synchronizers, and
# the FIFO words are read only after their pointer has crossed. A bound of
# one core period keeps the pointer bits within one sample of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# Crossings between core_clk and spi_sclk
# Received items cross on a toggle synchronizer and are read while held, and
# the read word is held until the shift register loads it some SPI cycles later.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
