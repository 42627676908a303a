// ============================================================================
// rr_out_stall_eco.sv : OUT_STALL registers and flag for the spare cells
// ============================================================================

module rr_out_stall_eco (
  input  logic clk,

  // Output unit
  input  logic stall,

  // Register block
  input  logic core_reset,
  input  logic register_write,
  input  logic status_index_low,
  input  logic status_index_high,
  input  logic write_data_n,
  output logic flag
);

  // Stall register and relay
  logic out_stall;
  logic output_stall_relay;

  always_ff @(posedge clk) begin
    out_stall          <= stall;
    output_stall_relay <= out_stall;
  end

  // Flag
  // The held write data is read at its inverted output.
  logic out_stall_flag;
  logic out_stall_clear;

  assign out_stall_clear = register_write & status_index_low & status_index_high & !write_data_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_stall_flag <= 1'b0;
    end else if (output_stall_relay) begin
      out_stall_flag <= 1'b1;
    end else if (out_stall_clear) begin
      out_stall_flag <= 1'b0;
    end
  end

  assign flag = out_stall_flag;

endmodule
