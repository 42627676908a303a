# ============================================================================
# rr_core_stall.toml : sign-off of the release 1.3 top
# ============================================================================
# The bump feed points for the IR analysis are generated from the grid.
include  = ["signoff/rr_core.limits.toml", "signoff/rr_core.bumps.toml"]
name     = "rr_core-stall"
design   = "stall/design.json"
patience = 3

# The metal-only ECO maps the patch onto spare flops that keep their own
# names, so the netlist after that step, the patched 1.2 netlist before
# routing, is the reference of the equivalence check. The check against the
# 1.3 RTL (rtl) and the project's equivalence check of the laid-out netlist
# compare with the RTL itself.
[files]
synth = "build/stall/layout/stall_1_patch.v"
def   = "build/stall/layout/final.def"
gds   = "build/stall/layout/final.gds"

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
lef  = "build/spares/rr_tile/layout/abstract/rr_tile.lef"
gds  = "build/spares/rr_tile/layout/final.gds"
lib  = { slow = "build/spares/rr_tile/layout/abstract/rr_tile_slow.lib", typical = "build/spares/rr_tile/layout/abstract/rr_tile_typ.lib", fast = "build/spares/rr_tile/layout/abstract/rr_tile_fast.lib" }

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

# The OUT_STALL flag is carried by the spare flop spare_c18_flop0, which
# keeps its own name in a metal-only ECO and holds the flag inverted (its QN
# net carries the flag under the RTL's name). The rtl check proves it and
# the read data bit that it feeds without a [[retimed]] entry, which the
# first 1.3 layout, whose flag was cleared by a write of WEIGHT4, needed.
# Faults of OUT_STALL
# Each patches the built copy of the 1.3 RTL and must fail the bench.
[[fault]]
patch = "stall/faults/stall_set_without_backpressure.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_no_set.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_clear_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_start_or_fabric_clear.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "stall/faults/stall_no_core_reset.patch"
fails = "bench"

# Metal-only ECO against the routed release 1.2 top
# Only spares change their connections, and the cells whose inputs move: the
# bit 21 read data register, whose D takes the patch's read term, and the
# three chain flops that now follow a used spare flop in their scan chains.
[frozen]
start  = "build/spares/rr_core/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "netlist"]
layers = ["M8", "M9"]
except = ["spare_c18_*", "spare_c22_buf", "spare_c28_buf", "spare_c31_buf", "spare_c33_buf",
          "spare_c34_flop0", "spare_c34_inv0", "spare_c35_flop0", "spare_c35_inv0",
          "u_host.u_register_block.response_read_data[21]$_DFF_P_",
          "u_sequencer.next_block_left[6]$_DFFE_PP_",
          "u_pixel_distribution.pix_data0[1]$_DFF_P_",
          "u_output_unit.g_tile[7].g_slot[1].g_lane[7].g_result.result[0]$_DFF_P_"]
reason = "release 1.3 wires OUT_STALL onto 17 spares of seven clusters in metal only (c18 holds the flag, its logic and the read term, c34 the relay, c35 the stall register, c22, c28, c31 and c33 a repeater each); the bit 21 read data register takes the read term at D, and three chain flops take a used spare flop's output at SI"

# ECO figures
# cells_added: no TIEHIx1 is used, since no spare input must be tied high,
# so no cell is added.
[[goal]]
figure = "cells_added"
max    = 0

# cells_removed, cells_resized, cells_moved: every instance keeps its master
# and place.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# nets_rerouted: the 41 nets whose pins changed, 17 of them new, and the 11
# nets with M1 or M2 wire beside a used spare that the router moved. Every
# other net was held. The release 1.3 record names each with its slack.
[[goal]]
figure = "nets_rerouted"
max    = 52
