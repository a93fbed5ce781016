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

  // Decode bank and static errors
  logic [3:0]  input_skew;
  logic [3:0]  input_bank;
  logic        input_static_error;

  assign input_skew = 4'(CORE) + {input_slot[2:1], 2'b00} + {input_slot[0], 3'b000};
  assign input_bank = input_skew + {1'b0, input_word};
  assign input_static_error = (input_op == OP_RESERVED) || ({1'b0, input_slot} >= 4'(SLOTS_PER_CORE));

  // Store FIFO
  logic [1:0]  entry_op           [ENTRIES];
  logic [2:0]  entry_slot         [ENTRIES];
  logic [2:0]  entry_word         [ENTRIES];
  logic [63:0] entry_data         [ENTRIES];
  logic [3:0]  entry_bank         [ENTRIES];
  logic        entry_static_error [ENTRIES];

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

    logic [1:0]  op;
    logic [2:0]  slot;
    logic [2:0]  word;
    logic [63:0] data;
    logic [3:0]  bank;
    logic        static_error;

    always_ff @(posedge entry_clock) begin
      op <= input_op;
      slot <= input_slot;
      word <= input_word;
      data <= input_data;
      bank <= input_bank;
      static_error <= input_static_error;
    end

    assign entry_op[entry] = op;
    assign entry_slot[entry] = slot;
    assign entry_word[entry] = word;
    assign entry_data[entry] = data;
    assign entry_bank[entry] = bank;
    assign entry_static_error[entry] = static_error;
  end

  // Request in flight and request awaiting its grant
  logic       present_valid;
  logic [3:0] present_bank;
  index_t     present_entry;
  logic       await_valid;
  logic [3:0] await_bank;
  index_t     await_entry;

  // Next operation in port order, from the FIFO or straight from the input register
  logic        fifo_candidate;
  logic        bypass_candidate;
  logic        candidate_valid;
  logic [1:0]  candidate_op;
  logic [3:0]  candidate_bank;
  logic        candidate_static_error;
  logic        candidate_at_head;

  assign fifo_candidate = occupied[issue] & ~selected[issue];
  assign bypass_candidate = ~fifo_candidate & input_valid;
  assign candidate_valid = fifo_candidate | bypass_candidate;
  assign candidate_at_head = fifo_candidate & (issue == head);

  always_comb begin
    if (fifo_candidate) begin
      candidate_op = entry_op[issue];
      op_slot = entry_slot[issue];
      op_word = entry_word[issue];
      candidate_bank = entry_bank[issue];
      candidate_static_error = entry_static_error[issue];
    end else begin
      candidate_op = input_op;
      op_slot = input_slot;
      op_word = input_word;
      candidate_bank = input_bank;
      candidate_static_error = input_static_error;
    end
  end

  // Issue decision
  logic retry;
  logic hazard;
  logic take;
  logic take_request;
  logic take_resolved;
  logic take_error;

  assign retry = await_valid & ~granted;
  assign hazard = (present_valid & (candidate_bank == present_bank)) | (await_valid & (candidate_bank == await_bank));

  always_comb begin
    take = 1'b0;
    take_request = 1'b0;
    take_error = 1'b0;
    op_commit = 1'b0;
    op_squash = 1'b0;
    if (!retry && candidate_valid) begin
      if (candidate_static_error) begin
        take = 1'b1;
        take_error = 1'b1;
      end else if (candidate_op == OP_WRITE) begin
        if (!hazard) begin
          take = 1'b1;
          take_request = write_allowed;
          take_error = ~write_allowed;
        end
      end else if (candidate_at_head) begin
        take = 1'b1;
        op_commit = (candidate_op == OP_COMMIT);
        op_squash = (candidate_op == OP_SQUASH);
        take_error = op_error;
      end
    end
  end

  assign take_resolved = take & ~take_request;

  // Present a retry or a new write
  logic       request_load;
  index_t     source_entry;
  logic [3:0] source_bank;

  assign request_load = retry | take_request;
  assign source_entry = retry ? await_entry : issue;
  assign source_bank = retry ? await_bank : candidate_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_banks <= '0;
      present_valid <= 1'b0;
      await_valid <= 1'b0;
    end else begin
      request_banks <= request_load ? (16'd1 << source_bank) : 16'd0;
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

  // Read the request data from its entry, which stays until the grant returns
  assign request_data = entry_data[present_entry];
  assign request_row = entry_slot[present_entry][2:1];

  // Mask update at the grant
  logic grant_arrived;

  assign grant_arrived = await_valid & granted;
  assign mask_valid = grant_arrived;
  assign mask_slot = entry_slot[await_entry];
  assign mask_word = entry_word[await_entry];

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
      if (take && fifo_candidate) begin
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
