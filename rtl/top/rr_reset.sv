// ============================================================================
// rr_reset.sv : reset synchronizers for core_clk and hclk
// ============================================================================

module rr_reset (
  input  logic core_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic hresetn,
  output logic core_reset_n,
  output logic core_reset_hclk_n,
  output logic fabric_reset_core_n
);

  rr_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_reset_n)
  );

  rr_sync u_core_reset_hclk_sync (
    .clk      (hclk),
    .async_in (core_rst_n),
    .sync_out (core_reset_hclk_n)
  );

  rr_sync u_fabric_reset_sync (
    .clk      (core_clk),
    .async_in (hresetn),
    .sync_out (fabric_reset_core_n)
  );

endmodule
