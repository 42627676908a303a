// ============================================================================
// rr_ahb_slave.sv : AHB-Lite slave and hclk side of the host crossing
// ============================================================================

module rr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_hclk_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_DECODE,
    SLAVE_WAIT,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t slave_state;

  logic take;
  logic acknowledge_sync;
  logic core_ready;
  logic core_ready_delayed;

  assign take = hsel & hready & htrans[1] & (slave_state == SLAVE_IDLE);

  rr_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Accesses are refused until the third hclk edge after core_rst_n rises,
  // one cycle longer than the synchronizer alone would give.
  always_ff @(posedge hclk) begin
    core_ready_delayed <= core_reset_hclk_n;
  end

  assign core_ready = core_reset_hclk_n & core_ready_delayed;

  // --------------------------------------------------------------------------
  // Address phase capture
  // --------------------------------------------------------------------------

  logic        address_clk;
  logic        data_clk;
  logic [1:0]  held_byte_offset;
  logic [2:0]  held_size;

  rr_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address  <= haddr[15:2];
    held_byte_offset <= haddr[1:0];
    held_size        <= hsize;
    request_write    <= hwrite;
  end

  // Write data is held by the master through the wait states, so it is
  // captured again on every decode cycle.
  rr_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (slave_state == SLAVE_DECODE),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_write_data <= hwdata;
  end

  // --------------------------------------------------------------------------
  // Static decode
  // --------------------------------------------------------------------------

  logic register_window;
  logic weight_map_window;
  logic kernel_grid_window;
  logic identifier_write;
  logic static_error;

  assign register_window    = (request_address[15:6] == '0) & (request_address[5:2] <= 4'd13);
  assign weight_map_window  = request_address[15:12] == 4'h4;
  assign kernel_grid_window = request_address[15];
  assign identifier_write   = request_write & (request_address == '0);

  assign static_error = (held_size != 3'd2)
                      | (held_byte_offset != 2'd0)
                      | !(register_window | weight_map_window | kernel_grid_window)
                      | identifier_write;

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      slave_state <= SLAVE_IDLE;
      request     <= 1'b0;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= '0;
    end else begin
      hrdata <= '0;

      case (slave_state)
        SLAVE_IDLE: begin
          hresp <= 1'b0;
          if (take) begin
            slave_state <= SLAVE_DECODE;
            hreadyout   <= 1'b0;
          end
        end

        // A new request waits here until the previous acknowledge has fallen
        SLAVE_DECODE: begin
          if (static_error || !core_ready) begin
            slave_state <= SLAVE_ERROR;
            hresp       <= 1'b1;
          end else if (!acknowledge_sync) begin
            slave_state <= SLAVE_WAIT;
            request     <= 1'b1;
          end
        end

        SLAVE_WAIT: begin
          if (!core_ready) begin
            slave_state <= SLAVE_ERROR;
            request     <= 1'b0;
            hresp       <= 1'b1;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              slave_state <= SLAVE_ERROR;
              hresp       <= 1'b1;
            end else begin
              slave_state <= SLAVE_IDLE;
              hreadyout   <= 1'b1;
              if (!request_write) begin
                hrdata <= response_read_data;
              end
            end
          end
        end

        SLAVE_ERROR: begin
          slave_state <= SLAVE_IDLE;
          hreadyout   <= 1'b1;
        end
      endcase
    end
  end

endmodule
