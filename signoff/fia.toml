# ============================================================================
# fia.toml : sign-off of the top level
# ============================================================================
include = "signoff/fia.limits.toml"
design = "design.json"

[files]
synth = "build/fia/1_synth.v"
odb   = "build/fia/5_place.odb"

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
lib  = { slow = "build/fia_plane/fia_plane.ss.lib", typical = "build/fia_plane/fia_plane.tt.lib", fast = "build/fia_plane/fia_plane.ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after synthesis, and placement stitches the chains"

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
