// ============================================================================
// rr_tile_unit_tb.sv : self-checking unit bench of the render tile
// ============================================================================

module rr_tile_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  localparam int PASSES          = 9;
  localparam int TAP_COUNT       = 121;
  localparam int RESULT_LATENCY  = 48;
  localparam int GAP_CYCLES      = 80;
  localparam int WATCHDOG_CYCLES = 60000;

  typedef enum int {NORMAL, SMALL, EXTREME_A, EXTREME_B} data_mode_t;

  // ==========================================================================
  // Clock, pins and tile
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        tap_valid;
  logic        tap_pass;
  logic        tap_first;
  logic        tap_last;
  logic [2:0]  tap_kernel;
  logic [3:0]  tap_sample;
  logic [5:0]  tap_base;
  logic [9:0]  tap_re;
  logic [9:0]  tap_im;
  logic        pix_we0;
  logic [5:0]  pix_addr0;
  logic [7:0]  pix_data0;
  logic        pix_we1;
  logic [5:0]  pix_addr1;
  logic [7:0]  pix_data1;
  logic        par_valid;
  logic [4:0]  par_addr;
  logic [13:0] par_data;
  logic        res_valid;
  logic [3:0]  res_lane;
  logic [15:0] res_data;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  always #1 core_clk = ~core_clk;

  rr_tile #(
    .LANES (LANES)
  ) u_tile (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .tap_valid  (tap_valid),
    .tap_pass   (tap_pass),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_kernel (tap_kernel),
    .tap_sample (tap_sample),
    .tap_base   (tap_base),
    .tap_re     (tap_re),
    .tap_im     (tap_im),
    .pix_we0    (pix_we0),
    .pix_addr0  (pix_addr0),
    .pix_data0  (pix_data0),
    .pix_we1    (pix_we1),
    .pix_addr1  (pix_addr1),
    .pix_data1  (pix_data1),
    .par_valid  (par_valid),
    .par_addr   (par_addr),
    .par_data   (par_data),
    .res_valid  (res_valid),
    .res_lane   (res_lane),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Pass plan
  // ==========================================================================

  int          pass_count  [PASSES];
  int          pass_sample [PASSES][LANES];
  int          pass_blend  [PASSES][LANES];
  int          pass_shift  [PASSES];
  int          pass_weight [PASSES][6];
  bit          pass_gap    [PASSES];
  data_mode_t  pass_mode   [PASSES];

  function automatic int effective_sample(int sample);
    return (sample == 15) ? 14 : sample;
  endfunction

  function automatic void plan_pass(int pass, int count, int sample_low, int sample_high,
                                    int shift, bit gap, data_mode_t mode, int weight_limit);
    pass_count[pass] = count;
    pass_shift[pass] = shift;
    pass_gap[pass]   = gap;
    pass_mode[pass]  = mode;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_sample[pass][lane] = sample_low + int'($urandom_range(sample_high - sample_low));
      pass_blend[pass][lane]  = int'($urandom_range(1023));
    end
    for (int kernel = 0; kernel < 6; kernel++) begin
      pass_weight[pass][kernel] = int'($urandom_range(weight_limit));
    end
  endfunction

  function automatic void plan_passes();
    plan_pass(0, LANES,     2,  2,  24, 1'b1, NORMAL,    4095);
    plan_pass(1, LANES,     5,  7,  24, 1'b0, NORMAL,    4095);
    plan_pass(2, LANES - 2, 13, 15, 24, 1'b0, NORMAL,    4095);
    plan_pass(3, LANES,     0,  0,  0,  1'b1, SMALL,     3);
    plan_pass(4, 1,         9,  9,  1,  1'b1, SMALL,     3);
    plan_pass(5, LANES - 1, 10, 11, 0,  1'b1, NORMAL,    4095);
    plan_pass(6, LANES,     3,  4,  30, 1'b1, EXTREME_A, 4095);
    plan_pass(7, LANES - 1, 3,  3,  50, 1'b1, EXTREME_B, 4095);
    plan_pass(8, LANES,     6,  6,  63, 1'b1, EXTREME_A, 4095);

    // Lane spread, blend limits and a bracket of 15
    pass_sample[1][0] = 5;
    pass_sample[1][1] = 7;
    pass_sample[1][2] = 6;
    pass_blend[1][0]  = 0;
    pass_blend[1][1]  = 1023;
    pass_sample[2][0] = 15;
    pass_sample[2][1] = 13;
    pass_blend[2][2]  = 0;
    pass_blend[5][3]  = 1023;
    pass_sample[6][0] = 3;
    pass_sample[6][1] = 4;

    // Full-scale sums
    for (int pass = 6; pass < PASSES; pass++) begin
      for (int kernel = 0; kernel < 6; kernel++) begin
        pass_weight[pass][kernel] = 4095;
      end
    end

    // Settings carry over between passes without a gap
    for (int pass = 1; pass < PASSES; pass++) begin
      if (!pass_gap[pass]) begin
        pass_shift[pass]  = pass_shift[pass - 1];
        pass_weight[pass] = pass_weight[pass - 1];
      end
    end
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [7:0]        model_file [64];
  longint            model_sum_re [LANES][2];
  longint            model_sum_im [LANES][2];
  longint unsigned   model_intensity [LANES];
  int                model_pass = -1;

  int                expected      [PASSES][LANES];
  bit                received      [PASSES][LANES];
  int                received_count[PASSES];
  int                last_tap_cycle[PASSES];
  bit                pass_done     [PASSES];

  function automatic longint blend(longint sum_low, longint sum_high, int weight);
    longint total;
    total = longint'(weight) * sum_low + (64'sd1024 - longint'(weight)) * sum_high + 64'sd65536;
    return total >>> 17;
  endfunction

  function automatic int round_output(longint unsigned intensity, int shift);
    longint unsigned value;
    if (shift == 0) begin
      value = intensity;
    end else begin
      value = (intensity + (64'd1 << (shift - 1))) >> shift;
    end
    return (value > 64'd65535) ? 65535 : int'(value);
  endfunction

  // Writes of a cycle are applied before its tap reads
  function automatic void model_cycle();
    if (pix_we0) begin
      model_file[pix_addr0] = pix_data0;
    end
    if (pix_we1) begin
      model_file[pix_addr1] = pix_data1;
    end
    if (!tap_valid) begin
      return;
    end
    if (tap_pass) begin
      model_pass++;
    end
    for (int lane = 0; lane < pass_count[model_pass]; lane++) begin
      int     bracket;
      longint pixel;
      bracket = effective_sample(pass_sample[model_pass][lane]);
      pixel   = longint'(model_file[(int'(tap_base) + lane) % 64]);
      for (int side = 0; side < 2; side++) begin
        if (int'(tap_sample) == bracket + side) begin
          if (tap_first) begin
            model_sum_re[lane][side] = 0;
            model_sum_im[lane][side] = 0;
          end
          model_sum_re[lane][side] += pixel * longint'(signed'(tap_re));
          model_sum_im[lane][side] += pixel * longint'(signed'(tap_im));
        end
      end
      if (tap_last && (int'(tap_sample) == bracket + 1)) begin
        longint          blend_re;
        longint          blend_im;
        longint unsigned magnitude;
        int              blend_weight;
        blend_weight = pass_blend[model_pass][lane];
        blend_re  = blend(model_sum_re[lane][0], model_sum_re[lane][1], blend_weight);
        blend_im  = blend(model_sum_im[lane][0], model_sum_im[lane][1], blend_weight);
        magnitude = longint'(blend_re * blend_re + blend_im * blend_im);
        if (tap_kernel == 3'd0) begin
          model_intensity[lane] = 0;
        end
        model_intensity[lane] += longint'(pass_weight[model_pass][tap_kernel]) * magnitude;
        if (tap_kernel == 3'd5) begin
          expected[model_pass][lane] = round_output(model_intensity[lane], pass_shift[model_pass]);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    logic [4:0]  address;
    logic [13:0] data;
  } parameter_write_t;

  parameter_write_t pending_writes[$];

  function automatic void queue_lane_writes(int pass);
    parameter_write_t write;
    for (int lane = 0; lane < LANES; lane++) begin
      write.address = 5'(lane);
      write.data    = {4'(pass_sample[pass][lane]), 10'(pass_blend[pass][lane])};
      pending_writes.push_back(write);
    end
    // Unused addresses are ignored
    write.address = 5'd31;
    write.data    = 14'($urandom);
    pending_writes.push_back(write);
    write.address = 5'd20;
    write.data    = 14'($urandom);
    pending_writes.push_back(write);
    if (LANES < 16) begin
      write.address = 5'(LANES);
      write.data    = 14'($urandom);
      pending_writes.push_back(write);
    end
    write.address = 5'd16;
    write.data    = 14'(pass_count[pass]);
    pending_writes.push_back(write);
  endfunction

  function automatic void queue_settings(int pass);
    parameter_write_t write;
    for (int kernel = 0; kernel < 6; kernel++) begin
      write.address = 5'(24 + kernel);
      write.data    = 14'(pass_weight[pass][kernel]);
      pending_writes.push_back(write);
    end
    write.address = 5'd30;
    write.data    = 14'(pass_shift[pass]);
    pending_writes.push_back(write);
  endfunction

  function automatic void drive_parameter(bit allowed);
    par_addr = 5'($urandom);
    par_data = 14'($urandom);
    par_valid = 1'b0;
    if (allowed && (pending_writes.size() != 0)) begin
      parameter_write_t write;
      write     = pending_writes.pop_front();
      par_valid = 1'b1;
      par_addr  = write.address;
      par_data  = write.data;
    end
  endfunction

  function automatic void drive_pixels(data_mode_t mode);
    pix_we0   = 1'($urandom);
    pix_addr0 = 6'($urandom);
    pix_data0 = (mode == EXTREME_A || mode == EXTREME_B) ? 8'd255 : 8'($urandom);
    pix_we1   = 1'($urandom);
    pix_addr1 = ($urandom_range(3) == 0) ? pix_addr0 : 6'($urandom);
    pix_data1 = (mode == EXTREME_A || mode == EXTREME_B) ? 8'd255 : 8'($urandom);
  endfunction

  function automatic void drive_idle_tap();
    tap_valid  = 1'b0;
    tap_pass   = 1'($urandom);
    tap_first  = 1'($urandom);
    tap_last   = 1'($urandom);
    tap_kernel = 3'($urandom);
    tap_sample = 4'($urandom);
    tap_base   = 6'($urandom);
    tap_re     = 10'($urandom);
    tap_im     = 10'($urandom);
  endfunction

  task automatic tick();
    model_cycle();
    @(negedge core_clk);
  endtask

  // Fill the ring so that full-scale passes read 255 everywhere
  task automatic run_gap(int pass);
    for (int index = 0; index < GAP_CYCLES; index++) begin
      drive_idle_tap();
      drive_pixels(pass_mode[pass]);
      if ((pass_mode[pass] == EXTREME_A || pass_mode[pass] == EXTREME_B) && index < 32) begin
        pix_we0   = 1'b1;
        pix_addr0 = 6'(2 * index);
        pix_we1   = 1'b1;
        pix_addr1 = 6'(2 * index + 1);
      end
      if (index == RESULT_LATENCY + 2) begin
        queue_settings(pass);
      end
      drive_parameter(index > RESULT_LATENCY + 2);
      tick();
    end
  endtask

  task automatic run_pass(int pass);
    int sample_min;
    int sample_max;
    int tap_index;
    int tap_total;
    sample_min = 15;
    sample_max = 0;
    for (int lane = 0; lane < pass_count[pass]; lane++) begin
      sample_min = (effective_sample(pass_sample[pass][lane]) < sample_min) ? effective_sample(pass_sample[pass][lane]) : sample_min;
      sample_max = (effective_sample(pass_sample[pass][lane]) > sample_max) ? effective_sample(pass_sample[pass][lane]) : sample_max;
    end
    tap_total = 6 * (sample_max - sample_min + 2) * TAP_COUNT;

    // Next pass's lane values go out from this pass's first tap on
    if (pass + 1 < PASSES) begin
      queue_lane_writes(pass + 1);
    end

    tap_index = 0;
    for (int kernel = 0; kernel < 6; kernel++) begin
      for (int sample = sample_min; sample <= sample_max + 1; sample++) begin
        for (int tap = 0; tap < TAP_COUNT; tap++) begin
          tap_valid  = 1'b1;
          tap_pass   = (tap_index == 0);
          tap_first  = (tap == 0);
          tap_last   = (tap == TAP_COUNT - 1);
          tap_kernel = 3'(kernel);
          tap_sample = 4'(sample);
          tap_base   = 6'($urandom);
          case (pass_mode[pass])
            SMALL: begin
              tap_re = 10'(int'($urandom_range(2)) - 1);
              tap_im = 10'(int'($urandom_range(2)) - 1);
            end
            EXTREME_A: begin
              tap_re = 10'sd511;
              tap_im = -10'sd512;
            end
            EXTREME_B: begin
              tap_re = -10'sd512;
              tap_im = 10'sd511;
            end
            default: begin
              tap_re = 10'($urandom);
              tap_im = 10'($urandom);
            end
          endcase
          drive_pixels(pass_mode[pass]);
          // The count goes last, on the cycle before the next tap_pass
          drive_parameter(((tap_index % 53) == 0 && pending_writes.size() > 1) ||
                          (tap_index == tap_total - 1));
          if (tap_index == tap_total - 1) begin
            last_tap_cycle[pass] = cycle;
          end
          tick();
          tap_index++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Result check
  // ==========================================================================

  int check_pass = 0;
  bit verbose    = 1'b0;

  always @(negedge core_clk) begin
    int result_lane;
    result_lane = int'(res_lane);
    if (rst_n && ($isunknown(res_valid) || (res_valid && $isunknown({res_lane, res_data})))) begin
      errors++;
      $display("ERROR cycle %0d: unknown result outputs after reset", cycle);
    end
    if (rst_n && res_valid) begin
      if (check_pass >= PASSES) begin
        errors++;
        $display("ERROR cycle %0d: result for lane %0d with no pass outstanding", cycle, res_lane);
      end else if (result_lane >= pass_count[check_pass] || received[check_pass][result_lane]) begin
        errors++;
        $display("ERROR cycle %0d: pass %0d lane %0d not expected", cycle, check_pass, res_lane);
      end else begin
        received[check_pass][result_lane] = 1'b1;
        received_count[check_pass]++;
        if (verbose) begin
          $display("cycle %0d: pass %0d lane %0d result %0d", cycle, check_pass, res_lane, res_data);
        end
        if (int'(res_data) != expected[check_pass][result_lane]) begin
          errors++;
          $display("ERROR cycle %0d: pass %0d lane %0d gave %0d, expected %0d",
                   cycle, check_pass, res_lane, res_data, expected[check_pass][result_lane]);
        end
        if (last_tap_cycle[check_pass] >= 0 && cycle - last_tap_cycle[check_pass] > RESULT_LATENCY) begin
          errors++;
          $display("ERROR cycle %0d: pass %0d lane %0d is %0d cycles after the last tap",
                   cycle, check_pass, res_lane, cycle - last_tap_cycle[check_pass]);
        end
        if (received_count[check_pass] == pass_count[check_pass]) begin
          pass_done[check_pass] = 1'b1;
          $display("pass %0d: %0d results, last after %0d cycles",
                   check_pass, received_count[check_pass], cycle - last_tap_cycle[check_pass]);
          check_pass++;
        end
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    verbose = $test$plusargs("verbose");
    for (int pass = 0; pass < PASSES; pass++) begin
      last_tap_cycle[pass] = -1;
      received_count[pass] = 0;
      pass_done[pass]      = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        received[pass][lane] = 1'b0;
        expected[pass][lane] = -1;
      end
    end
    for (int index = 0; index < 64; index++) begin
      model_file[index] = 8'(index);
    end
    plan_passes();

    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    drive_idle_tap();
    drive_pixels(NORMAL);
    drive_parameter(1'b0);
    @(negedge core_clk);
    for (int index = 0; index < 10; index++) begin
      drive_idle_tap();
      drive_pixels(NORMAL);
      pix_we0 = 1'b0;
      pix_we1 = 1'b0;
      drive_parameter(1'b0);
      @(negedge core_clk);
    end
    rst_n = 1'b1;

    // Inputs are ignored until the registered reset has dropped
    for (int index = 0; index < 4; index++) begin
      drive_idle_tap();
      drive_pixels(NORMAL);
      pix_we0 = 1'b0;
      pix_we1 = 1'b0;
      drive_parameter(1'b0);
      @(negedge core_clk);
    end

    // Initial ring contents and the first pass's lane values
    for (int index = 0; index < 32; index++) begin
      drive_idle_tap();
      pix_we0   = 1'b1;
      pix_addr0 = 6'(2 * index);
      pix_data0 = 8'($urandom);
      pix_we1   = 1'b1;
      pix_addr1 = 6'(2 * index + 1);
      pix_data1 = 8'($urandom);
      drive_parameter(1'b0);
      tick();
    end
    queue_lane_writes(0);

    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass_gap[pass]) begin
        run_gap(pass);
      end
      if (pending_writes.size() != 0) begin
        errors++;
        $display("ERROR bench: %0d parameter writes left before pass %0d", pending_writes.size(), pass);
      end
      run_pass(pass);
    end

    for (int index = 0; index < 2 * RESULT_LATENCY; index++) begin
      drive_idle_tap();
      drive_pixels(NORMAL);
      drive_parameter(1'b0);
      tick();
    end

    for (int pass = 0; pass < PASSES; pass++) begin
      if (!pass_done[pass]) begin
        errors++;
        $display("ERROR pass %0d: %0d of %0d results", pass, received_count[pass], pass_count[pass]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS (LANES=%0d, %0d passes, %0d cycles)", LANES, PASSES, cycle);
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "mismatches");
    end
    $finish;
  end

endmodule
