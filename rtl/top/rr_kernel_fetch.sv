// ============================================================================
// rr_kernel_fetch.sv : kernel-grid read and tap broadcast
// ============================================================================

module rr_kernel_fetch (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         seq_valid,
  input  logic         seq_pass,
  input  logic [2:0]   seq_kernel,
  input  logic [3:0]   seq_sample,
  input  logic [6:0]   seq_tap,
  input  logic [5:0]   seq_base,

  output logic [7:0]   kg_enable,
  output logic [7:0]   kg_address,
  input  logic [119:0] kg_read_data,

  output logic         tap_valid,
  output logic         tap_pass,
  output logic         tap_first,
  output logic         tap_last,
  output logic [2:0]   tap_kernel,
  output logic [3:0]   tap_sample,
  output logic [5:0]   tap_base,
  output logic [9:0]   tap_re,
  output logic [9:0]   tap_im
);

  // The tap stream is held back behind the pixel distribution, which works
  // from the undelayed stream. A row's pixel writes must reach the tiles no
  // later than its first tap and after the last tap of the row three before,
  // which read the same slot. Twenty stages leave four cycles on either side.
  localparam int ALIGN_STAGES = 20;
  localparam int FIELD_BITS   = 21;

  // --------------------------------------------------------------------------
  // Alignment delay
  // --------------------------------------------------------------------------

  logic [ALIGN_STAGES-1:0] align_valid;
  logic [FIELD_BITS-1:0]   align_fields [ALIGN_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[ALIGN_STAGES-2:0], seq_valid};
    end
  end

  always_ff @(posedge clk) begin
    align_fields[0] <= {seq_pass, seq_kernel, seq_sample, seq_tap, seq_base};
    for (int stage = 1; stage < ALIGN_STAGES; stage++) begin
      align_fields[stage] <= align_fields[stage-1];
    end
  end

  logic       fetch_valid;
  logic       fetch_pass;
  logic [2:0] fetch_kernel;
  logic [3:0] fetch_sample;
  logic [6:0] fetch_tap;
  logic [5:0] fetch_base;

  assign fetch_valid = align_valid[ALIGN_STAGES-1];
  assign {fetch_pass, fetch_kernel, fetch_sample, fetch_tap, fetch_base} = align_fields[ALIGN_STAGES-1];

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------

  logic       address_valid;
  logic       address_pass;
  logic [2:0] address_kernel;
  logic [3:0] address_sample;
  logic [6:0] address_tap;
  logic [5:0] address_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      kg_enable     <= '0;
    end else begin
      address_valid <= fetch_valid;
      for (int macro = 0; macro < 8; macro++) begin
        kg_enable[macro] <= fetch_valid && fetch_sample[3:1] == 3'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    kg_address     <= {fetch_sample[0], fetch_tap};
    address_pass   <= fetch_pass;
    address_kernel <= fetch_kernel;
    address_sample <= fetch_sample;
    address_tap    <= fetch_tap;
    address_base   <= fetch_base;
  end

  // --------------------------------------------------------------------------
  // Marks through the memory read
  // --------------------------------------------------------------------------

  localparam int READ_STAGES = 2;

  logic [READ_STAGES-1:0] read_valid;
  logic [FIELD_BITS-1:0]  read_fields [READ_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], address_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_fields[0] <= {address_pass, address_kernel, address_sample, address_tap, address_base};
    read_fields[1] <= read_fields[0];
  end

  // --------------------------------------------------------------------------
  // Word and tap registers
  // --------------------------------------------------------------------------

  logic         word_valid;
  logic         word_pass;
  logic [2:0]   word_kernel;
  logic [3:0]   word_sample;
  logic [6:0]   word_tap;
  logic [5:0]   word_base;
  logic [119:0] word_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid[READ_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    {word_pass, word_kernel, word_sample, word_tap, word_base} <= read_fields[READ_STAGES-1];
    word_data <= kg_read_data;
  end

  logic [19:0] kernel_tap;

  always_comb begin
    case (word_kernel)
      3'd0:    kernel_tap = word_data[19:0];
      3'd1:    kernel_tap = word_data[39:20];
      3'd2:    kernel_tap = word_data[59:40];
      3'd3:    kernel_tap = word_data[79:60];
      3'd4:    kernel_tap = word_data[99:80];
      default: kernel_tap = word_data[119:100];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_pass   <= word_pass;
    tap_first  <= word_tap == 7'd0;
    tap_last   <= word_tap == 7'd120;
    tap_kernel <= word_kernel;
    tap_sample <= word_sample;
    tap_base   <= word_base;
    tap_re     <= kernel_tap[19:10];
    tap_im     <= kernel_tap[9:0];
  end

endmodule
