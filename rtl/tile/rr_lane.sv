// ============================================================================
// rr_lane.sv : complex multiply-accumulate lane with hold registers
// ============================================================================

module rr_lane #(
  parameter int INDEX = 0
) (
  input  logic               core_clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               tap_valid,
  input  logic               tap_pass,
  input  logic               tap_first,
  input  logic               tap_last,
  input  logic [2:0]         tap_kernel,
  input  logic [3:0]         tap_sample,
  input  logic [5:0]         tap_base,
  input  logic signed [9:0]  tap_re,
  input  logic signed [9:0]  tap_im,

  input  logic               parameter_write,
  input  logic [13:0]        parameter_data,
  input  logic               active_next,

  output logic [5:0]         read_address,
  input  logic [7:0]         read_data,

  input  logic               job_grant,
  output logic               job_pending,
  output logic [2:0]         job_kernel,
  output logic [9:0]         job_blend,
  output logic signed [25:0] hold0_re,
  output logic signed [25:0] hold0_im,
  output logic signed [25:0] hold1_re,
  output logic signed [25:0] hold1_im
);

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic       next_clk;
  logic [3:0] next_sample;
  logic [9:0] next_blend;

  rr_clock_gate u_next_gate (
    .clk         (core_clk),
    .enable      (parameter_write),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  // A bracket of 15 is an error and is taken as 14
  always_ff @(posedge next_clk) begin
    next_sample <= (parameter_data[13:10] == 4'd15) ? 4'd14 : parameter_data[13:10];
    next_blend  <= parameter_data[9:0];
  end

  logic       pass_start;
  logic       current_clk;
  logic [3:0] bracket_sample;
  logic [9:0] blend_weight;
  logic       active;

  assign pass_start = tap_valid && tap_pass;

  rr_clock_gate u_current_gate (
    .clk         (core_clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    bracket_sample <= next_sample;
    blend_weight   <= next_blend;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (pass_start) begin
      active <= active_next;
    end
  end

  // ==========================================================================
  // Bracket match
  // ==========================================================================

  // The match is taken at T0, before a following tap_pass can swap the
  // bracket, and held until the sums reach the hold registers.
  logic sample_end;
  logic lane_end;
  logic match_low;
  logic match_high;
  logic capture_low;
  logic capture_high;

  assign sample_end = tap_valid && tap_last;
  assign lane_end   = sample_end && active;
  assign match_low  = lane_end && (tap_sample == bracket_sample);
  assign match_high = lane_end && (tap_sample == bracket_sample + 4'd1);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      capture_low  <= 1'b0;
      capture_high <= 1'b0;
    end else if (sample_end) begin
      capture_low  <= match_low;
      capture_high <= match_high;
    end
  end

  // Job fields keep the blend weight of the pass that captured hold 1
  logic job_clk;

  rr_clock_gate u_job_gate (
    .clk         (core_clk),
    .enable      (match_high),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_blend  <= blend_weight;
    job_kernel <= tap_kernel;
  end

  // ==========================================================================
  // T1 lane copies
  // ==========================================================================

  logic              stage1_valid;
  logic              stage1_first;
  logic              stage1_last;
  logic signed [9:0] stage1_re;
  logic signed [9:0] stage1_im;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= tap_valid;
      stage1_last  <= tap_valid && tap_last;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_first <= tap_first;
    stage1_re    <= tap_re;
    stage1_im    <= tap_im;
    read_address <= tap_base + 6'(INDEX);
  end

  // ==========================================================================
  // T2 register-file read
  // ==========================================================================

  logic              stage2_valid;
  logic              stage2_first;
  logic              stage2_last;
  logic [7:0]        pixel;
  logic signed [9:0] stage2_re;
  logic signed [9:0] stage2_im;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_first <= stage1_first;
    pixel        <= read_data;
    stage2_re    <= stage1_re;
    stage2_im    <= stage1_im;
  end

  // ==========================================================================
  // T3 partial products
  // ==========================================================================

  logic               stage3_valid;
  logic               stage3_first;
  logic               stage3_last;
  logic signed [4:0]  pixel_low;
  logic signed [4:0]  pixel_high;
  logic signed [13:0] partial_re_low;
  logic signed [13:0] partial_re_high;
  logic signed [13:0] partial_im_low;
  logic signed [13:0] partial_im_high;

  assign pixel_low  = {1'b0, pixel[3:0]};
  assign pixel_high = {1'b0, pixel[7:4]};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_last  <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_last  <= stage2_last;
    end
  end

  always_ff @(posedge core_clk) begin
    stage3_first    <= stage2_first;
    partial_re_low  <= stage2_re * pixel_low;
    partial_re_high <= stage2_re * pixel_high;
    partial_im_low  <= stage2_im * pixel_low;
    partial_im_high <= stage2_im * pixel_high;
  end

  // ==========================================================================
  // T4 product
  // ==========================================================================

  logic               stage4_valid;
  logic               stage4_first;
  logic               stage4_last;
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_last  <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_last  <= stage3_last;
    end
  end

  always_ff @(posedge core_clk) begin
    stage4_first <= stage3_first;
    product_re   <= 18'(partial_re_low) + (18'(partial_re_high) <<< 4);
    product_im   <= 18'(partial_im_low) + (18'(partial_im_high) <<< 4);
  end

  // ==========================================================================
  // T5 accumulate
  // ==========================================================================

  logic               accumulate_clk;
  logic               stage5_last;
  logic signed [25:0] accumulator_re;
  logic signed [25:0] accumulator_im;

  rr_clock_gate u_accumulate_gate (
    .clk         (core_clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (stage4_first) begin
      accumulator_re <= 26'(product_re);
      accumulator_im <= 26'(product_im);
    end else begin
      accumulator_re <= accumulator_re + 26'(product_re);
      accumulator_im <= accumulator_im + 26'(product_im);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage5_last <= 1'b0;
    end else begin
      stage5_last <= stage4_last;
    end
  end

  // ==========================================================================
  // Hold registers
  // ==========================================================================

  logic hold0_clk;
  logic hold1_clk;

  rr_clock_gate u_hold0_gate (
    .clk         (core_clk),
    .enable      (stage5_last && capture_low),
    .test_enable (scan_en),
    .gated_clk   (hold0_clk)
  );

  rr_clock_gate u_hold1_gate (
    .clk         (core_clk),
    .enable      (stage5_last && capture_high),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0_re <= accumulator_re;
    hold0_im <= accumulator_im;
  end

  always_ff @(posedge hold1_clk) begin
    hold1_re <= accumulator_re;
    hold1_im <= accumulator_im;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      job_pending <= 1'b0;
    end else if (stage5_last && capture_high) begin
      job_pending <= 1'b1;
    end else if (job_grant) begin
      job_pending <= 1'b0;
    end
  end

endmodule
