// ============================================================================
// rr_core_tb.sv : self-checking top-level testbench of rr_core
// ============================================================================

module rr_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int    SETUP_DEPTH  = 16384;
  localparam int    MASK_DEPTH   = 32768;
  localparam int    OUT_DEPTH    = 16384;
  localparam int    PASS_DEPTH   = 1024;
  localparam int    AHB_SLOTS    = 16384;
  localparam int    AHB_TIMEOUT  = 400;
  localparam real   HCLK_PERIOD  = 2.0;
  localparam int    RESET_CYCLES = 8;
  localparam int    COLUMNS      = 2048;
  localparam int    ROWS         = 12;
  localparam int    BAND_ROWS    = 22;
  localparam int    TAPS         = 121;
  localparam int    KERNELS      = 6;
  localparam string CASE_ROOT    = "tests/cases/";
  localparam string SHORT_CASE   = "short";

  // Core resets this many cycles ahead of a burst that is due
  localparam int RESULT_RESET_LEADS [3] = '{20, 32, 44};

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_PASSES     = 16'h0010;
  localparam logic [15:0] ADDR_FIRST_PASS = 16'h0014;
  localparam logic [15:0] ADDR_SHIFT      = 16'h0018;
  localparam logic [15:0] ADDR_WEIGHT0    = 16'h0020;
  localparam logic [15:0] ADDR_WEIGHT3    = 16'h002C;
  localparam logic [15:0] ADDR_WEIGHT5    = 16'h0034;
  localparam logic [15:0] WMAP_BASE       = 16'h4000;
  localparam logic [15:0] KGRID_BASE      = 16'h8000;

  localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE       = 32'h0000_0002;
  localparam logic [31:0] STATUS_SAMPLE_ERR = 32'h0000_0100;
  localparam logic [23:0] ID_CODE           = 24'h5252_00;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  localparam int RESULT_PENDING   = 0;
  localparam int RESULT_OKAY      = 1;
  localparam int RESULT_ERROR     = 2;
  localparam int RESULT_ABANDONED = 3;

  localparam int BEAT_JUNK     = 0;
  localparam int BEAT_LEFTOVER = 1;
  localparam int BEAT_CASE     = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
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
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // A bench-driven hready stands in for another slave's wait state.
  logic        hready_override;
  logic        hready_forced;

  assign hready = hready_override ? hready_forced : hreadyout;

  rr_core dut (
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
    .hready     (hready),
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic tile_check_start;
  logic tile_check_done;
  int   tile_check_errors;

  rr_core_tb_tile_check u_tile_check (
    .core_clk (core_clk),
    .start    (tile_check_start),
    .done     (tile_check_done),
    .errors   (tile_check_errors)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns;

  initial begin
    core_period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock is set off the 10 ps grid, so that no hclk edge, and no
  // reset or bus change made on one, meets a core_clk edge.
  // It stops low while the bench waits on rendering with the bus idle,
  // because its edges cost as much simulation time as the core's. It
  // restarts on its own edge grid.
  logic hclk_enable;

  initial begin
    real stopped_at;
    hclk = 1'b0;
    #0.295;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      if (!hclk_enable) begin
        stopped_at = $realtime;
        wait (hclk_enable);
        #(HCLK_PERIOD * $ceil(($realtime - stopped_at) / HCLK_PERIOD) - ($realtime - stopped_at));
      end
    end
  end

  // ==========================================================================
  // Reporting and watchdog
  // ==========================================================================

  string test_name;
  int    error_count;
  real   deadline_ns;
  int    core_cycle;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
    end
    $finish;

    // The calling process must not go on in the rest of this time step.
    @(negedge hclk);
  endtask

  task automatic abort_bench(input string message);
    report_error(message);
    finish_bench();
  endtask

  function automatic void set_deadline(input real span_ns);
    deadline_ns = $realtime + span_ns;
  endfunction

  always @(posedge core_clk) begin
    if ($realtime > deadline_ns) begin
      report_error($sformatf("watchdog time-out in test %s", test_name));
      finish_bench();
    end
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string result_name(input int result);
    case (result)
      RESULT_PENDING:   return "no response";
      RESULT_OKAY:      return "OKAY";
      RESULT_ERROR:     return "ERROR";
      default:          return "abandoned";
    endcase
  endfunction

  // ==========================================================================
  // Register and memory model
  // ==========================================================================

  int          lanes;
  logic [31:0] reg_image   [16];
  logic [31:0] wmap_image  [1024];
  logic        wmap_known  [1024];
  logic [31:0] kgrid_image [8192];
  logic        kgrid_known [8192];

  // Register index is haddr[5:2].
  function automatic logic [31:0] register_mask(input int index);
    case (index)
      4:                     return 32'h0000_007F;
      5:                     return 32'h0000_01FF;
      6:                     return 32'h0000_003F;
      8, 9, 10, 11, 12, 13:  return 32'h0000_0FFF;
      default:               return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    if (index == 0) begin
      return {ID_CODE, 8'(lanes)};
    end
    if (index == 4) begin
      return 32'(326 / lanes);
    end
    return 32'h0;
  endfunction

  function automatic logic is_setting(input int index);
    return register_mask(index) != 0;
  endfunction

  function automatic void model_core_reset();
    for (int index = 0; index < 16; index++) begin
      reg_image[index] = register_reset(index);
    end
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    int index;
    if (addr[15]) begin
      index = int'({addr[14:12], addr[11:4], addr[3:2]});
      kgrid_image[index] = data;
      kgrid_known[index] = 1'b1;
    end else if (addr[15:12] == 4'h4) begin
      index = int'({addr[11:4], addr[3:2]});
      wmap_image[index] = data;
      wmap_known[index] = 1'b1;
    end else if (addr < 16'h0038 && is_setting(int'(addr[5:2]))) begin
      index = int'(addr[5:2]);
      reg_image[index] = data & register_mask(index);
    end
  endfunction

  function automatic logic model_known(input logic [15:0] addr);
    if (addr[15]) begin
      return kgrid_known[int'({addr[14:12], addr[11:4], addr[3:2]})];
    end
    if (addr[15:12] == 4'h4) begin
      return wmap_known[int'({addr[11:4], addr[3:2]})];
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] model_value(input logic [15:0] addr);
    if (addr[15]) begin
      return kgrid_image[int'({addr[14:12], addr[11:4], addr[3:2]})];
    end
    if (addr[15:12] == 4'h4) begin
      return wmap_image[int'({addr[11:4], addr[3:2]})];
    end
    return reg_image[int'(addr[5:2])];
  endfunction

  // Weight-map entry of one column, 16 bits.
  function automatic logic [15:0] wmap_entry(input int column);
    int index;
    index = (column / 8) * 4 + (column % 8) / 2;
    return (column % 2) ? wmap_image[index][31:16] : wmap_image[index][15:0];
  endfunction

  function automatic logic wmap_entry_known(input int column);
    return wmap_known[(column / 8) * 4 + (column % 8) / 2];
  endfunction

  function automatic logic [15:0] wmap_address(input int column);
    return WMAP_BASE + 16'((column / 8) * 16 + ((column % 8) / 2) * 4);
  endfunction

  // ==========================================================================
  // Pin sampling
  // ==========================================================================

  // Pins are sampled between edges, where nothing changes, and every rising
  // edge is judged by these copies. Reading them at the edge itself races
  // against the design's own updates in the simulator.
  logic        seen_mask_valid;
  logic        seen_mask_ready;
  logic        seen_mask_first;
  logic        seen_out_valid;
  logic        seen_out_ready;
  logic        seen_out_last;
  logic [31:0] seen_out_data;
  logic        seen_hsel;
  logic        seen_hready;
  logic        seen_hwrite;
  logic [1:0]  seen_htrans;
  logic        seen_hreadyout;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;

  always @(negedge core_clk) begin
    seen_mask_valid = mask_valid;
    seen_mask_ready = mask_ready;
    seen_mask_first = mask_first;
    seen_out_valid  = out_valid;
    seen_out_ready  = out_ready;
    seen_out_last   = out_last;
    seen_out_data   = out_data;
  end

  // At the first core_clk edge after the falling edge, once test code has
  // driven the bus. A delay of its own would add a time step every cycle.
  always @(negedge hclk) begin
    @(core_clk);
    seen_hsel      = hsel;
    seen_hready    = hready;
    seen_hwrite    = hwrite;
    seen_htrans    = htrans;
    seen_hreadyout = hreadyout;
    seen_hresp     = hresp;
    seen_hrdata    = hrdata;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_issued;
  int           ahb_popped;
  int           ahb_done;
  logic         ahb_hold;
  logic         ahb_manual;
  int           hclk_edge;
  int           core_reset_fall_edge;
  logic         core_reset_hclk_sample;
  int           ahb_result     [AHB_SLOTS];
  logic [31:0]  ahb_rdata      [AHB_SLOTS];
  int           ahb_taken_edge [AHB_SLOTS];
  int           ahb_end_edge   [AHB_SLOTS];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  logic         address_valid;
  logic         data_valid;
  int           address_id;
  int           data_id;

  task automatic drive_bus_idle();
    hsel   <= 1'b0;
    htrans <= TRANS_IDLE;
  endtask

  task automatic end_request(input int id, input int result, input logic [31:0] data);
    ahb_result[id % AHB_SLOTS]   = result;
    ahb_rdata[id % AHB_SLOTS]    = data;
    ahb_end_edge[id % AHB_SLOTS] = hclk_edge;
    ahb_done                     = id + 1;
  endtask

  // Pipelined master: the next address phase overlaps the current data phase.
  always @(posedge hclk) begin
    hclk_edge = hclk_edge + 1;
    if (!core_rst_n && core_reset_hclk_sample) begin
      core_reset_fall_edge = hclk_edge;
    end
    core_reset_hclk_sample = core_rst_n;

    if (!hresetn) begin
      if (data_valid) begin
        end_request(data_id, RESULT_ABANDONED, 32'h0);
      end
      if (address_valid) begin
        end_request(address_id, RESULT_ABANDONED, 32'h0);
      end
      data_valid    = 1'b0;
      address_valid = 1'b0;
      if (!ahb_manual) begin
        drive_bus_idle();
      end
    end else begin
      if (data_valid && seen_hreadyout) begin
        end_request(data_id, seen_hresp ? RESULT_ERROR : RESULT_OKAY, seen_hrdata);
        data_valid = 1'b0;
      end

      if (address_valid && seen_hready) begin
        data_phase    = address_phase;
        data_id       = address_id;
        data_valid    = 1'b1;
        address_valid = 1'b0;
        ahb_taken_edge[data_id % AHB_SLOTS] = hclk_edge;
        hwdata <= data_phase.write ? data_phase.wdata : 32'h0;
      end

      if (!address_valid && !ahb_manual) begin
        if (!ahb_hold && ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_id    = ahb_popped;
          ahb_popped++;
          address_valid = 1'b1;
          hsel   <= 1'b1;
          haddr  <= address_phase.addr;
          htrans <= address_phase.trans;
          hwrite <= address_phase.write;
          hsize  <= address_phase.size;
        end else begin
          drive_bus_idle();
        end
      end
    end
  end

  // Callers run at a falling hclk edge.
  task automatic ahb_push(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans, output int id);
    ahb_request_t request;
    request.write = write;
    request.trans = trans;
    request.size  = size;
    request.addr  = addr;
    request.wdata = wdata;
    id = ahb_issued;
    ahb_result[id % AHB_SLOTS]     = RESULT_PENDING;
    ahb_taken_edge[id % AHB_SLOTS] = -1;
    ahb_end_edge[id % AHB_SLOTS]   = -1;
    ahb_queue.push_back(request);
    ahb_issued++;
  endtask

  task automatic ahb_wait(input int id);
    int idle_cycles;
    int last_done;
    idle_cycles = 0;
    last_done   = ahb_done;
    while (ahb_done <= id) begin
      @(negedge hclk);
      idle_cycles = (ahb_done == last_done) ? idle_cycles + 1 : 0;
      last_done   = ahb_done;
      if (idle_cycles > AHB_TIMEOUT) begin
        abort_bench($sformatf("AHB transfer %0d got no response in %0d hclk cycles", ahb_done, AHB_TIMEOUT));
      end
    end
  endtask

  task automatic ahb_idle();
    if (ahb_issued > 0) begin
      ahb_wait(ahb_issued - 1);
    end
  endtask

  // Only with no transfer queued or in flight and both resets released
  task automatic host_clock_stop();
    if (ahb_done == ahb_issued && ahb_queue.size() == 0 && !ahb_manual && hresetn && core_rst_n) begin
      hclk_enable = 1'b0;
    end
  endtask

  task automatic host_clock_start();
    hclk_enable = 1'b1;
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans,
                            output int result, output logic [31:0] rdata);
    int id;
    @(negedge hclk);
    ahb_push(write, addr, wdata, size, trans, id);
    ahb_wait(id);
    result = ahb_result[id % AHB_SLOTS];
    rdata  = ahb_rdata[id % AHB_SLOTS];
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic expect_error);
    int          result;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, SIZE_WORD, TRANS_NONSEQ, result, rdata);
    if (result != (expect_error ? RESULT_ERROR : RESULT_OKAY)) begin
      report_error($sformatf("write %04h = %08h answered %s, expected %s", addr, data, result_name(result),
                             expect_error ? "ERROR" : "OKAY"));
    end
    if (!expect_error) begin
      model_write(addr, data);
    end
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data);
    int result;
    ahb_access(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, result, data);
    if (result != RESULT_OKAY) begin
      report_error($sformatf("read %04h answered %s, expected OKAY", addr, result_name(result)));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_word(addr, data);
    if (data !== expected) begin
      report_error($sformatf("read %04h returned %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic read_model(input logic [15:0] addr);
    if (!model_known(addr)) begin
      report_error($sformatf("read-back of %04h has no known value", addr));
    end
    read_expect(addr, model_value(addr));
  endtask

  task automatic access_expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size);
    int          result;
    logic [31:0] rdata;
    ahb_access(write, addr, 32'hDEAD_0000 | 32'(addr), size, TRANS_NONSEQ, result, rdata);
    if (result != RESULT_ERROR) begin
      report_error($sformatf("%s of %04h with hsize %0d answered %s, expected ERROR", write ? "write" : "read",
                             addr, size, result_name(result)));
    end
  endtask

  // Queued accesses go out back to back and are judged once the bus is idle.
  // Callers run at a falling hclk edge.
  task automatic queue_write(input logic [15:0] addr, input logic [31:0] data);
    int id;
    ahb_push(1'b1, addr, data, SIZE_WORD, TRANS_NONSEQ, id);
    model_write(addr, data);
  endtask

  task automatic queue_read(input logic [15:0] addr, output int id);
    ahb_push(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
  endtask

  function automatic void check_writes_from(input int first);
    for (int id = first; id < ahb_issued; id++) begin
      if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
        report_error($sformatf("queued write %0d answered %s, expected OKAY", id - first,
                               result_name(ahb_result[id % AHB_SLOTS])));
      end
    end
  endfunction

  function automatic void check_read(input int id, input logic [15:0] addr, input logic [31:0] expected);
    if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
      report_error($sformatf("read %04h answered %s, expected OKAY", addr, result_name(ahb_result[id % AHB_SLOTS])));
    end else if (ahb_rdata[id % AHB_SLOTS] !== expected) begin
      report_error($sformatf("read %04h returned %08h, expected %08h", addr, ahb_rdata[id % AHB_SLOTS], expected));
    end
  endfunction

  // Drives one transfer from the current falling hclk edge, with the queued
  // master off. Test code drives pins only at falling edges, because the
  // simulator runs nonblocking assignments of initial blocks as blocking ones.
  task automatic manual_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output int result, output logic [31:0] rdata);
    int cycles;
    hsel   = 1'b1;
    haddr  = addr;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = SIZE_WORD;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!seen_hready && cycles < AHB_TIMEOUT);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? wdata : 32'h0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!seen_hreadyout && cycles < AHB_TIMEOUT);
    result = !seen_hreadyout ? RESULT_PENDING : seen_hresp ? RESULT_ERROR : RESULT_OKAY;
    rdata  = seen_hrdata;
  endtask

  // ==========================================================================
  // AHB-Lite protocol monitor
  // ==========================================================================

  logic       ahb_checks_armed;
  logic       monitor_data_phase;
  logic       monitor_read;
  logic       monitor_must_error;
  logic       monitor_error_first;
  int         monitor_cycles;
  logic [1:0] monitor_core_reset;

  always @(posedge hclk) begin
    if (ahb_checks_armed) begin
      if ($isunknown({seen_hreadyout, seen_hresp})) begin
        report_error("hreadyout or hresp unknown");
      end
      if (monitor_error_first && !(seen_hreadyout && seen_hresp)) begin
        report_error("ERROR response did not take two cycles");
      end
      if (monitor_data_phase) begin
        monitor_cycles++;
        if (monitor_cycles == AHB_TIMEOUT) begin
          report_error("AHB data phase did not end");
        end
        if (seen_hreadyout) begin
          if (seen_hresp && !monitor_error_first) begin
            report_error("ERROR response without its first cycle");
          end
          if (!seen_hresp && monitor_must_error) begin
            report_error("access in core reset answered OKAY");
          end
          if ((seen_hresp || !monitor_read) && seen_hrdata !== 32'h0) begin
            report_error($sformatf("hrdata %08h outside an OKAY read", seen_hrdata));
          end
          monitor_data_phase = 1'b0;
        end else if (seen_hrdata !== 32'h0) begin
          report_error($sformatf("hrdata %08h in a wait state", seen_hrdata));
        end
        monitor_error_first = !seen_hreadyout && seen_hresp;
      end else begin
        if (!seen_hreadyout || seen_hresp || seen_hrdata !== 32'h0) begin
          report_error($sformatf("idle slave drives hreadyout %b hresp %b hrdata %08h", seen_hreadyout, seen_hresp, seen_hrdata));
        end
        monitor_error_first = 1'b0;
      end
    end

    if (!hresetn) begin
      ahb_checks_armed    = 1'b1;
      monitor_data_phase  = 1'b0;
      monitor_error_first = 1'b0;
    end else if (seen_hsel && seen_hready && seen_htrans[1]) begin
      monitor_data_phase = 1'b1;
      monitor_read       = !seen_hwrite;
      monitor_cycles     = 0;
      monitor_must_error = !monitor_core_reset[1];
    end
    monitor_core_reset = {monitor_core_reset[0], core_rst_n};
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_name;
  logic [47:0] setup_mem [SETUP_DEPTH];
  logic [67:0] mask_mem  [MASK_DEPTH];
  logic [35:0] out_mem   [OUT_DEPTH];
  logic [31:0] count_mem [4];
  int          setup_count;
  int          mask_count;
  int          out_count;
  int          longest_pass;

  task automatic load_case(input string name);
    string folder;
    folder    = {CASE_ROOT, name, "/"};
    case_name = name;

    for (int i = 0; i < 4; i++) begin
      count_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[3] == 32'hFFFF_FFFF) begin
      abort_bench($sformatf("case %s: %scounts.hex is missing or short", name, folder));
    end
    setup_count  = int'(count_mem[0]);
    mask_count   = int'(count_mem[1]);
    out_count    = int'(count_mem[2]);
    longest_pass = int'(count_mem[3]);
    if (setup_count < 1 || setup_count > SETUP_DEPTH || mask_count < 1 || mask_count > MASK_DEPTH ||
        out_count < 1 || out_count > OUT_DEPTH) begin
      abort_bench($sformatf("case %s: counts %0d %0d %0d exceed the bench's arrays", name, setup_count,
                            mask_count, out_count));
    end

    for (int i = 0; i < SETUP_DEPTH; i++) begin
      setup_mem[i] = '1;
    end
    for (int i = 0; i < MASK_DEPTH; i++) begin
      mask_mem[i] = '1;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_mem[i] = '1;
    end
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "mask.hex"}, mask_mem);
    $readmemh({folder, "out.hex"}, out_mem);

    // Line counts against counts.hex
    if (setup_mem[setup_count - 1] === '1 || (setup_count < SETUP_DEPTH && setup_mem[setup_count] !== '1)) begin
      abort_bench($sformatf("case %s: setup.hex does not hold %0d lines", name, setup_count));
    end
    if (mask_mem[mask_count - 1][67:65] != 0 || (mask_count < MASK_DEPTH && mask_mem[mask_count] !== '1)) begin
      abort_bench($sformatf("case %s: mask.hex does not hold %0d beats", name, mask_count));
    end
    if (out_mem[out_count - 1][35:33] != 0 || (out_count < OUT_DEPTH && out_mem[out_count] !== '1)) begin
      abort_bench($sformatf("case %s: out.hex does not hold %0d beats", name, out_count));
    end

    // Stream framing
    if (setup_mem[setup_count - 1][47:32] != ADDR_CTRL || !setup_mem[setup_count - 1][0]) begin
      report_error($sformatf("case %s: the last setup line is not a START write", name));
    end
    for (int i = 0; i < mask_count; i++) begin
      if (mask_mem[i][67:65] != 0 || mask_mem[i][64] != (i == 0)) begin
        report_error($sformatf("case %s: mask beat %0d is malformed or has a misplaced mask_first", name, i));
        break;
      end
    end
    for (int i = 0; i < out_count; i++) begin
      if (out_mem[i][35:33] != 0) begin
        report_error($sformatf("case %s: output beat %0d is malformed", name, i));
        break;
      end
    end
    note($sformatf("case %s: %0d setup writes, %0d mask beats, %0d output beats, longest pass %0d cycles",
                   name, setup_count, mask_count, out_count, longest_pass));
  endtask

  // ==========================================================================
  // Run structure from the specification
  // ==========================================================================

  int          run_first_pass;
  int          run_passes;
  int          run_blocks;
  logic        run_sample_error;
  int          run_straddles;
  logic        run_falling;
  int          pass_row_beats [PASS_DEPTH];
  int          pass_cycles    [PASS_DEPTH];

  // Works out the run that the model's settings and weight map give, and holds
  // the case's counts and framing to it.
  task automatic analyse_run();
    int passes_per_block;
    int row_passes;
    int mask_beats;
    int out_beats;
    int longest;
    int unknown;
    int last_block;

    passes_per_block = int'(reg_image[4]);
    run_first_pass   = int'(reg_image[5]);
    row_passes       = (COLUMNS + lanes - 1) / lanes;
    if (passes_per_block < 1 || passes_per_block > 326 / lanes || run_first_pass >= row_passes) begin
      abort_bench($sformatf("case %s: PASSES %0d and FIRST_PASS %0d are not a valid run", case_name,
                            passes_per_block, run_first_pass));
    end
    run_passes = row_passes - run_first_pass;
    if (run_passes > PASS_DEPTH) begin
      abort_bench($sformatf("case %s: %0d passes exceed the bench's arrays", case_name, run_passes));
    end

    // Blocks and mask beats
    run_blocks = 0;
    mask_beats = 0;
    last_block = 0;
    for (int first = run_first_pass; first < row_passes; first += passes_per_block) begin
      int last;
      int column_start;
      int column_end;
      int words;
      last         = (first + passes_per_block - 1 < row_passes - 1) ? first + passes_per_block - 1 : row_passes - 1;
      column_start = lanes * first;
      column_end   = (lanes * last + lanes - 1 < COLUMNS - 1) ? lanes * last + lanes - 1 : COLUMNS - 1;
      words        = (column_end - column_start + 1 + 10 + 7) / 8;
      mask_beats  += BAND_ROWS * words;
      last_block   = last - first + 1;
      run_blocks++;
    end
    if (mask_beats != mask_count) begin
      report_error($sformatf("case %s: %0d mask beats, the specification gives %0d", case_name, mask_count,
                             mask_beats));
    end

    // Passes, brackets and output beats
    out_beats        = 0;
    longest          = 0;
    unknown          = 0;
    run_sample_error = 1'b0;
    run_straddles    = 0;
    run_falling      = 1'b0;
    for (int pass = 0; pass < run_passes; pass++) begin
      int absolute;
      int active;
      int low;
      int high;
      absolute             = run_first_pass + pass;
      active               = (COLUMNS - lanes * absolute < lanes) ? COLUMNS - lanes * absolute : lanes;
      pass_row_beats[pass] = (active + 1) / 2;
      out_beats           += ROWS * pass_row_beats[pass];
      low                  = 15;
      high                 = 0;
      for (int lane = 0; lane < active; lane++) begin
        int column;
        int sample;
        column = lanes * absolute + lane;
        if (!wmap_entry_known(column)) begin
          unknown++;
        end
        sample = int'(wmap_entry(column)[13:10]);
        if (column > lanes * run_first_pass && wmap_entry(column - 1)[13:10] > wmap_entry(column)[13:10]) begin
          run_falling = 1'b1;
        end
        if (sample == 15) begin
          run_sample_error = 1'b1;
          sample           = 14;
        end
        low  = (sample < low) ? sample : low;
        high = (sample > high) ? sample : high;
      end
      pass_cycles[pass] = KERNELS * (high - low + 2) * TAPS;
      longest           = (pass_cycles[pass] > longest) ? pass_cycles[pass] : longest;
      if (high > low) begin
        run_straddles++;
      end
    end
    if (unknown > 0) begin
      report_error($sformatf("case %s: %0d weight-map entries of the run were never written", case_name, unknown));
    end
    if (out_beats != out_count) begin
      report_error($sformatf("case %s: %0d output beats, the specification gives %0d", case_name, out_count,
                             out_beats));
    end
    if (longest != longest_pass) begin
      report_error($sformatf("case %s: longest pass %0d cycles, the specification gives %0d", case_name,
                             longest_pass, longest));
    end

    // out_last on the last beat of every burst and nowhere else
    begin
      int beat;
      beat = 0;
      for (int pass = 0; pass < run_passes && beat < out_count; pass++) begin
        for (int i = 0; i < ROWS * pass_row_beats[pass] && beat < out_count; i++) begin
          if (out_mem[beat][32] != (i == ROWS * pass_row_beats[pass] - 1)) begin
            report_error($sformatf("case %s: out_last of beat %0d disagrees with the burst length", case_name, beat));
          end
          beat++;
        end
      end
    end
    note($sformatf("run: FIRST_PASS %0d, PASSES %0d, %0d passes in %0d blocks (last %0d), SHIFT %0d, SAMPLE_ERR %0b",
                   run_first_pass, passes_per_block, run_passes, run_blocks, last_block, reg_image[6],
                   run_sample_error));
  endtask

  // ==========================================================================
  // Mask input
  // ==========================================================================

  int          mask_mode;
  int          mask_offer_index;
  int          mask_leftover;
  int          mask_leftover_index;
  int          mask_stray_first;
  int          mask_leftover_offered;
  int          mask_gap;
  int          mask_kind;
  logic        mask_probe;
  logic        mask_reload;
  logic [31:0] mask_random;

  // The rasterizer: mode 0 offers every beat at once, mode 1 is slow and gappy.
  // Once the stream is out it keeps offering junk, which must never be taken.
  always @(posedge core_clk) begin
    logic [67:0] beat;
    logic        present;
    if (seen_mask_valid && seen_mask_ready) begin
      if (mask_kind == BEAT_LEFTOVER) begin
        mask_leftover--;
        mask_leftover_index++;
      end else if (mask_kind == BEAT_CASE) begin
        mask_offer_index++;
      end
    end

    if (!(seen_mask_valid && !seen_mask_ready) || mask_reload) begin
      mask_reload = 1'b0;
      present     = 1'b1;
      if (mask_mode == 1) begin
        mask_random = xorshift(mask_random);
        if (mask_gap > 0) begin
          mask_gap--;
          present = 1'b0;
        end else begin
          present = (mask_random[1:0] == 2'b00);
          if (mask_random[15:8] == 8'h00) begin
            mask_gap = 300 + int'(mask_random[27:20]);
          end
        end
      end

      if (mask_leftover > 0) begin
        mask_kind = BEAT_LEFTOVER;
        beat      = mask_mem[mask_leftover_index % MASK_DEPTH];
        beat[64]  = 1'b0;
      end else if (mask_offer_index < mask_count) begin
        mask_kind = BEAT_CASE;
        beat      = mask_mem[mask_offer_index];
        if (mask_offer_index == mask_stray_first) begin
          beat[64] = 1'b1;
        end
      end else begin
        mask_kind   = BEAT_JUNK;
        mask_random = xorshift(mask_random);
        beat        = {4'b0, mask_random, xorshift(mask_random)};
        present     = present && mask_probe;
      end
      mask_valid <= present;
      mask_first <= beat[64];
      mask_data  <= beat[63:0];
    end
  end

  // ==========================================================================
  // Output ready
  // ==========================================================================

  int          out_mode;
  int          out_hold_until;
  logic        out_stall_started;
  logic [31:0] out_random;

  // Mode 0 is always ready. Mode 1 is random. Mode 2 holds out_ready low for
  // longer than two passes after the first valid beat, then goes random.
  always @(posedge core_clk) begin
    out_random = xorshift(out_random);
    case (out_mode)
      1: begin
        out_ready <= out_random[0] | out_random[1];
      end
      2: begin
        if (!out_stall_started && seen_out_valid) begin
          out_stall_started = 1'b1;
          out_hold_until    = core_cycle + 2 * longest_pass + 600;
        end
        if (!out_stall_started || core_cycle < out_hold_until) begin
          out_ready <= 1'b0;
        end else begin
          out_ready <= out_random[0];
        end
      end
      default: begin
        out_ready <= 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Stream monitor and output checker
  // ==========================================================================

  logic [2:0]  core_reset_history;
  logic        core_checks_armed;
  logic        mask_window;
  logic        mask_synced;
  int          mask_stored;
  int          mask_expected;
  int          mask_dropped;
  int          out_index;
  int          out_limit;
  int          out_pass;
  int          out_pass_beat;
  int          mismatch_count;
  int          pass_end_cycle [PASS_DEPTH];
  logic        out_stalled;
  logic [32:0] out_stalled_beat;

  function automatic string describe_beat(input int index);
    int pass;
    int row;
    int beat;
    pass = run_first_pass + out_pass;
    row  = (pass_row_beats[out_pass] > 0) ? out_pass_beat / pass_row_beats[out_pass] : 0;
    beat = (pass_row_beats[out_pass] > 0) ? out_pass_beat % pass_row_beats[out_pass] : 0;
    return $sformatf("case %s beat %0d (pass %0d, row %0d, columns %0d and %0d)", case_name, index, pass, row,
                     lanes * pass + 2 * beat, lanes * pass + 2 * beat + 1);
  endfunction

  always @(posedge core_clk) begin
    logic reset_acting;
    core_cycle   = core_cycle + 1;
    reset_acting = !core_reset_history[2];
    if (reset_acting) begin
      core_checks_armed = 1'b1;
    end

    if (core_checks_armed) begin
      if ($isunknown({seen_mask_ready, seen_out_valid})) begin
        report_error("mask_ready or out_valid unknown");
      end
      if (reset_acting && (seen_mask_ready || seen_out_valid)) begin
        report_error($sformatf("mask_ready %b out_valid %b in core reset", seen_mask_ready, seen_out_valid));
      end

      // Output held while stalled
      if (out_stalled && (&core_reset_history)) begin
        if (!seen_out_valid || {seen_out_last, seen_out_data} !== out_stalled_beat) begin
          report_error($sformatf("out_* changed while out_ready was low: %b %b %08h after %b %08h", seen_out_valid,
                                 seen_out_last, seen_out_data, out_stalled_beat[32], out_stalled_beat[31:0]));
        end
      end
      out_stalled      = seen_out_valid && !seen_out_ready;
      out_stalled_beat = {seen_out_last, seen_out_data};

      // Mask beats
      if (seen_mask_valid && seen_mask_ready) begin
        if (!mask_window) begin
          report_error("mask beat accepted while idle or after the run's last beat");
        end else if (!mask_synced && !seen_mask_first) begin
          mask_dropped++;
        end else begin
          mask_synced = 1'b1;
          mask_stored++;
          if (mask_stored >= mask_expected) begin
            mask_window = 1'b0;
          end
        end
      end

      // Output beats
      if (seen_out_valid && seen_out_ready) begin
        if (out_index >= out_limit) begin
          report_error($sformatf("output beat %b %08h outside a run", seen_out_last, seen_out_data));
        end else begin
          logic [35:0] expected;
          expected = out_mem[out_index];
          if ({seen_out_last, seen_out_data} !== expected[32:0]) begin
            mismatch_count++;
            if (mismatch_count <= 8) begin
              report_error($sformatf("output mismatch at %s: got last %b data %08h, expected last %b data %08h",
                                     describe_beat(out_index), seen_out_last, seen_out_data, expected[32], expected[31:0]));
            end else begin
              error_count++;
            end
          end
          if (expected[32]) begin
            if (out_pass < PASS_DEPTH) begin
              pass_end_cycle[out_pass] = core_cycle;
            end
            out_pass++;
            out_pass_beat = 0;
          end else begin
            out_pass_beat++;
          end
          out_index++;
        end
      end

      // A core reset ends the run.
      if (reset_acting) begin
        mask_window = 1'b0;
        out_limit   = out_index;
      end
    end
    core_reset_history = {core_reset_history[1:0], core_rst_n};
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Holds the chosen resets low for exactly the minimum length, 8 rising
  // edges of each clock.
  task automatic pulse_reset(input logic core, input logic fabric);
    int core_start;
    int edges;
    @(negedge hclk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      hresetn = 1'b0;
    end
    core_start = core_cycle;
    edges      = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (edges < RESET_CYCLES || core_cycle - core_start < RESET_CYCLES);
    @(negedge hclk);
    if (core) begin
      core_rst_n = 1'b1;
      model_core_reset();
    end
    if (fabric) begin
      hresetn = 1'b1;
    end
  endtask

  // AHB accesses get ERROR until three hclk edges after core_rst_n rises.
  task automatic wait_core_reset_window();
    repeat (4) @(posedge hclk);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_word(ADDR_ID, id);
    if (id[31:8] != ID_CODE || id[7:0] < 4 || id[7:0] > 10) begin
      abort_bench($sformatf("ID reads %08h", id));
    end
    lanes = int'(id[7:0]);
    model_core_reset();
  endtask

  // Power-on: both resets held from time zero for their minimum length.
  task automatic start_bench();
    int core_start;
    int edges;
    core_start = core_cycle;
    edges      = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (edges < RESET_CYCLES || core_cycle - core_start < RESET_CYCLES);
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    wait_core_reset_window();
    read_lanes();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic write_setup(input logic settings_only);
    int          first;
    int          id;
    int          errors;
    int          skipped;
    logic [15:0] addr;
    set_deadline(real'(setup_count) * 100.0 + 10000.0);
    ahb_idle();
    @(negedge hclk);
    first = ahb_issued;

    // Settings back to reset values, so that each case starts alike
    if (!settings_only) begin
      for (int index = 4; index < 14; index++) begin
        if (is_setting(index)) begin
          ahb_push(1'b1, 16'(index * 4), register_reset(index), SIZE_WORD, TRANS_NONSEQ, id);
          model_write(16'(index * 4), register_reset(index));
        end
      end
    end

    // The memories keep their content through both resets, so a grid or
    // weight-map slice that this run has already stored is not written again.
    skipped = 0;
    for (int i = 0; i < setup_count - 1; i++) begin
      addr = setup_mem[i][47:32];
      if (addr >= WMAP_BASE && (settings_only || (model_known(addr) && model_value(addr) === setup_mem[i][31:0]))) begin
        skipped++;
      end else begin
        ahb_push(1'b1, addr, setup_mem[i][31:0], SIZE_WORD, TRANS_NONSEQ, id);
        model_write(addr, setup_mem[i][31:0]);
      end
    end
    if (!settings_only && skipped > 0) begin
      note($sformatf("case %s: %0d memory writes already in place", case_name, skipped));
    end
    ahb_idle();
    errors = 0;
    for (id = first; id < ahb_issued; id++) begin
      if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
        errors++;
        if (errors <= 4) begin
          report_error($sformatf("case %s: setup write %0d answered %s", case_name, id - first,
                                 result_name(ahb_result[id % AHB_SLOTS])));
        end
      end
    end
  endtask

  function automatic real run_span_ns();
    int cycles;
    cycles = 20000 + 8 * mask_count + 4 * out_count;
    for (int pass = 0; pass < run_passes; pass++) begin
      cycles += 2 * pass_cycles[pass];
    end
    if (mask_mode != 0 || out_mode != 0) begin
      cycles += 8 * mask_count + 8 * out_count + 4 * longest_pass;
    end
    return real'(cycles) * core_period_ns;
  endfunction

  // Arms the checkers and writes START. With keep_leftover the rest of the
  // previous stream is offered ahead of this one and must be dropped.
  task automatic begin_run(input logic keep_leftover);
    int id;
    write_expect(ADDR_STATUS, STATUS_SAMPLE_ERR, 1'b0);
    set_deadline(run_span_ns());
    @(negedge core_clk);
    out_index           = 0;
    out_limit           = 0;
    out_pass            = 0;
    out_pass_beat       = 0;
    mismatch_count      = 0;
    mask_stored         = 0;
    mask_synced         = 1'b0;
    mask_dropped        = 0;
    mask_expected       = mask_count;
    mask_leftover_index = mask_offer_index;
    mask_leftover       = (keep_leftover && mask_offer_index < mask_count) ? mask_count - mask_offer_index : 0;
    mask_leftover_offered = mask_leftover;
    mask_offer_index    = 0;
    mask_reload         = 1'b1;
    out_stall_started   = 1'b0;

    @(negedge hclk);
    ahb_push(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, id);
    while (ahb_taken_edge[id % AHB_SLOTS] < 0 && ahb_done <= id) begin
      @(negedge hclk);
    end
    @(negedge core_clk);
    mask_window = 1'b1;
    out_limit   = out_count;
    ahb_wait(id);
    if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
      report_error($sformatf("case %s: START answered %s", case_name, result_name(ahb_result[id % AHB_SLOTS])));
    end
  endtask

  // Every beat ahead of mask_first is the old strip's, and all are dropped.
  task automatic check_dropped();
    if (mask_synced && mask_dropped != mask_leftover_offered) begin
      report_error($sformatf("case %s: %0d beats dropped ahead of mask_first, %0d were offered", case_name,
                             mask_dropped, mask_leftover_offered));
    end
  endtask

  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] expected;
    host_clock_stop();
    while (out_index < out_limit) begin
      @(negedge core_clk);
    end
    host_clock_start();
    if (out_index != out_count) begin
      report_error($sformatf("case %s: run ended after %0d of %0d output beats", case_name, out_index, out_count));
    end
    if (mask_stored != mask_count) begin
      report_error($sformatf("case %s: %0d of %0d mask beats stored", case_name, mask_stored, mask_count));
    end
    check_dropped();
    read_word(ADDR_STATUS, status);
    expected = STATUS_DONE | (run_sample_error ? STATUS_SAMPLE_ERR : 32'h0);
    if (status !== expected) begin
      report_error($sformatf("case %s: STATUS %08h after the run, expected %08h", case_name, status, expected));
    end
    note($sformatf("case %s: %0d output beats checked with %0d mismatches, %0d mask beats stored, %0d dropped",
                   case_name, out_index, mismatch_count, mask_stored, mask_dropped));
  endtask

  // Last burst end minus first, against the sum of the passes in between.
  // Result latency differs by up to 48 cycles from pass to pass.
  task automatic check_pass_timing();
    longint expected;
    longint measured;
    if (out_pass != run_passes || run_passes < 2) begin
      return;
    end
    expected = 0;
    for (int pass = 1; pass < run_passes; pass++) begin
      expected += pass_cycles[pass];
    end
    measured = pass_end_cycle[run_passes - 1] - pass_end_cycle[0];
    note($sformatf("case %s: passes 1 to %0d took %0d cycles, the specification gives %0d", case_name,
                   run_passes - 1, measured, expected));
    if (measured > expected + 64 || measured < expected - 64) begin
      report_error($sformatf("case %s: passes 1 to %0d took %0d cycles, expected %0d", case_name, run_passes - 1,
                             measured, expected));
    end
  endtask

  task automatic run_case(input string name, input logic check_timing);
    load_case(name);
    write_setup(1'b0);
    analyse_run();
    begin_run(1'b0);
    finish_run();
    if (check_timing) begin
      check_pass_timing();
    end
  endtask

  // Restart after a core reset: settings only, since memories keep their contents.
  task automatic restart_case(input logic run_to_end);
    write_setup(1'b1);
    analyse_run();
    begin_run(1'b1);
    if (run_to_end) begin
      finish_run();
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    host_clock_stop();
    repeat (cycles) @(negedge core_clk);
    host_clock_start();
  endtask

  task automatic wait_out_beats(input int beats);
    host_clock_stop();
    while (out_index < beats && out_index < out_limit) begin
      @(negedge core_clk);
    end
    host_clock_start();
  endtask

  task automatic wait_mask_beats(input int beats);
    host_clock_stop();
    while (mask_stored < beats && mask_window) begin
      @(negedge core_clk);
    end
    host_clock_start();
  endtask

  task automatic check_settings();
    int          id   [16];
    logic [31:0] held [16];
    ahb_idle();
    @(negedge hclk);
    for (int index = 4; index < 14; index++) begin
      if (is_setting(index)) begin
        queue_read(16'(index * 4), id[index]);
        held[index] = reg_image[index];
      end
    end
    ahb_idle();
    for (int index = 4; index < 14; index++) begin
      if (is_setting(index)) begin
        check_read(id[index], 16'(index * 4), held[index]);
      end
    end
  endtask

  // A few known words of each memory, first and last written.
  task automatic check_memory_sample();
    logic [15:0] addr [6];
    int          id   [6];
    int          count;
    count = 0;
    for (int i = 0; i < 1024 && count < 2; i++) begin
      if (wmap_known[i]) begin
        addr[count] = WMAP_BASE + 16'(i * 4);
        count++;
      end
    end
    for (int i = 8191; i >= 0 && count < 4; i--) begin
      if (kgrid_known[i]) begin
        addr[count] = KGRID_BASE + 16'(i * 4);
        count++;
      end
    end
    for (int i = 0; i < 8192 && count < 6; i++) begin
      if (kgrid_known[i]) begin
        addr[count] = KGRID_BASE + 16'(i * 4);
        count++;
      end
    end
    ahb_idle();
    @(negedge hclk);
    for (int i = 0; i < count; i++) begin
      queue_read(addr[i], id[i]);
    end
    ahb_idle();
    for (int i = 0; i < count; i++) begin
      check_read(id[i], addr[i], model_value(addr[i]));
    end
  endtask

  task automatic check_after_core_reset();
    int status_id;
    int ctrl_id;
    ahb_idle();
    @(negedge hclk);
    queue_read(ADDR_STATUS, status_id);
    queue_read(ADDR_CTRL, ctrl_id);
    ahb_idle();
    check_read(status_id, ADDR_STATUS, 32'h0);
    check_read(ctrl_id, ADDR_CTRL, 32'h0);
    check_settings();
    check_memory_sample();
  endtask

  function automatic logic [31:0] pattern(input logic [15:0] addr, input logic [31:0] salt);
    return (32'(addr) * 32'h9E37_79B1) ^ salt;
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real mean;
    start_bench();
    run_case("workload", 1'b1);
    if (out_pass < 9) begin
      report_error($sformatf("workload has %0d passes, at least 9 are needed for the pass rate", out_pass));
    end else begin
      mean = real'(pass_end_cycle[out_pass - 1] - pass_end_cycle[0]) / real'(out_pass - 1);
      $display("FIGURE pass_cycles %0.1f", mean);
      if (mean > real'(longest_pass)) begin
        report_error($sformatf("workload: %0.1f cycles a pass, the specification gives %0d", mean, longest_pass));
      end
    end
  endtask

  // ==========================================================================
  // Test: blocks and kernel-grid reload
  // ==========================================================================

  task automatic test_blocks();
    int kgrid_writes;
    start_bench();
    run_case("blocks", 1'b1);
    if (run_blocks < 3) begin
      report_error($sformatf("case blocks has %0d blocks, three are needed to reuse a buffer", run_blocks));
    end

    load_case("reload");
    kgrid_writes = 0;
    for (int i = 0; i < setup_count - 1; i++) begin
      kgrid_writes += setup_mem[i][47];
    end
    if (kgrid_writes == 0) begin
      report_error("case reload writes no kernel-grid word");
    end
    write_setup(1'b0);
    analyse_run();
    begin_run(1'b0);
    read_expect(ADDR_STATUS, STATUS_BUSY);
    finish_run();
    check_pass_timing();
  endtask

  // ==========================================================================
  // Test: AHB-Lite slave
  // ==========================================================================

  task automatic test_ahb();
    int          result;
    int          id;
    int          first;
    logic [31:0] data;
    logic [15:0] wmap_words  [4];
    logic [15:0] kgrid_words [5];
    logic [15:0] addr;
    logic [15:0] kgrid_used;
    logic [15:0] wmap_used;

    start_bench();

    // Identification and reset values
    read_expect(ADDR_ID, {ID_CODE, 8'(lanes)});
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    check_settings();

    // Settings: width, aliasing, read-back
    for (int index = 4; index < 14; index++) begin
      if (is_setting(index)) begin
        write_expect(16'(index * 4), 32'hFFFF_FFFF, 1'b0);
        read_expect(16'(index * 4), register_mask(index));
      end
    end
    for (int index = 4; index < 14; index++) begin
      if (is_setting(index)) begin
        write_expect(16'(index * 4), pattern(16'(index * 4), 32'h0), 1'b0);
      end
    end
    check_settings();

    // Control, status and ID
    write_expect(ADDR_CTRL, 32'h0, 1'b0);
    read_expect(ADDR_CTRL, 32'h0);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    read_expect(ADDR_STATUS, 32'h0);
    write_expect(ADDR_ID, 32'h0000_00FF, 1'b1);
    read_expect(ADDR_ID, {ID_CODE, 8'(lanes)});

    // Offsets 0x0C and 0x1C are inside the register range but unnamed, so
    // OKAY reading 0 and ERROR are both taken, and neither may change a setting.
    for (int hole = 0; hole < 2; hole++) begin
      addr = hole ? 16'h001C : 16'h000C;
      ahb_access(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, result, data);
      if (!(result == RESULT_ERROR || (result == RESULT_OKAY && data == 32'h0))) begin
        report_error($sformatf("read of unnamed offset %04h: %s %08h", addr, result_name(result), data));
      end
      ahb_access(1'b1, addr, 32'hFFFF_FFFF, SIZE_WORD, TRANS_NONSEQ, result, data);
      if (result == RESULT_PENDING || result == RESULT_ABANDONED) begin
        report_error($sformatf("write of unnamed offset %04h: %s", addr, result_name(result)));
      end
    end
    check_settings();

    // Memory slices
    wmap_words[0]  = WMAP_BASE;
    wmap_words[1]  = WMAP_BASE + 16'h0010;
    wmap_words[2]  = WMAP_BASE + 16'h07F0;
    wmap_words[3]  = WMAP_BASE + 16'h0FF0;
    kgrid_words[0] = KGRID_BASE;
    kgrid_words[1] = KGRID_BASE + 16'h1810;
    kgrid_words[2] = KGRID_BASE + 16'h3400;
    kgrid_words[3] = KGRID_BASE + 16'h5800;
    kgrid_words[4] = KGRID_BASE + 16'h7FF0;
    foreach (wmap_words[i]) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_expect(wmap_words[i] + 16'(slice * 4), pattern(wmap_words[i] + 16'(slice * 4), 32'h1111_0000), 1'b0);
      end
    end
    foreach (kgrid_words[i]) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_expect(kgrid_words[i] + 16'(slice * 4), pattern(kgrid_words[i] + 16'(slice * 4), 32'h2222_0000), 1'b0);
      end
    end
    foreach (wmap_words[i]) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_model(wmap_words[i] + 16'(slice * 4));
      end
    end
    foreach (kgrid_words[i]) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_model(kgrid_words[i] + 16'(slice * 4));
      end
    end

    // One slice rewritten, the other 96 bits kept
    foreach (kgrid_words[i]) begin
      write_expect(kgrid_words[i] + 16'h8, pattern(kgrid_words[i], 32'h3333_0000), 1'b0);
      for (int slice = 0; slice < 4; slice++) begin
        read_model(kgrid_words[i] + 16'(slice * 4));
      end
    end
    write_expect(wmap_words[2] + 16'hC, 32'hFFFF_FFFF, 1'b0);
    for (int slice = 0; slice < 4; slice++) begin
      read_model(wmap_words[2] + 16'(slice * 4));
    end

    // Back-to-back writes into one word, then a read in the same burst
    @(negedge hclk);
    first = ahb_issued;
    ahb_push(1'b1, kgrid_words[1], 32'hA0A0_0001, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b1, kgrid_words[1] + 16'h4, 32'hA0A0_0002, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b1, kgrid_words[1] + 16'hC, 32'hA0A0_0003, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b1, kgrid_words[1], 32'hA0A0_0004, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b0, kgrid_words[1], 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b1, wmap_words[1] + 16'h8, 32'hB0B0_0001, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b1, wmap_words[1] + 16'h4, 32'hB0B0_0002, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b0, wmap_words[1] + 16'h8, 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_idle();
    for (id = first; id < ahb_issued; id++) begin
      if (ahb_result[id % AHB_SLOTS] != RESULT_OKAY) begin
        report_error($sformatf("back-to-back transfer %0d answered %s", id - first,
                               result_name(ahb_result[id % AHB_SLOTS])));
      end
    end
    if (ahb_rdata[(first + 4) % AHB_SLOTS] !== 32'hA0A0_0004 || ahb_rdata[(first + 7) % AHB_SLOTS] !== 32'hB0B0_0001) begin
      report_error($sformatf("reads behind back-to-back writes returned %08h and %08h",
                             ahb_rdata[(first + 4) % AHB_SLOTS], ahb_rdata[(first + 7) % AHB_SLOTS]));
    end
    model_write(kgrid_words[1], 32'hA0A0_0004);
    model_write(kgrid_words[1] + 16'h4, 32'hA0A0_0002);
    model_write(kgrid_words[1] + 16'hC, 32'hA0A0_0003);
    model_write(wmap_words[1] + 16'h8, 32'hB0B0_0001);
    model_write(wmap_words[1] + 16'h4, 32'hB0B0_0002);
    for (int slice = 0; slice < 4; slice++) begin
      read_model(kgrid_words[1] + 16'(slice * 4));
      read_model(wmap_words[1] + 16'(slice * 4));
    end

    // Sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access_expect_error(1'b1, ADDR_WEIGHT3, 3'(size));
        access_expect_error(1'b0, ADDR_WEIGHT3, 3'(size));
        access_expect_error(1'b1, kgrid_words[2], 3'(size));
        access_expect_error(1'b0, wmap_words[3], 3'(size));
      end
    end

    // Unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      access_expect_error(1'b1, ADDR_WEIGHT3 + 16'(offset), SIZE_WORD);
      access_expect_error(1'b0, ADDR_PASSES + 16'(offset), SIZE_WORD);
      access_expect_error(1'b1, wmap_words[0] + 16'(offset), SIZE_WORD);
      access_expect_error(1'b1, kgrid_words[0] + 16'(offset), SIZE_WORD);
    end

    // Unmapped addresses
    for (int i = 0; i < 8; i++) begin
      case (i)
        0:       addr = 16'h0038;
        1:       addr = 16'h003C;
        2:       addr = 16'h0100;
        3:       addr = 16'h1000;
        4:       addr = 16'h3FFC;
        5:       addr = 16'h5000;
        6:       addr = 16'h6AB8;
        default: addr = 16'h7FFC;
      endcase
      access_expect_error(1'b1, addr, SIZE_WORD);
      access_expect_error(1'b0, addr, SIZE_WORD);
    end
    check_settings();
    read_model(kgrid_words[2]);
    read_model(wmap_words[3]);
    read_model(wmap_words[0]);
    read_model(kgrid_words[0]);

    // hready low: another slave's wait state, nothing may be taken
    ahb_idle();
    @(negedge hclk);
    ahb_manual      = 1'b1;
    hready_override = 1'b1;
    hready_forced   = 1'b0;
    hsel            = 1'b1;
    haddr           = ADDR_WEIGHT3;
    htrans          = TRANS_NONSEQ;
    hwrite          = 1'b1;
    hsize           = SIZE_WORD;
    @(negedge hclk);
    hready_forced = 1'b1;
    hsel          = 1'b0;
    htrans        = TRANS_IDLE;
    hwdata        = 32'h0000_0ABC;
    @(negedge hclk);
    hready_override = 1'b0;
    ahb_manual      = 1'b0;
    read_model(ADDR_WEIGHT3);

    // IDLE and BUSY with hsel: zero-wait OKAY, no effect
    @(negedge hclk);
    first = ahb_issued;
    ahb_push(1'b1, ADDR_WEIGHT3, 32'h0000_0123, SIZE_WORD, TRANS_IDLE, id);
    ahb_push(1'b1, ADDR_WEIGHT3, 32'h0000_0456, SIZE_WORD, TRANS_BUSY, id);
    ahb_push(1'b0, ADDR_WEIGHT0, 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
    ahb_push(1'b0, ADDR_WEIGHT0 + 16'h4, 32'h0, SIZE_WORD, TRANS_SEQ, id);
    ahb_push(1'b0, ADDR_WEIGHT0 + 16'h8, 32'h0, SIZE_WORD, TRANS_SEQ, id);
    ahb_push(1'b0, ADDR_WEIGHT0 + 16'hC, 32'h0, SIZE_WORD, TRANS_SEQ, id);
    ahb_idle();
    for (int i = 0; i < 6; i++) begin
      if (ahb_result[(first + i) % AHB_SLOTS] != RESULT_OKAY) begin
        report_error($sformatf("transfer %0d of the IDLE, BUSY and burst sequence answered %s", i,
                               result_name(ahb_result[(first + i) % AHB_SLOTS])));
      end
      if (ahb_end_edge[(first + i) % AHB_SLOTS] - ahb_taken_edge[(first + i) % AHB_SLOTS] != 1 && i < 2) begin
        report_error($sformatf("%s transfer was not answered without wait states", i ? "BUSY" : "IDLE"));
      end
      if (i >= 2 && ahb_rdata[(first + i) % AHB_SLOTS] !== reg_image[8 + i - 2]) begin
        report_error($sformatf("burst read of WEIGHT%0d returned %08h, expected %08h", i - 2,
                               ahb_rdata[(first + i) % AHB_SLOTS], reg_image[8 + i - 2]));
      end
    end
    read_model(ADDR_WEIGHT3);

    // START refused while idle
    write_expect(ADDR_PASSES, 32'h0, 1'b0);
    write_expect(ADDR_CTRL, 32'h1, 1'b1);
    write_expect(ADDR_PASSES, 32'(326 / lanes + 1), 1'b0);
    write_expect(ADDR_CTRL, 32'h1, 1'b1);
    write_expect(ADDR_PASSES, 32'(326 / lanes), 1'b0);
    write_expect(ADDR_FIRST_PASS, 32'((COLUMNS + lanes - 1) / lanes), 1'b0);
    write_expect(ADDR_CTRL, 32'h1, 1'b1);
    read_expect(ADDR_STATUS, 32'h0);

    // A run with every forbidden access made while it is busy
    load_case(SHORT_CASE);
    write_setup(1'b0);
    analyse_run();
    kgrid_used = KGRID_BASE;
    wmap_used  = WMAP_BASE;
    for (int i = setup_count - 2; i >= 0; i--) begin
      if (setup_mem[i][47]) begin
        kgrid_used = setup_mem[i][47:32];
      end else if (setup_mem[i][47:44] == 4'h4) begin
        wmap_used = setup_mem[i][47:32];
      end
    end
    begin_run(1'b0);
    read_word(ADDR_STATUS, data);
    if (data[1:0] != 2'b01) begin
      report_error($sformatf("STATUS %08h while running", data));
    end
    for (int index = 4; index < 14; index++) begin
      if (is_setting(index)) begin
        write_expect(16'(index * 4), ~reg_image[index] & register_mask(index), 1'b1);
      end
    end
    write_expect(kgrid_used, ~model_value(kgrid_used), 1'b1);
    write_expect(wmap_used, ~model_value(wmap_used), 1'b1);
    access_expect_error(1'b0, kgrid_used, SIZE_WORD);
    access_expect_error(1'b0, wmap_used, SIZE_WORD);
    write_expect(ADDR_CTRL, 32'h1, 1'b1);
    check_settings();
    read_expect(ADDR_ID, {ID_CODE, 8'(lanes)});
    if (!run_sample_error) begin
      write_expect(ADDR_STATUS, STATUS_SAMPLE_ERR, 1'b0);
    end
    read_word(ADDR_STATUS, data);
    if (!data[0]) begin
      report_error("the run ended before the accesses while busy were made; use a longer case");
    end
    finish_run();
    check_settings();
    read_model(kgrid_used);
    read_model(wmap_used);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    read_expect(ADDR_STATUS, STATUS_DONE);
  endtask

  // ==========================================================================
  // Test: straddling passes and sample index 15
  // ==========================================================================

  task automatic test_straddle();
    int          column;
    logic [15:0] addr;
    logic [31:0] data;
    start_bench();
    run_case("straddle", 1'b1);
    if (run_straddles == 0) begin
      report_error("case straddle has no pass across a sample boundary");
    end
    if (!run_falling) begin
      report_error("case straddle has no falling sample index");
    end

    // Sample index 15 is taken as 14, so swapping 14 for 15 keeps the output.
    if (!run_sample_error) begin
      column = -1;
      for (int c = lanes * run_first_pass; c < COLUMNS && column < 0; c++) begin
        if (wmap_entry(c)[13:10] == 4'd14) begin
          column = c;
        end
      end
      if (column < 0) begin
        report_error("case straddle uses neither sample index 14 nor 15");
      end else begin
        addr = wmap_address(column);
        data = model_value(addr);
        if (column % 2) begin
          data[29:26] = 4'd15;
        end else begin
          data[13:10] = 4'd15;
        end
        write_expect(addr, data, 1'b0);
        analyse_run();
        begin_run(1'b0);
        finish_run();
      end
    end

    // SAMPLE_ERR is write-one-to-clear
    read_expect(ADDR_STATUS, STATUS_DONE | STATUS_SAMPLE_ERR);
    write_expect(ADDR_STATUS, ~STATUS_SAMPLE_ERR, 1'b0);
    read_expect(ADDR_STATUS, STATUS_DONE | STATUS_SAMPLE_ERR);
    write_expect(ADDR_STATUS, STATUS_SAMPLE_ERR, 1'b0);
    read_expect(ADDR_STATUS, STATUS_DONE);
  endtask

  // ==========================================================================
  // Test: end of the row
  // ==========================================================================

  task automatic test_row_end();
    start_bench();

    // The tile check runs beside the case's render.
    tile_check_start = 1'b1;
    run_case("row_end", 1'b1);
    while (!tile_check_done) begin
      @(negedge core_clk);
    end
    if (tile_check_errors != 0) begin
      report_error($sformatf("tile check: %0d errors", tile_check_errors));
    end
    if (run_passes % int'(reg_image[4]) == 0) begin
      report_error("case row_end has no shorter last block");
    end
    if (run_blocks < 2) begin
      report_error("case row_end has a single block");
    end
  endtask

  // ==========================================================================
  // Test: fabric reset
  // ==========================================================================

  // hresetn alone at its minimum length, released with an access in the
  // first hclk cycle after it rises.
  task automatic fabric_reset_with_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                          output int result, output logic [31:0] rdata);
    ahb_idle();
    @(negedge hclk);
    ahb_manual = 1'b1;
    hresetn    = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    manual_transfer(write, addr, data, result, rdata);
    @(negedge hclk);
    ahb_manual = 1'b0;
  endtask

  task automatic first_cycle_write(input logic [15:0] addr, input logic [31:0] data);
    int          result;
    logic [31:0] rdata;
    fabric_reset_with_access(1'b1, addr, data, result, rdata);
    if (result != RESULT_OKAY) begin
      report_error($sformatf("write %04h in the first cycle after hresetn answered %s", addr, result_name(result)));
    end
    model_write(addr, data);
    read_model(addr);
  endtask

  task automatic first_cycle_read(input logic [15:0] addr);
    int          result;
    logic [31:0] rdata;
    fabric_reset_with_access(1'b0, addr, 32'h0, result, rdata);
    if (result != RESULT_OKAY || rdata !== model_value(addr)) begin
      report_error($sformatf("read %04h in the first cycle after hresetn answered %s %08h, expected %08h", addr,
                             result_name(result), rdata, model_value(addr)));
    end
  endtask

  // Reads while hresetn hits mid-transfer. Abandoned reads are dropped, and
  // every read that ends must be right.
  task automatic fabric_reset_in_traffic(input int delay);
    int first;
    int id;
    ahb_idle();
    @(negedge hclk);
    first = ahb_issued;
    for (int i = 0; i < 12; i++) begin
      ahb_push(1'b0, (i % 2) ? ADDR_SHIFT : ADDR_FIRST_PASS, 32'h0, SIZE_WORD, TRANS_NONSEQ, id);
    end
    repeat (delay) @(negedge hclk);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_idle();
    for (id = first; id < ahb_issued; id++) begin
      logic [31:0] expected;
      expected = ((id - first) % 2) ? reg_image[6] : reg_image[5];
      if (ahb_result[id % AHB_SLOTS] == RESULT_ERROR ||
          (ahb_result[id % AHB_SLOTS] == RESULT_OKAY && ahb_rdata[id % AHB_SLOTS] !== expected)) begin
        report_error($sformatf("read %0d around hresetn answered %s %08h, expected OKAY %08h", id - first,
                               result_name(ahb_result[id % AHB_SLOTS]), ahb_rdata[id % AHB_SLOTS], expected));
      end
    end
  endtask

  task automatic test_fabric_reset();
    int core_start;
    int edges;
    int result;
    logic [31:0] rdata;

    // Power-on with hresetn released after the core reset
    @(negedge hclk);
    ahb_manual = 1'b1;
    core_start = core_cycle;
    edges      = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (edges < RESET_CYCLES || core_cycle - core_start < RESET_CYCLES);
    @(negedge hclk);
    core_rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    manual_transfer(1'b1, ADDR_WEIGHT0, 32'h0000_0A5C, result, rdata);
    @(negedge hclk);
    ahb_manual = 1'b0;
    if (result != RESULT_OKAY) begin
      report_error($sformatf("write in the first cycle after power-on hresetn answered %s", result_name(result)));
    end
    read_lanes();
    model_write(ADDR_WEIGHT0, 32'h0000_0A5C);
    read_model(ADDR_WEIGHT0);

    // hresetn alone, first-cycle accesses to a register and to each memory
    first_cycle_write(ADDR_WEIGHT3, 32'h0000_0123);
    first_cycle_write(WMAP_BASE + 16'h0124, 32'h1357_9BDF);
    first_cycle_write(KGRID_BASE + 16'h2238, 32'h2468_ACE0);
    first_cycle_read(ADDR_WEIGHT3);
    first_cycle_read(WMAP_BASE + 16'h0124);
    first_cycle_read(KGRID_BASE + 16'h2238);
    read_model(ADDR_WEIGHT0);

    // hresetn alone while rendering
    load_case(SHORT_CASE);
    write_setup(1'b0);
    analyse_run();
    begin_run(1'b0);
    wait_mask_beats(mask_count / 2);
    fabric_reset_in_traffic(3);
    first_cycle_read(ADDR_PASSES);
    wait_out_beats(out_count / 3);
    fabric_reset_in_traffic(7);
    first_cycle_read(ADDR_SHIFT);
    finish_run();
    check_settings();
  endtask

  // ==========================================================================
  // Test: resets in each cycle of a transfer
  // ==========================================================================

  logic [15:0] transfer_target;
  logic [31:0] transfer_old;
  logic [31:0] transfer_new;

  // kind: 0 register write, 1 memory write, 2 register read, 3 memory read
  // Memory targets come from a word in each kernel-grid macro and four
  // weight-map words, so that after its first use a word's other slices are
  // known and only the target is written again.
  task automatic prepare_transfer(input int kind, input int iteration);
    logic [15:0] word;
    int          first;
    word = (iteration % 2) ? KGRID_BASE + 16'(((iteration / 2) % 8) * 'h1000 + 'h250) :
                             WMAP_BASE + 16'(((iteration / 2) % 4) * 85 * 16);
    transfer_old = pattern(16'(iteration), 32'h5A00_0000);
    transfer_new = pattern(16'(iteration), 32'hC300_0000);
    ahb_idle();
    @(negedge hclk);
    first = ahb_issued;
    if (kind == 0 || kind == 2) begin
      transfer_target = ADDR_WEIGHT3;
      transfer_old    = transfer_old & register_mask(11);
      transfer_new    = transfer_new & register_mask(11);
      if (transfer_new == transfer_old) begin
        transfer_new = ~transfer_old & register_mask(11);
      end
      queue_write(transfer_target, transfer_old);
    end else begin
      transfer_target = word + 16'(4 * (iteration % 4));
      for (int slice = 0; slice < 4; slice++) begin
        if (!model_known(word + 16'(slice * 4))) begin
          queue_write(word + 16'(slice * 4), pattern(word + 16'(slice * 4), 32'h0F0F_0000));
        end
      end
      queue_write(transfer_target, transfer_old);
    end
    // WEIGHT5 marks which reset acted. Only a core reset clears it.
    if (reg_image[13] != 32'h0000_05A5) begin
      queue_write(ADDR_WEIGHT5, 32'h0000_05A5);
    end
    ahb_idle();
    check_writes_from(first);
  endtask

  task automatic reset_during_transfer(input logic fabric, input int kind, input int offset, input int iteration);
    int          id;
    int          result;
    int          taken;
    int          ended;
    int          fall;
    int          start;
    int          stop;
    logic        write;
    logic        taken_in_reset;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [15:0] neighbour    [4];
    int          neighbour_id [4];
    int          target_id;
    int          weight_id;
    int          id_id;
    int          passes_id;

    prepare_transfer(kind, iteration);
    write = (kind < 2);
    ahb_idle();

    // The request goes on the bus after the rising edge that follows
    // negedge 0. The reset falls at negedge offset + 2.
    @(negedge hclk);
    ahb_hold = 1'b1;
    ahb_push(write, transfer_target, transfer_new, SIZE_WORD, TRANS_NONSEQ, id);
    start = (offset + 2 < 0) ? offset + 2 : 0;
    stop  = (offset + 2 > 0) ? offset + 2 : 0;
    for (int i = start; i <= stop; i++) begin
      if (i == offset + 2) begin
        if (fabric) begin
          hresetn = 1'b0;
        end else begin
          core_rst_n = 1'b0;
        end
      end
      if (i == 0) begin
        ahb_hold = 1'b0;
      end
      if (i < stop) begin
        @(negedge hclk);
      end
    end
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    fall = core_reset_fall_edge;
    if (fabric) begin
      hresetn = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      model_core_reset();
    end
    ahb_wait(id);
    if (!fabric) begin
      wait_core_reset_window();
    end

    result         = ahb_result[id % AHB_SLOTS];
    rdata          = ahb_rdata[id % AHB_SLOTS];
    taken          = ahb_taken_edge[id % AHB_SLOTS];
    ended          = ahb_end_edge[id % AHB_SLOTS];
    taken_in_reset = !fabric && taken >= 0 && taken >= fall + 2;

    // Response
    if (!fabric) begin
      if (result != RESULT_OKAY && result != RESULT_ERROR) begin
        report_error($sformatf("core reset at offset %0d: transfer %s", offset, result_name(result)));
      end
      if (taken >= 0 && ended > ((taken > fall) ? taken : fall) + 16) begin
        report_error($sformatf("core reset at offset %0d: transfer ended %0d hclk cycles after the reset fell",
                               offset, ended - fall));
      end
    end else if (result == RESULT_ERROR) begin
      report_error($sformatf("hresetn at offset %0d: transfer answered ERROR", offset));
    end

    // Read-back of the target, its neighbours and the settings in one burst
    @(negedge hclk);
    if (write) begin
      queue_read(transfer_target, target_id);
      if (kind == 1) begin
        for (int slice = 0; slice < 4; slice++) begin
          neighbour[slice] = {transfer_target[15:4], 4'h0} + 16'(slice * 4);
          if (neighbour[slice] != transfer_target) begin
            queue_read(neighbour[slice], neighbour_id[slice]);
          end
        end
      end
    end
    queue_read(ADDR_WEIGHT5, weight_id);
    queue_read(ADDR_ID, id_id);
    if (!fabric) begin
      queue_read(ADDR_PASSES, passes_id);
    end
    ahb_idle();

    // Effect of a write
    if (write) begin
      value = ahb_rdata[target_id % AHB_SLOTS];
      if (ahb_result[target_id % AHB_SLOTS] != RESULT_OKAY) begin
        report_error($sformatf("read %04h answered %s, expected OKAY", transfer_target,
                               result_name(ahb_result[target_id % AHB_SLOTS])));
      end
      if (kind == 0 && !fabric) begin
        if (value !== 32'h0) begin
          report_error($sformatf("core reset at offset %0d: WEIGHT3 reads %08h, expected its reset value", offset,
                                 value));
        end
      end else if (taken < 0 || taken_in_reset) begin
        if (value !== transfer_old) begin
          report_error($sformatf("%s at offset %0d: write never taken changed %04h to %08h", fabric ? "hresetn" :
                                 "core reset", offset, transfer_target, value));
        end
      end else if (result == RESULT_OKAY && (fabric || ended < fall)) begin
        if (value !== transfer_new) begin
          report_error($sformatf("%s at offset %0d: write answered OKAY left %04h at %08h, expected %08h",
                                 fabric ? "hresetn" : "core reset", offset, transfer_target, value, transfer_new));
        end
      end else if (value !== transfer_old && value !== transfer_new) begin
        report_error($sformatf("%s at offset %0d: %04h reads %08h, neither %08h nor %08h", fabric ? "hresetn" :
                               "core reset", offset, transfer_target, value, transfer_old, transfer_new));
      end
      model_write(transfer_target, value);
      if (kind == 1) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (neighbour[slice] != transfer_target) begin
            check_read(neighbour_id[slice], neighbour[slice], model_value(neighbour[slice]));
          end
        end
      end
    end else if (result == RESULT_OKAY) begin
      if (rdata !== transfer_old && !(kind == 2 && !fabric && rdata === 32'h0)) begin
        report_error($sformatf("%s at offset %0d: read of %04h returned %08h, expected %08h", fabric ? "hresetn" :
                               "core reset", offset, transfer_target, rdata, transfer_old));
      end
    end

    // Settings
    check_read(weight_id, ADDR_WEIGHT5, fabric ? 32'h0000_05A5 : 32'h0);
    check_read(id_id, ADDR_ID, {ID_CODE, 8'(lanes)});
    if (!fabric) begin
      check_read(passes_id, ADDR_PASSES, 32'(326 / lanes));
    end
  endtask

  task automatic test_reset_in_transfer();
    int duration [4];
    int id;
    int iteration;

    start_bench();

    // Undisturbed length of each kind
    for (int kind = 0; kind < 4; kind++) begin
      prepare_transfer(kind, kind);
      ahb_idle();
      @(negedge hclk);
      ahb_push(kind < 2, transfer_target, transfer_new, SIZE_WORD, TRANS_NONSEQ, id);
      ahb_wait(id);
      duration[kind] = ahb_end_edge[id % AHB_SLOTS] - ahb_taken_edge[id % AHB_SLOTS];
      if (kind < 2) begin
        model_write(transfer_target, transfer_new);
      end
      note($sformatf("transfer kind %0d takes %0d hclk cycles", kind, duration[kind]));
    end

    // hresetn acts at the next hclk edge, so every earlier offset than -2
    // holds the request until after the release, as -2 does. The core reset
    // reaches the slave through its synchronizer, three edges later.
    iteration = 0;
    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = fabric ? -2 : -4; offset <= duration[kind] + 1; offset++) begin
          set_deadline(20000.0);
          reset_during_transfer(fabric[0], kind, offset, iteration);
          iteration++;
        end
      end
    end
    note($sformatf("%0d resets in transfers", iteration));

    // The core still renders.
    run_case(SHORT_CASE, 1'b0);
  endtask

  // ==========================================================================
  // Test: core reset in mid-block and mid-pass
  // ==========================================================================

  // core_rst_n alone, with an access inside the ERROR window and a write in
  // the first cycle after the window.
  task automatic core_reset_with_access();
    int          result;
    int          core_start;
    int          hclk_start;
    logic [31:0] rdata;
    ahb_idle();
    @(negedge hclk);
    core_rst_n = 1'b0;
    core_start = core_cycle;
    hclk_start = hclk_edge;
    repeat (3) @(negedge hclk);
    ahb_access(1'b0, ADDR_PASSES, 32'h0, SIZE_WORD, TRANS_NONSEQ, result, rdata);
    if (result != RESULT_ERROR) begin
      report_error($sformatf("read in core reset answered %s", result_name(result)));
    end
    while (core_cycle - core_start < RESET_CYCLES + 1 || hclk_edge - hclk_start < RESET_CYCLES) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_manual = 1'b1;
    core_rst_n = 1'b1;
    model_core_reset();
    repeat (3) @(negedge hclk);
    manual_transfer(1'b1, ADDR_WEIGHT3, 32'h0000_0777, result, rdata);
    @(negedge hclk);
    ahb_manual = 1'b0;
    if (result != RESULT_OKAY) begin
      report_error($sformatf("write three edges after core reset answered %s", result_name(result)));
    end
    model_write(ADDR_WEIGHT3, 32'h0000_0777);
    read_model(ADDR_WEIGHT3);
    write_expect(ADDR_WEIGHT3, 32'h0, 1'b0);
  endtask

  // Minimum-length core reset from the current falling core_clk edge
  task automatic core_reset_now();
    int core_start;
    int edges;
    core_rst_n = 1'b0;
    core_start = core_cycle;
    edges      = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (edges < RESET_CYCLES || core_cycle - core_start < RESET_CYCLES);
    @(negedge hclk);
    core_rst_n = 1'b1;
    model_core_reset();
    wait_core_reset_window();
  endtask

  task automatic test_core_reset();
    int burst;
    start_bench();
    load_case(SHORT_CASE);
    write_setup(1'b0);
    analyse_run();
    burst = ROWS * pass_row_beats[0];

    // Mid-block, while the first band loads
    begin_run(1'b0);
    wait_mask_beats(mask_count / 3);
    core_reset_with_access();
    check_after_core_reset();

    // Mid-burst, the old strip's remaining beats offered first
    restart_case(1'b0);
    wait_out_beats(burst / 2);
    check_dropped();
    if (mask_leftover_offered == 0) begin
      report_error("no beats of the old strip were left to drop");
    end
    core_reset_with_access();
    check_after_core_reset();

    // Mid-pass, between bursts
    restart_case(1'b0);
    wait_out_beats(burst);
    wait_core_cycles(pass_cycles[1] / 2);
    core_reset_with_access();
    check_after_core_reset();

    // Around the second pass's last tap, with its results still in the
    // tiles. Passes run back to back, so its burst is due one pass after
    // the first burst.
    foreach (RESULT_RESET_LEADS[i]) begin
      restart_case(1'b0);
      wait_out_beats(1);
      wait_core_cycles(pass_cycles[1] - RESULT_RESET_LEADS[i]);
      if (out_index != burst) begin
        report_error($sformatf("%0d output beats before the reset %0d cycles ahead of the second burst, expected %0d",
                               out_index, RESULT_RESET_LEADS[i], burst));
      end
      core_reset_now();
      read_expect(ADDR_STATUS, 32'h0);
    end

    restart_case(1'b1);
  endtask

  // ==========================================================================
  // Test: resets at their minimum length
  // ==========================================================================

  task automatic test_reset_min();
    int          result;
    logic [31:0] rdata;

    // Both together from power-on, as every test starts. The first run is
    // then cut by core_rst_n alone, mid-pass.
    start_bench();
    load_case(SHORT_CASE);
    write_setup(1'b0);
    analyse_run();
    begin_run(1'b0);
    wait_out_beats(1);
    wait_core_cycles(pass_cycles[0] / 3);
    pulse_reset(1'b1, 1'b0);
    wait_core_reset_window();
    check_after_core_reset();

    // hresetn alone in the restarted run, first-cycle access after it
    restart_case(1'b0);
    wait_out_beats(1);
    ahb_idle();
    fabric_reset_with_access(1'b0, ADDR_FIRST_PASS, 32'h0, result, rdata);
    if (result != RESULT_OKAY || rdata !== reg_image[5]) begin
      report_error($sformatf("read after a minimum hresetn answered %s %08h", result_name(result), rdata));
    end
    finish_run();

    // Both together, mid-pass
    begin_run(1'b0);
    wait_out_beats(1);
    wait_core_cycles(pass_cycles[0] / 2);
    pulse_reset(1'b1, 1'b1);
    wait_core_reset_window();
    check_after_core_reset();
    restart_case(1'b1);
  endtask

  // ==========================================================================
  // Test: output shift and kernel orientation
  // ==========================================================================

  task automatic test_shift();
    logic saturated;
    start_bench();
    saturated = 1'b0;
    for (int i = 0; i < 4; i++) begin
      string name;
      int    shift;
      case (i)
        0:       begin name = "shift0";    shift = 0;  end
        1:       begin name = "shift1";    shift = 1;  end
        2:       begin name = "shiftmax";  shift = 63; end
        default: begin name = "offcentre"; shift = -1; end
      endcase
      run_case(name, 1'b1);
      if (shift >= 0 && int'(reg_image[6]) != shift) begin
        report_error($sformatf("case %s sets SHIFT %0d, expected %0d", name, reg_image[6], shift));
      end
      if (shift >= 0) begin
        for (int beat = 0; beat < out_count; beat++) begin
          if (out_mem[beat][15:0] == 16'hFFFF || out_mem[beat][31:16] == 16'hFFFF) begin
            saturated = 1'b1;
          end
        end
      end
    end
    if (!saturated) begin
      report_error("no shift case has a saturated output");
    end
  endtask

  // ==========================================================================
  // Test: output stall and slow mask input
  // ==========================================================================

  // Three blocks, so both band buffers turn over under the slow mask input.
  task automatic test_stall();
    start_bench();
    load_case("blocks");
    write_setup(1'b0);
    analyse_run();
    mask_mode        = 1;
    out_mode         = 2;
    mask_stray_first = (mask_count > 20) ? 13 : -1;
    begin_run(1'b0);
    finish_run();
    if (!out_stall_started) begin
      report_error("out_ready was never held low against a valid beat");
    end
    mask_mode        = 0;
    out_mode         = 0;
    mask_stray_first = -1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_list;
  int    test_start;

  task automatic run_test();
    note($sformatf("test %s", test_name));
    case (test_name)
      "workload":          test_workload();
      "blocks":            test_blocks();
      "ahb":               test_ahb();
      "straddle":          test_straddle();
      "row_end":           test_row_end();
      "fabric_reset":      test_fabric_reset();
      "reset_in_transfer": test_reset_in_transfer();
      "core_reset":        test_core_reset();
      "reset_min":         test_reset_min();
      "shift":             test_shift();
      "stall":             test_stall();
      default:             report_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Both resets fall together, as at power-on. The next test releases them.
  // The memories and the bench's image of them are kept.
  task automatic restart_bench();
    ahb_idle();
    wait_core_cycles(20);
    set_deadline(1.0e6);
    @(negedge hclk);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
  endtask

  initial begin
    core_rst_n          = 1'b0;
    hresetn             = 1'b0;
    hsel                = 1'b0;
    haddr               = 16'h0;
    htrans              = TRANS_IDLE;
    hwrite              = 1'b0;
    hsize               = SIZE_WORD;
    hwdata              = 32'h0;
    hclk_enable         = 1'b1;
    tile_check_start    = 1'b0;
    hready_override     = 1'b0;
    hready_forced       = 1'b1;
    mask_valid          = 1'b0;
    mask_first          = 1'b0;
    mask_data           = 64'h0;
    out_ready           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 32'h0;
    error_count         = 0;
    deadline_ns         = 1.0e6;
    lanes               = 8;
    ahb_issued          = 0;
    ahb_popped          = 0;
    ahb_done            = 0;
    ahb_hold            = 1'b0;
    ahb_manual          = 1'b0;
    hclk_edge           = 0;
    address_valid       = 1'b0;
    data_valid          = 1'b0;
    core_reset_fall_edge   = 0;
    core_reset_hclk_sample = 1'b1;
    ahb_checks_armed    = 1'b0;
    monitor_data_phase  = 1'b0;
    monitor_error_first = 1'b0;
    monitor_must_error  = 1'b0;
    monitor_read        = 1'b0;
    monitor_cycles      = 0;
    monitor_core_reset  = 2'b11;
    core_cycle          = 0;
    core_reset_history  = 3'b111;
    core_checks_armed   = 1'b0;
    mask_window         = 1'b0;
    mask_synced         = 1'b0;
    mask_stored         = 0;
    mask_expected       = 0;
    mask_dropped        = 0;
    out_index           = 0;
    out_limit           = 0;
    out_pass            = 0;
    out_pass_beat       = 0;
    mismatch_count      = 0;
    out_stalled         = 1'b0;
    out_stalled_beat    = 33'h0;
    mask_mode           = 0;
    mask_offer_index    = 0;
    mask_leftover       = 0;
    mask_leftover_index = 0;
    mask_stray_first    = -1;
    mask_leftover_offered = 0;
    mask_gap            = 0;
    mask_kind           = BEAT_JUNK;
    mask_probe          = 1'b1;
    mask_reload         = 1'b0;
    mask_random         = 32'h1234_5679;
    out_mode            = 0;
    out_hold_until      = 0;
    out_stall_started   = 1'b0;
    out_random          = 32'h8765_4321;
    mask_count          = 0;
    out_count           = 0;
    longest_pass        = 1452;
    run_first_pass      = 0;
    run_passes          = 0;
    case_name           = "none";
    for (int i = 0; i < 1024; i++) begin
      wmap_known[i] = 1'b0;
      wmap_image[i] = 32'h0;
    end
    for (int i = 0; i < 8192; i++) begin
      kgrid_known[i] = 1'b0;
      kgrid_image[i] = 32'h0;
    end
    for (int i = 0; i < PASS_DEPTH; i++) begin
      pass_row_beats[i] = 0;
      pass_cycles[i]    = 0;
      pass_end_cycle[i] = 0;
    end
    model_core_reset();

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    note($sformatf("test %s, core_clk period %0.4f ns", test_list, core_period_ns));

    // Tests joined by '+' share one run, each from a new power-on reset.
    test_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == "+") begin
        test_name = test_list.substr(test_start, i - 1);
        if (test_start > 0) begin
          restart_bench();
        end
        run_test();
        test_start = i + 1;
      end
    end
    test_name = test_list;
    wait_core_cycles(200);
    finish_bench();
  end

endmodule

// ============================================================================
// Tile port check
// ============================================================================

// A tile of its own, driven at its ports, for what the top never does at
// LANES = 8: ring entries outside the top's three row slots, writes to every
// entry from both ports, and passes with fewer active lanes.
module rr_core_tb_tile_check (
  input  logic core_clk,
  input  logic start,
  output logic done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES   = rr_pkg::LANES;
  localparam int TAPS    = 121;
  localparam int PASSES  = 4;
  localparam int LATENCY = 48;
  localparam int SHIFT   = 24;

  logic        clock_on;
  logic        tile_clk;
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
  logic [1:0]  scan_out;

  // The tile's clock runs in every test, so that every rr_tile of the
  // bench is clocked through the workload; outside the check its inputs stay
  // idle. clock_on changes while core_clk is low.
  assign tile_clk = core_clk;

  rr_tile u_tile (
    .core_clk   (tile_clk),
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
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Pass plan
  // ==========================================================================

  int pass_lanes  [PASSES];
  int pass_sample [PASSES][LANES];
  int pass_blend  [PASSES][LANES];
  int pass_weight [PASSES][6];

  // Full lanes, three lanes, one lane, and one lane short across a sample
  // boundary
  function automatic void plan_passes();
    int low [PASSES];
    pass_lanes[0] = LANES;
    pass_lanes[1] = 3;
    pass_lanes[2] = 1;
    pass_lanes[3] = LANES - 1;
    low[0] = 4;
    low[1] = 9;
    low[2] = 0;
    low[3] = 6;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pass_sample[pass][lane] = low[pass] + ((pass == 3) ? lane % 2 : 0);
        pass_blend[pass][lane]  = int'($urandom_range(1023));
      end
      for (int kernel = 0; kernel < 6; kernel++) begin
        pass_weight[pass][kernel] = int'($urandom_range(4095));
      end
    end
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [7:0]      ring [64];
  longint          sum_re [LANES][2];
  longint          sum_im [LANES][2];
  longint unsigned intensity [LANES];
  int              model_pass;
  int              expected [PASSES][LANES];
  logic            received [PASSES][LANES];
  int              received_count [PASSES];
  int              result_pass;
  int              last_tap_cycle;
  int              cycle;

  function automatic longint blend(input longint low, input longint high, input int weight);
    return (longint'(weight) * low + (64'sd1024 - longint'(weight)) * high + 64'sd65536) >>> 17;
  endfunction

  function automatic int round_output(input longint unsigned value);
    value = (value + (64'd1 << (SHIFT - 1))) >> SHIFT;
    return (value > 64'd65535) ? 65535 : int'(value);
  endfunction

  // Writes of a cycle are seen by its own tap
  function automatic void model_cycle();
    if (pix_we0) begin
      ring[pix_addr0] = pix_data0;
    end
    if (pix_we1) begin
      ring[pix_addr1] = pix_data1;
    end
    if (!tap_valid) begin
      return;
    end
    if (tap_pass) begin
      model_pass++;
    end
    for (int lane = 0; lane < pass_lanes[model_pass]; lane++) begin
      longint pixel;
      int     bracket;
      pixel   = longint'(ring[(int'(tap_base) + lane) % 64]);
      bracket = pass_sample[model_pass][lane];
      for (int side = 0; side < 2; side++) begin
        if (int'(tap_sample) == bracket + side) begin
          if (tap_first) begin
            sum_re[lane][side] = 0;
            sum_im[lane][side] = 0;
          end
          sum_re[lane][side] += pixel * longint'(signed'(tap_re));
          sum_im[lane][side] += pixel * longint'(signed'(tap_im));
        end
      end
      if (tap_last && int'(tap_sample) == bracket + 1) begin
        longint blend_re;
        longint blend_im;
        blend_re = blend(sum_re[lane][0], sum_re[lane][1], pass_blend[model_pass][lane]);
        blend_im = blend(sum_im[lane][0], sum_im[lane][1], pass_blend[model_pass][lane]);
        if (tap_kernel == 3'd0) begin
          intensity[lane] = 0;
        end
        intensity[lane] += longint'(pass_weight[model_pass][tap_kernel]) *
                           longint'(blend_re * blend_re + blend_im * blend_im);
        if (tap_kernel == 3'd5) begin
          expected[model_pass][lane] = round_output(intensity[lane]);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Result check
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0.3f ns] ERROR tile check: %s", $realtime, message);
    end
  endfunction

  always @(negedge core_clk) begin
    if (clock_on && rst_n) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end else if (res_valid) begin
        int lane;
        lane = int'(res_lane);
        if (result_pass >= PASSES || result_pass > model_pass) begin
          fail($sformatf("result for lane %0d with no pass outstanding", lane));
        end else if (lane >= pass_lanes[result_pass] || received[result_pass][lane]) begin
          fail($sformatf("pass %0d: result for lane %0d, which is inactive or done", result_pass, lane));
        end else begin
          received[result_pass][lane] = 1'b1;
          received_count[result_pass]++;
          if (int'(res_data) !== expected[result_pass][lane]) begin
            fail($sformatf("pass %0d lane %0d gave %0d, expected %0d", result_pass, lane, res_data,
                           expected[result_pass][lane]));
          end
          if (cycle - last_tap_cycle > LATENCY + 1) begin
            fail($sformatf("pass %0d lane %0d came %0d cycles after the last tap", result_pass, lane,
                           cycle - last_tap_cycle));
          end
          if (received_count[result_pass] == pass_lanes[result_pass]) begin
            result_pass++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_pins();
    tap_valid = 1'b0;
    tap_pass  = 1'b0;
    tap_first = 1'b0;
    tap_last  = 1'b0;
    pix_we0   = 1'b0;
    pix_we1   = 1'b0;
    par_valid = 1'b0;
  endtask

  task automatic tick();
    model_cycle();
    @(negedge core_clk);
    cycle++;
    idle_pins();
  endtask

  // Random writes on both ports, one entry in four hit by both
  task automatic random_pixels();
    pix_we0   = 1'($urandom);
    pix_addr0 = 6'($urandom);
    pix_data0 = 8'($urandom);
    pix_we1   = 1'($urandom);
    pix_addr1 = ($urandom_range(3) == 0) ? pix_addr0 : 6'($urandom);
    pix_data1 = 8'($urandom);
  endtask

  task automatic write_parameter(input int address, input int value);
    par_valid = 1'b1;
    par_addr  = 5'(address);
    par_data  = 14'(value);
    tick();
  endtask

  // Kernel weights and shift only with no pass in the tile
  task automatic load_pass(input int pass);
    for (int kernel = 0; kernel < 6; kernel++) begin
      write_parameter(24 + kernel, pass_weight[pass][kernel]);
    end
    write_parameter(30, SHIFT);
    for (int lane = 0; lane < LANES; lane++) begin
      write_parameter(lane, (pass_sample[pass][lane] << 10) | pass_blend[pass][lane]);
    end
    write_parameter(16, pass_lanes[pass]);
  endtask

  task automatic run_pass(input int pass);
    int low;
    int high;
    int index;
    low  = 15;
    high = 0;
    for (int lane = 0; lane < pass_lanes[pass]; lane++) begin
      low  = (pass_sample[pass][lane] < low) ? pass_sample[pass][lane] : low;
      high = (pass_sample[pass][lane] > high) ? pass_sample[pass][lane] : high;
    end
    // Lanes of the lower bracket finish before the last tap.
    last_tap_cycle = 32'h3FFF_FFFF;
    index = 0;
    for (int kernel = 0; kernel < 6; kernel++) begin
      for (int sample = low; sample <= high + 1; sample++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          tap_valid  = 1'b1;
          tap_pass   = (index == 0);
          tap_first  = (tap == 0);
          tap_last   = (tap == TAPS - 1);
          tap_kernel = 3'(kernel);
          tap_sample = 4'(sample);
          tap_base   = 6'($urandom);
          tap_re     = 10'($urandom);
          tap_im     = 10'($urandom);
          random_pixels();
          index++;
          tick();
        end
      end
    end
    last_tap_cycle = cycle - 1;
  endtask

  initial begin
    done       = 1'b0;
    errors     = 0;
    clock_on   = 1'b0;
    rst_n      = 1'b0;
    cycle      = 0;
    model_pass = -1;
    result_pass = 0;
    last_tap_cycle = 0;
    pix_addr0  = 6'd0;
    pix_addr1  = 6'd0;
    pix_data0  = 8'd0;
    pix_data1  = 8'd0;
    par_addr   = 5'd0;
    par_data   = 14'd0;
    tap_kernel = 3'd0;
    tap_sample = 4'd0;
    tap_base   = 6'd0;
    tap_re     = 10'd0;
    tap_im     = 10'd0;
    idle_pins();
    for (int pass = 0; pass < PASSES; pass++) begin
      received_count[pass] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        received[pass][lane] = 1'b0;
        expected[pass][lane] = -1;
      end
    end

    wait (start);
    @(negedge core_clk);
    plan_passes();
    clock_on = 1'b1;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // Every entry from both ports
    for (int round = 0; round < 2; round++) begin
      for (int pair = 0; pair < 32; pair++) begin
        pix_we0   = 1'b1;
        pix_addr0 = 6'(2 * pair + round);
        pix_data0 = 8'($urandom);
        pix_we1   = 1'b1;
        pix_addr1 = 6'(2 * pair + 1 - round);
        pix_data1 = 8'($urandom);
        tick();
      end
    end

    for (int pass = 0; pass < PASSES; pass++) begin
      load_pass(pass);
      run_pass(pass);
      repeat (LATENCY + 4) begin
        random_pixels();
        tick();
      end
    end

    for (int pass = 0; pass < PASSES; pass++) begin
      if (received_count[pass] != pass_lanes[pass]) begin
        fail($sformatf("pass %0d gave %0d of %0d results", pass, received_count[pass], pass_lanes[pass]));
      end
    end
    clock_on = 1'b0;
    done     = 1'b1;
  end

endmodule
