// ============================================================================
// rr_out_stall_read_eco.sv : OUT_STALL term of the STATUS read data
// ============================================================================

module rr_out_stall_read_eco (
  input  logic flag,
  input  logic status_read,
  input  logic read_data_next,
  output logic read_data_eco
);

  assign read_data_eco = read_data_next | (flag & status_read);

endmodule
