// ============================================================================
// rr_core_scan_tb.sv : shift, capture and flush of every top-level chain
// ============================================================================

`timescale 1ns/1ps

module rr_core_scan_tb;

  `include "chain_params.svh"

  localparam real PERIOD    = 10.0;
  localparam int  CODE_BITS = $clog2(LONGEST + 1);

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  logic                core_clk   = 1'b0;
  logic                hclk       = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                hresetn    = 1'b1;
  logic                scan_en    = 1'b1;
  logic [CHAINS-1:0]   scan_in    = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 hreadyout;
  wire                 hresp;
  wire  [31:0]         hrdata;
  wire                 mask_ready;
  wire                 out_valid;
  wire                 out_last;
  wire  [31:0]         out_data;

  rr_core dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .mask_valid (1'b0),
    .mask_ready (mask_ready),
    .mask_first (1'b0),
    .mask_data  (64'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_last   (out_last),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // QN of every chain position, by the names in the chain reports
  wire [LONGEST-1:0] chain_qn [CHAINS];
  `include "chain_taps.svh"

  // Reset synchronizer stages with a known capture
  wire core_sync_first   = dut.\u_reset.u_core_reset_sync.first_stage$_DFF_P_ .QN;
  wire core_sync_second  = dut.\u_reset.u_core_reset_sync.second_stage$_DFF_P_ .QN;
  wire hclk_sync_first   = dut.\u_reset.u_core_reset_hclk_sync.first_stage$_DFF_P_ .QN;
  wire hclk_sync_second  = dut.\u_reset.u_core_reset_hclk_sync.second_stage$_DFF_P_ .QN;
  wire fabric_sync_first = dut.\u_reset.u_fabric_reset_sync.first_stage$_DFF_P_ .QN;

  // --------------------------------------------------------------------------
  // Macro contents
  // --------------------------------------------------------------------------
  // The macro models start from X, which the read-data flops would take in
  // the capture cycle. Fill them with zeros at time 0.
  `define FILL_MACRO(path) \
    begin \
      for (int word = 0; word < 256; word++) dut.path .mem[word] = '0; \
      dut.path .rd_out = '0; \
    end

  initial begin : macros
    `FILL_MACRO(\u_memories.g_kernel_grid[0].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[1].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[2].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[3].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[4].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[5].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[6].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_kernel_grid[7].u_sram.u_macro )
    `FILL_MACRO(\u_memories.u_weight_map.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[0].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[1].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[2].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[3].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[4].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[5].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[6].u_sram.u_macro )
    `FILL_MACRO(\u_memories.g_mask_band[7].u_sram.u_macro )
  end

  // --------------------------------------------------------------------------
  // Chain model
  // --------------------------------------------------------------------------
  // Bit p - 1 is the QN of position p, counted from 1 at scan_in. Every
  // stage inverts, and scan_out shows the QN of the last position.
  logic [LONGEST-1:0]   model [CHAINS];
  logic [LONGEST-1:0]   known [CHAINS];
  logic [LONGEST-1:0]   mask  [CHAINS];
  bit   [2*LONGEST-1:0] flush [CHAINS];
  logic [2*LONGEST-1:0] seen  [CHAINS];
  int   domain_longest [2];
  int   errors = 0;
  int   chain_errors [CHAINS];

  function automatic void fail(int chain, string text);
    errors++;
    if (chain >= 0) chain_errors[chain]++;
    if (errors <= 30) $display("scan: %s", text);
  endfunction

  // One shift period with either clock or both. Every scan_out is checked
  // against the model before the edge, so a chain whose clock stays low
  // must hold its output.
  task automatic pulse(input bit core, input bit host, input string phase, input int step);
    for (int chain = 0; chain < CHAINS; chain++)
      if (known[chain][LENGTH[chain] - 1] && scan_out[chain] !== model[chain][LENGTH[chain] - 1])
        fail(chain, $sformatf("%s: chain %0d shift %0d shows %b, expected %b",
                              phase, chain, step, scan_out[chain], model[chain][LENGTH[chain] - 1]));
    #(PERIOD / 2);
    core_clk = core;
    hclk     = host;
    #(PERIOD / 2);
    core_clk = 1'b0;
    hclk     = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_HCLK[chain] ? host : core) begin
        model[chain] = ~{model[chain][LONGEST-2:0], scan_in[chain]};
        known[chain] = {known[chain][LONGEST-2:0], 1'b1};
      end
    end
  endtask

  // Every tap against the model
  task automatic compare(input string phase);
    logic [LONGEST-1:0] difference;
    for (int chain = 0; chain < CHAINS; chain++) begin
      difference = (chain_qn[chain] ^ model[chain]) & mask[chain];
      if (difference !== '0) begin
        for (int position = 1; position <= LENGTH[chain]; position++)
          if (difference[position - 1] !== 1'b0)
            fail(chain, $sformatf("%s: chain %0d position %0d holds %b, expected %b", phase, chain,
                                  position, chain_qn[chain][position - 1], model[chain][position - 1]));
      end
    end
  endtask

  // A load of every chain, core_clk chains first and hclk chains after, so
  // that a flop on the wrong clock ends up with the other phase's data.
  // With code = b, position q is loaded with bit b of q; with code = -1,
  // with the chain's random pattern.
  task automatic load(input int code, input bit [LONGEST-1:0] pattern [CHAINS]);
    int depth;
    int position;
    for (int domain = 0; domain < 2; domain++) begin
      depth = domain_longest[domain];
      for (int step = 0; step < depth; step++) begin
        position = depth - step;
        for (int chain = 0; chain < CHAINS; chain++)
          if (ON_HCLK[chain] == domain)
            scan_in[chain] = code < 0 ? pattern[chain][step] : position[code] ^ position[0];
        pulse(domain == 0, domain == 1, "load", step);
      end
    end
    compare(code < 0 ? "load" : $sformatf("code load %0d", code));
  endtask

  // Shifts from scan_in to scan_out, found as the delay after which the
  // flush pattern reappears for the rest of the run, or 0 when it never does
  function automatic int measured_length(input bit [2*LONGEST-1:0] sent, input logic [2*LONGEST-1:0] got,
                                         output bit inverting);
    bit match;
    for (int delay = 1; delay <= 2 * LONGEST - 32; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        match = 1'b1;
        for (int step = delay; step < 2 * LONGEST && match; step++)
          match = got[step] === (sent[step - delay] ^ parity[0]);
        if (match) begin
          inverting = parity[0];
          return delay;
        end
      end
    end
    inverting = 1'b0;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin : bench
    bit   [LONGEST-1:0] pattern [CHAINS];
    bit   [LONGEST-1:0] code_qn [CHAINS][CODE_BITS];
    int   seed;
    int   domain;
    int   found;
    int   changed;
    int   shifts;
    bit   inverting;
    logic loaded_sync [2];

    seed = 7;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    domain_longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      model[chain] = 'x;
      known[chain] = '0;
      mask[chain]  = {LONGEST{1'b1}} >> (LONGEST - LENGTH[chain]);
      for (int step = 0; step < LONGEST; step++) pattern[chain][step] = $urandom_range(0, 1);
      for (int step = 0; step < 2 * LONGEST; step++) flush[chain][step] = $urandom_range(0, 1);
      domain = ON_HCLK[chain];
      if (LENGTH[chain] > domain_longest[domain]) domain_longest[domain] = LENGTH[chain];
    end

    // ------------------------------------------------------------------------
    // Position codes
    // ------------------------------------------------------------------------
    // CODE_BITS loads give every position its own number, so any flop out
    // of the report's order is named with the place where it sits.
    for (int code = 0; code < CODE_BITS; code++) begin
      load(code, pattern);
      for (int chain = 0; chain < CHAINS; chain++) code_qn[chain][code] = chain_qn[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        found = 0;
        for (int code = 0; code < CODE_BITS; code++) found[code] = code_qn[chain][code][position - 1];
        if (found != position)
          fail(chain, $sformatf("order: chain %0d position %0d holds the code of position %0d",
                                chain, position, found));
      end
    end

    // ------------------------------------------------------------------------
    // Load and capture
    // ------------------------------------------------------------------------
    // One functional edge of both clocks with core_rst_n low and hresetn
    // high. The first synchronizer stages must take the reset pins and the
    // second stages the first stages' loaded state.
    load(-1, pattern);
    loaded_sync = '{core_sync_first, hclk_sync_first};
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    #(PERIOD / 2);
    core_clk = 1'b1;
    hclk     = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    hclk     = 1'b0;
    if (core_sync_first !== 1'b1)   fail(-1, "capture: core reset synchronizer first stage missed core_rst_n");
    if (hclk_sync_first !== 1'b1)   fail(-1, "capture: hclk reset synchronizer first stage missed core_rst_n");
    if (fabric_sync_first !== 1'b0) fail(-1, "capture: fabric reset synchronizer first stage missed hresetn");
    if (core_sync_second !== loaded_sync[0]) fail(-1, "capture: core reset synchronizer second stage did not follow");
    if (hclk_sync_second !== loaded_sync[1]) fail(-1, "capture: hclk reset synchronizer second stage did not follow");
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_qn[chain] & mask[chain]))
        fail(chain, $sformatf("capture: chain %0d holds X", chain));
      changed += $countones((chain_qn[chain] ^ model[chain]) & mask[chain]);
      model[chain] = chain_qn[chain];
    end
    if (changed == 0) fail(-1, "capture: no flop changed");
    $display("scan: capture changed %0d flops", changed);
    scan_en    = 1'b1;
    core_rst_n = 1'b1;

    // ------------------------------------------------------------------------
    // Unload and flush
    // ------------------------------------------------------------------------
    for (int step = 0; step < 2 * LONGEST; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain]    = flush[chain][step];
      end
      pulse(1'b1, 1'b1, step < LONGEST ? "unload" : "flush", step);
    end
    compare("flush");

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = measured_length(flush[chain], seen[chain], inverting);
      if (shifts != LENGTH[chain] || inverting != INVERTING[chain])
        fail(chain, $sformatf("length: chain %0d passes the flush in %0d shifts, %s; the report gives %0d, %s",
                              chain, shifts, inverting ? "inverting" : "non-inverting",
                              LENGTH[chain], INVERTING[chain] ? "inverting" : "non-inverting"));
      $display("scan: chain %0d length %0d measured %0d, %s, %s, %0d mismatches", chain,
               LENGTH[chain], shifts, INVERTING[chain] ? "inverting" : "non-inverting",
               ON_HCLK[chain] ? "hclk" : "core_clk", chain_errors[chain]);
    end
    if (errors) $error("scan: %0d mismatches", errors);
    else $display("scan: PASS");
    $finish;
  end

endmodule
