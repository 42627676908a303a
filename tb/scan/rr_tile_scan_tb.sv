// ============================================================================
// rr_tile_scan_tb.sv : scan shift, capture and flush of the routed tile
// ============================================================================

`timescale 1ns/1ps

module rr_tile_scan_tb;

  `include "chain_params.svh"

  localparam real PERIOD = 10.0;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;
  wire         res_valid;
  wire  [15:0] res_data;
  wire  [3:0]  res_lane;

  rr_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .tap_valid  (1'b0),
    .tap_first  (1'b0),
    .tap_last   (1'b0),
    .tap_pass   (1'b0),
    .tap_base   (6'd0),
    .tap_re     (10'd0),
    .tap_im     (10'd0),
    .tap_kernel (3'd0),
    .tap_sample (4'd0),
    .pix_we0    (1'b0),
    .pix_addr0  (6'd0),
    .pix_data0  (8'd0),
    .pix_we1    (1'b0),
    .pix_addr1  (6'd0),
    .pix_data1  (8'd0),
    .par_valid  (1'b0),
    .par_addr   (5'd0),
    .par_data   (14'd0),
    .res_valid  (res_valid),
    .res_lane   (res_lane),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // QN of every chain position, by the names in the chain report
  wire [LONGEST-1:0] chain_qn [CHAINS];
  `include "chain_taps.svh"

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  bit load     [CHAINS][LONGEST];
  bit flush    [CHAINS][2 * LONGEST];
  bit captured [CHAINS][LONGEST];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("scan: %s", text);
  endfunction

  initial begin : bench
    bit pattern [CHAINS][2 * LONGEST];
    bit expected;
    int length;
    int changed;
    int seed;
    seed = 7;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < 2 * LONGEST; step++) begin
        pattern[chain][step] = $urandom_range(0, 1);
        flush[chain][step]   = $urandom_range(0, 1);
      end
    end

    // ------------------------------------------------------------------------
    // Load
    // ------------------------------------------------------------------------
    // A chain of length L takes the last L bits. Position p (from 1 at
    // scan_in) then holds bit LONGEST - p, inverted once for every flop up
    // to and including it.
    // Inputs change on the falling edge, so that each rising edge shifts.
    @(negedge core_clk);
    for (int step = 0; step < LONGEST; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][step];
      @(negedge core_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        expected = pattern[chain][LONGEST - position] ^ position[0];
        load[chain][position - 1] = expected;
        if (chain_qn[chain][position - 1] !== expected)
          fail($sformatf("load: chain %0d position %0d holds %b, expected %b",
                         chain, position, chain_qn[chain][position - 1], expected));
      end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    // One functional cycle with reset asserted, so that the control state
    // must change.
    scan_en = 1'b0;
    rst_n   = 1'b0;
    @(negedge core_clk);
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        captured[chain][position - 1] = chain_qn[chain][position - 1];
        if ($isunknown(chain_qn[chain][position - 1]))
          fail($sformatf("capture: chain %0d position %0d is X", chain, position));
        if (captured[chain][position - 1] != load[chain][position - 1]) changed++;
      end
    end
    if (changed == 0) fail("capture: no flop changed");
    $display("scan: capture changed %0d flops", changed);
    scan_en = 1'b1;
    rst_n   = 1'b1;

    // ------------------------------------------------------------------------
    // Unload and flush
    // ------------------------------------------------------------------------
    // After k shifts, scan_out shows position L - k inverted k times. From
    // shift L on, the flush pattern comes out with the chain's parity.
    for (int step = 0; step < 2 * LONGEST; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = LENGTH[chain];
        if (step >= 2 * length) continue;
        if (step < length)
          expected = captured[chain][length - step - 1] ^ step[0];
        else
          expected = flush[chain][step - length] ^ INVERTING[chain];
        if (scan_out[chain] !== expected)
          fail($sformatf("%s: chain %0d shift %0d shows %b, expected %b",
                         step < length ? "unload" : "flush", chain, step, scan_out[chain], expected));
        scan_in[chain] = flush[chain][step];
      end
      @(negedge core_clk);
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d length %0d, %s", chain, LENGTH[chain],
               INVERTING[chain] ? "inverting" : "non-inverting");
    if (errors) $error("scan: %0d mismatches", errors);
    else $display("scan: PASS");
    $finish;
  end

endmodule
