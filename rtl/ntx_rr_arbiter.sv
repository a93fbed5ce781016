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
  // (loser_turn) and their winner is found without this cycle's requests. The winner is
  // found among all recorded losers, and loser_turn only selects it, to keep that flop off
  // the search.
  vector_t losers_masked;
  vector_t losers_below;
  vector_t losers_masked_below;
  logic    loser_found;
  logic    loser_masked_found;
  vector_t loser_blocked;
  vector_t loser_grant;
  vector_t loser_pointer;

  assign losers_masked = losers & priority_mask;
  assign losers_below = any_below(losers);
  assign losers_masked_below = any_below(losers_masked);
  assign loser_found = loser_turn & |losers;
  assign loser_masked_found = |losers_masked;

  // Block every loser that another one precedes, going round from the pointer
  assign loser_blocked = losers_masked_below | (~priority_mask & (losers_below | {WIDTH{loser_masked_found}}));
  assign loser_grant = losers & ~loser_blocked;
  assign loser_pointer = loser_masked_found ? losers_masked_below : losers_below;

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
