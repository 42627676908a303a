// ============================================================================
// rr_clip_count_eco.sv : CLIPPED count and its read beside the register block
// ============================================================================

module rr_clip_count_eco (
  input  logic        clk,
  input  logic        core_reset_active,
  input  logic        run_start_next,
  input  logic [1:0]  clip_strobe_n,
  input  logic        capture,
  input  logic        request_write_n,
  input  logic [1:0]  memory_select_n,
  input  logic [3:0]  register_index_n,
  input  logic [14:0] read_data_next,
  output logic [14:0] read_data_eco
);

  // Count
  // run_start_next is the D input of run_start, which is START accepted
  // while the core is out of reset.
  logic [14:0] clipped;

  always_ff @(posedge clk) begin
    if (core_reset_active || run_start_next) begin
      clipped <= '0;
    end else begin
      clipped <= clipped + 15'(!clip_strobe_n[0]) + 15'(!clip_strobe_n[1]);
    end
  end

  // Read of offset 0x000C
  // The 1.0 read data is 0 for a register read of this offset, so the count
  // is ORed into it.
  logic select;

  assign select = !capture
                & request_write_n
                & (memory_select_n == 2'b11)
                & (register_index_n == 4'b1100);

  assign read_data_eco = read_data_next | (clipped & {15{select}});

endmodule
