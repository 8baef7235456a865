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
# damage cells, markers and heartbeat stamps.
[[extra_bench]]
top       = "fia_plane_tb"
files     = ["model/fia_ref_pkg.sv", "tb/plane/fia_plane_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=loopback", "+test=test_mode"]
