// Store port miter, rev B against the grade

`include "port_copy.svh"

module grade_port_miter #(
  parameter int CORE = 0,
  parameter int SLOTS_PER_CORE = 6,
  parameter int RESET_CYCLES = 1,
  parameter bit INVARIANTS = 1'b0
) (
  `PORT_CORE_INPUTS,
  `PORT_TRACKER_INPUTS,
  input  logic        granted
);

  localparam int PORT_CREDITS = 4;

  `PORT_OUTPUT_TYPES

  control_t revb_control;
  control_t grade_control;
  data_t    revb_data;
  data_t    grade_data;

  // Rev B and grade copies
  `PORT_COPY(ntx_port_revb, revb, revb_control, revb_data)
  `PORT_COPY(ntx_port_grade, grade, grade_control, grade_data)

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
