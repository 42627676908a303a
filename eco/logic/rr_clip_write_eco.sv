// ============================================================================
// rr_clip_write_eco.sv : ERROR for a write to CLIPPED in the AHB slave
// ============================================================================

module rr_clip_write_eco (
  input  logic        hresetn,
  input  logic        decode,
  input  logic        request_write_n,
  input  logic [13:0] request_address_n,
  input  logic        request_n,
  input  logic [1:0]  state_next,
  input  logic        hresp_next,
  input  logic        request_next,
  output logic [1:0]  state_eco,
  output logic        hresp_eco,
  output logic        request_eco
);

  // A write to 0x000C in the decode state takes the error branch: the state
  // goes to ERROR (2'b11), hresp rises and request holds. The 1.0 inputs of
  // the three registers give the other cases, reset included.
  logic refused;

  assign refused = hresetn
                 & decode
                 & !request_write_n
                 & (request_address_n == ~14'd3);

  assign state_eco   = state_next | {2{refused}};
  assign hresp_eco   = hresp_next | refused;
  assign request_eco = refused ? !request_n : request_next;

endmodule
