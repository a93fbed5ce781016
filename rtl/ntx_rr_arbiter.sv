// Round-robin arbiter with loser priority

module ntx_rr_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] losers;
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] loser_requests;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_candidate;
  logic [WIDTH-1:0] above_grant;

  // Serve recorded losers first
  assign loser_requests = request & losers;
  assign candidates = (|loser_requests) ? loser_requests : request;
  assign masked = candidates & priority_mask;

  // Find the first request at or above the pointer, else the first overall
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      first_masked[i] = masked[i];
      first_candidate[i] = candidates[i];
      for (int j = 0; j < i; j++) begin
        first_masked[i] = first_masked[i] & ~masked[j];
        first_candidate[i] = first_candidate[i] & ~candidates[j];
      end
    end
  end

  assign grant = (|masked) ? first_masked : first_candidate;

  // Point just past the winner
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        above_grant[i] = above_grant[i] | grant[j];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= '0;
      losers <= '0;
    end else if (|request) begin
      priority_mask <= above_grant;
      if (|losers) begin
        losers <= losers & ~grant;
      end else begin
        losers <= request & ~grant;
      end
    end
  end

endmodule
