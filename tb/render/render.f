rtl/common/rr_pkg.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/ICGx2_ASAP7_75t_R.v
rtl/common/rr_sync.sv
rtl/common/rr_clock_gate.sv
rtl/common/rr_sram_256x128.sv
rtl/common/rr_sram_256x64.sv
rtl/top/rr_reset.sv
rtl/top/rr_ahb_slave.sv
rtl/top/rr_register_block.sv
rtl/top/rr_host.sv
rtl/tile/rr_regfile.sv
rtl/tile/rr_lane.sv
rtl/tile/rr_shared_unit.sv
rtl/tile/rr_tile.sv
rtl/top/rr_sequencer.sv
rtl/top/rr_kernel_fetch.sv
rtl/top/rr_memories.sv
rtl/top/rr_band_writer.sv
rtl/top/rr_pixel_distribution.sv
rtl/top/rr_parameter_broadcast.sv
rtl/top/rr_output_unit.sv
rtl/top/rr_column_stage.sv
rtl/top/rr_core.sv
tb/render/rr_render_tb.sv
