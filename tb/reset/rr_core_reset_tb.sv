// ============================================================================
// rr_core_reset_tb.sv : four-state reset check of rr_core and rr_tile
// ============================================================================

module rr_core_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.7407;
  localparam real HCLK_PERIOD  = 2.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 600;
  localparam int  TILES        = 12;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic hclk;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Off the 10 ps grid, so that no hclk edge meets a core_clk edge
  initial begin
    hclk = 1'b0;
    #0.295;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Core under test
  // ==========================================================================

  logic        core_rst_n;
  logic        hresetn;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        mask_ready;
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;
  logic [31:0] scan_out;

  // Every input is driven known and idle from time zero; only the state
  // inside the core starts unknown.
  rr_core dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (16'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .mask_valid (1'b0),
    .mask_ready (mask_ready),
    .mask_first (1'b0),
    .mask_data  (64'h0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_last   (out_last),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .scan_in    (32'h0),
    .scan_out   (scan_out)
  );

  logic [TILES-1:0] core_tile_valid;

  assign core_tile_valid = {dut.u_tile_11.res_valid, dut.u_tile_10.res_valid, dut.u_tile_9.res_valid,
                            dut.u_tile_8.res_valid,  dut.u_tile_7.res_valid,  dut.u_tile_6.res_valid,
                            dut.u_tile_5.res_valid,  dut.u_tile_4.res_valid,  dut.u_tile_3.res_valid,
                            dut.u_tile_2.res_valid,  dut.u_tile_1.res_valid,  dut.u_tile_0.res_valid};

  // ==========================================================================
  // Tile alone
  // ==========================================================================

  logic        tile_rst_n;
  logic        tile_res_valid;
  logic [3:0]  tile_res_lane;
  logic [15:0] tile_res_data;
  logic [1:0]  tile_scan_out;

  rr_tile tile (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .tap_valid  (1'b0),
    .tap_pass   (1'b0),
    .tap_first  (1'b0),
    .tap_last   (1'b0),
    .tap_kernel (3'd0),
    .tap_sample (4'd0),
    .tap_base   (6'd0),
    .tap_re     (10'd0),
    .tap_im     (10'd0),
    .pix_we0    (1'b0),
    .pix_addr0  (6'd0),
    .pix_data0  (8'd0),
    .pix_we1    (1'b0),
    .pix_addr1  (6'd0),
    .pix_data1  (8'd0),
    .par_valid  (1'b0),
    .par_addr   (5'd0),
    .par_data   (14'd0),
    .res_valid  (tile_res_valid),
    .res_lane   (tile_res_lane),
    .res_data   (tile_res_data),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (tile_scan_out)
  );

  // ==========================================================================
  // Check windows
  // ==========================================================================

  // Each window opens at the stated latency of its reset and stays open to
  // the end. Pins are judged at the falling edge, between the rising ones.
  int   core_edges;
  int   hclk_edges;
  int   core_release_edge;
  int   error_count;
  logic fabric_window;
  logic stream_window;
  logic release_window;
  logic tile_window;

  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) hclk_edges++;

  int unknown_count [string];

  // The first three of each signal are printed, and a count at the end.
  function automatic void report_unknown(input string name, input logic [31:0] value);
    error_count++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    if (unknown_count[name] <= 3) begin
      $error("[%0.3f ns] %s is %b", $realtime, name, value);
    end
  endfunction

  // From the third core_clk edge after core_rst_n falls, mask_ready and
  // out_valid are 0
  always @(negedge core_clk) begin
    if (stream_window) begin
      if (mask_ready !== 1'b0 && mask_ready !== 1'b1) report_unknown("mask_ready", 32'(mask_ready));
      if (out_valid !== 1'b0 && out_valid !== 1'b1)   report_unknown("out_valid", 32'(out_valid));
    end
    if (release_window) begin
      if (out_last !== 1'b0 && out_last !== 1'b1)     report_unknown("out_last", 32'(out_last));
      if ($isunknown(core_tile_valid))                report_unknown("rr_core tile res_valid", 32'(core_tile_valid));
    end
    if (tile_window) begin
      if (tile_res_valid !== 1'b0 && tile_res_valid !== 1'b1) report_unknown("rr_tile res_valid", 32'(tile_res_valid));
    end
  end

  // The first hclk edge with hresetn low sets the slave idle
  always @(negedge hclk) begin
    if (fabric_window) begin
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) report_unknown("hreadyout", 32'(hreadyout));
      if (hresp !== 1'b0 && hresp !== 1'b1)         report_unknown("hresp", 32'(hresp));
      if ($isunknown(hrdata))                       report_unknown("hrdata", 32'(hrdata));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    core_rst_n     = 1'b0;
    hresetn        = 1'b0;
    tile_rst_n     = 1'b0;
    core_edges     = 0;
    hclk_edges     = 0;
    error_count    = 0;
    fabric_window  = 1'b0;
    stream_window  = 1'b0;
    release_window = 1'b0;
    tile_window    = 1'b0;

    fork
      begin
        wait (hclk_edges == 1);
        fabric_window = 1'b1;
      end
      begin
        wait (core_edges == 3);
        stream_window = 1'b1;
      end

      // The tile alone takes its pin reset for the same eight cycles.
      begin
        wait (core_edges == RESET_CYCLES);
        @(negedge core_clk);
        tile_rst_n  = 1'b1;
        tile_window = 1'b1;
      end
    join_none

    // Both resets released together at their minimum length
    wait (hclk_edges >= RESET_CYCLES && core_edges >= RESET_CYCLES);
    @(negedge hclk);
    core_rst_n        = 1'b1;
    hresetn           = 1'b1;
    core_release_edge = core_edges;
    release_window    = 1'b1;
    $display("[%0.3f ns] resets released after %0d hclk and %0d core_clk edges", $realtime, hclk_edges, core_edges);

    wait (core_edges == core_release_edge + IDLE_CYCLES);
    @(negedge core_clk);
    $display("[%0.3f ns] %0d core_clk and %0d hclk edges checked", $realtime, core_edges, hclk_edges);
    foreach (unknown_count[name]) begin
      $display("%s unknown at %0d checks", name, unknown_count[name]);
    end
    if (error_count == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL with %0d unknown values", error_count);
    end
    $finish;
  end

endmodule
