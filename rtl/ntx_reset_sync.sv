// Reset synchronizer

module ntx_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample without an asynchronous reset, so assertion also takes two edges
  always_ff @(posedge clock) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
