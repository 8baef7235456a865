# fia: the top level, holding the four plane partitions and 16 SRAMs
kind = "block"
kit = "asap7"
cells = 144000                     # ceiling: twice the corrected 72,000 logic cells at NUM_SOURCES = 16

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% a rail; a partition has 1%

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 4.0

# ---------------------------------------------------------------- clocks, func
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["serdes*_tx_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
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

# ---------------------------------------------------------------- ports, func
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["serdes*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["time_*", "sync_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_ingress_pct"       # FIGURE ingress_pct: cells accepted per 100 host_clk cycles, host always offering
min = 93.75

[[goal]]
figure = "bench_egress_pct"        # FIGURE egress_pct: cells released per 100 host_clk cycles, fabric always offering
min = 93.75

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 441.288 x 259.47 um, partitions at 62%
max = 114600
