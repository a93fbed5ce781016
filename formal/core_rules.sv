// Core rules for the miters

module core_rules #(
  parameter int RESET_CYCLES = 4,
  parameter bit CREDIT_RULE = 1'b1,
  parameter bit SCAN_OFF = 1'b0
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       core_valid,
  input  logic       core_credit,
  input  logic       start_equal,
  output logic       first_cycle = 1'b1,
  output logic [2:0] reset_length = '0
);

  // One free power-up state for both copies
  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (start_equal);
    end
  end

  // Reset length from power-up
  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_length <= '0;
    end else if (reset_length != 3'd7) begin
      reset_length <= reset_length + 1'b1;
    end
  end

  always_comb begin
    if (first_cycle || (reset_length != '0 && reset_length < 3'(RESET_CYCLES))) begin
      assume (reset);
    end
  end

  // Core credit counter
  logic [3:0] core_credits = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      core_credits <= '0;
    end else begin
      core_credits <= core_credits + 4'(core_credit) - 4'(core_valid);
    end
  end

  if (CREDIT_RULE) begin : credit_rule
    always_comb begin
      if (reset || core_credits == '0) begin
        assume (!core_valid);
      end
    end
  end

  // Scan enable low
  if (SCAN_OFF) begin : scan_off
    always_comb begin
      assume (!scan_en);
    end
  end

endmodule
