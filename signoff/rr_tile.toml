# ============================================================================
# rr_tile.toml : sign-off configuration of the render tile
# ============================================================================
include = "signoff/rr_tile.limits.toml"
design  = "designs/rr_tile.json"
patience = 2

[files]
synth = "build/rr_tile/synth/rr_tile.v"
def   = "build/rr_tile/layout/final.def"
gds   = "build/rr_tile/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rr_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rr_tile.sdc"]

# Port budgets of the tile, derived from the top's channel register stages
# (Daroca-RR specification, section 11): 40% of the period outside the tile
# on the channel ports, the tester's 30% on the scan ports
[[timing.port]]
name      = ["rst_n", "tap_*", "pix_*", "par_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.2963]
output_ns = [0.0, 0.2963]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.2222]
output_ns = [0.0, 0.2222]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Macros of the bench, which tests the tile inside the top
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"
