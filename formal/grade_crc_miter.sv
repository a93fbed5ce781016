// CRC step miter, rev B against the grade

`include "crc_copies.svh"

module grade_crc_miter #(
  parameter bit ZERO_WORDS = 1'b1
) (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         head,
  input  logic [3:0]   length,
  input  logic [255:0] flit
);

  logic [31:0] revb_crc;
  logic [31:0] grade_crc;

  // Rev B and grade copies
  `CRC_COPIES

  // One free power-up state for both copies
  logic first_cycle = 1'b1;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume ({revb.partial, revb.tail_words} == {grade.partial, grade.tail_words});
    end
  end

  // Zero flit words at or beyond the word count. A tail takes its count from the partial register, which
  // the head's length loaded. Counts of 5 to 7 select no words in either copy and leave the flit free.
  logic [2:0]   words;
  logic [255:0] message_mask;

  assign words = head ? ((length > 4'd4) ? 3'd4 : length[2:0]) : revb.tail_words;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      message_mask[64 * word +: 64] = (word < words || words > 3'd4) ? '1 : '0;
    end
  end

  if (ZERO_WORDS) begin : zero_words
    always_comb begin
      assume ((flit & ~message_mask) == '0);
    end
  end

  // Compare the output and the partial register in every cycle
  always_comb begin
    crc_equal: assert (revb_crc == grade_crc);
    partial_equal: assert ({revb.partial, revb.tail_words} == {grade.partial, grade.tail_words});
  end

endmodule
