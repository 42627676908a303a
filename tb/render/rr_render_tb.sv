// ============================================================================
// rr_render_tb.sv : smoke testbench of the render path of rr_core
// ============================================================================

`timescale 1ps/1ps

module rr_render_tb;

  parameter int LANES = rr_pkg::LANES;

  localparam int ROW_PASSES = (2048 + LANES - 1) / LANES;
  localparam int LAST_LANES = 2048 - LANES * (ROW_PASSES - 1);

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        core_rst_n;
  logic        hresetn;

  always #370 core_clk = !core_clk;
  always #1013 hclk    = !hclk;

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        mask_valid;
  logic        mask_ready;
  logic        mask_first;
  logic [63:0] mask_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_last;
  logic [31:0] out_data;
  logic [31:0] scan_out;

  rr_core #(
    .LANES (LANES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .mask_valid (mask_valid),
    .mask_ready (mask_ready),
    .mask_first (mask_first),
    .mask_data  (mask_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_last   (out_last),
    .out_data   (out_data),
    .scan_en    (1'b0),
    .scan_in    (32'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Test data
  // ==========================================================================

  int first_pass;
  int block_passes;
  int shift;
  int kernel_weight [6];
  int errors;
  int checked;
  bit full_rate;

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 13);
    return h;
  endfunction

  // mask pixel at mask row y and column x, any x
  function automatic int pixel(int y, int x);
    return int'(mix(y + 100, x + 100, 7) & 255);
  endfunction

  function automatic int tap_part(int kernel, int sample, int tap, int imaginary);
    logic [9:0] value;
    value = 10'(mix(kernel * 16 + sample, tap, 11 + imaginary));
    return int'(signed'(value));
  endfunction

  // Passes alternate between samples 3 and 4, the second last pass of the
  // row straddles them and the last one uses 14 with one error entry (15).
  function automatic int entry_sample(int column);
    int pass;
    int lane;
    pass = column / LANES;
    lane = column % LANES;
    if (pass == ROW_PASSES - 1) return lane == 1 ? 15 : 14;
    if (pass == ROW_PASSES - 2) return lane < LANES / 2 ? 3 : 4;
    return 3 + pass % 2;
  endfunction

  function automatic int entry_weight(int column);
    return int'(mix(column, 5, 3) % 1025);
  endfunction

  function automatic logic [127:0] kernel_word(int sample, int tap);
    logic [127:0] word;
    word = '0;
    for (int kernel = 0; kernel < 6; kernel++) begin
      word[20*kernel + 10 +: 10] = 10'(tap_part(kernel, sample, tap, 0));
      word[20*kernel +: 10]      = 10'(tap_part(kernel, sample, tap, 1));
    end
    return word;
  endfunction

  function automatic logic [127:0] weight_map_word(int word_index);
    logic [127:0] word;
    word = '0;
    for (int field = 0; field < 8; field++) begin
      int column;
      column = 8 * word_index + field;
      word[16*field +: 16] = {2'b00, 4'(entry_sample(column)), 10'(entry_weight(column))};
    end
    return word;
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic longint response(int kernel, int sample, int y, int x, int imaginary);
    longint sum;
    sum = 0;
    for (int dy = 0; dy < 11; dy++) begin
      for (int dx = 0; dx < 11; dx++) begin
        sum += longint'(tap_part(kernel, sample, 11 * dy + dx, imaginary)) * pixel(y + dy - 5, x + dx - 5);
      end
    end
    return sum;
  endfunction

  function automatic int expected_pixel(int row, int column);
    int     s;
    longint w;
    longint intensity;
    longint scaled;
    s = entry_sample(column);
    if (s == 15) s = 14;
    w = entry_weight(column);
    intensity = 0;
    for (int kernel = 0; kernel < 6; kernel++) begin
      longint blend [2];
      for (int part = 0; part < 2; part++) begin
        blend[part] = (w * response(kernel, s, row, column, part)
                      + (1024 - w) * response(kernel, s + 1, row, column, part) + 65536) >>> 17;
      end
      intensity += longint'(kernel_weight[kernel]) * (blend[0] * blend[0] + blend[1] * blend[1]);
    end
    scaled = shift == 0 ? intensity : (intensity + (longint'(1) << (shift - 1))) >> shift;
    return scaled > 65535 ? 65535 : int'(scaled);
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize  <= 3'd2;
    do @(posedge hclk); while (!hreadyout);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    do @(posedge hclk); while (!hreadyout);
    read_data = hrdata;
    error     = hresp;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error) begin
      $error("AHB write to %h answered ERROR", address);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error) begin
      $error("AHB read of %h answered ERROR", address);
      errors++;
    end
  endtask

  // ==========================================================================
  // Memory loading
  // ==========================================================================

  // Most words go straight into the macro models. A few go over AHB so that
  // the host path to both memories is exercised.
  task automatic kernel_grid_backdoor(int macro, int address, logic [127:0] word);
    case (macro)
      0: dut.u_memories.g_kernel_grid[0].u_sram.u_macro.mem[address] = word;
      1: dut.u_memories.g_kernel_grid[1].u_sram.u_macro.mem[address] = word;
      2: dut.u_memories.g_kernel_grid[2].u_sram.u_macro.mem[address] = word;
      3: dut.u_memories.g_kernel_grid[3].u_sram.u_macro.mem[address] = word;
      4: dut.u_memories.g_kernel_grid[4].u_sram.u_macro.mem[address] = word;
      5: dut.u_memories.g_kernel_grid[5].u_sram.u_macro.mem[address] = word;
      6: dut.u_memories.g_kernel_grid[6].u_sram.u_macro.mem[address] = word;
      default: dut.u_memories.g_kernel_grid[7].u_sram.u_macro.mem[address] = word;
    endcase
  endtask

  task automatic load_memories();
    int          samples [5] = '{3, 4, 5, 14, 15};
    logic [31:0] data;

    foreach (samples[index]) begin
      for (int tap = 0; tap < 121; tap++) begin
        kernel_grid_backdoor(samples[index] / 2, 128 * (samples[index] % 2) + tap,
                             kernel_word(samples[index], tap));
      end
    end
    for (int word_index = 200; word_index < 256; word_index++) begin
      dut.u_memories.u_weight_map.u_macro.mem[word_index] = weight_map_word(word_index);
    end

    // scrub three kernel words and one weight-map word, then write them over AHB
    for (int tap = 59; tap < 62; tap++) begin
      kernel_grid_backdoor(2, 128 + tap, '0);
      for (int slice = 0; slice < 4; slice++) begin
        ahb_write(16'h8000 | 16'(2 << 12) | 16'((128 + tap) << 4) | 16'(slice << 2),
                  kernel_word(5, tap)[32*slice +: 32]);
      end
    end
    dut.u_memories.u_weight_map.u_macro.mem[255] = '0;
    for (int slice = 0; slice < 4; slice++) begin
      ahb_write(16'h4000 | 16'(255 << 4) | 16'(slice << 2), weight_map_word(255)[32*slice +: 32]);
    end

    ahb_read(16'h8000 | 16'(2 << 12) | 16'((128 + 60) << 4) | 16'(1 << 2), data);
    if (data !== kernel_word(5, 60)[63:32]) begin
      $error("kernel grid read back %h, expected %h", data, kernel_word(5, 60)[63:32]);
      errors++;
    end
  endtask

  // ==========================================================================
  // Mask stream
  // ==========================================================================

  logic mask_sent;

  task automatic send_beat(logic [63:0] data, logic first);
    mask_valid <= 1'b1;
    mask_data  <= data;
    mask_first <= first;
    do @(posedge core_clk); while (!mask_ready);
    mask_valid <= 1'b0;
    if (!full_rate && ($urandom % 4) == 0) begin
      repeat ($urandom % 3) @(posedge core_clk);
    end
  endtask

  task automatic send_mask();
    int pass;

    // beats ahead of mask_first are dropped
    repeat (3) send_beat(64'hDEAD_BEEF_DEAD_BEEF, 1'b0);

    pass = first_pass;
    while (pass < ROW_PASSES) begin
      int block_end;
      int column_start;
      int columns;
      int words;

      block_end    = pass + block_passes < ROW_PASSES ? pass + block_passes : ROW_PASSES;
      column_start = LANES * pass;
      columns      = (block_end == ROW_PASSES ? 2048 : LANES * block_end) - column_start;
      words        = (columns + 10 + 7) / 8;
      for (int band_row = 0; band_row < 22; band_row++) begin
        for (int word = 0; word < words; word++) begin
          logic [63:0] beat;
          for (int index = 0; index < 8; index++) begin
            beat[8*index +: 8] = 8'(pixel(band_row - 5, column_start - 5 + 8 * word + index));
          end
          send_beat(beat, pass == first_pass && band_row == 0 && word == 0);
        end
      end
      pass = block_end;
    end
    mask_sent = 1'b1;

    // the run takes no more beats
    mask_valid <= 1'b1;
    mask_first <= 1'b1;
    repeat (200) begin
      @(posedge core_clk);
      if (mask_ready) begin
        $error("mask_ready asserted after the last beat of the run");
        errors++;
      end
    end
    mask_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    logic        last;
  } beat_t;

  beat_t expected [$];
  logic  stalled;
  beat_t held;

  task automatic build_expected(bit wrong_expectation);
    for (int pass = first_pass; pass < ROW_PASSES; pass++) begin
      int lanes;
      lanes = pass == ROW_PASSES - 1 ? LAST_LANES : LANES;
      for (int row = 0; row < 12; row++) begin
        for (int beat = 0; beat < (lanes + 1) / 2; beat++) begin
          beat_t item;
          int    column;
          column         = LANES * pass + 2 * beat;
          item.data[15:0]  = 16'(expected_pixel(row, column));
          item.data[31:16] = 2 * beat + 1 < lanes ? 16'(expected_pixel(row, column + 1)) : 16'd0;
          item.last      = row == 11 && beat == (lanes + 1) / 2 - 1;
          expected.push_back(item);
        end
      end
    end
    if (wrong_expectation) begin
      expected[0].data[0] = !expected[0].data[0];
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      stalled   <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (stalled && (out_valid !== 1'b1 || out_data !== held.data || out_last !== held.last)) begin
        $error("output beat changed while stalled");
        errors++;
      end
      stalled <= out_valid && !out_ready;
      held    <= '{out_data, out_last};
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected output beat %h", out_data);
          errors++;
        end else begin
          beat_t item;
          item = expected.pop_front();
          checked++;
          if (out_data !== item.data || out_last !== item.last) begin
            $error("beat %0d: got %h last %b, expected %h last %b",
                   checked - 1, out_data, out_last, item.data, item.last);
            errors++;
          end
        end
      end
      out_ready <= full_rate || ($urandom % 4) != 0;
    end
  end

  // ==========================================================================
  // Pass spacing
  // ==========================================================================

  // With the streams never stalled, every pass after the first must start in
  // the cycle after the last tap of the one before.
  int      pass_count;
  longint  cycle;
  longint  pass_start_cycle;
  int      pass_length;

  function automatic int pass_cycles(int pass);
    int lanes;
    int low;
    int high;
    lanes = pass == ROW_PASSES - 1 ? LAST_LANES : LANES;
    low   = 14;
    high  = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      int s;
      s    = entry_sample(LANES * pass + lane);
      s    = s == 15 ? 14 : s;
      low  = s < low ? s : low;
      high = s > high ? s : high;
    end
    return 6 * (high - low + 2) * 121;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.tap_valid && dut.tap_pass) begin
      if (pass_count > 0 && !(pass_count % (ROW_PASSES - first_pass) == 0)) begin
        longint gap;
        gap = cycle - pass_start_cycle - pass_length;
        $display("pass %0d starts %0d cycles after the previous pass ended",
                 first_pass + pass_count % (ROW_PASSES - first_pass), gap);
        if (full_rate && gap != 0) begin
          $error("gap of %0d cycles between passes at full rate", gap);
          errors++;
        end
      end
      pass_start_cycle <= cycle;
      pass_length      <= pass_cycles(first_pass + pass_count % (ROW_PASSES - first_pass));
      pass_count       <= pass_count + 1;
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] status;
    bit          wrong_expectation;
    int          beats;

    errors            = 0;
    checked           = 0;
    mask_sent         = 1'b0;
    wrong_expectation = $test$plusargs("wrong_expectation");
    full_rate         = $test$plusargs("full_rate");
    pass_count        = 0;
    cycle             = 0;
    if (!$value$plusargs("first_pass=%d", first_pass)) begin
      first_pass = ROW_PASSES - (LANES == 8 ? 3 : 2);
    end
    if (!$value$plusargs("block_passes=%d", block_passes)) begin
      block_passes = LANES == 8 ? 2 : 1;
    end
    shift = 26;
    for (int kernel = 0; kernel < 6; kernel++) begin
      kernel_weight[kernel] = int'(mix(kernel, 1, 2) % 4096);
    end

    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hwdata     = '0;
    mask_valid = 1'b0;
    mask_first = 1'b0;
    mask_data  = '0;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (10) @(posedge hclk);
    core_rst_n <= 1'b1;
    hresetn    <= 1'b1;
    repeat (10) @(posedge hclk);

    load_memories();

    ahb_write(16'h0010, 32'(block_passes));
    ahb_write(16'h0014, 32'(first_pass));
    for (int kernel = 0; kernel < 6; kernel++) begin
      ahb_write(16'h0020 + 16'(4 * kernel), 32'(kernel_weight[kernel]));
    end

    // the second run repeats the strip with saturating results
    for (int run = 0; run < 2; run++) begin
      shift     = run == 0 ? 26 : 19;
      mask_sent = 1'b0;
      build_expected(wrong_expectation && run == 0);
      beats = checked + expected.size();
      ahb_write(16'h0018, 32'(shift));
      ahb_write(16'h0004, 32'd1);

      fork
        send_mask();
        begin
          wait (checked == beats);
          repeat (20) @(posedge hclk);
          ahb_read(16'h0008, status);
          if (status[1:0] !== 2'b10 || status[8] !== 1'b1) begin
            $error("STATUS %h after the run, expected DONE and SAMPLE_ERR", status);
            errors++;
          end
          ahb_write(16'h0008, 32'h100);
        end
      join
    end

    if (!mask_sent || expected.size() != 0) begin
      $error("run incomplete");
      errors++;
    end
    $display("LANES %0d: %0d beats checked, %0d errors", LANES, checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("time-out");
    $finish;
  end

endmodule
