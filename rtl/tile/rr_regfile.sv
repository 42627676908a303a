// ============================================================================
// rr_regfile.sv : 64-entry pixel ring, two writes, lane reads
// ============================================================================

module rr_regfile #(
  parameter int LANES = 8
) (
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  write_enable0,
  input  logic [5:0]            write_address0,
  input  logic [7:0]            write_data0,
  input  logic                  write_enable1,
  input  logic [5:0]            write_address1,
  input  logic [7:0]            write_data1,
  input  logic [LANES-1:0][5:0] read_address,
  output logic [LANES-1:0][7:0] read_data
);

  logic [63:0][7:0] entry;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic hit0;
    logic hit1;
    logic entry_clk;
    logic [7:0] value;

    assign hit0 = write_enable0 && (write_address0 == index);
    assign hit1 = write_enable1 && (write_address1 == index);

    rr_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hit0 || hit1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Port 1 wins when both ports write this entry
    always_ff @(posedge entry_clk) begin
      value <= hit1 ? write_data1 : write_data0;
    end

    assign entry[index] = value;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_data[lane] = entry[read_address[lane]];
  end

endmodule
