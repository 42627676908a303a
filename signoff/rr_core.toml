# ============================================================================
# rr_core.toml : sign-off configuration of the render core top level
# ============================================================================
# The bump feed points for the IR analysis are generated from the grid.
include  = ["signoff/rr_core.limits.toml", "signoff/rr_core.bumps.toml"]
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

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan_in is false for setup in func mode, where scan_en is 0 and no tile flip-flop reads SI; the scan port check proves that scan_in reaches only SI and tile scan_in pins"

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
