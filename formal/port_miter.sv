// Store port miter

`include "port_copy.svh"

module port_miter #(
  parameter int CORE = 0,
  parameter int SLOTS_PER_CORE = 6,
  parameter int RESET_CYCLES = 4,
  parameter bit CREDIT_RULE = 1'b1,
  parameter bit DATA_EVERY_CYCLE = 1'b1,
  parameter bit SCAN_OFF = 1'b0,
  parameter bit COMPARE_POWER_UP = 1'b1,
  parameter int INVARIANTS = 0
) (
  `PORT_CORE_INPUTS,
  `PORT_TRACKER_INPUTS,
  input  logic        granted
);

  localparam int PORT_CREDITS = 4;

  `PORT_OUTPUT_TYPES

  control_t reference_control;
  control_t mutant_control;
  data_t    reference_data;
  data_t    mutant_data;

  // Reference and mutant copies
  `PORT_COPY(ntx_port_reference, reference, reference_control, reference_data)
  `PORT_COPY(ntx_port_mutant, mutant, mutant_control, mutant_data)

  // Input and candidate registers. The grade's input register holds the decoded store, and its
  // candidate register holds only the waiting entry.
`ifdef GRADE_PORT
  `define PORT_INPUT(copy) copy.input_store
  `define PORT_CANDIDATE(copy) copy.waiting_candidate
`else
  `define PORT_INPUT(copy) copy.input_op, copy.input_slot, copy.input_word
  `define PORT_CANDIDATE(copy) copy.candidate
`endif

  // Registers outside the mutated paths
  `define PORT_COMMON(copy) { \
    copy.pin_reset, copy.input_valid, `PORT_INPUT(copy), copy.input_data, \
    copy.entry_store[0], copy.entry_store[1], copy.entry_store[2], copy.entry_store[3], \
    copy.entry_data[0], copy.entry_data[1], copy.entry_data[2], copy.entry_data[3], \
    copy.present_entry, copy.await_valid, copy.await_entry, copy.request_banks, \
    copy.occupied, copy.selected, copy.done, copy.head, copy.tail, copy.issue, \
    copy.queued_valid, `PORT_CANDIDATE(copy), copy.core_credit, copy.core_free_valid, copy.core_free_slot, \
    copy.error}

  `define PORT_STATE(copy) { \
    `PORT_COMMON(copy), copy.credits_owed, copy.present_valid, copy.present_bank, copy.await_bank, \
    copy.request_data, copy.request_row}

  logic       first_cycle;
  logic [2:0] reset_length;

  // Power-up, reset, credit and scan rules
  core_rules #(
    .RESET_CYCLES (RESET_CYCLES),
    .CREDIT_RULE  (CREDIT_RULE),
    .SCAN_OFF     (SCAN_OFF)
  ) rules (
    .*,
    .core_credit (reference_control.core_credit),
    .start_equal (`PORT_STATE(reference) == `PORT_STATE(mutant))
  );

  // Compare every output in every cycle. The request data may instead be compared only in the
  // cycle after a request, when a bank can select it by its registered grant. The power-up cycle
  // may be left out for a mutant of the combinational outputs, which there decode the free
  // power-up state while reset is held.
  logic requested = 1'b0;

  always_ff @(posedge clock) begin
    requested <= |reference_control.request_banks;
  end

  always_comb begin
    if (COMPARE_POWER_UP || !first_cycle) begin
      credit_equal: assert (reference_control.core_credit == mutant_control.core_credit);
      control_equal: assert (reference_control == mutant_control);
      if (DATA_EVERY_CYCLE || requested) begin
        data_equal: assert (reference_data == mutant_data);
      end
    end
  end

  // Strengthen the induction with the states that the copies can reach. Each is asserted, so it is
  // proved along with the outputs.

  // Credit count stepped to 7 once
  if (INVARIANTS == 16) begin : credit_invariants
    always_comb begin
      assert (`PORT_COMMON(reference) == `PORT_COMMON(mutant));
      assert ({reference.present_valid, reference.present_bank, reference.await_bank, reference.request_data,
               reference.request_row} == {mutant.present_valid, mutant.present_bank, mutant.await_bank,
               mutant.request_data, mutant.request_row});
      if (!first_cycle) begin
        assert (reference.credits_owed <= 3'd4);
      end
      assert (reference.credits_owed == mutant.credits_owed
              || (reference.credits_owed == 3'd3 && mutant.credits_owed == 3'd7));
    end
  end

  // Banks equal where valid
  if (INVARIANTS == 28) begin : bank_invariants
    always_comb begin
      assert (`PORT_COMMON(reference) == `PORT_COMMON(mutant));
      assert ({reference.credits_owed, reference.present_valid, reference.request_data, reference.request_row}
              == {mutant.credits_owed, mutant.present_valid, mutant.request_data, mutant.request_row});
      if (reference.present_valid) begin
        assert (reference.present_bank == mutant.present_bank);
      end
      if (reference.await_valid) begin
        assert (reference.await_bank == mutant.await_bank);
      end
    end
  end

  // The valids differ only after the first cycle of a reset, and only the mutant's can be set then
  if (INVARIANTS == 93) begin : reset_invariants
    always_comb begin
      assert (`PORT_COMMON(reference) == `PORT_COMMON(mutant));
      assert ({reference.credits_owed, reference.present_bank, reference.await_bank}
              == {mutant.credits_owed, mutant.present_bank, mutant.await_bank});
      if (reference.present_valid != mutant.present_valid) begin
        assert (reset_length == 3'd1 && !reference.present_valid);
      end
      if (reset_length != '0) begin
        assert (!reference.await_valid && !reference.queued_valid && !reference.input_valid);
      end
      if (!first_cycle) begin
        assert ((reference.request_banks != '0) == reference.present_valid);
      end
    end
  end

  // No store with a static error waits at the FIFO head. This rests on the order of the FIFO, on the
  // core's credits and on the requests in flight, each of which belongs to a taken entry that is not
  // yet done.
  if (INVARIANTS == 26) begin : order_invariants
    logic [2:0] occupied_count;
    logic [2:0] selected_count;
    logic [1:0] position [PORT_CREDITS];

    always_comb begin
      occupied_count = '0;
      selected_count = '0;
      for (int entry = 0; entry < PORT_CREDITS; entry++) begin
        occupied_count += 3'(reference.occupied[entry]);
        selected_count += 3'(reference.selected[entry]);
        position[entry] = 2'(entry) - reference.head;
      end
    end

    always_comb begin
      assert (`PORT_STATE(reference) == `PORT_STATE(mutant));
      if (!first_cycle) begin
        credits_held: assert (5'(rules.core_credits) + 5'(reference.core_credit) + 5'(reference.input_valid)
                              + 5'(occupied_count) + 5'(reference.credits_owed) == 5'(PORT_CREDITS));
        assert (reference.tail == reference.head + 2'(occupied_count));
        assert (reference.issue == reference.head + 2'(selected_count));
        assert (selected_count <= occupied_count);
        for (int entry = 0; entry < PORT_CREDITS; entry++) begin
          assert (reference.occupied[entry] == (occupied_count == 3'd4 || 3'(position[entry]) < occupied_count));
          assert (reference.selected[entry] == (selected_count == 3'd4 || 3'(position[entry]) < selected_count));
          if (reference.done[entry]) begin
            assert (reference.selected[entry]);
          end
        end
        assert (reference.queued_valid
                == (reference.occupied[reference.issue] && !reference.selected[reference.issue]));
        if (reference.queued_valid) begin
          assert (`PORT_CANDIDATE(reference) == reference.entry_store[reference.issue]);
        end
        if (reference.present_valid) begin
          assert (reference.selected[reference.present_entry] && !reference.done[reference.present_entry]);
        end
        if (reference.await_valid) begin
          assert (reference.selected[reference.await_entry] && !reference.done[reference.await_entry]);
        end
        if (reference.present_valid && reference.await_valid) begin
          assert (reference.present_entry != reference.await_entry);
        end
        if (reference.queued_valid && reference.issue == reference.head) begin
          head_state: assert (!`PORT_CANDIDATE(reference).static_error);
        end
      end
    end
  end

endmodule
