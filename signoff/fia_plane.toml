# ============================================================================
# fia_plane.toml : sign-off of the plane partition
# ============================================================================
include = "signoff/fia_plane.limits.toml"
design = "designs/fia_plane.json"

[files]
synth = "build/fia_plane/1_synth.v"
odb   = "build/fia_plane/9_final.odb"
gds   = "build/fia_plane/9_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fia_plane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fia_plane.shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after synthesis, and placement stitches the chains"

# ---------------------------------------------------------------- port budgets
# The top takes 60% of a core_clk period on each side of the boundary, and
# 100 ps of the SerDes budget for its own wiring.
[[timing.port]]
name      = ["plane_rst", "sync_in", "time_in*", "tx_*", "cfg_*", "rx_valid", "rx_start", "rx_end", "rx_data*", "hb_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The top brings the receive data and clock straight from its die pins, so
# the receive data counts from the clock pin.
[[timing.port]]
name      = ["serdes_rx_data*"]
modes     = ["func"]
input_ns  = [0.0, 2.1]
against   = "pin"

[[timing.port]]
name      = ["serdes_*"]
modes     = ["func"]
input_ns  = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- benches
# The partition alone, its SerDes ports looped back through a line that can
# damage cells, markers and heartbeat stamps. The last two runs start every
# register and memory from the random states that once failed the bench.
[[extra_bench]]
top       = "fia_plane_tb"
files     = ["model/fia_ref_pkg.sv", "tb/plane/fia_plane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=loopback", "+test=test_mode",
             "+test=loopback +verilator+rand+reset+2 +verilator+seed+3",
             "+test=loopback +verilator+rand+reset+2 +verilator+seed+6"]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk, link_clk and rx_clk trees, each on the clock net of the flop before it"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata"]
reason = "every partition register is a counter that a write clears whatever its data, so the write data is not read"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.read_gray", "u_rx_fifo.read_pointer[3]", "u_rx_fifo.write_gray"]
reason = "receive FIFO pointers in Gray code through two-flop synchronizers; synthesis shares the read pointer's top bit between its Gray and binary forms"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "serdes_rx_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_row[*].row"]
to     = ["u_rx_align.out_data", "u_rx_align.out_marker"]
reason = "FIFO words, read only once the write pointer that covers them has left its synchronizer"
