// Slot tracker miter

`include "port_copy.svh"

module tracker_miter #(
  parameter int CORE = 9,
  parameter int SLOTS_PER_CORE = 6,
  parameter logic [2:0] SLOT = 3'd2,
  parameter int RESET_CYCLES = 4,
  parameter bit SQUASH_RULE = 1'b1
) (
  `PORT_CORE_INPUTS,
  input  logic        granted,
  input  logic        pick,
  input  logic        tail
);

  localparam int PORT_CREDITS = 4;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_SQUASH = 2'd2;

  typedef struct packed {
    logic       write_allowed;
    logic       op_error;
    logic       return_valid;
    logic [2:0] return_slot;
    logic       head_ready;
    logic [2:0] head_slot;
    logic [2:0] head_last;
    logic [3:0] head_skew;
    logic       drop;
  } tracker_out_t;

  `PORT_OUTPUT_TYPES

  tracker_out_t reference_out;
  tracker_out_t mutant_out;
  control_t     port_control;
  data_t        port_data;

  logic       write_allowed;
  logic       op_error;
  logic       return_valid;
  logic [2:0] return_slot;

  // One port in the loop, answered by the reference tracker. The mutant's answers are asserted equal,
  // so the port sees the same answers from both up to the first difference.
  assign write_allowed = reference_out.write_allowed;
  assign op_error = reference_out.op_error;
  assign return_valid = reference_out.return_valid;
  assign return_slot = reference_out.return_slot;

  `PORT_COPY(ntx_port_reference, port, port_control, port_data)

  // Reference and mutant trackers on the port's operations
  `define TRACKER_COPY(unit, copy, out) \
    unit #( \
      .CORE           (CORE), \
      .SLOTS_PER_CORE (SLOTS_PER_CORE) \
    ) copy ( \
      .clock         (clock), \
      .reset         (reset), \
      .op_slot       (port_control.op_slot), \
      .op_word       (port_control.op_word), \
      .op_commit     (port_control.op_commit), \
      .op_squash     (port_control.op_squash), \
      .write_allowed (out.write_allowed), \
      .op_error      (out.op_error), \
      .mask_valid    (port_control.mask_valid), \
      .mask_slot     (port_control.mask_slot), \
      .mask_word     (port_control.mask_word), \
      .return_valid  (out.return_valid), \
      .return_slot   (out.return_slot), \
      .head_ready    (out.head_ready), \
      .head_slot     (out.head_slot), \
      .head_last     (out.head_last), \
      .head_skew     (out.head_skew), \
      .pick          (pick), \
      .tail          (tail), \
      .drop          (out.drop) \
    );

  `TRACKER_COPY(ntx_slot_tracker_reference, reference, reference_out)
  `TRACKER_COPY(ntx_slot_tracker_mutant, mutant, mutant_out)

  `define TRACKER_STATE(copy) { \
    copy.committed, copy.leaving, copy.squashed, copy.mask, copy.last, copy.commit_owed, copy.squash_owed, \
    copy.leaving_slot, copy.queue, copy.queue_head, copy.queue_tail, copy.queue_count, copy.return_priority, \
    copy.head_ready, copy.head_slot, copy.head_last, copy.head_skew, copy.drop}

  // Power-up, reset, credit and scan rules. The scan enable is held low because it loads every FIFO
  // entry from the input register and so makes up stores that the core never sent.
  core_rules #(
    .RESET_CYCLES (RESET_CYCLES),
    .CREDIT_RULE  (1'b1),
    .SCAN_OFF     (1'b1)
  ) rules (
    .*,
    .core_credit  (port_control.core_credit),
    .start_equal  (`TRACKER_STATE(reference) == `TRACKER_STATE(mutant)),
    .first_cycle  (),
    .reset_length ()
  );

  // Returns owed for the slot as the core counts them, one for each commit and each squash. After a
  // squash the core sends no store to the slot until they have all arrived and it holds the slot again.
  logic       slot_store;
  logic       slot_given_up;
  logic       slot_returned;
  logic [3:0] returns_owed = '0;
  logic       squash_sent = 1'b0;
  logic [3:0] returns_owed_next;

  assign slot_store = core_valid && core_slot == SLOT;
  assign slot_given_up = slot_store && (core_op == OP_COMMIT || core_op == OP_SQUASH);
  assign slot_returned = port_control.core_free_valid && port_control.core_free_slot == SLOT;
  assign returns_owed_next = returns_owed + 4'(slot_given_up) - 4'(slot_returned);

  always_ff @(posedge clock) begin
    if (reset) begin
      returns_owed <= '0;
      squash_sent <= 1'b0;
    end else begin
      returns_owed <= returns_owed_next;
      if (slot_store && core_op == OP_SQUASH) begin
        squash_sent <= 1'b1;
      end else if (returns_owed_next == '0) begin
        squash_sent <= 1'b0;
      end
    end
  end

  if (SQUASH_RULE) begin : squash_rule
    always_comb begin
      if (squash_sent) begin
        assume (!slot_store);
      end
    end
  end

  // Compare every output in every cycle
  always_comb begin
    ready_equal: assert (reference_out.head_ready == mutant_out.head_ready);
    tracker_equal: assert (reference_out == mutant_out);
  end

endmodule
