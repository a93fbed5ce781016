// Message buffer bank

module ntx_bank (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,

  // write requests from the ports
  input  logic [15:0]       request,
  input  logic [15:0][63:0] request_data,
  input  logic [15:0][1:0]  request_row,
  output logic [15:0]       grant,

  // read control from the egress
  input  logic              read_enable,
  input  logic [5:0]        read_row,
  input  logic [1:0]        read_lane,

  // flit gather chain
  input  logic [3:0][63:0]  gather_in,
  output logic [3:0][63:0]  gather_out
);

  logic [15:0] winner;
  logic        write_load;
  logic        write_clock;
  logic [63:0] selected_data;
  logic [5:0]  selected_row;
  logic        write_valid;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [3:0]  lane_select;

  // Arbitrate
  ntx_rr_arbiter #(
    .WIDTH (16)
  ) arbiter (
    .clock   (clock),
    .reset   (reset),
    .request (request),
    .grant   (winner)
  );

  // Register the grant, which selects the write data in the next cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      grant <= '0;
      write_valid <= 1'b0;
    end else begin
      grant <= winner;
      write_valid <= write_load;
    end
  end

  assign write_load = |grant;

  // Select the granted port, whose number is the upper row bits
  always_comb begin
    selected_data = '0;
    selected_row = '0;
    for (int port = 0; port < 16; port++) begin
      if (grant[port]) begin
        selected_data = selected_data | request_data[port];
        selected_row = selected_row | {4'(port), request_row[port]};
      end
    end
  end

  ntx_clock_gate write_gate (
    .clock       (clock),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= selected_data;
    write_row <= selected_row;
  end

  // Memory
  ntx_sram memory (
    .clock         (clock),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_row),
    .write_data    (write_data)
  );

  // Steer read data onto its word lane
  always_ff @(posedge clock) begin
    if (reset) begin
      lane_select <= '0;
    end else begin
      lane_select <= read_enable ? (4'b0001 << read_lane) : 4'b0000;
    end
  end

  // Add this bank's word to the flit passing through
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      gather_out[lane] = gather_in[lane] | (lane_select[lane] ? read_data : '0);
    end
  end

endmodule
