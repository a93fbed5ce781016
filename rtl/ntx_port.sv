// Core store port

module ntx_port #(
  parameter int CORE = 0,
  parameter int SLOTS_PER_CORE = 8,
  parameter int PORT_CREDITS = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  // core pins
  input  logic        core_valid,
  input  logic [1:0]  core_op,
  input  logic [2:0]  core_slot,
  input  logic [2:0]  core_word,
  input  logic [63:0] core_data,
  output logic        core_credit,
  output logic        core_free_valid,
  output logic [2:0]  core_free_slot,

  // slot tracker
  output logic [2:0]  op_slot,
  output logic [2:0]  op_word,
  output logic        op_commit,
  output logic        op_squash,
  input  logic        write_allowed,
  input  logic        op_error,
  output logic        mask_valid,
  output logic [2:0]  mask_slot,
  output logic [2:0]  mask_word,
  input  logic        return_valid,
  input  logic [2:0]  return_slot,

  // bank requests
  output logic [15:0] request_banks,
  output logic [63:0] request_data,
  output logic [1:0]  request_row,
  input  logic        granted,

  output logic        error
);

  localparam int ENTRIES = PORT_CREDITS;
  localparam int INDEX_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_SQUASH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t next_index(input index_t index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // Store fields with the bank and static error decoded
  typedef struct packed {
    logic [1:0] op;
    logic [2:0] slot;
    logic [2:0] word;
    logic [3:0] bank;
    logic       static_error;
  } store_t;

  function automatic store_t decode(input logic [1:0] op, input logic [2:0] slot, input logic [2:0] word);
    store_t result;
    result.op = op;
    result.slot = slot;
    result.word = word;
    result.bank = 4'(CORE) + {slot[2:1], 2'b00} + {slot[0], 3'b000} + {1'b0, word};
    result.static_error = (op == OP_RESERVED) || ({1'b0, slot} >= 4'(SLOTS_PER_CORE));
    return result;
  endfunction

  // Input register
  logic        pin_reset;
  logic        input_valid;
  logic [1:0]  input_op;
  logic [2:0]  input_slot;
  logic [2:0]  input_word;
  logic [63:0] input_data;

  // Drop stores offered in the last reset cycle, which the next edge would otherwise capture
  always_ff @(posedge clock) begin
    pin_reset <= reset;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= core_valid & ~pin_reset;
    end
  end

  always_ff @(posedge clock) begin
    input_op <= core_op;
    input_slot <= core_slot;
    input_word <= core_word;
    input_data <= core_data;
  end

  store_t input_store;

  assign input_store = decode(input_op, input_slot, input_word);

  // Store FIFO
  store_t      entry_store [ENTRIES];
  logic [63:0] entry_data  [ENTRIES];

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] selected;
  logic [ENTRIES-1:0] done;
  index_t             head;
  index_t             tail;
  index_t             issue;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : fifo
    logic entry_clock;

    ntx_clock_gate gate (
      .clock       (clock),
      .enable      (input_valid && (tail == index_t'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    store_t      store;
    logic [63:0] data;

    always_ff @(posedge entry_clock) begin
      store <= input_store;
      data <= input_data;
    end

    assign entry_store[entry] = store;
    assign entry_data[entry] = data;
  end

  // Request in flight and request awaiting its grant
  logic       present_valid;
  logic [3:0] present_bank;
  index_t     present_entry;
  logic       await_valid;
  logic [3:0] await_bank;
  index_t     await_entry;

  // Next operation in port order. It is the FIFO entry at the issue pointer when that entry
  // waits (queued_valid), else the input register. The candidate register holds a copy of
  // it, so that the tracker's checks start from flip-flops.
  logic       queued_valid;
  store_t     candidate;
  logic       bypass_candidate;
  logic       candidate_valid;
  logic       candidate_at_head;

  assign bypass_candidate = ~queued_valid & input_valid;
  assign candidate_valid = queued_valid | input_valid;
  assign candidate_at_head = queued_valid & (issue == head);
  assign op_slot = candidate.slot;
  assign op_word = candidate.word;

  // Issue decision. The retry, which waits on the banks' grants from across the strip,
  // comes in last. A commit or squash at the FIFO head never meets a retry, because every
  // earlier store of the port has retired by then.
  logic retry;
  logic hazard;
  logic write_ready;
  logic issue_ready;
  logic take;
  logic take_request;
  logic take_resolved;
  logic take_error;

  assign retry = await_valid & ~granted;
  assign hazard = (present_valid & (candidate.bank == present_bank)) | (await_valid & (candidate.bank == await_bank));

  always_comb begin
    write_ready = 1'b0;
    issue_ready = 1'b0;
    op_commit = 1'b0;
    op_squash = 1'b0;
    if (candidate_valid) begin
      if (candidate.static_error) begin
        issue_ready = 1'b1;
      end else if (candidate.op == OP_WRITE) begin
        write_ready = ~hazard;
        issue_ready = ~hazard;
      end else if (candidate_at_head) begin
        issue_ready = 1'b1;
        op_commit = (candidate.op == OP_COMMIT);
        op_squash = (candidate.op == OP_SQUASH);
      end
    end
  end

  assign take = issue_ready & ~retry;
  assign take_request = write_ready & ~retry & write_allowed;
  assign take_error = take & ~take_request & ~(op_commit | op_squash) | op_error;
  assign take_resolved = take & ~take_request;

  // Present a retry or a new write, with both bank decodes formed ahead of the tracker's check
  logic [15:0] retry_banks;
  logic [15:0] candidate_banks;
  logic        request_load;
  index_t      source_entry;
  logic [3:0]  source_bank;

  assign retry_banks = 16'd1 << await_bank;
  assign candidate_banks = 16'd1 << candidate.bank;
  assign request_load = retry | take_request;
  assign source_entry = retry ? await_entry : issue;
  assign source_bank = retry ? await_bank : candidate.bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_banks <= '0;
      present_valid <= 1'b0;
      await_valid <= 1'b0;
    end else begin
      request_banks <= retry ? retry_banks : (candidate_banks & {16{take_request}});
      present_valid <= request_load;
      await_valid <= present_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (request_load) begin
      present_bank <= source_bank;
      present_entry <= source_entry;
    end
    await_bank <= present_bank;
    await_entry <= present_entry;
  end

  // Register the presented request's data, which the banks select a cycle later by their
  // registered grant. Load it for every request, because the grant is not known yet.
  logic data_clock;

  ntx_clock_gate data_gate (
    .clock       (clock),
    .enable      (present_valid),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_data <= entry_data[present_entry];
    request_row <= entry_store[present_entry].slot[2:1];
  end

  // Mask update at the grant
  logic grant_arrived;

  assign grant_arrived = await_valid & granted;
  assign mask_valid = grant_arrived;
  assign mask_slot = entry_store[await_entry].slot;
  assign mask_word = entry_store[await_entry].word;

  // Retire in port order
  logic retire;

  assign retire = occupied[head] & (done[head] | (grant_arrived & (await_entry == head)));

  always_ff @(posedge clock) begin
    if (reset) begin
      occupied <= '0;
      selected <= '0;
      done <= '0;
      head <= '0;
      tail <= '0;
      issue <= '0;
    end else begin
      if (grant_arrived) begin
        done[await_entry] <= 1'b1;
      end
      if (take && queued_valid) begin
        selected[issue] <= 1'b1;
        done[issue] <= take_resolved;
      end
      if (take) begin
        issue <= next_index(issue);
      end
      if (retire) begin
        occupied[head] <= 1'b0;
        selected[head] <= 1'b0;
        done[head] <= 1'b0;
        head <= next_index(head);
      end
      if (input_valid) begin
        occupied[tail] <= 1'b1;
        selected[tail] <= take & bypass_candidate;
        done[tail] <= take_resolved & bypass_candidate;
        tail <= next_index(tail);
      end
    end
  end

  // Find whether an entry waits at the pointer in the next cycle, with and without a take.
  // A retire needs no term here, because only an entry that was taken can retire.
  index_t             issue_step;
  logic [ENTRIES-1:0] occupied_next;
  logic [ENTRIES-1:0] selected_held;
  logic [ENTRIES-1:0] selected_taken;
  logic               queued_valid_held;
  logic               queued_valid_taken;

  assign issue_step = next_index(issue);

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      occupied_next[position] = occupied[position];
      selected_held[position] = selected[position];
      selected_taken[position] = selected[position];
      if (queued_valid && issue == index_t'(position)) begin
        selected_taken[position] = 1'b1;
      end
      if (input_valid && tail == index_t'(position)) begin
        occupied_next[position] = 1'b1;
        selected_held[position] = 1'b0;
        selected_taken[position] = bypass_candidate;
      end
    end
  end

  assign queued_valid_held = occupied_next[issue] & ~selected_held[issue];
  assign queued_valid_taken = occupied_next[issue_step] & ~selected_taken[issue_step];

  // Pick the next candidate with the retry last: the entry that the pointer will name, the
  // input register when that entry is written now, or else the pins, which the input
  // register takes at the same edge
  store_t pin_candidate;
  store_t held_candidate;
  store_t taken_candidate;
  store_t staying_candidate;
  store_t moving_candidate;

  assign pin_candidate = decode(core_op, core_slot, core_word);
  assign held_candidate = (input_valid && tail == issue) ? input_store : candidate;
  assign taken_candidate = (input_valid && tail == issue_step) ? input_store : entry_store[issue_step];
  assign staying_candidate = queued_valid_held ? held_candidate : pin_candidate;
  assign moving_candidate = queued_valid_taken ? taken_candidate : pin_candidate;

  always_ff @(posedge clock) begin
    if (reset) begin
      queued_valid <= 1'b0;
    end else if (retry || !issue_ready) begin
      queued_valid <= queued_valid_held;
    end else begin
      queued_valid <= queued_valid_taken;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate <= pin_candidate;
    end else if (retry || !issue_ready) begin
      candidate <= staying_candidate;
    end else begin
      candidate <= moving_candidate;
    end
  end

  // Credit returns, the FIFO depth first after reset
  logic [COUNT_WIDTH-1:0] credits_owed;
  logic                   credit_now;

  assign credit_now = (credits_owed != '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      credits_owed <= COUNT_WIDTH'(PORT_CREDITS);
      core_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);
      core_credit <= credit_now;
    end
  end

  // Slot returns and error report
  always_ff @(posedge clock) begin
    if (reset) begin
      core_free_valid <= 1'b0;
      error <= 1'b0;
    end else begin
      core_free_valid <= return_valid;
      error <= take_error;
    end
  end

  always_ff @(posedge clock) begin
    core_free_slot <= return_slot;
  end

endmodule
