// ============================================================================
// rr_parameter_broadcast.sv : weight-map read and tile parameters
// ============================================================================

module rr_parameter_broadcast #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         run_start,
  input  logic [8:0]   cfg_first_pass,
  input  logic [5:0]   cfg_shift,
  input  logic [71:0]  cfg_weights,

  input  logic         pass_started,
  output logic         params_ready,
  output logic [3:0]   sample_min,
  output logic [3:0]   sample_max,
  input  logic         params_taken,

  output logic         wm_enable,
  output logic [7:0]   wm_address,
  input  logic [111:0] wm_read_data,

  output logic         par_valid,
  output logic [4:0]   par_addr,
  output logic [13:0]  par_data,
  output logic         sample_error
);

  localparam int ROW_PASSES = (2048 + LANES - 1) / LANES;
  localparam int LAST_LANES = 2048 - LANES * (ROW_PASSES - 1);

  typedef enum logic [2:0] {
    IDLE,
    WEIGHTS,
    SETUP,
    READ,
    WAIT,
    LANE,
    COUNT,
    HANDOVER
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Pass being prepared
  // --------------------------------------------------------------------------

  logic [8:0]  pass;
  logic [10:0] column;
  logic [3:0]  lanes;
  logic [3:0]  lane;
  logic [2:0]  field;
  logic [7:0]  word;
  logic [2:0]  weight;
  logic        run_last;
  logic        waiting_start;
  logic [1:0]  read_delay;
  logic [13:0] setting [8];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      setting[index] = 14'(cfg_weights[12*index +: 12]);
    end
    setting[6] = 14'(cfg_shift);
    setting[7] = 14'd0;
  end

  // --------------------------------------------------------------------------
  // Weight-map word
  // --------------------------------------------------------------------------

  logic         hold_clock;
  logic [111:0] hold;

  rr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= wm_read_data;
  end

  logic [13:0] entry;
  logic [3:0]  entry_sample;
  logic        entry_error;
  logic [3:0]  lane_sample;

  assign entry        = hold[14*field +: 14];
  assign entry_sample = entry[13:10];
  assign entry_error  = entry_sample == 4'd15;
  assign lane_sample  = entry_error ? 4'd14 : entry_sample;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= IDLE;
      params_ready  <= 1'b0;
      waiting_start <= 1'b0;
      wm_enable     <= 1'b0;
      read_delay    <= 2'b00;
      par_valid     <= 1'b0;
      sample_error  <= 1'b0;
    end else begin
      wm_enable    <= 1'b0;
      read_delay   <= {read_delay[0], wm_enable};
      par_valid    <= 1'b0;
      sample_error <= 1'b0;

      case (state)
        IDLE: begin
          if (run_start) begin
            state <= WEIGHTS;
          end
        end

        WEIGHTS: begin
          par_valid <= 1'b1;
          if (weight == 3'd6) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= READ;
        end

        READ: begin
          wm_enable <= 1'b1;
          state     <= WAIT;
        end

        WAIT: begin
          if (read_delay[1]) begin
            state <= LANE;
          end
        end

        LANE: begin
          par_valid    <= 1'b1;
          sample_error <= entry_error;
          if (lane + 4'd1 == lanes) begin
            state <= COUNT;
          end else if (field == 3'd7) begin
            state <= READ;
          end
        end

        COUNT: begin
          par_valid    <= 1'b1;
          params_ready <= 1'b1;
          state        <= HANDOVER;
        end

        default: begin
          if (params_taken) begin
            params_ready  <= 1'b0;
            waiting_start <= !run_last;
          end
          if (waiting_start && pass_started) begin
            waiting_start <= 1'b0;
            state         <= SETUP;
          end else if (!params_ready && !waiting_start) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Counters and parameter bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        pass   <= cfg_first_pass;
        column <= 11'(cfg_first_pass) * 11'(LANES);
        weight <= 3'd0;
      end

      WEIGHTS: begin
        weight   <= weight + 3'd1;
        par_addr <= weight == 3'd6 ? 5'd30 : 5'd24 + 5'(weight);
        par_data <= setting[weight];
      end

      SETUP: begin
        run_last <= pass == 9'(ROW_PASSES - 1);
        lanes    <= pass == 9'(ROW_PASSES - 1) ? 4'(LAST_LANES) : 4'(LANES);
        lane     <= 4'd0;
        field    <= column[2:0];
        word     <= column[10:3];
      end

      READ: begin
        wm_address <= word;
      end

      LANE: begin
        lane     <= lane + 4'd1;
        field    <= field + 3'd1;
        par_addr <= 5'(lane);
        par_data <= {lane_sample, entry[9:0]};
        if (field == 3'd7) begin
          word <= word + 8'd1;
        end
        if (lane == 4'd0 || lane_sample < sample_min) begin
          sample_min <= lane_sample;
        end
        if (lane == 4'd0 || lane_sample > sample_max) begin
          sample_max <= lane_sample;
        end
      end

      COUNT: begin
        par_addr <= 5'd16;
        par_data <= 14'(lanes);
        pass     <= pass + 9'd1;
        column   <= column + 11'(LANES);
      end

      default: begin
      end
    endcase
  end

endmodule
