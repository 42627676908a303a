// ============================================================================
// rr_band_writer.sv : mask input, write queue and band buffers
// ============================================================================

module rr_band_writer #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         run_start,
  input  logic [6:0]   cfg_passes,
  input  logic [8:0]   cfg_first_pass,

  input  logic         mask_valid,
  input  logic         mask_first,
  input  logic [63:0]  mask_data,
  output logic         mask_ready,

  input  logic [7:0]   read_request,
  input  logic [63:0]  read_address,
  input  logic         release_valid,
  input  logic         release_buffer,
  output logic [1:0]   buffer_full,

  output logic [7:0]   band_enable,
  output logic [7:0]   band_write,
  output logic [63:0]  band_address,
  output logic [63:0]  band_write_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SETUP_TIME  = 5;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        ready;
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mask_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= mask_first;
    in_data  <= mask_data;
  end

  assign mask_ready = ready;

  // --------------------------------------------------------------------------
  // Block geometry
  // --------------------------------------------------------------------------

  // Recomputed every cycle from geometry_start, valid four cycles after it
  // changes. A block is at least 44 beats long, so the next block's figures
  // are ready long before they are loaded.
  logic [11:0] pass_columns;
  logic [11:0] geometry_start;
  logic [11:0] geometry_end;
  logic        geometry_last;
  logic [11:0] geometry_columns;
  logic [5:0]  geometry_last_word;

  always_ff @(posedge clk) begin
    geometry_end       <= geometry_start + pass_columns;
    geometry_last      <= geometry_end[11];
    geometry_columns   <= geometry_end[11] ? 12'd2048 - geometry_start : pass_columns;
    geometry_last_word <= 6'((geometry_columns + 12'd9) >> 3);
  end

  // --------------------------------------------------------------------------
  // Block position
  // --------------------------------------------------------------------------

  logic       accepting;
  logic       seeking_first;
  logic [2:0] setup_count;
  logic       current_buffer;
  logic       current_last_block;
  logic [5:0] current_last_word;
  logic [4:0] row;
  logic [5:0] word;
  logic [6:0] group_base;

  logic store;
  logic row_end;
  logic block_last_beat;
  logic block_second_last_beat;

  assign store                  = in_valid && accepting && (!seeking_first || in_first);
  assign row_end                = word == current_last_word;
  assign block_last_beat        = row == 5'd21 && row_end;
  assign block_second_last_beat = row == 5'd21 && word + 6'd1 == current_last_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepting     <= 1'b0;
      seeking_first <= 1'b0;
      setup_count   <= 3'd0;
    end else begin
      if (run_start) begin
        accepting     <= 1'b0;
        seeking_first <= 1'b1;
        setup_count   <= 3'(SETUP_TIME);
      end else if (setup_count != 3'd0) begin
        setup_count <= setup_count - 3'd1;
        if (setup_count == 3'd1) begin
          accepting <= 1'b1;
        end
      end

      if (store) begin
        seeking_first <= 1'b0;
        if (block_last_beat && current_last_block) begin
          accepting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      pass_columns   <= 12'(cfg_passes) * 12'(LANES);
      geometry_start <= 12'(cfg_first_pass) * 12'(LANES);
    end

    if (setup_count == 3'd1 || (store && block_last_beat)) begin
      current_buffer     <= setup_count == 3'd1 ? 1'b0 : !current_buffer;
      current_last_block <= geometry_last;
      current_last_word  <= geometry_last_word;
      geometry_start     <= geometry_end;
      row                <= 5'd0;
      word               <= 6'd0;
      group_base         <= 7'd0;
    end else if (store) begin
      word <= word + 6'd1;
      if (row_end) begin
        word <= 6'd0;
        row  <= row + 5'd1;
        if (row[2:0] == 3'd7) begin
          group_base <= group_base + 7'd42;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  localparam int ENTRY_BITS = 64 + 8 + 1 + 3 + 1;

  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0]            head_pointer;
  logic [2:0]            queue_count;
  logic [ENTRY_BITS-1:0] push_entry;

  assign push_entry = {in_data, current_buffer, group_base + 7'(word), current_buffer, row[2:0], block_last_beat};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    rr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign queue_entry[entry] = stored;
  end

  logic [63:0] head_data;
  logic [7:0]  head_address;
  logic        head_buffer;
  logic [2:0]  head_macro;
  logic        head_last;
  logic        head_valid;
  logic        pop;

  // The head's macro and flag come through a copy of the read pointer, which
  // keeps the wide data multiplexer off the path to pop.
  assign {head_data, head_address}           = queue_entry[read_pointer][ENTRY_BITS-1:5];
  assign {head_buffer, head_macro, head_last} = queue_entry[head_pointer][4:0];
  assign head_valid                           = queue_count != 3'd0;
  assign pop                                  = head_valid && !read_request[head_macro];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      head_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(store) - 3'(pop);
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        head_pointer <= head_pointer + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The beat that the next cycle may accept can fall into the next block
  // when the beats in flight finish the current one. Room leaves out this
  // cycle's write to keep the queue head off the path to ready.
  logic crossing;
  logic current_ok;
  logic next_ok;
  logic room;

  assign crossing   = (block_last_beat && (in_valid || ready))
                   || (block_second_last_beat && in_valid && ready);
  assign current_ok = !buffer_full[current_buffer];
  assign next_ok    = !current_last_block && !buffer_full[!current_buffer];
  assign room       = queue_count + 3'(store) + 3'(ready) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accepting && !run_start && room && (crossing ? next_ok : current_ok);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pop && head_last && head_buffer == 1'(buffer)) begin
          buffer_full[buffer] <= 1'b1;
        end else if (release_valid && release_buffer == 1'(buffer)) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_enable <= '0;
      band_write  <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        band_enable[macro] <= read_request[macro] || (pop && head_macro == 3'(macro));
        band_write[macro]  <= !read_request[macro] && pop && head_macro == 3'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      band_address[8*macro +: 8] <= read_request[macro] ? read_address[8*macro +: 8] : head_address;
    end
    band_write_data <= head_data;
  end

endmodule
