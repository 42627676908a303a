// ============================================================================
// rr_sequencer.sv : pass, kernel, sample and tap sequencing
// ============================================================================

module rr_sequencer #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       run_start,
  input  logic [6:0] cfg_passes,
  input  logic [8:0] cfg_first_pass,

  input  logic       params_ready,
  input  logic [3:0] params_sample_min,
  input  logic [3:0] params_sample_max,
  output logic       params_taken,

  input  logic [1:0] buffer_full,

  input  logic       slot_free,
  output logic       slot_reserve,
  output logic [3:0] slot_lanes,
  output logic       slot_run_last,

  output logic       seq_valid,
  output logic       seq_pass,
  output logic [2:0] seq_kernel,
  output logic [3:0] seq_sample,
  output logic [6:0] seq_tap,
  output logic [5:0] seq_base,

  output logic       row_start,
  output logic [3:0] row_dy,
  output logic [5:0] row_slot_base,
  output logic       row_buffer,
  output logic [5:0] row_word,
  output logic [2:0] row_offset,
  output logic [3:0] row_lanes,
  output logic       row_release
);

  localparam int ROW_PASSES = (2048 + LANES - 1) / LANES;
  localparam int LAST_LANES = 2048 - LANES * (ROW_PASSES - 1);

  // --------------------------------------------------------------------------
  // Next pass
  // --------------------------------------------------------------------------

  logic       run_active;
  logic       running;
  logic       have_next;
  logic [8:0] next_pass;
  logic [6:0] next_block_left;
  logic [8:0] next_offset;
  logic       next_buffer;
  logic       next_run_last;
  logic       next_block_last;
  logic [3:0] next_lanes;

  // The flags trail next_pass by a cycle, which the parameter read at run
  // start and every pass length cover.
  always_ff @(posedge clk) begin
    next_run_last   <= next_pass == 9'(ROW_PASSES - 1);
    next_block_last <= next_pass == 9'(ROW_PASSES - 1) || next_block_left == 7'd1;
  end

  assign next_lanes = next_run_last ? 4'(LAST_LANES) : 4'(LANES);

  // --------------------------------------------------------------------------
  // Tap counters
  // --------------------------------------------------------------------------

  logic [2:0] kernel;
  logic [3:0] sample;
  logic [3:0] sample_first;
  logic [3:0] sample_last;
  logic [3:0] row;
  logic [3:0] column;
  logic [6:0] tap;
  logic [5:0] slot_base;
  logic       pass_mark;

  logic       cur_buffer;
  logic [5:0] cur_word;
  logic [2:0] cur_offset;
  logic [3:0] cur_lanes;
  logic       cur_block_last;

  logic end_of_row;
  logic end_of_sample;
  logic end_of_kernel;
  logic end_of_pass;
  logic last_tap;
  logic start_ok;
  logic start_pass;

  assign end_of_row    = column == 4'd10;
  assign end_of_sample = end_of_row && row == 4'd10;
  assign end_of_kernel = end_of_sample && sample == sample_last;
  assign end_of_pass   = last_tap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_tap <= 1'b0;
    end else begin
      last_tap <= running && column == 4'd9 && row == 4'd10 && sample == sample_last && kernel == 3'd5;
    end
  end

  // The start conditions are taken a cycle late. None of them can fall
  // without a pass start, and a pass lasts far longer than the cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_ok <= 1'b0;
    end else begin
      start_ok <= have_next && params_ready && buffer_full[next_buffer] && slot_free;
    end
  end

  assign start_pass = start_ok && (running ? end_of_pass : run_active);

  // --------------------------------------------------------------------------
  // Run and pass control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_active   <= 1'b0;
      running      <= 1'b0;
      have_next    <= 1'b0;
      pass_mark    <= 1'b0;
      params_taken <= 1'b0;
      slot_reserve <= 1'b0;
    end else begin
      params_taken <= start_pass;
      slot_reserve <= start_pass;
      pass_mark    <= start_pass;

      if (run_start) begin
        run_active <= 1'b1;
        have_next  <= 1'b1;
      end else if (start_pass) begin
        running   <= 1'b1;
        have_next <= !next_run_last;
      end else if (running && end_of_pass) begin
        running    <= 1'b0;
        run_active <= have_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      next_pass       <= cfg_first_pass;
      next_block_left <= cfg_passes;
      next_offset     <= 9'd0;
      next_buffer     <= 1'b0;
    end else if (start_pass) begin
      next_pass <= next_pass + 9'd1;
      if (next_block_last) begin
        next_block_left <= cfg_passes;
        next_offset     <= 9'd0;
        next_buffer     <= !next_buffer;
      end else begin
        next_block_left <= next_block_left - 7'd1;
        next_offset     <= next_offset + 9'(LANES);
      end
    end
  end

  // pass descriptor and output slot request
  always_ff @(posedge clk) begin
    if (start_pass) begin
      cur_buffer     <= next_buffer;
      cur_word       <= next_offset[8:3];
      cur_offset     <= next_offset[2:0];
      cur_lanes      <= next_lanes;
      cur_block_last <= next_block_last;
      sample_first   <= params_sample_min;
      sample_last    <= params_sample_max + 4'd1;
      slot_lanes     <= next_lanes;
      slot_run_last  <= next_run_last;
    end
  end

  // kernel, sample, row and column
  always_ff @(posedge clk) begin
    if (start_pass) begin
      kernel    <= 3'd0;
      sample    <= params_sample_min;
      row       <= 4'd0;
      column    <= 4'd0;
      tap       <= 7'd0;
      slot_base <= 6'd0;
    end else if (running) begin
      tap    <= tap + 7'd1;
      column <= column + 4'd1;
      if (end_of_row) begin
        column    <= 4'd0;
        row       <= row + 4'd1;
        slot_base <= slot_base == 6'd42 ? 6'd0 : slot_base + 6'd21;
      end
      if (end_of_sample) begin
        row    <= 4'd0;
        tap    <= 7'd0;
        sample <= sample + 4'd1;
      end
      if (end_of_kernel) begin
        sample <= sample_first;
        kernel <= kernel + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap stream and row descriptor
  // --------------------------------------------------------------------------

  assign seq_valid  = running;
  assign seq_pass   = pass_mark;
  assign seq_kernel = kernel;
  assign seq_sample = sample;
  assign seq_tap    = tap;
  assign seq_base   = slot_base + 6'(column);

  assign row_start     = running && column == 4'd0;
  assign row_dy        = row;
  assign row_slot_base = slot_base;
  assign row_buffer    = cur_buffer;
  assign row_word      = cur_word;
  assign row_offset    = cur_offset;
  assign row_lanes     = cur_lanes;
  assign row_release   = cur_block_last && kernel == 3'd5 && sample == sample_last && row == 4'd10;

endmodule
