# ============================================================================
# rr_core.toml : sign-off configuration of the render core top level
# ============================================================================
include  = "signoff/rr_core.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/rr_core/synth/rr_core.v"
def   = "build/rr_core/layout/final.def"
gds   = "build/rr_core/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rr_core.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rr_core.sdc"]

# Scan ports take the tester's 30% of the period in func too
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Hardened tile
[[macro]]
name = "rr_tile"
lef  = "build/rr_tile/layout/abstract/rr_tile.lef"
gds  = "build/rr_tile/layout/final.gds"
lib  = { slow = "build/rr_tile/layout/abstract/rr_tile_slow.lib", typical = "build/rr_tile/layout/abstract/rr_tile_typ.lib", fast = "build/rr_tile/layout/abstract/rr_tile_fast.lib" }

# SRAM macros with the project's overwriting models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized into core_clk and into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_reset.u_fabric_reset_sync.first_stage"]
reason = "the fabric reset is synchronized into core_clk for the handshake's core side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_ahb_slave.request"]
reason = "four-phase handshake request from hclk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_register_block.acknowledge"]
reason = "four-phase handshake acknowledge from core_clk to hclk"

[[crossing]]
scheme   = "qualified"
from     = ["u_host.u_ahb_slave.request_write", "u_host.u_ahb_slave.request_address", "u_host.u_ahb_slave.request_write_data"]
gated_by = ["u_host.u_register_block.u_request_sync.second_stage"]
reason   = "held while the request is high, read only after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_host.u_register_block.response_error", "u_host.u_register_block.response_read_data"]
gated_by = ["u_host.u_ahb_slave.u_acknowledge_sync.second_stage"]
reason   = "held while the acknowledge is high, read only after the synchronized acknowledge"

# Structure
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Power
# Flip-chip bumps on a 50 um checkerboard, VDD and VSS alternating, each
# with a 16 um pad. A bump feeds the M9 strap of its own net nearest to its
# centre at three points under the pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 28.76, 24.0], ["M9", 28.76, 30.0], ["M9", 28.76, 36.0],
  ["M9", 128.76, 24.0], ["M9", 128.76, 30.0], ["M9", 128.76, 36.0],
  ["M9", 228.76, 24.0], ["M9", 228.76, 30.0], ["M9", 228.76, 36.0],
  ["M9", 328.76, 24.0], ["M9", 328.76, 30.0], ["M9", 328.76, 36.0],
  ["M9", 88.76, 74.0], ["M9", 88.76, 80.0], ["M9", 88.76, 86.0],
  ["M9", 188.76, 74.0], ["M9", 188.76, 80.0], ["M9", 188.76, 86.0],
  ["M9", 288.76, 74.0], ["M9", 288.76, 80.0], ["M9", 288.76, 86.0],
  ["M9", 388.76, 74.0], ["M9", 388.76, 80.0], ["M9", 388.76, 86.0],
  ["M9", 28.76, 124.0], ["M9", 28.76, 130.0], ["M9", 28.76, 136.0],
  ["M9", 128.76, 124.0], ["M9", 128.76, 130.0], ["M9", 128.76, 136.0],
  ["M9", 228.76, 124.0], ["M9", 228.76, 130.0], ["M9", 228.76, 136.0],
  ["M9", 328.76, 124.0], ["M9", 328.76, 130.0], ["M9", 328.76, 136.0],
  ["M9", 88.76, 174.0], ["M9", 88.76, 180.0], ["M9", 88.76, 186.0],
  ["M9", 188.76, 174.0], ["M9", 188.76, 180.0], ["M9", 188.76, 186.0],
  ["M9", 288.76, 174.0], ["M9", 288.76, 180.0], ["M9", 288.76, 186.0],
  ["M9", 388.76, 174.0], ["M9", 388.76, 180.0], ["M9", 388.76, 186.0],
  ["M9", 28.76, 224.0], ["M9", 28.76, 230.0], ["M9", 28.76, 236.0],
  ["M9", 128.76, 224.0], ["M9", 128.76, 230.0], ["M9", 128.76, 236.0],
  ["M9", 228.76, 224.0], ["M9", 228.76, 230.0], ["M9", 228.76, 236.0],
  ["M9", 328.76, 224.0], ["M9", 328.76, 230.0], ["M9", 328.76, 236.0],
  ["M9", 88.76, 274.0], ["M9", 88.76, 280.0], ["M9", 88.76, 286.0],
  ["M9", 188.76, 274.0], ["M9", 188.76, 280.0], ["M9", 188.76, 286.0],
  ["M9", 288.76, 274.0], ["M9", 288.76, 280.0], ["M9", 288.76, 286.0],
  ["M9", 388.76, 274.0], ["M9", 388.76, 280.0], ["M9", 388.76, 286.0],
  ["M9", 28.76, 324.0], ["M9", 28.76, 330.0], ["M9", 28.76, 336.0],
  ["M9", 128.76, 324.0], ["M9", 128.76, 330.0], ["M9", 128.76, 336.0],
  ["M9", 228.76, 324.0], ["M9", 228.76, 330.0], ["M9", 228.76, 336.0],
  ["M9", 328.76, 324.0], ["M9", 328.76, 330.0], ["M9", 328.76, 336.0],
  ["M9", 88.76, 374.0], ["M9", 88.76, 380.0], ["M9", 88.76, 386.0],
  ["M9", 188.76, 374.0], ["M9", 188.76, 380.0], ["M9", 188.76, 386.0],
  ["M9", 288.76, 374.0], ["M9", 288.76, 380.0], ["M9", 288.76, 386.0],
  ["M9", 388.76, 374.0], ["M9", 388.76, 380.0], ["M9", 388.76, 386.0],
  ["M9", 28.76, 424.0], ["M9", 28.76, 430.0], ["M9", 28.76, 436.0],
  ["M9", 128.76, 424.0], ["M9", 128.76, 430.0], ["M9", 128.76, 436.0],
  ["M9", 228.76, 424.0], ["M9", 228.76, 430.0], ["M9", 228.76, 436.0],
  ["M9", 328.76, 424.0], ["M9", 328.76, 430.0], ["M9", 328.76, 436.0],
]
sources.VSS = [
  ["M9", 86.16, 24.0], ["M9", 86.16, 30.0], ["M9", 86.16, 36.0],
  ["M9", 186.16, 24.0], ["M9", 186.16, 30.0], ["M9", 186.16, 36.0],
  ["M9", 286.16, 24.0], ["M9", 286.16, 30.0], ["M9", 286.16, 36.0],
  ["M9", 386.16, 24.0], ["M9", 386.16, 30.0], ["M9", 386.16, 36.0],
  ["M9", 26.16, 74.0], ["M9", 26.16, 80.0], ["M9", 26.16, 86.0],
  ["M9", 126.16, 74.0], ["M9", 126.16, 80.0], ["M9", 126.16, 86.0],
  ["M9", 226.16, 74.0], ["M9", 226.16, 80.0], ["M9", 226.16, 86.0],
  ["M9", 326.16, 74.0], ["M9", 326.16, 80.0], ["M9", 326.16, 86.0],
  ["M9", 86.16, 124.0], ["M9", 86.16, 130.0], ["M9", 86.16, 136.0],
  ["M9", 186.16, 124.0], ["M9", 186.16, 130.0], ["M9", 186.16, 136.0],
  ["M9", 286.16, 124.0], ["M9", 286.16, 130.0], ["M9", 286.16, 136.0],
  ["M9", 386.16, 124.0], ["M9", 386.16, 130.0], ["M9", 386.16, 136.0],
  ["M9", 26.16, 174.0], ["M9", 26.16, 180.0], ["M9", 26.16, 186.0],
  ["M9", 126.16, 174.0], ["M9", 126.16, 180.0], ["M9", 126.16, 186.0],
  ["M9", 226.16, 174.0], ["M9", 226.16, 180.0], ["M9", 226.16, 186.0],
  ["M9", 326.16, 174.0], ["M9", 326.16, 180.0], ["M9", 326.16, 186.0],
  ["M9", 86.16, 224.0], ["M9", 86.16, 230.0], ["M9", 86.16, 236.0],
  ["M9", 186.16, 224.0], ["M9", 186.16, 230.0], ["M9", 186.16, 236.0],
  ["M9", 286.16, 224.0], ["M9", 286.16, 230.0], ["M9", 286.16, 236.0],
  ["M9", 386.16, 224.0], ["M9", 386.16, 230.0], ["M9", 386.16, 236.0],
  ["M9", 26.16, 274.0], ["M9", 26.16, 280.0], ["M9", 26.16, 286.0],
  ["M9", 126.16, 274.0], ["M9", 126.16, 280.0], ["M9", 126.16, 286.0],
  ["M9", 226.16, 274.0], ["M9", 226.16, 280.0], ["M9", 226.16, 286.0],
  ["M9", 326.16, 274.0], ["M9", 326.16, 280.0], ["M9", 326.16, 286.0],
  ["M9", 86.16, 324.0], ["M9", 86.16, 330.0], ["M9", 86.16, 336.0],
  ["M9", 186.16, 324.0], ["M9", 186.16, 330.0], ["M9", 186.16, 336.0],
  ["M9", 286.16, 324.0], ["M9", 286.16, 330.0], ["M9", 286.16, 336.0],
  ["M9", 386.16, 324.0], ["M9", 386.16, 330.0], ["M9", 386.16, 336.0],
  ["M9", 26.16, 374.0], ["M9", 26.16, 380.0], ["M9", 26.16, 386.0],
  ["M9", 126.16, 374.0], ["M9", 126.16, 380.0], ["M9", 126.16, 386.0],
  ["M9", 226.16, 374.0], ["M9", 226.16, 380.0], ["M9", 226.16, 386.0],
  ["M9", 326.16, 374.0], ["M9", 326.16, 380.0], ["M9", 326.16, 386.0],
  ["M9", 86.16, 424.0], ["M9", 86.16, 430.0], ["M9", 86.16, 436.0],
  ["M9", 186.16, 424.0], ["M9", 186.16, 430.0], ["M9", 186.16, 436.0],
  ["M9", 286.16, 424.0], ["M9", 286.16, 430.0], ["M9", 286.16, 436.0],
  ["M9", 386.16, 424.0], ["M9", 386.16, 430.0], ["M9", 386.16, 436.0],
]
