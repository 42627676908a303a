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

  // The spare scan flop has only QN, so each register is kept inverted here,
  // and the flop's QN carries the register's true value under its RTL name.
  logic out_stall_n;
  logic output_stall_relay_n;
  logic out_stall_flag_n;
  logic out_stall_clear;

  // Stall register and relay
  always_ff @(posedge clk) begin
    out_stall_n          <= !stall;
    output_stall_relay_n <= out_stall_n;
  end

  // Flag
  // The held write data is read at its inverted output.
  assign out_stall_clear = register_write & status_index_low & status_index_high & !write_data_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_stall_flag_n <= 1'b1;
    end else if (!output_stall_relay_n) begin
      out_stall_flag_n <= 1'b0;
    end else if (out_stall_clear) begin
      out_stall_flag_n <= 1'b1;
    end
  end

  assign flag = !out_stall_flag_n;

endmodule
