// Round-robin arbiter with loser priority

module ntx_rr_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  typedef logic [WIDTH-1:0] vector_t;

  // Set bit i when any bit below i is set, in log2(WIDTH) levels
  function automatic vector_t any_below(input vector_t bits);
    vector_t result;
    result = bits << 1;
    for (int shift = 1; shift < WIDTH; shift = 2 * shift) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  vector_t losers;
  vector_t priority_mask;
  logic    loser_turn;

  // Serve the recorded losers first. A port that loses requests again exactly two cycles
  // later and not in between, so the losers that request now are known from registers
  // (loser_turn) and their winner is found without this cycle's requests.
  vector_t losers_due;
  vector_t losers_due_masked;
  vector_t losers_due_below;
  vector_t losers_due_masked_below;
  logic    loser_found;
  logic    loser_masked_found;
  vector_t loser_grant;
  vector_t loser_pointer;

  assign losers_due = losers & {WIDTH{loser_turn}};
  assign losers_due_masked = losers_due & priority_mask;
  assign losers_due_below = any_below(losers_due);
  assign losers_due_masked_below = any_below(losers_due_masked);
  assign loser_found = |losers_due;
  assign loser_masked_found = |losers_due_masked;

  always_comb begin
    if (loser_masked_found) begin
      loser_grant = losers_due_masked & ~losers_due_masked_below;
      loser_pointer = losers_due_masked_below;
    end else begin
      loser_grant = losers_due & ~losers_due_below;
      loser_pointer = losers_due_below;
    end
  end

  // Plain round robin over this cycle's requests, from the pointer on
  vector_t masked_requests;
  vector_t masked_below;
  vector_t request_below;
  logic    masked_found;
  vector_t request_grant;
  vector_t request_pointer;

  assign masked_requests = request & priority_mask;
  assign masked_below = any_below(masked_requests);
  assign request_below = any_below(request);
  assign masked_found = |masked_requests;

  assign request_grant = masked_found ? (masked_requests & ~masked_below) : (request & ~request_below);
  assign request_pointer = masked_found ? masked_below : request_below;

  assign grant = loser_found ? loser_grant : request_grant;

  // Point just past the winner and record the losers of a contended cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= '0;
      losers <= '0;
      loser_turn <= 1'b0;
    end else begin
      if (|request) begin
        priority_mask <= loser_found ? loser_pointer : request_pointer;
        if (|losers) begin
          losers <= losers & ~grant;
        end else begin
          losers <= request & ~grant;
        end
      end
      loser_turn <= (|losers) & ~loser_turn;
    end
  end

endmodule
