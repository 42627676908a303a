// ============================================================================
// rr_host.sv : host side of rr_core, AHB slave to registers
// ============================================================================

module rr_host #(
  parameter int LANES = rr_pkg::LANES
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_reset_hclk_n,
  input  logic         fabric_reset_core_n,
  input  logic         scan_en,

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
  // Crossing
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_read_data;

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------

  rr_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_reset_hclk_n  (core_reset_hclk_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------

  rr_register_block #(
    .LANES (LANES)
  ) u_register_block (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_read_data  (response_read_data),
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

endmodule
