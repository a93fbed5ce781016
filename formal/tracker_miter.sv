// Slot tracker miter

module tracker_miter #(
  parameter int CORE = 9,
  parameter int SLOTS_PER_CORE = 6,
  parameter logic [2:0] SLOT = 3'd2,
  parameter int RESET_CYCLES = 4,
  parameter bit SQUASH_RULE = 1'b1
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_valid,
  input  logic [1:0]  core_op,
  input  logic [2:0]  core_slot,
  input  logic [2:0]  core_word,
  input  logic [63:0] core_data,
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

  tracker_out_t reference_out;
  tracker_out_t mutant_out;

  logic       core_credit;
  logic       core_free_valid;
  logic [2:0] core_free_slot;
  logic [2:0] op_slot;
  logic [2:0] op_word;
  logic       op_commit;
  logic       op_squash;
  logic       mask_valid;
  logic [2:0] mask_slot;
  logic [2:0] mask_word;
  logic       error;

  logic [15:0] request_banks;
  logic [63:0] request_data;
  logic [1:0]  request_row;

  // One port in the loop, answered by the reference tracker. The mutant's answers are asserted equal,
  // so the port sees the same answers from both up to the first difference.
  ntx_port_reference #(
    .CORE           (CORE),
    .SLOTS_PER_CORE (SLOTS_PER_CORE),
    .PORT_CREDITS   (PORT_CREDITS)
  ) port (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_valid      (core_valid),
    .core_op         (core_op),
    .core_slot       (core_slot),
    .core_word       (core_word),
    .core_data       (core_data),
    .core_credit     (core_credit),
    .core_free_valid (core_free_valid),
    .core_free_slot  (core_free_slot),
    .op_slot         (op_slot),
    .op_word         (op_word),
    .op_commit       (op_commit),
    .op_squash       (op_squash),
    .write_allowed   (reference_out.write_allowed),
    .op_error        (reference_out.op_error),
    .mask_valid      (mask_valid),
    .mask_slot       (mask_slot),
    .mask_word       (mask_word),
    .return_valid    (reference_out.return_valid),
    .return_slot     (reference_out.return_slot),
    .request_banks   (request_banks),
    .request_data    (request_data),
    .request_row     (request_row),
    .granted         (granted),
    .error           (error)
  );

  ntx_slot_tracker_reference #(
    .CORE           (CORE),
    .SLOTS_PER_CORE (SLOTS_PER_CORE)
  ) reference (
    .clock         (clock),
    .reset         (reset),
    .op_slot       (op_slot),
    .op_word       (op_word),
    .op_commit     (op_commit),
    .op_squash     (op_squash),
    .write_allowed (reference_out.write_allowed),
    .op_error      (reference_out.op_error),
    .mask_valid    (mask_valid),
    .mask_slot     (mask_slot),
    .mask_word     (mask_word),
    .return_valid  (reference_out.return_valid),
    .return_slot   (reference_out.return_slot),
    .head_ready    (reference_out.head_ready),
    .head_slot     (reference_out.head_slot),
    .head_last     (reference_out.head_last),
    .head_skew     (reference_out.head_skew),
    .pick          (pick),
    .tail          (tail),
    .drop          (reference_out.drop)
  );

  ntx_slot_tracker_mutant #(
    .CORE           (CORE),
    .SLOTS_PER_CORE (SLOTS_PER_CORE)
  ) mutant (
    .clock         (clock),
    .reset         (reset),
    .op_slot       (op_slot),
    .op_word       (op_word),
    .op_commit     (op_commit),
    .op_squash     (op_squash),
    .write_allowed (mutant_out.write_allowed),
    .op_error      (mutant_out.op_error),
    .mask_valid    (mask_valid),
    .mask_slot     (mask_slot),
    .mask_word     (mask_word),
    .return_valid  (mutant_out.return_valid),
    .return_slot   (mutant_out.return_slot),
    .head_ready    (mutant_out.head_ready),
    .head_slot     (mutant_out.head_slot),
    .head_last     (mutant_out.head_last),
    .head_skew     (mutant_out.head_skew),
    .pick          (pick),
    .tail          (tail),
    .drop          (mutant_out.drop)
  );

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
  assign slot_returned = core_free_valid && core_free_slot == SLOT;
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
