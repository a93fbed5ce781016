// Flit gather join

module ntx_gather (
  input  logic [3:0][63:0] west_lanes,
  input  logic [3:0][63:0] east_lanes,
  input  logic             response_select,
  input  logic [31:0]      response_header,
  input  logic [31:0]      response_value,
  output logic [3:0][63:0] flit
);

  always_comb begin
    flit = west_lanes | east_lanes;
    if (response_select) begin
      flit[0] = flit[0] | {32'd0, response_header};
      flit[1] = flit[1] | {32'd0, response_value};
    end
  end

endmodule
