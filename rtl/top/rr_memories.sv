// ============================================================================
// rr_memories.sv : kernel grid, weight map and mask band macros
// ============================================================================

module rr_memories (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          run_start,
  input  logic          run_done,

  input  logic          mem_valid,
  input  logic          mem_write,
  input  logic          mem_kernel_grid,
  input  logic [2:0]    mem_macro,
  input  logic [7:0]    mem_word,
  input  logic [127:0]  mem_write_data,
  output logic [127:0]  mem_read_data,

  input  logic [7:0]    kg_enable,
  input  logic [7:0]    kg_address,
  output logic [119:0]  kg_read_data,

  input  logic          wm_enable,
  input  logic [7:0]    wm_address,
  output logic [127:0]  wm_read_data,

  input  logic [7:0]    band_enable,
  input  logic [7:0]    band_write,
  input  logic [63:0]   band_address,
  input  logic [63:0]   band_write_data,
  output logic [511:0]  band_read_data
);

  wire [63:0] band_macro_data [8];

  // --------------------------------------------------------------------------
  // Port owner
  // --------------------------------------------------------------------------

  // The host reaches the memories only while no run is active, so the address
  // select follows the run, with one copy beside each macro, in place of the
  // host's request valid.
  logic [8:0] render_owned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      render_owned <= '0;
    end else if (run_start) begin
      render_owned <= '1;
    end else if (run_done) begin
      render_owned <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Kernel grid
  // --------------------------------------------------------------------------

  wire  [127:0] kg_macro_data [8];
  logic [7:0]   kg_select;

  for (genvar macro = 0; macro < 8; macro++) begin : g_kernel_grid
    logic host_access;

    assign host_access       = mem_valid && mem_kernel_grid && mem_macro == 3'(macro);
    assign kg_select[macro]  = host_access || kg_enable[macro];

    rr_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (kg_select[macro]),
      .write      (host_access && mem_write),
      .address    (render_owned[macro] ? kg_address : mem_word),
      .write_data (mem_write_data),
      .read_data  (kg_macro_data[macro])
    );
  end

  // Read data select, two cycles behind the request. It is held once for
  // each 32-bit slice to keep the fanout of each select bit low.
  logic [7:0] kg_select_delayed;
  logic [7:0] kg_select_data [4];

  always_ff @(posedge clk) begin
    kg_select_delayed <= kg_select;
    for (int slice = 0; slice < 4; slice++) begin
      kg_select_data[slice] <= kg_select_delayed;
    end
  end

  logic [127:0] kg_word;

  always_comb begin
    kg_word = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (kg_select_data[slice][macro]) begin
          kg_word[32*slice +: 32] = kg_word[32*slice +: 32] | kg_macro_data[macro][32*slice +: 32];
        end
      end
    end
  end

  assign kg_read_data = kg_word[119:0];

  // --------------------------------------------------------------------------
  // Weight map
  // --------------------------------------------------------------------------

  logic wm_host_access;

  assign wm_host_access = mem_valid && !mem_kernel_grid;

  rr_sram_256x128 u_weight_map (
    .clk        (clk),
    .enable     (wm_host_access || wm_enable),
    .write      (wm_host_access && mem_write),
    .address    (render_owned[8] ? wm_address : mem_word),
    .write_data (mem_write_data),
    .read_data  (wm_read_data)
  );

  logic       wm_host_delayed;
  logic [3:0] wm_host_data;

  always_ff @(posedge clk) begin
    wm_host_delayed <= wm_host_access;
    wm_host_data    <= {4{wm_host_delayed}};
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      mem_read_data[32*slice +: 32] = wm_host_data[slice] ? wm_read_data[32*slice +: 32] : kg_word[32*slice +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Mask band
  // --------------------------------------------------------------------------

  for (genvar macro = 0; macro < 8; macro++) begin : g_mask_band
    rr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (band_enable[macro]),
      .write      (band_write[macro]),
      .address    (band_address[8*macro +: 8]),
      .write_data (band_write_data),
      .read_data  (band_macro_data[macro])
    );

    assign band_read_data[64*macro +: 64] = band_macro_data[macro];
  end

endmodule
