// ============================================================================
// rr_clip_strobe_eco.sv : full-scale strobes beside the output port
// ============================================================================

module rr_clip_strobe_eco (
  input  logic        clk,
  input  logic        port_valid_n,
  input  logic        out_ready,
  input  logic [31:0] port_data_n,
  output logic [1:0]  clip_strobe_n
);

  // The port registers are read at their inverted outputs, so a full-scale
  // half is all zeros here.
  logic [1:0] clip_strobe;

  always_ff @(posedge clk) begin
    clip_strobe[0] <= !port_valid_n && out_ready && (port_data_n[15:0] == 16'd0);
    clip_strobe[1] <= !port_valid_n && out_ready && (port_data_n[31:16] == 16'd0);
  end

  assign clip_strobe_n = ~clip_strobe;

endmodule
