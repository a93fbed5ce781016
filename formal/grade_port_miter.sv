// Store port miter, rev B against the grade

module grade_port_miter #(
  parameter int CORE = 0,
  parameter int SLOTS_PER_CORE = 6,
  parameter int RESET_CYCLES = 1,
  parameter bit INVARIANTS = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_valid,
  input  logic [1:0]  core_op,
  input  logic [2:0]  core_slot,
  input  logic [2:0]  core_word,
  input  logic [63:0] core_data,
  input  logic        write_allowed,
  input  logic        op_error,
  input  logic        return_valid,
  input  logic [2:0]  return_slot,
  input  logic        granted
);

  localparam int PORT_CREDITS = 4;

  typedef struct packed {
    logic        core_credit;
    logic        core_free_valid;
    logic [2:0]  core_free_slot;
    logic [2:0]  op_slot;
    logic [2:0]  op_word;
    logic        op_commit;
    logic        op_squash;
    logic        mask_valid;
    logic [2:0]  mask_slot;
    logic [2:0]  mask_word;
    logic [15:0] request_banks;
    logic        error;
  } control_t;

  typedef struct packed {
    logic [63:0] request_data;
    logic [1:0]  request_row;
  } data_t;

  control_t revb_control;
  control_t grade_control;
  data_t    revb_data;
  data_t    grade_data;

  // Rev B and grade copies
  ntx_port_revb #(
    .CORE           (CORE),
    .SLOTS_PER_CORE (SLOTS_PER_CORE),
    .PORT_CREDITS   (PORT_CREDITS)
  ) revb (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_valid      (core_valid),
    .core_op         (core_op),
    .core_slot       (core_slot),
    .core_word       (core_word),
    .core_data       (core_data),
    .core_credit     (revb_control.core_credit),
    .core_free_valid (revb_control.core_free_valid),
    .core_free_slot  (revb_control.core_free_slot),
    .op_slot         (revb_control.op_slot),
    .op_word         (revb_control.op_word),
    .op_commit       (revb_control.op_commit),
    .op_squash       (revb_control.op_squash),
    .write_allowed   (write_allowed),
    .op_error        (op_error),
    .mask_valid      (revb_control.mask_valid),
    .mask_slot       (revb_control.mask_slot),
    .mask_word       (revb_control.mask_word),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .request_banks   (revb_control.request_banks),
    .request_data    (revb_data.request_data),
    .request_row     (revb_data.request_row),
    .granted         (granted),
    .error           (revb_control.error)
  );

  ntx_port_grade #(
    .CORE           (CORE),
    .SLOTS_PER_CORE (SLOTS_PER_CORE),
    .PORT_CREDITS   (PORT_CREDITS)
  ) grade (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_valid      (core_valid),
    .core_op         (core_op),
    .core_slot       (core_slot),
    .core_word       (core_word),
    .core_data       (core_data),
    .core_credit     (grade_control.core_credit),
    .core_free_valid (grade_control.core_free_valid),
    .core_free_slot  (grade_control.core_free_slot),
    .op_slot         (grade_control.op_slot),
    .op_word         (grade_control.op_word),
    .op_commit       (grade_control.op_commit),
    .op_squash       (grade_control.op_squash),
    .write_allowed   (write_allowed),
    .op_error        (op_error),
    .mask_valid      (grade_control.mask_valid),
    .mask_slot       (grade_control.mask_slot),
    .mask_word       (grade_control.mask_word),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .request_banks   (grade_control.request_banks),
    .request_data    (grade_data.request_data),
    .request_row     (grade_data.request_row),
    .granted         (granted),
    .error           (grade_control.error)
  );

  // Registers that both copies keep
  `define GRADE_PORT_COMMON(copy) { \
    copy.pin_reset, copy.input_valid, copy.input_data, \
    copy.entry_data[0], copy.entry_data[1], copy.entry_data[2], copy.entry_data[3], \
    copy.present_valid, copy.present_bank, copy.present_entry, copy.await_valid, copy.await_bank, \
    copy.await_entry, copy.request_banks, copy.request_data, copy.request_row, \
    copy.occupied, copy.selected, copy.done, copy.head, copy.tail, copy.issue, copy.queued_valid, \
    copy.credits_owed, copy.core_credit, copy.core_free_valid, copy.core_free_slot, copy.error}

  `define GRADE_PORT_FIELDS(store) {store.op, store.slot, store.word}

  // Rev B keeps the pins and decodes them after the register, and the grade keeps the decoded store. The
  // grade's bank and static error bits therefore start free, and agree with rev B's only after the first
  // edge. Rev B's candidate register starts as the grade's candidate.
  logic common_equal;
  logic input_fields_equal;
  logic input_equal;
  logic candidate_equal;
  logic entries_equal;
  logic entry_fields_equal;
  logic occupied_entries_equal;

  assign common_equal = (`GRADE_PORT_COMMON(revb) == `GRADE_PORT_COMMON(grade));
  assign input_fields_equal = ({revb.input_op, revb.input_slot, revb.input_word}
                               == `GRADE_PORT_FIELDS(grade.input_store));
  assign input_equal = (revb.input_store == grade.input_store);
  assign candidate_equal = (revb.candidate == grade.candidate);

  always_comb begin
    entries_equal = 1'b1;
    entry_fields_equal = 1'b1;
    occupied_entries_equal = 1'b1;
    for (int entry = 0; entry < PORT_CREDITS; entry++) begin
      if (revb.entry_store[entry] != grade.entry_store[entry]) begin
        entries_equal = 1'b0;
        if (revb.occupied[entry]) begin
          occupied_entries_equal = 1'b0;
        end
      end
      if (`GRADE_PORT_FIELDS(revb.entry_store[entry]) != `GRADE_PORT_FIELDS(grade.entry_store[entry])) begin
        entry_fields_equal = 1'b0;
      end
    end
  end

  logic       first_cycle;
  logic [2:0] reset_length;

  // Power-up and reset rules
  core_rules #(
    .RESET_CYCLES (RESET_CYCLES),
    .CREDIT_RULE  (1'b0),
    .SCAN_OFF     (1'b0)
  ) rules (
    .*,
    .core_credit (revb_control.core_credit),
    .start_equal (common_equal && input_fields_equal && entries_equal && candidate_equal)
  );

  // Compare every output in every cycle
  always_comb begin
    control_equal: assert (revb_control == grade_control);
    data_equal: assert (revb_data == grade_data);
  end

  // Relate the copies' registers for the induction. Each is asserted, so it is proved along with the
  // outputs.
  if (INVARIANTS) begin : state_invariants
    always_comb begin
      common_state: assert (common_equal);
      input_state: assert (input_fields_equal && (first_cycle || input_equal));
      candidate_state: assert (candidate_equal);
      entry_state: assert (entry_fields_equal && occupied_entries_equal);
    end
  end

endmodule
