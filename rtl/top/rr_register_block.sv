// ============================================================================
// rr_register_block.sv : host registers and memory access in core_clk
// ============================================================================

module rr_register_block #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         fabric_reset_core_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_write_data,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_read_data,

  output logic [6:0]   cfg_passes,
  output logic [8:0]   cfg_first_pass,
  output logic [5:0]   cfg_shift,
  output logic [71:0]  cfg_weights,
  output logic         run_start,
  input  logic         run_done,
  input  logic         sample_error,

  output logic         mem_valid,
  output logic         mem_write,
  output logic         mem_kernel_grid,
  output logic [2:0]   mem_macro,
  output logic [7:0]   mem_word,
  output logic [127:0] mem_write_data,
  input  logic [127:0] mem_read_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          PASS_LIMIT = 326 / LANES;
  localparam int          PASS_COUNT = (2048 + LANES - 1) / LANES;
  localparam logic [31:0] IDENTIFIER = 32'h5252_0000 | 32'(LANES);

  localparam logic [3:0] INDEX_IDENTIFIER = 4'd0;
  localparam logic [3:0] INDEX_CONTROL    = 4'd1;
  localparam logic [3:0] INDEX_STATUS     = 4'd2;
  localparam logic [3:0] INDEX_PASSES     = 4'd4;
  localparam logic [3:0] INDEX_FIRST_PASS = 4'd5;
  localparam logic [3:0] INDEX_SHIFT      = 4'd6;
  localparam logic [3:0] INDEX_WEIGHT0    = 4'd8;
  localparam logic [3:0] INDEX_WEIGHT5    = 4'd13;

  // --------------------------------------------------------------------------
  // Handshake and access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_ACCESS,
    HOST_READ,
    HOST_READ_WAIT,
    HOST_CAPTURE,
    HOST_WRITE,
    HOST_ACKNOWLEDGE
  } host_state_t;

  host_state_t host_state;

  logic handshake_reset_n;
  logic request_sync;
  logic busy;
  logic memory_access;
  logic access_cycle;
  logic memory_refused;
  logic register_refused;

  assign handshake_reset_n = core_reset_n & fabric_reset_core_n;

  rr_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign memory_access  = request_address[15] | request_address[14];
  assign access_cycle   = host_state == HOST_ACCESS;
  assign memory_refused = memory_access & busy;

  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      host_state  <= HOST_IDLE;
      acknowledge <= 1'b0;
      mem_valid   <= 1'b0;
      mem_write   <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (request_sync) begin
            host_state <= HOST_ACCESS;
          end
        end

        HOST_ACCESS: begin
          if (memory_access && !busy) begin
            host_state <= HOST_READ;
            mem_valid  <= 1'b1;
            mem_write  <= 1'b0;
          end else begin
            host_state  <= HOST_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        HOST_READ: begin
          host_state <= HOST_READ_WAIT;
          mem_valid  <= 1'b0;
        end

        HOST_READ_WAIT: begin
          host_state <= HOST_CAPTURE;
        end

        // Read data arrives two cycles after HOST_READ
        HOST_CAPTURE: begin
          if (request_write) begin
            host_state <= HOST_WRITE;
            mem_valid  <= 1'b1;
            mem_write  <= 1'b1;
          end else begin
            host_state  <= HOST_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        HOST_WRITE: begin
          host_state  <= HOST_ACKNOWLEDGE;
          mem_valid   <= 1'b0;
          mem_write   <= 1'b0;
          acknowledge <= 1'b1;
        end

        HOST_ACKNOWLEDGE: begin
          if (!request_sync) begin
            host_state  <= HOST_IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic [3:0] register_index;
  logic       register_write;
  logic       settings_write;
  logic       start_request;
  logic       start_settings_valid;
  logic       start_accept;
  logic       status_clear;
  logic       sample_error_flag;
  logic       done;
  logic [6:0] passes;
  logic [8:0] first_pass;
  logic [5:0] shift;
  logic [11:0] weight [6];

  assign register_index = request_address[5:2];
  assign register_write = access_cycle & request_write & !memory_access;

  assign settings_write = (register_index == INDEX_PASSES)
                        | (register_index == INDEX_FIRST_PASS)
                        | (register_index == INDEX_SHIFT)
                        | ((register_index >= INDEX_WEIGHT0) & (register_index <= INDEX_WEIGHT5));

  assign start_request = (register_index == INDEX_CONTROL) & request_write_data[0];
  assign start_accept  = register_write & start_request & !busy & start_settings_valid;
  assign status_clear  = register_write & (register_index == INDEX_STATUS) & request_write_data[8];

  assign register_refused = request_write
                          & ((settings_write & busy) | (start_request & !(start_settings_valid & !busy)));

  // START limits are registered from the settings to keep the access cycle
  // short. A setting written by one access is seen by the next START.
  always_ff @(posedge core_clk) begin
    start_settings_valid <= (passes != 7'd0)
                          & (32'(passes) <= PASS_LIMIT)
                          & (32'(first_pass) < PASS_COUNT);
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy              <= 1'b0;
      done              <= 1'b0;
      sample_error_flag <= 1'b0;
      run_start         <= 1'b0;
      passes            <= 7'(PASS_LIMIT);
      first_pass        <= '0;
      shift             <= '0;
      for (int k = 0; k < 6; k++) begin
        weight[k] <= '0;
      end
    end else begin
      run_start <= start_accept;

      if (start_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (run_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (sample_error) begin
        sample_error_flag <= 1'b1;
      end else if (status_clear) begin
        sample_error_flag <= 1'b0;
      end

      if (register_write && !busy) begin
        case (register_index)
          INDEX_PASSES:     passes     <= request_write_data[6:0];
          INDEX_FIRST_PASS: first_pass <= request_write_data[8:0];
          INDEX_SHIFT:      shift      <= request_write_data[5:0];
          default: begin
            for (int k = 0; k < 6; k++) begin
              if (register_index == INDEX_WEIGHT0 + 4'(k)) begin
                weight[k] <= request_write_data[11:0];
              end
            end
          end
        endcase
      end
    end
  end

  assign cfg_passes     = passes;
  assign cfg_first_pass = first_pass;
  assign cfg_shift      = shift;

  for (genvar k = 0; k < 6; k++) begin : g_weight
    assign cfg_weights[12 * k +: 12] = weight[k];
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [31:0] register_read_data;

  always_comb begin
    register_read_data = '0;
    case (register_index)
      INDEX_IDENTIFIER: register_read_data = IDENTIFIER;
      INDEX_STATUS:     register_read_data = {23'd0, sample_error_flag, 6'd0, done, busy};
      INDEX_PASSES:     register_read_data = {25'd0, passes};
      INDEX_FIRST_PASS: register_read_data = {23'd0, first_pass};
      INDEX_SHIFT:      register_read_data = {26'd0, shift};
      default: begin
        for (int k = 0; k < 6; k++) begin
          if (register_index == INDEX_WEIGHT0 + 4'(k)) begin
            register_read_data = {20'd0, weight[k]};
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic response_clk;
  logic [31:0] read_slice;

  assign read_slice = mem_read_data[32 * request_address[3:2] +: 32];

  rr_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (access_cycle | (host_state == HOST_CAPTURE)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (host_state == HOST_CAPTURE) begin
      response_error     <= 1'b0;
      response_read_data <= request_write ? '0 : read_slice;
    end else begin
      response_error     <= memory_refused | (!memory_access & register_refused);
      response_read_data <= (request_write || memory_access) ? '0 : register_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Memory word
  // --------------------------------------------------------------------------

  logic word_clk;

  always_ff @(posedge core_clk) begin
    if (access_cycle) begin
      mem_kernel_grid <= request_address[15];
      mem_macro       <= request_address[14:12];
      mem_word        <= request_address[11:4];
    end
  end

  rr_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (host_state == HOST_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int z = 0; z < 4; z++) begin
      if (request_address[3:2] == 2'(z)) begin
        mem_write_data[32 * z +: 32] <= request_write_data;
      end else begin
        mem_write_data[32 * z +: 32] <= mem_read_data[32 * z +: 32];
      end
    end
  end

endmodule
