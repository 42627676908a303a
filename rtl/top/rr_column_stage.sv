// ============================================================================
// rr_column_stage.sv : channel register stage of one tile column
// ============================================================================

module rr_column_stage (
  input  logic        clk,

  input  logic        reset_in_n,
  output logic        reset_out_n,

  input  logic        tap_valid,
  input  logic        tap_pass,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [2:0]  tap_kernel,
  input  logic [3:0]  tap_sample,
  input  logic [5:0]  tap_base,
  input  logic [9:0]  tap_re,
  input  logic [9:0]  tap_im,
  output logic        tile_tap_valid,
  output logic        tile_tap_pass,
  output logic        tile_tap_first,
  output logic        tile_tap_last,
  output logic [2:0]  tile_tap_kernel,
  output logic [3:0]  tile_tap_sample,
  output logic [5:0]  tile_tap_base,
  output logic [9:0]  tile_tap_re,
  output logic [9:0]  tile_tap_im,

  input  logic        par_valid,
  input  logic [4:0]  par_addr,
  input  logic [13:0] par_data,
  output logic        tile_par_valid,
  output logic [4:0]  tile_par_addr,
  output logic [13:0] tile_par_data,

  input  logic [2:0]  pix_we0,
  input  logic [17:0] pix_addr0,
  input  logic [23:0] pix_data0,
  input  logic [2:0]  pix_we1,
  input  logic [17:0] pix_addr1,
  input  logic [23:0] pix_data1,
  output logic [2:0]  tile_pix_we0,
  output logic [17:0] tile_pix_addr0,
  output logic [23:0] tile_pix_data0,
  output logic [2:0]  tile_pix_we1,
  output logic [17:0] tile_pix_addr1,
  output logic [23:0] tile_pix_data1,

  input  logic [2:0]  tile_res_valid,
  input  logic [11:0] tile_res_lane,
  input  logic [47:0] tile_res_data,
  output logic [2:0]  res_valid,
  output logic [11:0] res_lane,
  output logic [47:0] res_data
);

  // Valid bits carry no reset. Their sources in the top are reset, and the
  // tiles leave reset two cycles after the top, so this stage is flushed
  // before a tile can act on it.

  // tap and parameter broadcast
  always_ff @(posedge clk) begin
    reset_out_n     <= reset_in_n;
    tile_tap_valid  <= tap_valid;
    tile_tap_pass   <= tap_pass;
    tile_tap_first  <= tap_first;
    tile_tap_last   <= tap_last;
    tile_tap_kernel <= tap_kernel;
    tile_tap_sample <= tap_sample;
    tile_tap_base   <= tap_base;
    tile_tap_re     <= tap_re;
    tile_tap_im     <= tap_im;
    tile_par_valid  <= par_valid;
    tile_par_addr   <= par_addr;
    tile_par_data   <= par_data;
  end

  // pixel streams
  always_ff @(posedge clk) begin
    tile_pix_we0   <= pix_we0;
    tile_pix_addr0 <= pix_addr0;
    tile_pix_data0 <= pix_data0;
    tile_pix_we1   <= pix_we1;
    tile_pix_addr1 <= pix_addr1;
    tile_pix_data1 <= pix_data1;
  end

  // results
  always_ff @(posedge clk) begin
    res_valid <= tile_res_valid;
    res_lane  <= tile_res_lane;
    res_data  <= tile_res_data;
  end

endmodule
