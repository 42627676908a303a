// ============================================================================
// rr_pixel_distribution.sv : mask band reads and tile pixel streams
// ============================================================================

module rr_pixel_distribution (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          row_start,
  input  logic [3:0]    row_dy,
  input  logic [5:0]    row_slot_base,
  input  logic          row_buffer,
  input  logic [5:0]    row_word,
  input  logic [2:0]    row_offset,
  input  logic [3:0]    row_lanes,
  input  logic          row_release,

  output logic [7:0]    read_request,
  output logic [63:0]   read_address,
  input  logic [511:0]  band_read_data,

  output logic          release_valid,
  output logic          release_buffer,

  output logic [11:0]   pix_we0,
  output logic [71:0]   pix_addr0,
  output logic [95:0]   pix_data0,
  output logic [11:0]   pix_we1,
  output logic [71:0]   pix_addr1,
  output logic [95:0]   pix_data1
);

  // --------------------------------------------------------------------------
  // Row slot
  // --------------------------------------------------------------------------

  // Phases 0 to 3 read the words of tiles 0 to 7 and phases 4 to 7 those of
  // tiles 8 to 11. Phases 8 to 10 are left to the band writer.
  logic       slot_active;
  logic [3:0] phase;
  logic [2:0] slot_dy;
  logic [5:0] slot_base;
  logic       slot_buffer;
  logic [2:0] slot_offset;
  logic [4:0] slot_end;
  logic [1:0] slot_last_word;
  logic       slot_release;

  logic [4:0] row_end;

  assign row_end = 5'(row_offset) + 5'(row_lanes) + 5'd9;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      phase       <= 4'd0;
    end else if (row_start) begin
      slot_active <= 1'b1;
      phase       <= 4'd0;
    end else if (slot_active) begin
      phase <= phase + 4'd1;
      if (phase == 4'd10) begin
        slot_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      slot_dy        <= row_dy[2:0];
      slot_base      <= row_slot_base;
      slot_buffer    <= row_buffer;
      slot_offset    <= row_offset;
      slot_end       <= row_end;
      slot_last_word <= row_end[4:3];
      slot_release   <= row_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= slot_active && phase == 4'd10 && slot_release;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= slot_buffer;
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // Band row dy + t of tile t lies in row group dy[3] + (macro < dy[2:0]) +
  // phase group. The first word address of each macro and phase group is
  // set up with the slot, so that a phase only adds its word number.
  logic [1:0] row_group [8];
  logic [6:0] start_address [8][2];
  logic [7:0] upper_tile;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      row_group[macro] = 2'(row_dy[3]) + 2'(3'(macro) < row_dy[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      for (int macro = 0; macro < 8; macro++) begin
        upper_tile[macro] <= 3'(3'(macro) - row_dy[2:0]) >= 3'd4;
        for (int group = 0; group < 2; group++) begin
          start_address[macro][group] <= 7'd42 * 7'(row_group[macro] + 2'(group)) + 7'(row_word);
        end
      end
    end
  end

  logic       phase_group;
  logic [1:0] phase_word;
  logic       word_read;
  logic [7:0] macro_request;
  logic [7:0] macro_address [8];

  assign phase_group = phase[2];
  assign phase_word  = phase[1:0];
  assign word_read   = slot_active && phase < 4'd8 && phase_word <= slot_last_word;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_request[macro] = word_read && !(phase_group && upper_tile[macro]);
      macro_address[macro] = {slot_buffer, start_address[macro][phase_group] + 7'(phase_word)};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= '0;
    end else begin
      read_request <= macro_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      read_address[8*macro +: 8] <= macro_address[macro];
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Band data is valid three cycles after the request register.
  localparam int TAG_STAGES = 4;

  logic [TAG_STAGES-1:0] tag_valid;
  logic [5:0]            tag_fields [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], word_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_fields[0] <= {phase_group, phase_word, slot_dy};
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_fields[stage] <= tag_fields[stage-1];
    end
  end

  logic       data_valid;
  logic       data_group;
  logic [1:0] data_word;
  logic [2:0] data_rotate;

  assign data_valid = tag_valid[TAG_STAGES-1];
  assign {data_group, data_word, data_rotate} = tag_fields[TAG_STAGES-1];

  // --------------------------------------------------------------------------
  // Rotation to tiles
  // --------------------------------------------------------------------------

  logic [63:0] rotated [8];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [2:0] source;

      source            = 3'(position) + data_rotate;
      rotated[position] = band_read_data[64*source +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Group senders
  // --------------------------------------------------------------------------

  wire  [3:0] send_pair [2];
  wire  [1:0] group_we0;
  wire  [1:0] group_we1;
  wire  [5:0] group_addr0 [2];
  wire  [5:0] group_addr1 [2];

  for (genvar group = 0; group < 2; group++) begin : g_sender
    logic       start;
    logic       active;
    logic [3:0] pair;
    logic [3:0] pair_last;
    logic [2:0] offset;
    logic [4:0] last_pixel;
    logic [5:0] base;
    logic [4:0] pixel0;
    logic [5:0] address0;
    logic       we0;
    logic       we1;
    logic [5:0] addr0;
    logic [5:0] addr1;

    assign start    = data_valid && data_group == 1'(group) && data_word == 2'd0;
    assign pixel0   = {pair, 1'b0};
    assign address0 = base + 6'(pixel0) - 6'(offset);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end else if (pair == pair_last) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        pair       <= 4'(slot_offset >> 1);
        pair_last  <= 4'(slot_end >> 1);
        offset     <= slot_offset;
        last_pixel <= slot_end;
        base       <= slot_base;
      end else if (active && pair != pair_last) begin
        pair <= pair + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        we0 <= 1'b0;
        we1 <= 1'b0;
      end else begin
        we0 <= active && pixel0 >= 5'(offset);
        we1 <= active && pixel0 + 5'd1 <= last_pixel;
      end
    end

    always_ff @(posedge clk) begin
      addr0 <= address0;
      addr1 <= address0 + 6'd1;
    end

    assign send_pair[group]   = pair;
    assign group_we0[group]   = we0;
    assign group_we1[group]   = we1;
    assign group_addr0[group] = addr0;
    assign group_addr1[group] = addr1;
  end

  // --------------------------------------------------------------------------
  // Tile buffers
  // --------------------------------------------------------------------------

  wire [255:0] tile_pixels [12];

  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    for (genvar word = 0; word < 4; word++) begin : g_word
      localparam int WIDTH = word == 3 ? 32 : 64;

      logic             word_clock;
      logic [WIDTH-1:0] stored;

      rr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (data_valid && data_group == 1'(tile / 8) && data_word == 2'(word)),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored <= rotated[tile % 8][WIDTH-1:0];
      end

      assign tile_pixels[tile][64*word +: WIDTH] = stored;
    end

    assign tile_pixels[tile][255:224] = '0;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 12; tile++) begin
      pix_data0[8*tile +: 8] <= tile_pixels[tile][16*send_pair[tile/8] +: 8];
      pix_data1[8*tile +: 8] <= tile_pixels[tile][16*send_pair[tile/8] + 8 +: 8];
    end
  end

  always_comb begin
    for (int tile = 0; tile < 12; tile++) begin
      pix_we0[tile]          = group_we0[tile/8];
      pix_we1[tile]          = group_we1[tile/8];
      pix_addr0[6*tile +: 6] = group_addr0[tile/8];
      pix_addr1[6*tile +: 6] = group_addr1[tile/8];
    end
  end

endmodule
