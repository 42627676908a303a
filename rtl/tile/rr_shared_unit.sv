// ============================================================================
// rr_shared_unit.sv : blend, square, scale and output rounding
// ============================================================================

module rr_shared_unit #(
  parameter int LANES = 8
) (
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              job_pending,
  output logic [LANES-1:0]              job_grant,
  input  logic [LANES-1:0][2:0]         job_kernel,
  input  logic [LANES-1:0][9:0]         job_blend,
  input  logic [LANES-1:0][25:0]        hold0_re,
  input  logic [LANES-1:0][25:0]        hold0_im,
  input  logic [LANES-1:0][25:0]        hold1_re,
  input  logic [LANES-1:0][25:0]        hold1_im,

  input  logic [5:0][11:0]              kernel_weight,
  input  logic [5:0]                    output_shift,

  output logic                          result_valid,
  output logic [3:0]                    result_lane,
  output logic [15:0]                   result_data
);

  // ==========================================================================
  // Job select
  // ==========================================================================

  // Fixed priority, lowest lane first
  always_comb begin
    job_grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_pending[lane] && (job_grant == '0)) begin
        job_grant[lane] = 1'b1;
      end
    end
  end

  logic [3:0]  grant_lane;
  logic [2:0]  grant_kernel;
  logic [9:0]  grant_blend;
  logic [25:0] grant_hold0_re;
  logic [25:0] grant_hold0_im;
  logic [25:0] grant_hold1_re;
  logic [25:0] grant_hold1_im;

  always_comb begin
    grant_lane     = '0;
    grant_kernel   = '0;
    grant_blend    = '0;
    grant_hold0_re = '0;
    grant_hold0_im = '0;
    grant_hold1_re = '0;
    grant_hold1_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_lane     |= {4{job_grant[lane]}} & 4'(lane);
      grant_kernel   |= {3{job_grant[lane]}} & job_kernel[lane];
      grant_blend    |= {10{job_grant[lane]}} & job_blend[lane];
      grant_hold0_re |= {26{job_grant[lane]}} & hold0_re[lane];
      grant_hold0_im |= {26{job_grant[lane]}} & hold0_im[lane];
      grant_hold1_re |= {26{job_grant[lane]}} & hold1_re[lane];
      grant_hold1_im |= {26{job_grant[lane]}} & hold1_im[lane];
    end
  end

  logic               select_valid;
  logic               select_clk;
  logic [3:0]         select_lane;
  logic [2:0]         select_kernel;
  logic [9:0]         select_blend;
  logic signed [25:0] select_hold0_re;
  logic signed [25:0] select_hold0_im;
  logic signed [25:0] select_hold1_re;
  logic signed [25:0] select_hold1_im;

  rr_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (|job_pending),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_lane     <= grant_lane;
    select_kernel   <= grant_kernel;
    select_blend    <= grant_blend;
    select_hold0_re <= grant_hold0_re;
    select_hold0_im <= grant_hold0_im;
    select_hold1_re <= grant_hold1_re;
    select_hold1_im <= grant_hold1_im;
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // w * H0 + (1024 - w) * H1 is formed as w * (H0 - H1) + 1024 * H1. Only
  // bits 34:17 of the sum are kept, so the terms are added modulo 2^35.

  // Difference
  logic               difference_valid;
  logic               difference_clk;
  logic [3:0]         difference_lane;
  logic [2:0]         difference_kernel;
  logic [9:0]         difference_blend;
  logic signed [26:0] difference_re;
  logic signed [26:0] difference_im;
  logic [24:0]        difference_hold1_re;
  logic [24:0]        difference_hold1_im;

  rr_clock_gate u_difference_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_lane     <= select_lane;
    difference_kernel   <= select_kernel;
    difference_blend    <= select_blend;
    difference_re       <= select_hold0_re - select_hold1_re;
    difference_im       <= select_hold0_im - select_hold1_im;
    difference_hold1_re <= select_hold1_re[24:0];
    difference_hold1_im <= select_hold1_im[24:0];
  end

  // Partial products of w by 9-bit slices of the difference
  logic               blend_part_valid;
  logic               blend_part_clk;
  logic [3:0]         blend_part_lane;
  logic [2:0]         blend_part_kernel;
  logic signed [10:0] blend_signed;
  logic signed [8:0]  difference_re_top;
  logic signed [8:0]  difference_im_top;
  logic [18:0]        blend_part_re0;
  logic [18:0]        blend_part_re1;
  logic [16:0]        blend_part_re2;
  logic [18:0]        blend_part_im0;
  logic [18:0]        blend_part_im1;
  logic [16:0]        blend_part_im2;
  logic [24:0]        blend_part_hold1_re;
  logic [24:0]        blend_part_hold1_im;

  assign blend_signed      = {1'b0, difference_blend};
  assign difference_re_top = difference_re[26:18];
  assign difference_im_top = difference_im[26:18];

  rr_clock_gate u_blend_part_gate (
    .clk         (core_clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_part_clk)
  );

  always_ff @(posedge blend_part_clk) begin
    blend_part_lane     <= difference_lane;
    blend_part_kernel   <= difference_kernel;
    blend_part_re0      <= difference_blend * difference_re[8:0];
    blend_part_re1      <= difference_blend * difference_re[17:9];
    blend_part_re2      <= blend_signed * difference_re_top;
    blend_part_im0      <= difference_blend * difference_im[8:0];
    blend_part_im1      <= difference_blend * difference_im[17:9];
    blend_part_im2      <= blend_signed * difference_im_top;
    blend_part_hold1_re <= difference_hold1_re;
    blend_part_hold1_im <= difference_hold1_im;
  end

  // Low sum and high sum with the rounding constant, both from bit 10 up
  logic        blend_sum_valid;
  logic        blend_sum_clk;
  logic [3:0]  blend_sum_lane;
  logic [2:0]  blend_sum_kernel;
  logic [24:0] blend_top_re;
  logic [24:0] blend_top_im;
  logic [17:0] blend_sum_low_re;
  logic [17:0] blend_sum_low_im;
  logic [24:0] blend_sum_high_re;
  logic [24:0] blend_sum_high_im;

  assign blend_top_re = {blend_part_re2, 8'd0};
  assign blend_top_im = {blend_part_im2, 8'd0};

  rr_clock_gate u_blend_sum_gate (
    .clk         (core_clk),
    .enable      (blend_part_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_sum_clk)
  );

  always_ff @(posedge blend_sum_clk) begin
    blend_sum_lane    <= blend_part_lane;
    blend_sum_kernel  <= blend_part_kernel;
    blend_sum_low_re  <= 18'((28'(blend_part_re0) + (28'(blend_part_re1) << 9)) >> 10);
    blend_sum_low_im  <= 18'((28'(blend_part_im0) + (28'(blend_part_im1) << 9)) >> 10);
    blend_sum_high_re <= blend_top_re + blend_part_hold1_re + 25'd64;
    blend_sum_high_im <= blend_top_im + blend_part_hold1_im + 25'd64;
  end

  // Blended values, 18 bits signed
  logic               blend_valid;
  logic               blend_clk;
  logic [3:0]         blend_lane;
  logic [2:0]         blend_kernel;
  logic signed [17:0] blend_re;
  logic signed [17:0] blend_im;

  rr_clock_gate u_blend_gate (
    .clk         (core_clk),
    .enable      (blend_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    blend_lane   <= blend_sum_lane;
    blend_kernel <= blend_sum_kernel;
    blend_re     <= 18'((25'(blend_sum_low_re) + blend_sum_high_re) >> 7);
    blend_im     <= 18'((25'(blend_sum_low_im) + blend_sum_high_im) >> 7);
  end

  // ==========================================================================
  // Square
  // ==========================================================================

  // B = Bh * 2^9 + Bl with Bh signed and Bl unsigned, so
  // B^2 = Bh^2 * 2^18 + Bh * Bl * 2^10 + Bl^2.
  logic               square_part_valid;
  logic               square_part_clk;
  logic [3:0]         square_part_lane;
  logic [2:0]         square_part_kernel;
  logic signed [8:0]  blend_re_top;
  logic signed [8:0]  blend_im_top;
  logic signed [9:0]  blend_re_bottom;
  logic signed [9:0]  blend_im_bottom;
  logic [16:0]        top_square_re;
  logic [16:0]        top_square_im;
  logic signed [17:0] cross_re;
  logic signed [17:0] cross_im;
  logic [17:0]        bottom_square_re;
  logic [17:0]        bottom_square_im;

  assign blend_re_top    = blend_re[17:9];
  assign blend_im_top    = blend_im[17:9];
  assign blend_re_bottom = {1'b0, blend_re[8:0]};
  assign blend_im_bottom = {1'b0, blend_im[8:0]};

  rr_clock_gate u_square_part_gate (
    .clk         (core_clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (square_part_clk)
  );

  always_ff @(posedge square_part_clk) begin
    square_part_lane   <= blend_lane;
    square_part_kernel <= blend_kernel;
    top_square_re      <= blend_re_top * blend_re_top;
    top_square_im      <= blend_im_top * blend_im_top;
    cross_re           <= blend_re_top * blend_re_bottom;
    cross_im           <= blend_im_top * blend_im_bottom;
    bottom_square_re   <= blend_re[8:0] * blend_re[8:0];
    bottom_square_im   <= blend_im[8:0] * blend_im[8:0];
  end

  logic        square_valid;
  logic        square_clk;
  logic [3:0]  square_lane;
  logic [2:0]  square_kernel;
  logic [34:0] square_re;
  logic [34:0] square_im;

  rr_clock_gate u_square_gate (
    .clk         (core_clk),
    .enable      (square_part_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_lane   <= square_part_lane;
    square_kernel <= square_part_kernel;
    square_re     <= {top_square_re, bottom_square_re} + {{7{cross_re[17]}}, cross_re, 10'd0};
    square_im     <= {top_square_im, bottom_square_im} + {{7{cross_im[17]}}, cross_im, 10'd0};
  end

  // Magnitude and kernel weight
  logic        magnitude_valid;
  logic        magnitude_clk;
  logic [3:0]  magnitude_lane;
  logic [2:0]  magnitude_kernel;
  logic [35:0] magnitude;
  logic [11:0] magnitude_weight;
  logic [11:0] selected_weight;

  always_comb begin
    case (square_kernel)
      3'd0:    selected_weight = kernel_weight[0];
      3'd1:    selected_weight = kernel_weight[1];
      3'd2:    selected_weight = kernel_weight[2];
      3'd3:    selected_weight = kernel_weight[3];
      3'd4:    selected_weight = kernel_weight[4];
      3'd5:    selected_weight = kernel_weight[5];
      default: selected_weight = '0;
    endcase
  end

  rr_clock_gate u_magnitude_gate (
    .clk         (core_clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_lane   <= square_lane;
    magnitude_kernel <= square_kernel;
    magnitude        <= 36'(square_re) + 36'(square_im);
    magnitude_weight <= selected_weight;
  end

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic        scale_part_valid;
  logic        scale_part_clk;
  logic [3:0]  scale_part_lane;
  logic [2:0]  scale_part_kernel;
  logic [23:0] scale_part0;
  logic [23:0] scale_part1;
  logic [23:0] scale_part2;

  rr_clock_gate u_scale_part_gate (
    .clk         (core_clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_part_clk)
  );

  always_ff @(posedge scale_part_clk) begin
    scale_part_lane   <= magnitude_lane;
    scale_part_kernel <= magnitude_kernel;
    scale_part0       <= magnitude_weight * magnitude[11:0];
    scale_part1       <= magnitude_weight * magnitude[23:12];
    scale_part2       <= magnitude_weight * magnitude[35:24];
  end

  // Scaled term and the lane's running sum, cleared at kernel 0
  logic        scale_valid;
  logic        scale_clk;
  logic [3:0]  scale_lane;
  logic [2:0]  scale_kernel;
  logic [47:0] scaled;
  logic [50:0] previous_sum;
  logic [LANES-1:0][50:0] lane_sum;
  logic [50:0] read_sum;

  always_comb begin
    read_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scale_part_lane == 4'(lane)) begin
        read_sum = lane_sum[lane];
      end
    end
  end

  rr_clock_gate u_scale_gate (
    .clk         (core_clk),
    .enable      (scale_part_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_lane   <= scale_part_lane;
    scale_kernel <= scale_part_kernel;
    scaled       <= {scale_part2, scale_part0} + {12'd0, scale_part1, 12'd0};
    previous_sum <= (scale_part_kernel == 3'd0) ? '0 : read_sum;
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  // The 51-bit add is split over two stages at bit 26. A lane's next job
  // comes at least 121 cycles later, so the sum is written back in time.
  logic        sum_low_valid;
  logic        sum_low_clk;
  logic [3:0]  sum_low_lane;
  logic [2:0]  sum_low_kernel;
  logic [26:0] sum_low;
  logic [21:0] sum_scaled_high;
  logic [24:0] sum_previous_high;

  rr_clock_gate u_sum_low_gate (
    .clk         (core_clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_low_clk)
  );

  always_ff @(posedge sum_low_clk) begin
    sum_low_lane      <= scale_lane;
    sum_low_kernel    <= scale_kernel;
    sum_low           <= 27'(previous_sum[25:0]) + 27'(scaled[25:0]);
    sum_scaled_high   <= scaled[47:26];
    sum_previous_high <= previous_sum[50:26];
  end

  logic        sum_valid;
  logic        sum_clk;
  logic [3:0]  sum_lane;
  logic [2:0]  sum_kernel;
  logic [50:0] sum_total;

  rr_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_low_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_lane         <= sum_low_lane;
    sum_kernel       <= sum_low_kernel;
    sum_total[25:0]  <= sum_low[25:0];
    sum_total[50:26] <= sum_previous_high + 25'(sum_scaled_high) + 25'(sum_low[26]);
  end

  // Lane sums load from the sum register to keep the adder's fan-out low
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sum
    logic        lane_sum_clk;
    logic [50:0] value;

    rr_clock_gate u_lane_sum_gate (
      .clk         (core_clk),
      .enable      (sum_valid && (sum_lane == 4'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_sum_clk)
    );

    always_ff @(posedge lane_sum_clk) begin
      value <= sum_total;
    end

    assign lane_sum[lane] = value;
  end

  // ==========================================================================
  // Output shift, rounding and saturation
  // ==========================================================================

  // (S + 2^(n-1)) >> n equals (S >> n) plus bit n-1 of S, so the shift
  // comes first and the rounding bit is added in the next stage.
  logic        shift_valid;
  logic        shift_clk;
  logic [3:0]  shift_lane;
  logic [51:0] shifted;
  logic [15:0] shift_low;
  logic        shift_overflow;
  logic        shift_round;
  logic        emit;

  assign emit    = sum_valid && (sum_kernel == 3'd5);
  assign shifted = {sum_total, 1'b0} >> output_shift;

  rr_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_lane     <= sum_lane;
    shift_low      <= shifted[16:1];
    shift_overflow <= |shifted[51:17];
    shift_round    <= shifted[0];
  end

  logic [16:0] rounded;
  logic        result_clk;

  assign rounded = 17'(shift_low) + 17'(shift_round);

  rr_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_lane <= shift_lane;
    result_data <= (shift_overflow || rounded[16]) ? 16'hFFFF : rounded[15:0];
  end

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      select_valid      <= 1'b0;
      difference_valid  <= 1'b0;
      blend_part_valid  <= 1'b0;
      blend_sum_valid   <= 1'b0;
      blend_valid       <= 1'b0;
      square_part_valid <= 1'b0;
      square_valid      <= 1'b0;
      magnitude_valid   <= 1'b0;
      scale_part_valid  <= 1'b0;
      scale_valid       <= 1'b0;
      sum_low_valid     <= 1'b0;
      sum_valid         <= 1'b0;
      shift_valid       <= 1'b0;
      result_valid      <= 1'b0;
    end else begin
      select_valid      <= |job_pending;
      difference_valid  <= select_valid;
      blend_part_valid  <= difference_valid;
      blend_sum_valid   <= blend_part_valid;
      blend_valid       <= blend_sum_valid;
      square_part_valid <= blend_valid;
      square_valid      <= square_part_valid;
      magnitude_valid   <= square_valid;
      scale_part_valid  <= magnitude_valid;
      scale_valid       <= scale_part_valid;
      sum_low_valid     <= scale_valid;
      sum_valid         <= sum_low_valid;
      shift_valid       <= emit;
      result_valid      <= shift_valid;
    end
  end

endmodule
