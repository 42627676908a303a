// ============================================================================
// rr_core.sv : Daroca-RR render core top level
// ============================================================================

module rr_core #(
  parameter int LANES = rr_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        mask_valid,
  output logic        mask_ready,
  input  logic        mask_first,
  input  logic [63:0] mask_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [31:0] out_data,

  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // The tiles are built for rr_pkg::LANES, so an override here alone would
  // leave the top and the tiles out of step.
  if (LANES != rr_pkg::LANES) begin : g_lanes_check
    $error("rr_core: LANES = %0d differs from rr_pkg::LANES = %0d", LANES, rr_pkg::LANES);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic core_reset_hclk_n;
  logic fabric_reset_core_n;
  logic tile_reset_n;

  rr_reset u_reset (
    .core_clk            (core_clk),
    .hclk                (hclk),
    .core_rst_n          (core_rst_n),
    .hresetn             (hresetn),
    .core_reset_n        (core_reset_n),
    .core_reset_hclk_n   (core_reset_hclk_n),
    .fabric_reset_core_n (fabric_reset_core_n)
  );

  // first of the three stages to the tile pins
  always_ff @(posedge core_clk) begin
    tile_reset_n <= core_reset_n;
  end

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic [6:0]   cfg_passes;
  logic [8:0]   cfg_first_pass;
  logic [5:0]   cfg_shift;
  logic [71:0]  cfg_weights;
  logic         run_start;
  logic         run_done;
  logic         sample_error;
  logic         mem_valid;
  logic         mem_write;
  logic         mem_kernel_grid;
  logic [2:0]   mem_macro;
  logic [7:0]   mem_word;
  logic [127:0] mem_write_data;
  logic [127:0] mem_read_data;

  rr_host #(
    .LANES (LANES)
  ) u_host (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .core_reset_hclk_n   (core_reset_hclk_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .scan_en             (scan_en),
    .cfg_passes          (cfg_passes),
    .cfg_first_pass      (cfg_first_pass),
    .cfg_shift           (cfg_shift),
    .cfg_weights         (cfg_weights),
    .run_start           (run_start),
    .run_done            (run_done),
    .sample_error        (sample_error),
    .mem_valid           (mem_valid),
    .mem_write           (mem_write),
    .mem_kernel_grid     (mem_kernel_grid),
    .mem_macro           (mem_macro),
    .mem_word            (mem_word),
    .mem_write_data      (mem_write_data),
    .mem_read_data       (mem_read_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       params_ready;
  logic [3:0] sample_min;
  logic [3:0] sample_max;
  logic       params_taken;
  logic [1:0] buffer_full;
  logic       slot_free;
  logic       slot_reserve;
  logic [3:0] slot_lanes;
  logic       slot_run_last;

  logic       seq_valid;
  logic       seq_pass;
  logic [2:0] seq_kernel;
  logic [3:0] seq_sample;
  logic [6:0] seq_tap;
  logic [5:0] seq_base;

  logic       row_start;
  logic [3:0] row_dy;
  logic [5:0] row_slot_base;
  logic       row_buffer;
  logic [5:0] row_word;
  logic [2:0] row_offset;
  logic [3:0] row_lanes;
  logic       row_release;

  rr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .run_start         (run_start),
    .cfg_passes        (cfg_passes),
    .cfg_first_pass    (cfg_first_pass),
    .params_ready      (params_ready),
    .params_sample_min (sample_min),
    .params_sample_max (sample_max),
    .params_taken      (params_taken),
    .buffer_full       (buffer_full),
    .slot_free         (slot_free),
    .slot_reserve      (slot_reserve),
    .slot_lanes        (slot_lanes),
    .slot_run_last     (slot_run_last),
    .seq_valid         (seq_valid),
    .seq_pass          (seq_pass),
    .seq_kernel        (seq_kernel),
    .seq_sample        (seq_sample),
    .seq_tap           (seq_tap),
    .seq_base          (seq_base),
    .row_start         (row_start),
    .row_dy            (row_dy),
    .row_slot_base     (row_slot_base),
    .row_buffer        (row_buffer),
    .row_word          (row_word),
    .row_offset        (row_offset),
    .row_lanes         (row_lanes),
    .row_release       (row_release)
  );

  // ==========================================================================
  // Kernel fetch
  // ==========================================================================

  logic [7:0]   kg_enable;
  logic [7:0]   kg_address;
  logic [119:0] kg_read_data;

  logic         tap_valid;
  logic         tap_pass;
  logic         tap_first;
  logic         tap_last;
  logic [2:0]   tap_kernel;
  logic [3:0]   tap_sample;
  logic [5:0]   tap_base;
  logic [9:0]   tap_re;
  logic [9:0]   tap_im;

  rr_kernel_fetch u_kernel_fetch (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .seq_valid    (seq_valid),
    .seq_pass     (seq_pass),
    .seq_kernel   (seq_kernel),
    .seq_sample   (seq_sample),
    .seq_tap      (seq_tap),
    .seq_base     (seq_base),
    .kg_enable    (kg_enable),
    .kg_address   (kg_address),
    .kg_read_data (kg_read_data),
    .tap_valid    (tap_valid),
    .tap_pass     (tap_pass),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap_kernel   (tap_kernel),
    .tap_sample   (tap_sample),
    .tap_base     (tap_base),
    .tap_re       (tap_re),
    .tap_im       (tap_im)
  );

  // ==========================================================================
  // Parameter broadcast
  // ==========================================================================

  logic         wm_enable;
  logic [7:0]   wm_address;
  logic [127:0] wm_read_data;
  logic [111:0] wm_entries;
  logic         par_valid;
  logic [4:0]   par_addr;
  logic [13:0]  par_data;

  // weight-map entries without their two unused bits
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      wm_entries[14*column +: 14] = wm_read_data[16*column +: 14];
    end
  end

  rr_parameter_broadcast #(
    .LANES (LANES)
  ) u_parameter_broadcast (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .cfg_first_pass (cfg_first_pass),
    .cfg_shift      (cfg_shift),
    .cfg_weights    (cfg_weights),
    .pass_started   (tap_valid && tap_pass),
    .params_ready   (params_ready),
    .sample_min     (sample_min),
    .sample_max     (sample_max),
    .params_taken   (params_taken),
    .wm_enable      (wm_enable),
    .wm_address     (wm_address),
    .wm_read_data   (wm_entries),
    .par_valid      (par_valid),
    .par_addr       (par_addr),
    .par_data       (par_data),
    .sample_error   (sample_error)
  );

  // ==========================================================================
  // Band writer and pixel distribution
  // ==========================================================================

  logic [7:0]   read_request;
  logic [63:0]  read_address;
  logic         release_valid;
  logic         release_buffer;
  logic [7:0]   band_enable;
  logic [7:0]   band_write;
  logic [63:0]  band_address;
  logic [63:0]  band_write_data;
  logic [511:0] band_read_data;

  logic [11:0]  pix_we0;
  logic [71:0]  pix_addr0;
  logic [95:0]  pix_data0;
  logic [11:0]  pix_we1;
  logic [71:0]  pix_addr1;
  logic [95:0]  pix_data1;

  // Both handshakes leave straight from registers that the synchronized
  // reset clears, so no gate stands between them and their pins.
  logic band_ready;
  logic output_valid;

  assign mask_ready = band_ready;
  assign out_valid  = output_valid;

  rr_band_writer #(
    .LANES (LANES)
  ) u_band_writer (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .run_start       (run_start),
    .cfg_passes      (cfg_passes),
    .cfg_first_pass  (cfg_first_pass),
    .mask_valid      (mask_valid),
    .mask_first      (mask_first),
    .mask_data       (mask_data),
    .mask_ready      (band_ready),
    .read_request    (read_request),
    .read_address    (read_address),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .buffer_full     (buffer_full),
    .band_enable     (band_enable),
    .band_write      (band_write),
    .band_address    (band_address),
    .band_write_data (band_write_data)
  );

  rr_pixel_distribution u_pixel_distribution (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .row_start      (row_start),
    .row_dy         (row_dy),
    .row_slot_base  (row_slot_base),
    .row_buffer     (row_buffer),
    .row_word       (row_word),
    .row_offset     (row_offset),
    .row_lanes      (row_lanes),
    .row_release    (row_release),
    .read_request   (read_request),
    .read_address   (read_address),
    .band_read_data (band_read_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .pix_we0        (pix_we0),
    .pix_addr0      (pix_addr0),
    .pix_data0      (pix_data0),
    .pix_we1        (pix_we1),
    .pix_addr1      (pix_addr1),
    .pix_data1      (pix_data1)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  rr_memories u_memories (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .run_start       (run_start),
    .run_done        (run_done),
    .mem_valid       (mem_valid),
    .mem_write       (mem_write),
    .mem_kernel_grid (mem_kernel_grid),
    .mem_macro       (mem_macro),
    .mem_word        (mem_word),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (mem_read_data),
    .kg_enable       (kg_enable),
    .kg_address      (kg_address),
    .kg_read_data    (kg_read_data),
    .wm_enable       (wm_enable),
    .wm_address      (wm_address),
    .wm_read_data    (wm_read_data),
    .band_enable     (band_enable),
    .band_write      (band_write),
    .band_address    (band_address),
    .band_write_data (band_write_data),
    .band_read_data  (band_read_data)
  );

  // ==========================================================================
  // Output unit
  // ==========================================================================

  logic [11:0]  res_valid;
  logic [47:0]  res_lane;
  logic [191:0] res_data;

  rr_output_unit #(
    .LANES (LANES)
  ) u_output_unit (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .slot_reserve  (slot_reserve),
    .slot_lanes    (slot_lanes),
    .slot_run_last (slot_run_last),
    .slot_free     (slot_free),
    .res_valid     (res_valid),
    .res_lane      (res_lane),
    .res_data      (res_data),
    .out_valid     (output_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .run_done      (run_done)
  );

  // ==========================================================================
  // Tile columns
  // ==========================================================================

  // Column c carries tiles c, c + 4 and c + 8 (position 0, 1 and 2).
  wire        column_reset_n    [4];
  wire        column_tap_valid  [4];
  wire        column_tap_pass   [4];
  wire        column_tap_first  [4];
  wire        column_tap_last   [4];
  wire [2:0]  column_tap_kernel [4];
  wire [3:0]  column_tap_sample [4];
  wire [5:0]  column_tap_base   [4];
  wire [9:0]  column_tap_re     [4];
  wire [9:0]  column_tap_im     [4];
  wire        column_par_valid  [4];
  wire [4:0]  column_par_addr   [4];
  wire [13:0] column_par_data   [4];
  wire [2:0]  column_pix_we0    [4];
  wire [17:0] column_pix_addr0  [4];
  wire [23:0] column_pix_data0  [4];
  wire [2:0]  column_pix_we1    [4];
  wire [17:0] column_pix_addr1  [4];
  wire [23:0] column_pix_data1  [4];
  wire [2:0]  column_res_valid  [4];
  wire [11:0] column_res_lane   [4];
  wire [47:0] column_res_data   [4];

  wire [11:0]  tile_res_valid;
  wire [47:0]  tile_res_lane;
  wire [191:0] tile_res_data;

  rr_column_stage u_column_stage_0 (
    .clk             (core_clk),
    .reset_in_n      (tile_reset_n),
    .reset_out_n     (column_reset_n[0]),
    .tap_valid       (tap_valid),
    .tap_pass        (tap_pass),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_kernel      (tap_kernel),
    .tap_sample      (tap_sample),
    .tap_base        (tap_base),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tile_tap_valid  (column_tap_valid[0]),
    .tile_tap_pass   (column_tap_pass[0]),
    .tile_tap_first  (column_tap_first[0]),
    .tile_tap_last   (column_tap_last[0]),
    .tile_tap_kernel (column_tap_kernel[0]),
    .tile_tap_sample (column_tap_sample[0]),
    .tile_tap_base   (column_tap_base[0]),
    .tile_tap_re     (column_tap_re[0]),
    .tile_tap_im     (column_tap_im[0]),
    .par_valid       (par_valid),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .tile_par_valid  (column_par_valid[0]),
    .tile_par_addr   (column_par_addr[0]),
    .tile_par_data   (column_par_data[0]),
    .pix_we0         ({pix_we0[8], pix_we0[4], pix_we0[0]}),
    .pix_addr0       ({pix_addr0[6*8 +: 6], pix_addr0[6*4 +: 6], pix_addr0[6*0 +: 6]}),
    .pix_data0       ({pix_data0[8*8 +: 8], pix_data0[8*4 +: 8], pix_data0[8*0 +: 8]}),
    .pix_we1         ({pix_we1[8], pix_we1[4], pix_we1[0]}),
    .pix_addr1       ({pix_addr1[6*8 +: 6], pix_addr1[6*4 +: 6], pix_addr1[6*0 +: 6]}),
    .pix_data1       ({pix_data1[8*8 +: 8], pix_data1[8*4 +: 8], pix_data1[8*0 +: 8]}),
    .tile_pix_we0    (column_pix_we0[0]),
    .tile_pix_addr0  (column_pix_addr0[0]),
    .tile_pix_data0  (column_pix_data0[0]),
    .tile_pix_we1    (column_pix_we1[0]),
    .tile_pix_addr1  (column_pix_addr1[0]),
    .tile_pix_data1  (column_pix_data1[0]),
    .tile_res_valid  ({tile_res_valid[8], tile_res_valid[4], tile_res_valid[0]}),
    .tile_res_lane   ({tile_res_lane[4*8 +: 4], tile_res_lane[4*4 +: 4], tile_res_lane[4*0 +: 4]}),
    .tile_res_data   ({tile_res_data[16*8 +: 16], tile_res_data[16*4 +: 16], tile_res_data[16*0 +: 16]}),
    .res_valid       (column_res_valid[0]),
    .res_lane        (column_res_lane[0]),
    .res_data        (column_res_data[0])
  );

  rr_column_stage u_column_stage_1 (
    .clk             (core_clk),
    .reset_in_n      (tile_reset_n),
    .reset_out_n     (column_reset_n[1]),
    .tap_valid       (tap_valid),
    .tap_pass        (tap_pass),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_kernel      (tap_kernel),
    .tap_sample      (tap_sample),
    .tap_base        (tap_base),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tile_tap_valid  (column_tap_valid[1]),
    .tile_tap_pass   (column_tap_pass[1]),
    .tile_tap_first  (column_tap_first[1]),
    .tile_tap_last   (column_tap_last[1]),
    .tile_tap_kernel (column_tap_kernel[1]),
    .tile_tap_sample (column_tap_sample[1]),
    .tile_tap_base   (column_tap_base[1]),
    .tile_tap_re     (column_tap_re[1]),
    .tile_tap_im     (column_tap_im[1]),
    .par_valid       (par_valid),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .tile_par_valid  (column_par_valid[1]),
    .tile_par_addr   (column_par_addr[1]),
    .tile_par_data   (column_par_data[1]),
    .pix_we0         ({pix_we0[9], pix_we0[5], pix_we0[1]}),
    .pix_addr0       ({pix_addr0[6*9 +: 6], pix_addr0[6*5 +: 6], pix_addr0[6*1 +: 6]}),
    .pix_data0       ({pix_data0[8*9 +: 8], pix_data0[8*5 +: 8], pix_data0[8*1 +: 8]}),
    .pix_we1         ({pix_we1[9], pix_we1[5], pix_we1[1]}),
    .pix_addr1       ({pix_addr1[6*9 +: 6], pix_addr1[6*5 +: 6], pix_addr1[6*1 +: 6]}),
    .pix_data1       ({pix_data1[8*9 +: 8], pix_data1[8*5 +: 8], pix_data1[8*1 +: 8]}),
    .tile_pix_we0    (column_pix_we0[1]),
    .tile_pix_addr0  (column_pix_addr0[1]),
    .tile_pix_data0  (column_pix_data0[1]),
    .tile_pix_we1    (column_pix_we1[1]),
    .tile_pix_addr1  (column_pix_addr1[1]),
    .tile_pix_data1  (column_pix_data1[1]),
    .tile_res_valid  ({tile_res_valid[9], tile_res_valid[5], tile_res_valid[1]}),
    .tile_res_lane   ({tile_res_lane[4*9 +: 4], tile_res_lane[4*5 +: 4], tile_res_lane[4*1 +: 4]}),
    .tile_res_data   ({tile_res_data[16*9 +: 16], tile_res_data[16*5 +: 16], tile_res_data[16*1 +: 16]}),
    .res_valid       (column_res_valid[1]),
    .res_lane        (column_res_lane[1]),
    .res_data        (column_res_data[1])
  );

  rr_column_stage u_column_stage_2 (
    .clk             (core_clk),
    .reset_in_n      (tile_reset_n),
    .reset_out_n     (column_reset_n[2]),
    .tap_valid       (tap_valid),
    .tap_pass        (tap_pass),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_kernel      (tap_kernel),
    .tap_sample      (tap_sample),
    .tap_base        (tap_base),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tile_tap_valid  (column_tap_valid[2]),
    .tile_tap_pass   (column_tap_pass[2]),
    .tile_tap_first  (column_tap_first[2]),
    .tile_tap_last   (column_tap_last[2]),
    .tile_tap_kernel (column_tap_kernel[2]),
    .tile_tap_sample (column_tap_sample[2]),
    .tile_tap_base   (column_tap_base[2]),
    .tile_tap_re     (column_tap_re[2]),
    .tile_tap_im     (column_tap_im[2]),
    .par_valid       (par_valid),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .tile_par_valid  (column_par_valid[2]),
    .tile_par_addr   (column_par_addr[2]),
    .tile_par_data   (column_par_data[2]),
    .pix_we0         ({pix_we0[10], pix_we0[6], pix_we0[2]}),
    .pix_addr0       ({pix_addr0[6*10 +: 6], pix_addr0[6*6 +: 6], pix_addr0[6*2 +: 6]}),
    .pix_data0       ({pix_data0[8*10 +: 8], pix_data0[8*6 +: 8], pix_data0[8*2 +: 8]}),
    .pix_we1         ({pix_we1[10], pix_we1[6], pix_we1[2]}),
    .pix_addr1       ({pix_addr1[6*10 +: 6], pix_addr1[6*6 +: 6], pix_addr1[6*2 +: 6]}),
    .pix_data1       ({pix_data1[8*10 +: 8], pix_data1[8*6 +: 8], pix_data1[8*2 +: 8]}),
    .tile_pix_we0    (column_pix_we0[2]),
    .tile_pix_addr0  (column_pix_addr0[2]),
    .tile_pix_data0  (column_pix_data0[2]),
    .tile_pix_we1    (column_pix_we1[2]),
    .tile_pix_addr1  (column_pix_addr1[2]),
    .tile_pix_data1  (column_pix_data1[2]),
    .tile_res_valid  ({tile_res_valid[10], tile_res_valid[6], tile_res_valid[2]}),
    .tile_res_lane   ({tile_res_lane[4*10 +: 4], tile_res_lane[4*6 +: 4], tile_res_lane[4*2 +: 4]}),
    .tile_res_data   ({tile_res_data[16*10 +: 16], tile_res_data[16*6 +: 16], tile_res_data[16*2 +: 16]}),
    .res_valid       (column_res_valid[2]),
    .res_lane        (column_res_lane[2]),
    .res_data        (column_res_data[2])
  );

  rr_column_stage u_column_stage_3 (
    .clk             (core_clk),
    .reset_in_n      (tile_reset_n),
    .reset_out_n     (column_reset_n[3]),
    .tap_valid       (tap_valid),
    .tap_pass        (tap_pass),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_kernel      (tap_kernel),
    .tap_sample      (tap_sample),
    .tap_base        (tap_base),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tile_tap_valid  (column_tap_valid[3]),
    .tile_tap_pass   (column_tap_pass[3]),
    .tile_tap_first  (column_tap_first[3]),
    .tile_tap_last   (column_tap_last[3]),
    .tile_tap_kernel (column_tap_kernel[3]),
    .tile_tap_sample (column_tap_sample[3]),
    .tile_tap_base   (column_tap_base[3]),
    .tile_tap_re     (column_tap_re[3]),
    .tile_tap_im     (column_tap_im[3]),
    .par_valid       (par_valid),
    .par_addr        (par_addr),
    .par_data        (par_data),
    .tile_par_valid  (column_par_valid[3]),
    .tile_par_addr   (column_par_addr[3]),
    .tile_par_data   (column_par_data[3]),
    .pix_we0         ({pix_we0[11], pix_we0[7], pix_we0[3]}),
    .pix_addr0       ({pix_addr0[6*11 +: 6], pix_addr0[6*7 +: 6], pix_addr0[6*3 +: 6]}),
    .pix_data0       ({pix_data0[8*11 +: 8], pix_data0[8*7 +: 8], pix_data0[8*3 +: 8]}),
    .pix_we1         ({pix_we1[11], pix_we1[7], pix_we1[3]}),
    .pix_addr1       ({pix_addr1[6*11 +: 6], pix_addr1[6*7 +: 6], pix_addr1[6*3 +: 6]}),
    .pix_data1       ({pix_data1[8*11 +: 8], pix_data1[8*7 +: 8], pix_data1[8*3 +: 8]}),
    .tile_pix_we0    (column_pix_we0[3]),
    .tile_pix_addr0  (column_pix_addr0[3]),
    .tile_pix_data0  (column_pix_data0[3]),
    .tile_pix_we1    (column_pix_we1[3]),
    .tile_pix_addr1  (column_pix_addr1[3]),
    .tile_pix_data1  (column_pix_data1[3]),
    .tile_res_valid  ({tile_res_valid[11], tile_res_valid[7], tile_res_valid[3]}),
    .tile_res_lane   ({tile_res_lane[4*11 +: 4], tile_res_lane[4*7 +: 4], tile_res_lane[4*3 +: 4]}),
    .tile_res_data   ({tile_res_data[16*11 +: 16], tile_res_data[16*7 +: 16], tile_res_data[16*3 +: 16]}),
    .res_valid       (column_res_valid[3]),
    .res_lane        (column_res_lane[3]),
    .res_data        (column_res_data[3])
  );

  // results back in tile order
  always_comb begin
    for (int tile = 0; tile < 12; tile++) begin
      res_valid[tile]          = column_res_valid[tile % 4][tile / 4];
      res_lane[4*tile +: 4]    = column_res_lane[tile % 4][4*(tile / 4) +: 4];
      res_data[16*tile +: 16]  = column_res_data[tile % 4][16*(tile / 4) +: 16];
    end
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  rr_tile u_tile_0 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[0]),
    .tap_valid  (column_tap_valid[0]),
    .tap_pass   (column_tap_pass[0]),
    .tap_first  (column_tap_first[0]),
    .tap_last   (column_tap_last[0]),
    .tap_kernel (column_tap_kernel[0]),
    .tap_sample (column_tap_sample[0]),
    .tap_base   (column_tap_base[0]),
    .tap_re     (column_tap_re[0]),
    .tap_im     (column_tap_im[0]),
    .pix_we0    (column_pix_we0[0][0]),
    .pix_addr0  (column_pix_addr0[0][5:0]),
    .pix_data0  (column_pix_data0[0][7:0]),
    .pix_we1    (column_pix_we1[0][0]),
    .pix_addr1  (column_pix_addr1[0][5:0]),
    .pix_data1  (column_pix_data1[0][7:0]),
    .par_valid  (column_par_valid[0]),
    .par_addr   (column_par_addr[0]),
    .par_data   (column_par_data[0]),
    .res_valid  (tile_res_valid[0]),
    .res_lane   (tile_res_lane[3:0]),
    .res_data   (tile_res_data[15:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  rr_tile u_tile_1 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[1]),
    .tap_valid  (column_tap_valid[1]),
    .tap_pass   (column_tap_pass[1]),
    .tap_first  (column_tap_first[1]),
    .tap_last   (column_tap_last[1]),
    .tap_kernel (column_tap_kernel[1]),
    .tap_sample (column_tap_sample[1]),
    .tap_base   (column_tap_base[1]),
    .tap_re     (column_tap_re[1]),
    .tap_im     (column_tap_im[1]),
    .pix_we0    (column_pix_we0[1][0]),
    .pix_addr0  (column_pix_addr0[1][5:0]),
    .pix_data0  (column_pix_data0[1][7:0]),
    .pix_we1    (column_pix_we1[1][0]),
    .pix_addr1  (column_pix_addr1[1][5:0]),
    .pix_data1  (column_pix_data1[1][7:0]),
    .par_valid  (column_par_valid[1]),
    .par_addr   (column_par_addr[1]),
    .par_data   (column_par_data[1]),
    .res_valid  (tile_res_valid[1]),
    .res_lane   (tile_res_lane[7:4]),
    .res_data   (tile_res_data[31:16]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  rr_tile u_tile_2 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[2]),
    .tap_valid  (column_tap_valid[2]),
    .tap_pass   (column_tap_pass[2]),
    .tap_first  (column_tap_first[2]),
    .tap_last   (column_tap_last[2]),
    .tap_kernel (column_tap_kernel[2]),
    .tap_sample (column_tap_sample[2]),
    .tap_base   (column_tap_base[2]),
    .tap_re     (column_tap_re[2]),
    .tap_im     (column_tap_im[2]),
    .pix_we0    (column_pix_we0[2][0]),
    .pix_addr0  (column_pix_addr0[2][5:0]),
    .pix_data0  (column_pix_data0[2][7:0]),
    .pix_we1    (column_pix_we1[2][0]),
    .pix_addr1  (column_pix_addr1[2][5:0]),
    .pix_data1  (column_pix_data1[2][7:0]),
    .par_valid  (column_par_valid[2]),
    .par_addr   (column_par_addr[2]),
    .par_data   (column_par_data[2]),
    .res_valid  (tile_res_valid[2]),
    .res_lane   (tile_res_lane[11:8]),
    .res_data   (tile_res_data[47:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  rr_tile u_tile_3 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[3]),
    .tap_valid  (column_tap_valid[3]),
    .tap_pass   (column_tap_pass[3]),
    .tap_first  (column_tap_first[3]),
    .tap_last   (column_tap_last[3]),
    .tap_kernel (column_tap_kernel[3]),
    .tap_sample (column_tap_sample[3]),
    .tap_base   (column_tap_base[3]),
    .tap_re     (column_tap_re[3]),
    .tap_im     (column_tap_im[3]),
    .pix_we0    (column_pix_we0[3][0]),
    .pix_addr0  (column_pix_addr0[3][5:0]),
    .pix_data0  (column_pix_data0[3][7:0]),
    .pix_we1    (column_pix_we1[3][0]),
    .pix_addr1  (column_pix_addr1[3][5:0]),
    .pix_data1  (column_pix_data1[3][7:0]),
    .par_valid  (column_par_valid[3]),
    .par_addr   (column_par_addr[3]),
    .par_data   (column_par_data[3]),
    .res_valid  (tile_res_valid[3]),
    .res_lane   (tile_res_lane[15:12]),
    .res_data   (tile_res_data[63:48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  rr_tile u_tile_4 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[0]),
    .tap_valid  (column_tap_valid[0]),
    .tap_pass   (column_tap_pass[0]),
    .tap_first  (column_tap_first[0]),
    .tap_last   (column_tap_last[0]),
    .tap_kernel (column_tap_kernel[0]),
    .tap_sample (column_tap_sample[0]),
    .tap_base   (column_tap_base[0]),
    .tap_re     (column_tap_re[0]),
    .tap_im     (column_tap_im[0]),
    .pix_we0    (column_pix_we0[0][1]),
    .pix_addr0  (column_pix_addr0[0][11:6]),
    .pix_data0  (column_pix_data0[0][15:8]),
    .pix_we1    (column_pix_we1[0][1]),
    .pix_addr1  (column_pix_addr1[0][11:6]),
    .pix_data1  (column_pix_data1[0][15:8]),
    .par_valid  (column_par_valid[0]),
    .par_addr   (column_par_addr[0]),
    .par_data   (column_par_data[0]),
    .res_valid  (tile_res_valid[4]),
    .res_lane   (tile_res_lane[19:16]),
    .res_data   (tile_res_data[79:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  rr_tile u_tile_5 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[1]),
    .tap_valid  (column_tap_valid[1]),
    .tap_pass   (column_tap_pass[1]),
    .tap_first  (column_tap_first[1]),
    .tap_last   (column_tap_last[1]),
    .tap_kernel (column_tap_kernel[1]),
    .tap_sample (column_tap_sample[1]),
    .tap_base   (column_tap_base[1]),
    .tap_re     (column_tap_re[1]),
    .tap_im     (column_tap_im[1]),
    .pix_we0    (column_pix_we0[1][1]),
    .pix_addr0  (column_pix_addr0[1][11:6]),
    .pix_data0  (column_pix_data0[1][15:8]),
    .pix_we1    (column_pix_we1[1][1]),
    .pix_addr1  (column_pix_addr1[1][11:6]),
    .pix_data1  (column_pix_data1[1][15:8]),
    .par_valid  (column_par_valid[1]),
    .par_addr   (column_par_addr[1]),
    .par_data   (column_par_data[1]),
    .res_valid  (tile_res_valid[5]),
    .res_lane   (tile_res_lane[23:20]),
    .res_data   (tile_res_data[95:80]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  rr_tile u_tile_6 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[2]),
    .tap_valid  (column_tap_valid[2]),
    .tap_pass   (column_tap_pass[2]),
    .tap_first  (column_tap_first[2]),
    .tap_last   (column_tap_last[2]),
    .tap_kernel (column_tap_kernel[2]),
    .tap_sample (column_tap_sample[2]),
    .tap_base   (column_tap_base[2]),
    .tap_re     (column_tap_re[2]),
    .tap_im     (column_tap_im[2]),
    .pix_we0    (column_pix_we0[2][1]),
    .pix_addr0  (column_pix_addr0[2][11:6]),
    .pix_data0  (column_pix_data0[2][15:8]),
    .pix_we1    (column_pix_we1[2][1]),
    .pix_addr1  (column_pix_addr1[2][11:6]),
    .pix_data1  (column_pix_data1[2][15:8]),
    .par_valid  (column_par_valid[2]),
    .par_addr   (column_par_addr[2]),
    .par_data   (column_par_data[2]),
    .res_valid  (tile_res_valid[6]),
    .res_lane   (tile_res_lane[27:24]),
    .res_data   (tile_res_data[111:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  rr_tile u_tile_7 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[3]),
    .tap_valid  (column_tap_valid[3]),
    .tap_pass   (column_tap_pass[3]),
    .tap_first  (column_tap_first[3]),
    .tap_last   (column_tap_last[3]),
    .tap_kernel (column_tap_kernel[3]),
    .tap_sample (column_tap_sample[3]),
    .tap_base   (column_tap_base[3]),
    .tap_re     (column_tap_re[3]),
    .tap_im     (column_tap_im[3]),
    .pix_we0    (column_pix_we0[3][1]),
    .pix_addr0  (column_pix_addr0[3][11:6]),
    .pix_data0  (column_pix_data0[3][15:8]),
    .pix_we1    (column_pix_we1[3][1]),
    .pix_addr1  (column_pix_addr1[3][11:6]),
    .pix_data1  (column_pix_data1[3][15:8]),
    .par_valid  (column_par_valid[3]),
    .par_addr   (column_par_addr[3]),
    .par_data   (column_par_data[3]),
    .res_valid  (tile_res_valid[7]),
    .res_lane   (tile_res_lane[31:28]),
    .res_data   (tile_res_data[127:112]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  rr_tile u_tile_8 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[0]),
    .tap_valid  (column_tap_valid[0]),
    .tap_pass   (column_tap_pass[0]),
    .tap_first  (column_tap_first[0]),
    .tap_last   (column_tap_last[0]),
    .tap_kernel (column_tap_kernel[0]),
    .tap_sample (column_tap_sample[0]),
    .tap_base   (column_tap_base[0]),
    .tap_re     (column_tap_re[0]),
    .tap_im     (column_tap_im[0]),
    .pix_we0    (column_pix_we0[0][2]),
    .pix_addr0  (column_pix_addr0[0][17:12]),
    .pix_data0  (column_pix_data0[0][23:16]),
    .pix_we1    (column_pix_we1[0][2]),
    .pix_addr1  (column_pix_addr1[0][17:12]),
    .pix_data1  (column_pix_data1[0][23:16]),
    .par_valid  (column_par_valid[0]),
    .par_addr   (column_par_addr[0]),
    .par_data   (column_par_data[0]),
    .res_valid  (tile_res_valid[8]),
    .res_lane   (tile_res_lane[35:32]),
    .res_data   (tile_res_data[143:128]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16])
  );

  rr_tile u_tile_9 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[1]),
    .tap_valid  (column_tap_valid[1]),
    .tap_pass   (column_tap_pass[1]),
    .tap_first  (column_tap_first[1]),
    .tap_last   (column_tap_last[1]),
    .tap_kernel (column_tap_kernel[1]),
    .tap_sample (column_tap_sample[1]),
    .tap_base   (column_tap_base[1]),
    .tap_re     (column_tap_re[1]),
    .tap_im     (column_tap_im[1]),
    .pix_we0    (column_pix_we0[1][2]),
    .pix_addr0  (column_pix_addr0[1][17:12]),
    .pix_data0  (column_pix_data0[1][23:16]),
    .pix_we1    (column_pix_we1[1][2]),
    .pix_addr1  (column_pix_addr1[1][17:12]),
    .pix_data1  (column_pix_data1[1][23:16]),
    .par_valid  (column_par_valid[1]),
    .par_addr   (column_par_addr[1]),
    .par_data   (column_par_data[1]),
    .res_valid  (tile_res_valid[9]),
    .res_lane   (tile_res_lane[39:36]),
    .res_data   (tile_res_data[159:144]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:18]),
    .scan_out   (scan_out[19:18])
  );

  rr_tile u_tile_10 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[2]),
    .tap_valid  (column_tap_valid[2]),
    .tap_pass   (column_tap_pass[2]),
    .tap_first  (column_tap_first[2]),
    .tap_last   (column_tap_last[2]),
    .tap_kernel (column_tap_kernel[2]),
    .tap_sample (column_tap_sample[2]),
    .tap_base   (column_tap_base[2]),
    .tap_re     (column_tap_re[2]),
    .tap_im     (column_tap_im[2]),
    .pix_we0    (column_pix_we0[2][2]),
    .pix_addr0  (column_pix_addr0[2][17:12]),
    .pix_data0  (column_pix_data0[2][23:16]),
    .pix_we1    (column_pix_we1[2][2]),
    .pix_addr1  (column_pix_addr1[2][17:12]),
    .pix_data1  (column_pix_data1[2][23:16]),
    .par_valid  (column_par_valid[2]),
    .par_addr   (column_par_addr[2]),
    .par_data   (column_par_data[2]),
    .res_valid  (tile_res_valid[10]),
    .res_lane   (tile_res_lane[43:40]),
    .res_data   (tile_res_data[175:160]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[21:20]),
    .scan_out   (scan_out[21:20])
  );

  rr_tile u_tile_11 (
    .core_clk   (core_clk),
    .rst_n      (column_reset_n[3]),
    .tap_valid  (column_tap_valid[3]),
    .tap_pass   (column_tap_pass[3]),
    .tap_first  (column_tap_first[3]),
    .tap_last   (column_tap_last[3]),
    .tap_kernel (column_tap_kernel[3]),
    .tap_sample (column_tap_sample[3]),
    .tap_base   (column_tap_base[3]),
    .tap_re     (column_tap_re[3]),
    .tap_im     (column_tap_im[3]),
    .pix_we0    (column_pix_we0[3][2]),
    .pix_addr0  (column_pix_addr0[3][17:12]),
    .pix_data0  (column_pix_data0[3][23:16]),
    .pix_we1    (column_pix_we1[3][2]),
    .pix_addr1  (column_pix_addr1[3][17:12]),
    .pix_data1  (column_pix_data1[3][23:16]),
    .par_valid  (column_par_valid[3]),
    .par_addr   (column_par_addr[3]),
    .par_data   (column_par_data[3]),
    .res_valid  (tile_res_valid[11]),
    .res_lane   (tile_res_lane[47:44]),
    .res_data   (tile_res_data[191:176]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:22]),
    .scan_out   (scan_out[23:22])
  );

  // the top's own chains are stitched after placement
  assign scan_out[31:24] = 8'd0;

endmodule
