// ============================================================================
// rr_output_unit.sv : result slots and intensity output stream
// ============================================================================

module rr_output_unit #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         slot_reserve,
  input  logic [3:0]   slot_lanes,
  input  logic         slot_run_last,
  output logic         slot_free,

  input  logic [11:0]  res_valid,
  input  logic [47:0]  res_lane,
  input  logic [191:0] res_data,

  output logic         out_valid,
  output logic         out_last,
  output logic [31:0]  out_data,
  input  logic         out_ready,

  output logic         run_done
);

  localparam int PAIRS    = (LANES + 1) / 2;
  localparam int ROW_BITS = 32 * PAIRS;

  // --------------------------------------------------------------------------
  // Slot reservation
  // --------------------------------------------------------------------------

  logic [1:0] reserved;
  logic [3:0] reserved_lanes [2];
  logic [1:0] reserved_run_last;
  logic       reserve_pointer;
  logic       release_pointer;
  logic       release_slot;

  assign slot_free = !reserved[reserve_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved        <= 2'b00;
      reserve_pointer <= 1'b0;
      release_pointer <= 1'b0;
    end else begin
      if (slot_reserve) begin
        reserved[reserve_pointer] <= 1'b1;
        reserve_pointer           <= !reserve_pointer;
      end
      if (release_slot) begin
        reserved[release_pointer] <= 1'b0;
        release_pointer           <= !release_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_reserve) begin
      reserved_lanes[reserve_pointer]    <= slot_lanes;
      reserved_run_last[reserve_pointer] <= slot_run_last;
    end
  end

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------

  wire  [11:0]         filled [2];
  wire  [ROW_BITS-1:0] row_data [2][16];
  logic [1:0]          complete;

  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    logic       pointer;
    logic [3:0] count;
    logic [1:0] tile_filled;
    logic [3:0] lane;
    logic [3:0] count_next;
    logic       tile_done;

    assign lane       = res_lane[4*tile +: 4];
    assign count_next = count + 4'd1;
    assign tile_done  = res_valid[tile] && count_next == reserved_lanes[pointer];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pointer <= 1'b0;
        count   <= 4'd0;
      end else if (tile_done) begin
        pointer <= !pointer;
        count   <= 4'd0;
      end else if (res_valid[tile]) begin
        count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tile_filled <= 2'b00;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (tile_done && pointer == 1'(slot)) begin
            tile_filled[slot] <= 1'b1;
          end else if (release_slot && release_pointer == 1'(slot)) begin
            tile_filled[slot] <= 1'b0;
          end
        end
      end
    end

    assign filled[0][tile] = tile_filled[0];
    assign filled[1][tile] = tile_filled[1];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar column = 0; column < 2 * PAIRS; column++) begin : g_lane
        if (column < LANES) begin : g_result
          logic        result_clock;
          logic [15:0] result;

          rr_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (res_valid[tile] && pointer == 1'(slot) && lane == 4'(column)),
            .test_enable (scan_en),
            .gated_clk   (result_clock)
          );

          always_ff @(posedge result_clock) begin
            result <= res_data[16*tile +: 16];
          end

          assign row_data[slot][tile][16*column +: 16] = result;
        end else begin : g_pad
          assign row_data[slot][tile][16*column +: 16] = 16'd0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_unused_row
    for (genvar row = 12; row < 16; row++) begin : g_row
      assign row_data[slot][row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        complete[slot] <= &filled[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst
  // --------------------------------------------------------------------------

  logic                send_pointer;
  logic                burst_active;
  logic [3:0]          burst_row;
  logic [3:0]          load_row;
  logic [2:0]          beat;
  logic [2:0]          beat_last;
  logic [3:0]          burst_lanes;
  logic                burst_run_last;
  logic [ROW_BITS-1:0] row_buffer;
  logic [255:0]        row_pairs;

  logic        skid_valid;
  logic        push;
  logic        row_done;
  logic        burst_start;
  logic [31:0] push_data;
  logic        push_last;
  logic [4:0]  odd_lane;

  assign burst_start = !burst_active && reserved[send_pointer] && complete[send_pointer];
  assign push        = burst_active && !skid_valid;
  assign row_done    = beat == beat_last;
  assign odd_lane    = {beat, 1'b0} + 5'd1;
  assign push_last   = burst_row == 4'd11 && row_done;
  assign row_pairs   = 256'(row_buffer);
  assign push_data   = {odd_lane < 5'(burst_lanes) ? row_pairs[32*beat + 16 +: 16] : 16'd0,
                        row_pairs[32*beat +: 16]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_active <= 1'b0;
      send_pointer <= 1'b0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
    end else if (push && push_last) begin
      burst_active <= 1'b0;
      send_pointer <= !send_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_row      <= 4'd0;
      load_row       <= 4'd1;
      beat           <= 3'd0;
      beat_last      <= 3'((reserved_lanes[send_pointer] - 4'd1) >> 1);
      burst_lanes    <= reserved_lanes[send_pointer];
      burst_run_last <= reserved_run_last[send_pointer];
      row_buffer     <= row_data[send_pointer][0];
    end else if (push) begin
      beat <= beat + 3'd1;
      if (row_done) begin
        beat      <= 3'd0;
        burst_row <= burst_row + 4'd1;
        if (!push_last) begin
          load_row   <= load_row + 4'd1;
          row_buffer <= row_data[send_pointer][load_row];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // A skid register takes the beat pushed in a stalled cycle, so that the
  // burst logic sees only a registered ready and out_ready drives just the
  // port registers.
  logic        port_valid;
  logic        port_last;
  logic        port_run_last;
  logic [31:0] port_data;
  logic        skid_last;
  logic        skid_run_last;
  logic [31:0] skid_data;
  logic        port_accept;

  assign port_accept = !port_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_accept) begin
      port_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      port_data     <= skid_valid ? skid_data : push_data;
      port_last     <= skid_valid ? skid_last : push_last;
      port_run_last <= skid_valid ? skid_run_last : burst_run_last;
    end
    if (!skid_valid) begin
      skid_data     <= push_data;
      skid_last     <= push_last;
      skid_run_last <= burst_run_last;
    end
  end

  assign release_slot = port_valid && out_ready && port_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= release_slot && port_run_last;
    end
  end

  assign out_valid = port_valid;
  // The data registers carry no reset, so the mark is qualified by the
  // valid bit to keep it at 0 while no beat is offered.
  assign out_last  = port_valid & port_last;
  assign out_data  = port_data;

endmodule
