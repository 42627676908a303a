# ============================================================================
# rr_core_eco.toml : sign-off of the release 1.1 ECO of rr_core
# ============================================================================
# The bump feed points for the IR analysis are generated from the grid.
include  = ["signoff/rr_core.limits.toml", "signoff/rr_core.bumps.toml"]
name     = "rr_core-eco"
design   = "eco/design.json"
patience = 3

# The ECO's layout is compared with the synthesized patched RTL
[files]
synth = "build/eco/synth/rr_core.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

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

# ECO against the routed release 1.0 database
# The new flops join existing leaves of the core_clk tree, so they are listed
# under except. No 1.0 cell is moved, resized or removed.
[frozen]
start  = "build/rr_core/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_output_unit.clip_strobe*", "u_host.u_register_block.clipped*"]
reason = "release 1.1 adds the two full-scale strobe flops and the 15 CLIPPED count flops, which are new sinks on existing leaves of the core_clk tree"

# ECO figures
# cells_added: the patch's synthesized size, 121 cells (17 flops and 104
# gates), 36 tap buffers that keep the 1.0 paths' loads small and 16 strobe
# repeaters make the 173 cells of the ECO's cell list. The patch's own repair
# may add up to 24 buffers; the closing run took 18.
[[goal]]
figure = "cells_added"
max = 197

# cells_removed, cells_resized, cells_moved: the patch ORs the count into the
# read data and removes, resizes and moves no 1.0 cell.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: the patch's nets are its 191 new nets and the 83 1.0 nets
# that gain or lose a pin (the inputs that the patch reads, the inputs of
# the read data register and of the three AHB slave registers that a refused
# write steers, the clock leaves, scan_en and scan inputs), 274 in all. The
# router may move the wire of a 1.0 net beside the patch to make way; up to
# 27 such nets, a tenth of the patch's nets, are allowed. The closing run
# moved 13.
[[goal]]
figure = "nets_rerouted"
max = 301
