// ============================================================================
// rr_tile.sv : hardened render tile, one scan row
// ============================================================================

module rr_tile #(
  parameter int LANES = rr_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        tap_valid,
  input  logic        tap_pass,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [2:0]  tap_kernel,
  input  logic [3:0]  tap_sample,
  input  logic [5:0]  tap_base,
  input  logic [9:0]  tap_re,
  input  logic [9:0]  tap_im,

  input  logic        pix_we0,
  input  logic [5:0]  pix_addr0,
  input  logic [7:0]  pix_data0,
  input  logic        pix_we1,
  input  logic [5:0]  pix_addr1,
  input  logic [7:0]  pix_data1,

  input  logic        par_valid,
  input  logic [4:0]  par_addr,
  input  logic [13:0] par_data,

  output logic        res_valid,
  output logic [3:0]  res_lane,
  output logic [15:0] res_data,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // ==========================================================================
  // T0 pin registers
  // ==========================================================================

  logic        reset_n;
  logic        tap_valid_q;
  logic        tap_pass_q;
  logic        tap_first_q;
  logic        tap_last_q;
  logic [2:0]  tap_kernel_q;
  logic [3:0]  tap_sample_q;
  logic [5:0]  tap_base_q;
  logic [9:0]  tap_re_q;
  logic [9:0]  tap_im_q;
  logic        pix_we0_q;
  logic [5:0]  pix_addr0_q;
  logic [7:0]  pix_data0_q;
  logic        pix_we1_q;
  logic [5:0]  pix_addr1_q;
  logic [7:0]  pix_data1_q;
  logic        par_valid_q;
  logic [4:0]  par_addr_q;
  logic [13:0] par_data_q;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tap_valid_q <= 1'b0;
      pix_we0_q   <= 1'b0;
      pix_we1_q   <= 1'b0;
      par_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      pix_we0_q   <= pix_we0;
      pix_we1_q   <= pix_we1;
      par_valid_q <= par_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_pass_q   <= tap_pass;
    tap_first_q  <= tap_first;
    tap_last_q   <= tap_last;
    tap_kernel_q <= tap_kernel;
    tap_sample_q <= tap_sample;
    tap_base_q   <= tap_base;
    tap_re_q     <= tap_re;
    tap_im_q     <= tap_im;
    pix_addr0_q  <= pix_addr0;
    pix_data0_q  <= pix_data0;
    pix_addr1_q  <= pix_addr1;
    pix_data1_q  <= pix_data1;
    par_addr_q   <= par_addr;
    par_data_q   <= par_data;
  end

  // ==========================================================================
  // Parameters
  // ==========================================================================

  logic [3:0] next_lane_count;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      next_lane_count <= '0;
    end else if (par_valid_q && (par_addr_q == 5'd16)) begin
      next_lane_count <= par_data_q[3:0];
    end
  end

  logic [5:0][11:0] kernel_weight;
  logic [5:0]       output_shift;

  for (genvar kernel = 0; kernel < 6; kernel++) begin : g_weight
    logic        weight_clk;
    logic [11:0] weight;

    rr_clock_gate u_weight_gate (
      .clk         (core_clk),
      .enable      (par_valid_q && (par_addr_q == 5'(24 + kernel))),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= par_data_q[11:0];
    end

    assign kernel_weight[kernel] = weight;
  end

  logic shift_clk;

  rr_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (par_valid_q && (par_addr_q == 5'd30)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    output_shift <= par_data_q[5:0];
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [LANES-1:0][5:0] read_address;
  logic [LANES-1:0][7:0] read_data;

  rr_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .write_enable0  (pix_we0_q),
    .write_address0 (pix_addr0_q),
    .write_data0    (pix_data0_q),
    .write_enable1  (pix_we1_q),
    .write_address1 (pix_addr1_q),
    .write_data1    (pix_data1_q),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]        job_pending;
  logic [LANES-1:0]        job_grant;
  logic [LANES-1:0][2:0]   job_kernel;
  logic [LANES-1:0][9:0]   job_blend;
  logic [LANES-1:0][25:0]  hold0_re;
  logic [LANES-1:0][25:0]  hold0_im;
  logic [LANES-1:0][25:0]  hold1_re;
  logic [LANES-1:0][25:0]  hold1_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rr_lane #(
      .INDEX (lane)
    ) u_lane (
      .core_clk        (core_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .tap_valid       (tap_valid_q),
      .tap_pass        (tap_pass_q),
      .tap_first       (tap_first_q),
      .tap_last        (tap_last_q),
      .tap_kernel      (tap_kernel_q),
      .tap_sample      (tap_sample_q),
      .tap_base        (tap_base_q),
      .tap_re          (tap_re_q),
      .tap_im          (tap_im_q),
      .parameter_write (par_valid_q && (par_addr_q == 5'(lane))),
      .parameter_data  (par_data_q),
      .active_next     (next_lane_count > 4'(lane)),
      .read_address    (read_address[lane]),
      .read_data       (read_data[lane]),
      .job_grant       (job_grant[lane]),
      .job_pending     (job_pending[lane]),
      .job_kernel      (job_kernel[lane]),
      .job_blend       (job_blend[lane]),
      .hold0_re        (hold0_re[lane]),
      .hold0_im        (hold0_im[lane]),
      .hold1_re        (hold1_re[lane]),
      .hold1_im        (hold1_im[lane])
    );
  end

  // ==========================================================================
  // Shared unit
  // ==========================================================================

  rr_shared_unit #(
    .LANES (LANES)
  ) u_shared_unit (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .job_pending   (job_pending),
    .job_grant     (job_grant),
    .job_kernel    (job_kernel),
    .job_blend     (job_blend),
    .hold0_re      (hold0_re),
    .hold0_im      (hold0_im),
    .hold1_re      (hold1_re),
    .hold1_im      (hold1_im),
    .kernel_weight (kernel_weight),
    .output_shift  (output_shift),
    .result_valid  (res_valid),
    .result_lane   (res_lane),
    .result_data   (res_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
