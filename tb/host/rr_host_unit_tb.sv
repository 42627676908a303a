// ============================================================================
// rr_host_unit_tb.sv : self-checking testbench of the host side
// ============================================================================

module rr_host_unit_tb;

  parameter int LANES = 8;

  localparam int PASS_LIMIT   = 326 / LANES;
  localparam int PASS_COUNT   = (2048 + LANES - 1) / LANES;
  localparam int HCLK_PERIOD  = 2000;
  localparam int RESET_LENGTH = 8 * HCLK_PERIOD;
  localparam int WATCHDOG     = 200_000_000;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int RESULT_OKAY      = 0;
  localparam int RESULT_ERROR     = 1;
  localparam int RESULT_ABANDONED = 2;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_PASSES     = 16'h0010;
  localparam logic [15:0] ADDRESS_FIRST_PASS = 16'h0014;
  localparam logic [15:0] ADDRESS_SHIFT      = 16'h0018;
  localparam logic [15:0] ADDRESS_WEIGHT0    = 16'h0020;

  localparam logic [31:0] IDENTIFIER = 32'h5252_0000 | 32'(LANES);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  bit core_clk;
  bit hclk;
  bit core_rst_n;
  bit hresetn;
  int hclk_offset;

  // Delays that vary at run time are taken in 1 ps steps
  task automatic wait_ps(int duration);
    repeat (duration) #1;
  endtask

  initial begin
    if (!$value$plusargs("hclk_offset=%d", hclk_offset)) begin
      hclk_offset = 0;
    end
    wait_ps(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      #370;
      core_clk = 1'b1;
      #371;
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  bit           hsel;
  bit   [15:0]  haddr;
  bit   [1:0]   htrans;
  bit           hwrite;
  bit   [2:0]   hsize;
  bit   [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;

  assign scan_en = 1'b0;
  logic         core_reset_n;
  logic         core_reset_hclk_n;
  logic         fabric_reset_core_n;
  logic [6:0]   cfg_passes;
  logic [8:0]   cfg_first_pass;
  logic [5:0]   cfg_shift;
  logic [71:0]  cfg_weights;
  logic         run_start;
  bit           run_done;
  bit           sample_error;
  logic         mem_valid;
  logic         mem_write;
  logic         mem_kernel_grid;
  logic [2:0]   mem_macro;
  logic [7:0]   mem_word;
  logic [127:0] mem_write_data;
  logic [127:0] mem_read_data;

  rr_reset u_reset (
    .core_clk            (core_clk),
    .hclk                (hclk),
    .core_rst_n          (core_rst_n),
    .hresetn             (hresetn),
    .core_reset_n        (core_reset_n),
    .core_reset_hclk_n   (core_reset_hclk_n),
    .fabric_reset_core_n (fabric_reset_core_n)
  );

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
  // Failure count and watchdog
  // ==========================================================================

  int errors;
  bit checks_enabled;
  int writes_kept;
  int writes_lost;

  function automatic void fail(string message);
    errors++;
    $display("%0t ps FAIL %s", $time, message);
  endfunction

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Memory stand-in
  // ==========================================================================

  logic [127:0] weight_memory   [256];
  logic [127:0] kernel_memory   [8][256];
  logic [127:0] expected_weight [256];
  logic [127:0] expected_kernel [8][256];
  logic [127:0] read_stage      [2];
  int           memory_reads;
  int           memory_writes;
  bit           model_busy;

  // Read data is valid only in the second cycle after the read, and random
  // in every other cycle to catch a capture in the wrong cycle.
  always @(posedge core_clk) begin
    if (mem_valid && !mem_write) begin
      memory_reads <= memory_reads + 1;
      if (mem_kernel_grid) begin
        read_stage[0] <= kernel_memory[mem_macro][mem_word];
      end else begin
        read_stage[0] <= weight_memory[mem_word];
      end
    end else begin
      read_stage[0] <= {$urandom, $urandom, $urandom, $urandom};
    end
    read_stage[1] <= read_stage[0];

    if (mem_valid && mem_write) begin
      memory_writes <= memory_writes + 1;
      if (mem_kernel_grid) begin
        kernel_memory[mem_macro][mem_word] <= mem_write_data;
      end else begin
        weight_memory[mem_word] <= mem_write_data;
      end
    end

    if (checks_enabled && mem_valid && model_busy) begin
      fail("host memory port used while a run is active");
    end
  end

  assign mem_read_data = read_stage[1];

  // ==========================================================================
  // Handshake cleared by either reset
  // ==========================================================================

  bit core_side_reset_sampled;
  bit hclk_side_reset_sampled;

  always @(posedge core_clk) begin
    if (checks_enabled && $isunknown({mem_valid, mem_write, run_start, u_host.acknowledge,
                                      cfg_passes, cfg_first_pass, cfg_shift, cfg_weights})) begin
      fail("unknown value on a core_clk side output");
    end
    if (checks_enabled && mem_valid && $isunknown({mem_kernel_grid, mem_macro, mem_word})) begin
      fail("unknown host memory address");
    end
    if (checks_enabled && mem_valid && mem_write && $isunknown(mem_write_data)) begin
      fail("unknown host memory write data");
    end
    if (checks_enabled && core_side_reset_sampled && (mem_valid || u_host.acknowledge)) begin
      fail("core side of the crossing not cleared by a reset");
    end
    core_side_reset_sampled <= !core_reset_n || !fabric_reset_core_n;
  end

  always @(posedge hclk) begin
    if (checks_enabled && hclk_side_reset_sampled && u_host.request) begin
      fail("hclk side of the crossing not cleared by a reset");
    end
    hclk_side_reset_sampled <= !hresetn || !core_reset_hclk_n;
  end

  task automatic compare_memories();
    for (int word = 0; word < 256; word++) begin
      if (weight_memory[word] !== expected_weight[word]) begin
        fail($sformatf("weight map word %0d is %h, expected %h", word, weight_memory[word], expected_weight[word]));
      end
      for (int macro = 0; macro < 8; macro++) begin
        if (kernel_memory[macro][word] !== expected_kernel[macro][word]) begin
          fail($sformatf("kernel grid macro %0d word %0d is %h, expected %h", macro, word, kernel_memory[macro][word], expected_kernel[macro][word]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Render stand-in
  // ==========================================================================

  int          run_starts;
  logic [6:0]  run_passes;
  logic [8:0]  run_first_pass;
  logic [5:0]  run_shift;
  logic [71:0] run_weights;

  always @(posedge core_clk) begin
    if (!core_reset_n || !checks_enabled) begin
      model_busy <= 1'b0;
    end else begin
      if (run_start) begin
        run_starts <= run_starts + 1;
        if (model_busy) begin
          fail("run_start while a run is active");
        end
        model_busy     <= 1'b1;
        run_passes     <= cfg_passes;
        run_first_pass <= cfg_first_pass;
        run_shift      <= cfg_shift;
        run_weights    <= cfg_weights;
      end else if (model_busy) begin
        if ({cfg_passes, cfg_first_pass, cfg_shift, cfg_weights} !== {run_passes, run_first_pass, run_shift, run_weights}) begin
          fail("settings changed during a run");
        end
      end
      if (run_done) begin
        model_busy <= 1'b0;
      end
    end
  end

  task automatic finish_run();
    @(negedge core_clk);
    run_done = 1'b1;
    @(negedge core_clk);
    run_done = 1'b0;
    @(negedge hclk);
  endtask

  task automatic pulse_sample_error();
    @(negedge core_clk);
    sample_error = 1'b1;
    @(negedge core_clk);
    sample_error = 1'b0;
    @(negedge hclk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    int          other_waits;
    logic [31:0] write_data;
    int          expect_response;
    logic        check_data;
    logic [31:0] read_data;
    int          tag;
  } transfer_t;

  transfer_t transfer_queue [$];
  transfer_t address_item;
  transfer_t data_item;
  bit        address_active;
  bit        data_active;
  int        data_waits;
  int        other_waits_left;
  int        fabric_reset_left;
  int        fabric_reset_request;
  int        hclk_cycle;
  bit        hresetn_previous;
  bit        error_first_previous;
  bit        monitor_armed;
  bit        other_phase;
  bit        other_ready;
  int        next_tag;
  int        last_tag;
  bit        hresetn_driven_low;
  int        release_cycle;
  int        release_first_tag;

  int          presented_cycle [int];
  int          taken_cycle     [int];
  int          result_of       [int];
  int          result_cycle    [int];
  logic [31:0] result_data     [int];

  assign hready = other_phase ? other_ready : hreadyout;

  task automatic record_result(transfer_t item, int result, logic [31:0] data);
    result_of[item.tag]    = result;
    result_cycle[item.tag] = hclk_cycle;
    result_data[item.tag]  = data;
    if (result == RESULT_ABANDONED) begin
      return;
    end
    if (item.expect_response == EXPECT_OKAY && result != RESULT_OKAY) begin
      fail($sformatf("transfer %0d to %h (write %0d) got ERROR, expected OKAY", item.tag, item.address, item.write));
    end
    if (item.expect_response == EXPECT_ERROR && result != RESULT_ERROR) begin
      fail($sformatf("transfer %0d to %h (write %0d) got OKAY, expected ERROR", item.tag, item.address, item.write));
    end
    if (result == RESULT_OKAY && item.check_data && !item.write && data !== item.read_data) begin
      fail($sformatf("read %0d of %h returned %h, expected %h", item.tag, item.address, data, item.read_data));
    end
  endtask

  always @(posedge hclk) begin
    master_cycle();
  end

  task automatic master_cycle();
    bit bus_ready;

    hclk_cycle++;

    // Output checks for the cycle that ends at this edge
    if (monitor_armed && $isunknown({hreadyout, hresp, hrdata, u_host.request})) begin
      fail("unknown value on an hclk side output");
    end
    if (!monitor_armed) begin
      monitor_armed = !hresetn;
    end else if (!hresetn_previous) begin
      if (!hreadyout || hresp || hrdata != 0) begin
        fail("hclk side not idle after a sampled hresetn");
      end
    end else begin
      if (error_first_previous && !(hreadyout && hresp)) begin
        fail("ERROR response without its second cycle");
      end
      if (hreadyout && hresp && !error_first_previous) begin
        fail("ERROR second cycle without a first cycle");
      end
      if (hrdata != 0 && !(data_active && data_item.select && !data_item.write && hreadyout && !hresp)) begin
        fail("hrdata not zero outside the last cycle of an OKAY read");
      end
      if (!(data_active && data_item.select) && (!hreadyout || hresp)) begin
        fail("slave not idle outside its own data phase");
      end
    end
    error_first_previous = hresetn_previous && !hreadyout && hresp;
    hresetn_previous     = hresetn;

    // Data phase
    bus_ready = 1'b1;
    if (!hresetn) begin
      if (data_active) begin
        record_result(data_item, RESULT_ABANDONED, '0);
        data_active = 1'b0;
      end
    end else if (data_active) begin
      if (!data_item.select) begin
        if (other_waits_left == 0) begin
          record_result(data_item, RESULT_OKAY, '0);
        end else begin
          other_waits_left--;
          bus_ready = 1'b0;
        end
      end else if (hreadyout) begin
        record_result(data_item, hresp ? RESULT_ERROR : RESULT_OKAY, hrdata);
      end else begin
        bus_ready = 1'b0;
        data_waits++;
        if (data_waits == 64) begin
          fail($sformatf("transfer %0d to %h hangs", data_item.tag, data_item.address));
        end
      end
    end

    // Address phase moves to the data phase
    if (bus_ready) begin
      if (address_active) begin
        taken_cycle[address_item.tag] = hclk_cycle;
      end
      if (address_active && !address_item.trans[1]) begin
        record_result(address_item, RESULT_OKAY, '0);
      end
      data_active      = address_active && address_item.trans[1];
      data_item        = address_item;
      data_waits       = 0;
      other_waits_left = address_item.other_waits;
      address_active   = 1'b0;
    end

    // Fabric reset and next address phase
    if (fabric_reset_request > 0) begin
      fabric_reset_left    = fabric_reset_request;
      fabric_reset_request = 0;
    end
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (address_active) begin
        transfer_queue.push_front(address_item);
        address_active = 1'b0;
      end
      hresetn            <= 1'b0;
      hresetn_driven_low = 1'b1;
    end else begin
      hresetn <= 1'b1;
      if (hresetn_driven_low) begin
        release_cycle     = hclk_cycle;
        release_first_tag = -1;
      end
      hresetn_driven_low = 1'b0;
      if (!address_active && transfer_queue.size() > 0) begin
        address_item   = transfer_queue.pop_front();
        address_active = 1'b1;
        presented_cycle[address_item.tag] = hclk_cycle;
        if (hclk_cycle == release_cycle) begin
          release_first_tag = address_item.tag;
        end
      end
    end

    hsel        <= address_active ? address_item.select : 1'b0;
    haddr       <= address_active ? address_item.address : 16'($urandom);
    htrans      <= address_active ? address_item.trans : TRANS_IDLE;
    hwrite      <= address_active ? address_item.write : 1'($urandom);
    hsize       <= address_active ? address_item.size : 3'($urandom);
    hwdata      <= (data_active && data_item.select) ? data_item.write_data : $urandom;
    other_phase <= data_active && !data_item.select;
    other_ready <= other_waits_left == 0;
  endtask

  // ==========================================================================
  // Transfer helpers
  // ==========================================================================

  task automatic push(logic [15:0] address, logic write, logic [31:0] write_data, int expect_response,
                      logic check_data, logic [31:0] read_data,
                      logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                      logic select = 1'b1, int other_waits = 0);
    transfer_t item;
    item.address         = address;
    item.write           = write;
    item.size            = size;
    item.trans           = trans;
    item.select          = select;
    item.other_waits     = other_waits;
    item.write_data      = write_data;
    item.expect_response = expect_response;
    item.check_data      = check_data;
    item.read_data       = read_data;
    item.tag             = next_tag;
    last_tag             = next_tag;
    next_tag++;
    transfer_queue.push_back(item);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, int expect_response = EXPECT_OKAY);
    push(address, 1'b1, data, expect_response, 1'b0, '0);
  endtask

  task automatic read_word(logic [15:0] address, logic [31:0] data, int expect_response = EXPECT_OKAY);
    push(address, 1'b0, $urandom, expect_response, 1'b1, data);
  endtask

  task automatic read_any(logic [15:0] address, int expect_response);
    push(address, 1'b0, $urandom, expect_response, 1'b0, '0);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    @(negedge hclk);
    while (transfer_queue.size() != 0 || address_active || data_active || fabric_reset_left != 0) begin
      @(negedge hclk);
      guard++;
      if (guard == 5000) begin
        fail("bus did not drain");
        break;
      end
    end
  endtask

  task automatic wait_presented(int tag);
    int guard;
    guard = 0;
    while (!presented_cycle.exists(tag)) begin
      @(negedge hclk);
      guard++;
      if (guard == 1000) begin
        fail($sformatf("transfer %0d never presented", tag));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [6:0]  model_passes;
  logic [8:0]  model_first_pass;
  logic [5:0]  model_shift;
  logic [11:0] model_weight [6];
  logic        model_done;
  logic        model_sample_error;
  int          expected_run_starts;

  function automatic void reset_model();
    model_passes       = 7'(PASS_LIMIT);
    model_first_pass   = '0;
    model_shift        = '0;
    model_done         = 1'b0;
    model_sample_error = 1'b0;
    for (int k = 0; k < 6; k++) begin
      model_weight[k] = '0;
    end
  endfunction

  function automatic logic [31:0] model_status();
    return {23'd0, model_sample_error, 6'd0, model_done, model_busy};
  endfunction

  function automatic logic [71:0] model_weights();
    logic [71:0] packed_weights;
    for (int k = 0; k < 6; k++) begin
      packed_weights[12 * k +: 12] = model_weight[k];
    end
    return packed_weights;
  endfunction

  task automatic check_settings();
    drain();
    read_word(ADDRESS_ID, IDENTIFIER);
    read_word(ADDRESS_CTRL, 32'd0);
    read_word(ADDRESS_PASSES, {25'd0, model_passes});
    read_word(ADDRESS_FIRST_PASS, {23'd0, model_first_pass});
    read_word(ADDRESS_SHIFT, {26'd0, model_shift});
    for (int k = 0; k < 6; k++) begin
      read_word(ADDRESS_WEIGHT0 + 16'(4 * k), {20'd0, model_weight[k]});
    end
    drain();
    if (cfg_passes !== model_passes || cfg_first_pass !== model_first_pass || cfg_shift !== model_shift
        || cfg_weights !== model_weights()) begin
      fail("settings outputs differ from the register model");
    end
  endtask

  task automatic write_setting(logic [15:0] address, logic [31:0] data);
    write_word(address, data);
    case (address)
      ADDRESS_PASSES:     model_passes     = data[6:0];
      ADDRESS_FIRST_PASS: model_first_pass = data[8:0];
      ADDRESS_SHIFT:      model_shift      = data[5:0];
      default:            model_weight[(address - ADDRESS_WEIGHT0) / 4] = data[11:0];
    endcase
  endtask

  function automatic logic [15:0] weight_address(int word, int slice);
    return 16'h4000 | 16'(word << 4) | 16'(slice << 2);
  endfunction

  function automatic logic [15:0] kernel_address(int macro, int word, int slice);
    return 16'h8000 | 16'(macro << 12) | 16'(word << 4) | 16'(slice << 2);
  endfunction

  task automatic write_weight_slice(int word, int slice, logic [31:0] data);
    write_word(weight_address(word, slice), data);
    expected_weight[word][32 * slice +: 32] = data;
  endtask

  task automatic write_kernel_slice(int macro, int word, int slice, logic [31:0] data);
    write_word(kernel_address(macro, word, slice), data);
    expected_kernel[macro][word][32 * slice +: 32] = data;
  endtask

  task automatic read_weight_slice(int word, int slice);
    read_word(weight_address(word, slice), expected_weight[word][32 * slice +: 32]);
  endtask

  task automatic read_kernel_slice(int macro, int word, int slice);
    read_word(kernel_address(macro, word, slice), expected_kernel[macro][word][32 * slice +: 32]);
  endtask

  task automatic start_run(int expect_response = EXPECT_OKAY);
    write_word(ADDRESS_CTRL, 32'h1, expect_response);
    drain();
    if (expect_response == EXPECT_OKAY) begin
      expected_run_starts++;
      model_done = 1'b0;
    end
    repeat (2) @(negedge core_clk);
    if (run_starts != expected_run_starts) begin
      fail($sformatf("%0d run starts, expected %0d", run_starts, expected_run_starts));
      expected_run_starts = run_starts;
    end
    @(negedge hclk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_first_access_after_power_up();
    fabric_reset_request = 20;

    // From a random start state the host port can write and pulse run_start
    // before the synchronized reset arrives, so the memories are loaded and
    // the checks start after that.
    #(RESET_LENGTH / 2);
    checks_enabled = 1'b1;
    for (int word = 0; word < 256; word++) begin
      weight_memory[word]   = {$urandom, $urandom, $urandom, $urandom};
      expected_weight[word] = weight_memory[word];
      for (int macro = 0; macro < 8; macro++) begin
        kernel_memory[macro][word]   = {$urandom, $urandom, $urandom, $urandom};
        expected_kernel[macro][word] = kernel_memory[macro][word];
      end
    end
    #(RESET_LENGTH / 2);
    core_rst_n = 1'b1;
    reset_model();
    write_setting(ADDRESS_SHIFT, 32'h2A);
    read_word(ADDRESS_SHIFT, 32'h2A);
    write_weight_slice(3, 1, 32'hCAFE_0001);
    read_weight_slice(3, 1);
    drain();
    if (release_first_tag != last_tag - 3) begin
      fail("first access not presented in the first cycle after hresetn rose");
    end
    check_settings();
  endtask

  task automatic test_registers();
    read_word(ADDRESS_ID, IDENTIFIER);
    read_word(ADDRESS_STATUS, 32'd0);
    read_word(16'h000C, 32'd0);
    read_word(16'h001C, 32'd0);

    // IDLE and BUSY transfers and another slave between ours
    push(ADDRESS_PASSES, 1'b1, 32'd3, EXPECT_OKAY, 1'b0, '0, 3'd2, TRANS_IDLE);
    push(ADDRESS_PASSES, 1'b0, 32'd0, EXPECT_OKAY, 1'b0, '0, 3'd2, TRANS_BUSY);
    push(16'h0100, 1'b1, 32'd5, EXPECT_OKAY, 1'b0, '0, 3'd2, TRANS_NONSEQ, 1'b0, 3);
    read_word(ADDRESS_ID, IDENTIFIER);
    push(16'h0104, 1'b0, 32'd0, EXPECT_OKAY, 1'b0, '0, 3'd2, TRANS_NONSEQ, 1'b0, 0);
    push(ADDRESS_SHIFT, 1'b1, 32'd9, EXPECT_OKAY, 1'b0, '0, 3'd0, TRANS_NONSEQ, 1'b0, 2);
    read_word(ADDRESS_SHIFT, {26'd0, model_shift}, EXPECT_OKAY);
    push(ADDRESS_ID, 1'b0, 32'd0, EXPECT_OKAY, 1'b1, IDENTIFIER, 3'd2, TRANS_SEQ);
    drain();
    check_settings();

    // Every field all ones, then random values back to back
    write_setting(ADDRESS_PASSES, 32'hFFFF_FFFF);
    write_setting(ADDRESS_FIRST_PASS, 32'hFFFF_FFFF);
    write_setting(ADDRESS_SHIFT, 32'hFFFF_FFFF);
    for (int k = 0; k < 6; k++) begin
      write_setting(ADDRESS_WEIGHT0 + 16'(4 * k), 32'hFFFF_FFFF);
    end
    check_settings();
    for (int round = 0; round < 20; round++) begin
      write_setting(ADDRESS_PASSES, $urandom);
      write_setting(ADDRESS_FIRST_PASS, $urandom);
      write_setting(ADDRESS_SHIFT, $urandom);
      for (int k = 0; k < 6; k++) begin
        write_setting(ADDRESS_WEIGHT0 + 16'(4 * k), $urandom);
      end
      read_word(ADDRESS_PASSES, {25'd0, model_passes});
      read_word(ADDRESS_WEIGHT0 + 16'd20, {20'd0, model_weight[5]});
    end
    check_settings();

    // Writes with no effect
    write_word(ADDRESS_CTRL, 32'hFFFF_FFFE);
    write_word(16'h000C, 32'hFFFF_FFFF);
    write_word(16'h001C, 32'hFFFF_FFFF);
    write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_word(ADDRESS_STATUS, 32'd0);
    drain();
    check_settings();
    if (run_starts != expected_run_starts) begin
      fail("a write without START started a run");
    end
  endtask

  task automatic test_errors();
    int reads_before;
    int writes_before;
    logic [15:0] unmapped [10];

    reads_before  = memory_reads;
    writes_before = memory_writes;

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push(ADDRESS_PASSES, 1'b1, 32'd1, EXPECT_ERROR, 1'b0, '0, 3'(size));
        push(ADDRESS_PASSES, 1'b0, 32'd0, EXPECT_ERROR, 1'b0, '0, 3'(size));
        push(weight_address(7, 0), 1'b1, 32'd1, EXPECT_ERROR, 1'b0, '0, 3'(size));
        push(kernel_address(2, 7, 1), 1'b0, 32'd0, EXPECT_ERROR, 1'b0, '0, 3'(size));
      end
    end

    // Unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      write_word(ADDRESS_SHIFT + 16'(offset), 32'd7, EXPECT_ERROR);
      read_any(ADDRESS_ID + 16'(offset), EXPECT_ERROR);
      write_word(weight_address(9, 2) + 16'(offset), 32'd7, EXPECT_ERROR);
      read_any(kernel_address(5, 9, 3) + 16'(offset), EXPECT_ERROR);
    end

    // Unmapped addresses
    unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h2000, 16'h3FFC, 16'h5000, 16'h6000, 16'h7FFC};
    foreach (unmapped[i]) begin
      write_word(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
      read_any(unmapped[i], EXPECT_ERROR);
    end

    // Read-only identifier
    write_word(ADDRESS_ID, 32'h0, EXPECT_ERROR);
    read_word(ADDRESS_ID, IDENTIFIER);
    drain();

    check_settings();
    if (memory_reads != reads_before || memory_writes != writes_before) begin
      fail("a refused access reached the host memory port");
    end
  endtask

  task automatic test_start_and_busy();
    int reads_before;
    int writes_before;

    // START limits
    write_setting(ADDRESS_PASSES, 32'd0);
    write_setting(ADDRESS_FIRST_PASS, 32'd0);
    start_run(EXPECT_ERROR);
    write_setting(ADDRESS_PASSES, 32'(PASS_LIMIT + 1));
    start_run(EXPECT_ERROR);
    write_setting(ADDRESS_PASSES, 32'd127);
    start_run(EXPECT_ERROR);
    write_setting(ADDRESS_PASSES, 32'(PASS_LIMIT));
    if (PASS_COUNT < 512) begin
      write_setting(ADDRESS_FIRST_PASS, 32'(PASS_COUNT));
      start_run(EXPECT_ERROR);
    end
    write_setting(ADDRESS_FIRST_PASS, 32'd511);
    start_run(PASS_COUNT > 511 ? EXPECT_OKAY : EXPECT_ERROR);
    if (model_busy) begin
      finish_run();
      model_done = 1'b1;
    end
    read_word(ADDRESS_STATUS, model_status());
    drain();

    // Accepted START with settings taken back to back
    write_setting(ADDRESS_FIRST_PASS, 32'(PASS_COUNT - 1));
    write_setting(ADDRESS_PASSES, 32'd1);
    write_setting(ADDRESS_SHIFT, 32'd17);
    write_setting(ADDRESS_WEIGHT0 + 16'd8, 32'h0ABC);
    start_run();
    if (!model_busy) begin
      fail("accepted START did not start a run");
    end
    if (run_passes !== model_passes || run_first_pass !== model_first_pass || run_shift !== model_shift
        || run_weights !== model_weights()) begin
      fail("run started with settings other than the registers");
    end
    read_word(ADDRESS_STATUS, 32'h1);

    // Refused while busy
    reads_before  = memory_reads;
    writes_before = memory_writes;
    start_run(EXPECT_ERROR);
    write_word(ADDRESS_PASSES, 32'd2, EXPECT_ERROR);
    write_word(ADDRESS_FIRST_PASS, 32'd2, EXPECT_ERROR);
    write_word(ADDRESS_SHIFT, 32'd2, EXPECT_ERROR);
    for (int k = 0; k < 6; k++) begin
      write_word(ADDRESS_WEIGHT0 + 16'(4 * k), 32'd2, EXPECT_ERROR);
    end
    write_word(weight_address(1, 1), 32'd2, EXPECT_ERROR);
    read_any(weight_address(1, 1), EXPECT_ERROR);
    write_word(kernel_address(7, 255, 3), 32'd2, EXPECT_ERROR);
    read_any(kernel_address(7, 255, 3), EXPECT_ERROR);
    write_word(ADDRESS_ID, 32'd2, EXPECT_ERROR);

    // Allowed while busy
    write_word(ADDRESS_CTRL, 32'd0);
    write_word(ADDRESS_STATUS, 32'h0000_0100);
    read_word(ADDRESS_STATUS, 32'h1);
    drain();
    check_settings();
    if (memory_reads != reads_before || memory_writes != writes_before) begin
      fail("host memory port used while busy");
    end

    // Run end, START clears DONE
    finish_run();
    model_done = 1'b1;
    read_word(ADDRESS_STATUS, 32'h2);
    drain();
    start_run();
    read_word(ADDRESS_STATUS, 32'h1);
    drain();
    finish_run();
    model_done = 1'b1;
    read_word(ADDRESS_STATUS, 32'h2);
    write_setting(ADDRESS_SHIFT, 32'd3);
    drain();
    check_settings();
  endtask

  task automatic test_sample_error();
    pulse_sample_error();
    model_sample_error = 1'b1;
    read_word(ADDRESS_STATUS, model_status());
    write_word(ADDRESS_STATUS, 32'hFFFF_FEFF);
    read_word(ADDRESS_STATUS, model_status());
    write_word(ADDRESS_STATUS, 32'h0000_0100);
    drain();
    model_sample_error = 1'b0;
    read_word(ADDRESS_STATUS, model_status());
    drain();

    // Set and cleared while busy
    start_run();
    pulse_sample_error();
    model_sample_error = 1'b1;
    read_word(ADDRESS_STATUS, model_status());
    write_word(ADDRESS_STATUS, 32'h0000_0100);
    drain();
    model_sample_error = 1'b0;
    read_word(ADDRESS_STATUS, model_status());
    drain();
    finish_run();
    model_done = 1'b1;
    read_word(ADDRESS_STATUS, model_status());
    drain();
  endtask

  task automatic test_memories();
    int words [6];
    int reads_before;
    int writes_before;

    words = '{0, 1, 85, 170, 254, 255};

    // Every slice of the weight map
    foreach (words[i]) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_weight_slice(words[i], slice, $urandom);
        read_weight_slice(words[i], slice);
      end
      for (int slice = 0; slice < 4; slice++) begin
        read_weight_slice(words[i], slice);
      end
    end
    drain();
    compare_memories();

    // Every macro and slice of the kernel grid
    for (int macro = 0; macro < 8; macro++) begin
      foreach (words[i]) begin
        for (int slice = 3; slice >= 0; slice--) begin
          write_kernel_slice(macro, words[i], slice, $urandom);
        end
      end
      foreach (words[i]) begin
        for (int slice = 0; slice < 4; slice++) begin
          read_kernel_slice(macro, words[i], slice);
        end
      end
    end
    drain();
    compare_memories();

    // Writes to one word in AHB order
    write_weight_slice(40, 2, 32'h1111_1111);
    write_weight_slice(40, 2, 32'h2222_2222);
    write_weight_slice(40, 0, 32'h3333_3333);
    read_weight_slice(40, 2);
    write_kernel_slice(6, 40, 1, 32'h4444_4444);
    write_kernel_slice(6, 40, 1, 32'h5555_5555);
    read_kernel_slice(6, 40, 1);
    drain();
    compare_memories();

    // Random slices
    for (int round = 0; round < 100; round++) begin
      int macro;
      int word;
      int slice;
      macro = $urandom_range(0, 8);
      word  = $urandom_range(0, 255);
      slice = $urandom_range(0, 3);
      if (macro == 8) begin
        if ($urandom_range(0, 1) == 0) begin
          write_weight_slice(word, slice, $urandom);
        end else begin
          read_weight_slice(word, slice);
        end
      end else begin
        if ($urandom_range(0, 1) == 0) begin
          write_kernel_slice(macro, word, slice, $urandom);
        end else begin
          read_kernel_slice(macro, word, slice);
        end
      end
    end
    drain();
    compare_memories();

    // Reads leave the memory alone
    writes_before = memory_writes;
    reads_before  = memory_reads;
    read_weight_slice(9, 3);
    read_kernel_slice(0, 9, 0);
    drain();
    if (memory_writes != writes_before || memory_reads != reads_before + 2) begin
      fail("a slice read did not make exactly one memory read and no write");
    end
  endtask

  task automatic test_fabric_reset_in_flight();
    for (int delay = 0; delay < 14; delay++) begin
      int          word;
      int          slice;
      int          write_tag;
      int          read_tag;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] old_shift;

      word      = $urandom_range(0, 255);
      slice     = $urandom_range(0, 3);
      old_value = expected_weight[word][32 * slice +: 32];
      new_value = $urandom;
      old_shift = {26'd0, model_shift};

      write_word(weight_address(word, slice), new_value, EXPECT_EITHER);
      write_tag = last_tag;
      write_word(ADDRESS_SHIFT, 32'(delay), EXPECT_EITHER);
      wait_presented(write_tag);
      repeat (delay) @(negedge hclk);
      fabric_reset_request = 8;
      @(negedge hclk);

      // Taken in the first cycle after hresetn rises
      read_any(weight_address(word, slice), EXPECT_OKAY);
      read_tag = last_tag;
      read_any(ADDRESS_SHIFT, EXPECT_OKAY);
      drain();
      if (release_first_tag < 0) begin
        fail("no access presented in the first cycle after hresetn rose");
      end
      if (result_data[read_tag] === new_value) begin
        expected_weight[word][32 * slice +: 32] = new_value;
        writes_kept++;
      end else if (result_data[read_tag] === old_value) begin
        writes_lost++;
      end else begin
        fail($sformatf("slice read after hresetn returned %h, neither %h nor %h", result_data[read_tag], old_value, new_value));
      end
      if (result_data[read_tag + 1] === 32'(delay)) begin
        model_shift = 6'(delay);
      end else if (result_data[read_tag + 1] !== old_shift) begin
        fail("SHIFT after hresetn is neither the old nor the written value");
      end
      compare_memories();
    end
    check_settings();

    // A run goes on through a fabric reset
    start_run();
    fabric_reset_request = 8;
    @(negedge hclk);
    read_word(ADDRESS_STATUS, 32'h1);
    drain();
    if (!model_busy) begin
      fail("run ended by hresetn");
    end
    finish_run();
    model_done = 1'b1;
    read_word(ADDRESS_STATUS, model_status());
    drain();
    check_settings();
  endtask

  task automatic check_after_core_reset(int first_tag, int fall_cycle, int rise_cycle);
    // Accesses sampled from the second edge after the fall to the second
    // edge after the rise must be refused; the one in flight ends in time.
    for (int tag = first_tag; tag < next_tag; tag++) begin
      int sample_edge;
      sample_edge = taken_cycle[tag];
      if (sample_edge <= fall_cycle + 1 && result_cycle[tag] > fall_cycle + 16) begin
        fail($sformatf("access %0d in flight at the core reset ended %0d cycles after it", tag, result_cycle[tag] - fall_cycle));
      end
      if (sample_edge >= fall_cycle + 2 && sample_edge <= rise_cycle + 2 && result_of[tag] != RESULT_ERROR) begin
        fail($sformatf("access %0d sampled %0d edges after the core reset fell, %0d after it rose, was not refused",
                       tag, sample_edge - fall_cycle, sample_edge - rise_cycle));
      end
    end
  endtask

  task automatic test_core_reset_in_flight();
    for (int delay = 0; delay < 24000; delay += 997) begin
      int          word;
      int          slice;
      int          first_tag;
      int          read_tag;
      int          fall_cycle;
      int          rise_cycle;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit          running;

      running = (delay / 997) % 4 == 3;
      write_setting(ADDRESS_SHIFT, 32'd33);
      write_setting(ADDRESS_WEIGHT0 + 16'd4, 32'h0777);
      if (running) begin
        start_run();
      end
      drain();

      word      = $urandom_range(0, 255);
      slice     = $urandom_range(0, 3);
      old_value = expected_weight[word][32 * slice +: 32];
      new_value = $urandom;
      first_tag = next_tag;
      write_word(weight_address(word, slice), new_value, EXPECT_EITHER);
      write_word(ADDRESS_SHIFT, 32'd5, EXPECT_EITHER);
      wait_presented(first_tag);
      wait_ps(delay);
      core_rst_n = 1'b0;
      fall_cycle = hclk_cycle;
      repeat (3) @(negedge hclk);
      read_any(ADDRESS_ID, EXPECT_EITHER);
      read_any(ADDRESS_STATUS, EXPECT_EITHER);
      #(RESET_LENGTH - 3 * HCLK_PERIOD);
      core_rst_n = 1'b1;
      rise_cycle = hclk_cycle;
      drain();
      check_after_core_reset(first_tag, fall_cycle, rise_cycle);

      reset_model();
      read_any(weight_address(word, slice), EXPECT_OKAY);
      read_tag = last_tag;
      read_word(ADDRESS_STATUS, 32'd0);
      drain();
      if (model_busy) begin
        fail("run not ended by the core reset");
      end
      if (result_data[read_tag] === new_value) begin
        expected_weight[word][32 * slice +: 32] = new_value;
        writes_kept++;
      end else if (result_data[read_tag] === old_value) begin
        writes_lost++;
      end else begin
        fail($sformatf("slice read after core reset returned %h, neither %h nor %h", result_data[read_tag], old_value, new_value));
      end
      compare_memories();
      check_settings();
    end
  endtask

  // Releases or asserts core_rst_n 100 ps after an hclk edge and presents
  // one access so that it is sampled on a given edge after that change.
  task automatic window_case(bit rising, int sample_edge, int expect_response);
    int change_cycle;
    int fall_cycle;
    int rise_cycle;
    int first_tag;

    drain();
    fall_cycle = -100;
    if (rising) begin
      core_rst_n = 1'b0;
      fall_cycle = hclk_cycle;
      repeat (9) @(negedge hclk);
    end
    first_tag = next_tag;
    if (sample_edge == 1) begin
      read_any(ADDRESS_ID, expect_response);
    end
    @(posedge hclk);
    #100;
    change_cycle = hclk_cycle;
    core_rst_n   = rising;
    if (sample_edge > 1) begin
      repeat (sample_edge - 1) @(negedge hclk);
      read_any(ADDRESS_ID, expect_response);
    end
    wait_presented(last_tag);
    if (presented_cycle[last_tag] != change_cycle + sample_edge - 1) begin
      fail("window case presented in the wrong cycle");
    end
    drain();

    if (rising) begin
      rise_cycle = change_cycle;
    end else begin
      fall_cycle = change_cycle;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      rise_cycle = hclk_cycle;
      drain();
    end
    check_after_core_reset(first_tag, fall_cycle, rise_cycle);
    reset_model();
    repeat (4) @(negedge hclk);
    read_word(ADDRESS_STATUS, 32'd0);
    drain();
  endtask

  task automatic test_core_reset_window();
    window_case(1'b0, 1, EXPECT_EITHER);
    window_case(1'b0, 2, EXPECT_ERROR);
    window_case(1'b1, 2, EXPECT_ERROR);
    window_case(1'b1, 3, EXPECT_OKAY);
    check_settings();
  endtask

  task automatic test_both_resets();
    for (int delay = 0; delay < 8; delay++) begin
      int          word;
      int          slice;
      int          read_tag;
      logic [31:0] old_value;
      logic [31:0] new_value;

      write_setting(ADDRESS_FIRST_PASS, 32'd9);
      drain();
      word      = $urandom_range(0, 255);
      slice     = $urandom_range(0, 3);
      old_value = expected_kernel[delay][word][32 * slice +: 32];
      new_value = $urandom;
      write_word(kernel_address(delay, word, slice), new_value, EXPECT_EITHER);
      wait_presented(last_tag);
      repeat (delay) @(negedge hclk);
      wait_ps(delay * 211);
      core_rst_n           = 1'b0;
      fabric_reset_request = 9;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      drain();
      reset_model();
      repeat (4) @(negedge hclk);
      read_any(kernel_address(delay, word, slice), EXPECT_OKAY);
      read_tag = last_tag;
      read_word(ADDRESS_STATUS, 32'd0);
      drain();
      if (result_data[read_tag] === new_value) begin
        expected_kernel[delay][word][32 * slice +: 32] = new_value;
        writes_kept++;
      end else if (result_data[read_tag] === old_value) begin
        writes_lost++;
      end else begin
        fail("kernel slice after both resets is neither the old nor the written value");
      end
      compare_memories();
      check_settings();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("%0t ps first access after power up", $time);
    test_first_access_after_power_up();
    $display("%0t ps registers", $time);
    test_registers();
    $display("%0t ps errors", $time);
    test_errors();
    $display("%0t ps start and busy", $time);
    test_start_and_busy();
    $display("%0t ps sample error", $time);
    test_sample_error();
    $display("%0t ps memories", $time);
    test_memories();
    $display("%0t ps fabric reset in flight", $time);
    test_fabric_reset_in_flight();
    $display("%0t ps core reset in flight", $time);
    test_core_reset_in_flight();
    $display("%0t ps core reset window", $time);
    test_core_reset_window();
    $display("%0t ps both resets", $time);
    test_both_resets();
    compare_memories();

    $display("%0d transfers, %0d memory reads, %0d memory writes, %0d runs", next_tag, memory_reads, memory_writes, run_starts);
    $display("%0d slice writes cut by a reset took effect, %0d did not", writes_kept, writes_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
