# fia_plane: one plane partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% a rail; the top has 2%

[routing]
top_layer = "M5"

# ---------------------------------------------------------------- clocks, func
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["link_clk", "serdes_tx_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 3.9996                 # 250 MHz + 100 ppm
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- clocks, shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]
