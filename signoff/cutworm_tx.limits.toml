# Cutworm-TX: the specification's limits for the chip level cutworm_tx

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10

# Corners: setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["afe_a_clk", "afe_b_clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# Board budgets, against the clock's edge at its pin
[[timing.port]]
name = ["mac_data*", "mac_valid", "mac_sym_start"]
modes = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["afe_a_data*", "afe_b_data*"]
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
load_ff = 10000

# Tester budgets: a quarter of the shift period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["*"]
load_ff = 10000

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_tx_msps"
min = 99.9

[[goal]]
figure = "bench_latency_short_guard_cycles"
max = 4160

[[goal]]
figure = "bench_latency_long_guard_cycles"
max = 4160

[[goal]]
figure = "bench_tx_msps_short_guard"
min = 99.9

[[goal]]
figure = "bench_tx_msps_long_guard"
min = 99.9

# Outline fixed at RTL freeze: a 3:2 die whose core holds the routed layout's
# cells (1,164,128 um2 with clock tree, repair and scan) and macros
# (1,664,351 um2) at 52% utilization, about 9,895,000 um2 of die
[[goal]]
figure = "die_area_um2"
min = 9800000
max = 9990000
