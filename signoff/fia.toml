# ============================================================================
# fia.toml : sign-off of the top level
# ============================================================================
include = "signoff/fia.limits.toml"
design = "design.json"

[files]
synth = "build/fia/1_synth.v"
odb   = "build/fia/9_final.odb"
gds   = "build/fia/9_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fia.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fia.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fia_plane"
lef  = "build/fia_plane/fia_plane.lef"
gds  = "build/fia_plane/9_final.gds"
lib  = { slow = "build/fia_plane/fia_plane.ss.lib", typical = "build/fia_plane/fia_plane.tt.lib", fast = "build/fia_plane/fia_plane.ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after synthesis, and placement stitches the chains"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the core_clk and host_clk trees, each on the clock net of the flop before it"

[[allow]]
what   = "unread_input"
names  = ["host_in_data"]
reason = "bits 55:34 (src, seq, credit) and 31:0 (crc) of the header are written by the FIA, so the host's values there are not read (interface specification, section 4)"

# ---------------------------------------------------------------- crossings
# The SerDes receive clocks are recovered from the line and keep no phase
# with core_clk. Crossings inside the partitions are judged by the
# partition's own sign-off.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocking.u_core_reset_sync.stage1", "u_clocking.u_core_reset_sync.stage2",
          "u_clocking.u_host_reset_sync.stage1", "u_clocking.u_host_reset_sync.stage2"]
reason = "asynchronous reset, released through a two-flop synchronizer for core_clk and one for host_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "serdes*_rx_rst_n"]
to     = ["u_plane*.rst_n", "u_plane*.serdes_rx_rst_n"]
reason = "asynchronous resets into each partition, which releases them through a synchronizer in each of its domains; the partition's sign-off checks those as reset crossings"

# ---------------------------------------------------------------- port budgets
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "fia_control"
text   = ["default: begin"]
reason = "state_q has three unused codes, which no input can reach"

[[coverage.exclude]]
module = "fia_plane_regs"
text   = ["default:       read_value = 32'd0;"]
reason = "the control unit forwards only the six register offsets 0x00 to 0x14 to a partition"

[[coverage.exclude]]
module = "fia_pair_state_unpack"
text   = ["end else if (collecting && owner_valid && owner_start) begin"]
reason = "a partition sends every cell as eight consecutive words, and only rst_n, which also resets the top, can stop one midway"

# ---------------------------------------------------------------- benches
# Every plane looped back on itself, so the FIA is its own peer. Cells are
# placed on the loops to meet a restart, to arrive on all four planes at
# once and to leave a head missing under a saturated deadline.
[[extra_bench]]
top       = "fia_loop_tb"
files     = ["tb/models/*.sv", "model/fia_ref_pkg.sv", "tb/loop/fia_loop_line.sv", "tb/loop/fia_loop_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=loop", "+test=test_mode"]
