// Slot tracker

module ntx_slot_tracker #(
  parameter int CORE = 0,
  parameter int SLOTS_PER_CORE = 8
) (
  input  logic       clock,
  input  logic       reset,

  // operations from the port
  input  logic [2:0] op_slot,
  input  logic [2:0] op_word,
  input  logic       op_commit,
  input  logic       op_squash,
  output logic       write_allowed,
  output logic       op_error,
  input  logic       mask_valid,
  input  logic [2:0] mask_slot,
  input  logic [2:0] mask_word,

  // slot returns
  output logic       return_valid,
  output logic [2:0] return_slot,

  // commit queue head to the egress
  output logic       head_ready,
  output logic [2:0] head_slot,
  output logic [2:0] head_last,
  output logic [3:0] head_skew,
  input  logic       pick,
  input  logic       tail,

  output logic       drop
);

  localparam int SLOTS = SLOTS_PER_CORE;
  localparam int POINTER_WIDTH = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(SLOTS - 1);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t next_pointer(input pointer_t pointer);
    return (pointer == LAST_POINTER) ? '0 : pointer + 1'b1;
  endfunction

  // Read past the last slot as zero. Only a power-up state that reset clears holds such an index, and a
  // read past the end would leave the reference and the netlist free to differ there.
  function automatic logic slot_flag(input logic [SLOTS-1:0] flags, input logic [2:0] slot);
    logic [7:0] padded;
    padded = 8'(flags);
    return padded[slot];
  endfunction

  function automatic logic [2:0] slot_field(input logic [SLOTS-1:0][2:0] fields, input logic [2:0] slot);
    logic [7:0][2:0] padded;
    padded = 24'(fields);
    return padded[slot];
  endfunction

  function automatic logic covers(input logic [7:0] words, input logic [2:0] last);
    logic result;
    result = 1'b1;
    for (int word = 0; word < 8; word++) begin
      if (3'(word) <= last) begin
        result = result & words[word];
      end
    end
    return result;
  endfunction

  // Slot state
  logic [SLOTS-1:0]      committed;
  logic [SLOTS-1:0]      leaving;
  logic [SLOTS-1:0]      squashed;
  logic [SLOTS-1:0][7:0] mask;
  logic [SLOTS-1:0][2:0] last;
  logic [SLOTS-1:0]      commit_owed;
  logic [SLOTS-1:0]      squash_owed;
  logic [2:0]            leaving_slot;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] complete;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free[slot] = ~committed[slot] & ~leaving[slot];
      complete[slot] = covers(mask[slot], last[slot]);
    end
  end

  // Check the port's operation against its slot, with the flags formed from registers alone
  // and selected by the decoded slot and word. The mask is taken before this cycle's update,
  // so a word stored now counts for a commit a cycle later.
  logic [SLOTS-1:0] op_slot_select;
  logic [7:0]       op_word_select;

  assign op_slot_select = SLOTS'(1) << op_slot;
  assign op_word_select = 8'd1 << op_word;

  logic [SLOTS-1:0][7:0] write_ok;
  logic [SLOTS-1:0][7:0] filled;
  logic [SLOTS-1:0]      commit_bad;
  logic [SLOTS-1:0]      squash_bad;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int word = 0; word < 8; word++) begin
        write_ok[slot][word] = free[slot]
                             | (committed[slot] & ~complete[slot] & ~mask[slot][word] & (3'(word) <= last[slot]));
        filled[slot][word] = covers(mask[slot], 3'(word));
      end
      commit_bad[slot] = ~free[slot];
      squash_bad[slot] = leaving[slot] | (committed[slot] & complete[slot]);
    end
  end

  logic commit_allowed;
  logic commit_ready;

  always_comb begin
    write_allowed = 1'b0;
    commit_allowed = 1'b1;
    commit_ready = 1'b0;
    op_error = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_allowed = write_allowed | (op_slot_select[slot] & |(op_word_select & write_ok[slot]));
      commit_allowed = commit_allowed & ~(op_slot_select[slot] & commit_bad[slot]);
      commit_ready = commit_ready | (op_slot_select[slot] & |(op_word_select & filled[slot]));
      op_error = op_error | (op_slot_select[slot] & ((op_commit & commit_bad[slot]) | (op_squash & squash_bad[slot])));
    end
  end

  // Commit queue
  logic [SLOTS-1:0][2:0]  queue;
  pointer_t               queue_head;
  pointer_t               queue_tail;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] queue_count_popped;
  logic [COUNT_WIDTH-1:0] queue_count_pushed;

  logic commit_taken;
  logic head_drop;
  logic pop;

  assign commit_taken = op_commit & commit_allowed;
  assign head_drop = (queue_count != '0) & ~pick & slot_flag(squashed, head_slot);
  assign pop = pick | head_drop;
  assign queue_count_popped = queue_count - COUNT_WIDTH'(pop);
  assign queue_count_pushed = pop ? queue_count : queue_count + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_head <= next_pointer(queue_head);
      end
      if (commit_taken) begin
        queue_tail <= next_pointer(queue_tail);
      end
      queue_count <= commit_taken ? queue_count_pushed : queue_count_popped;
    end
  end

  // Write the entry on every commit to keep the error check off this path. A rejected commit
  // to a full queue overwrites only the head entry, which head_slot already holds.
  always_ff @(posedge clock) begin
    if (op_commit) begin
      queue[queue_tail] <= op_slot;
    end
  end

  // Return one owed slot a cycle, round robin over the slots
  logic [SLOTS-1:0] return_requests;
  logic [SLOTS-1:0] return_priority;
  logic [SLOTS-1:0] return_masked;
  logic [SLOTS-1:0] return_grant;
  logic [SLOTS-1:0] return_above;

  assign return_requests = commit_owed | (squash_owed & free);
  assign return_masked = return_requests & return_priority;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      return_grant[i] = (|return_masked) ? return_masked[i] : return_requests[i];
      for (int j = 0; j < i; j++) begin
        if (|return_masked) begin
          return_grant[i] = return_grant[i] & ~return_masked[j];
        end else begin
          return_grant[i] = return_grant[i] & ~return_requests[j];
        end
      end
    end
  end

  always_comb begin
    return_above = '0;
    return_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < i; j++) begin
        return_above[i] = return_above[i] | return_grant[j];
      end
      if (return_grant[i]) begin
        return_slot = 3'(i);
      end
    end
  end

  assign return_valid = |return_requests;

  // Slots committed, leaving and squashed
  logic [SLOTS-1:0]      committed_next;
  logic [SLOTS-1:0]      squashed_next;
  logic [SLOTS-1:0][2:0] last_next;

  always_comb begin
    committed_next = committed;
    squashed_next = squashed;
    last_next = last;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (commit_taken && op_slot_select[slot]) begin
        committed_next[slot] = 1'b1;
        squashed_next[slot] = 1'b0;
        last_next[slot] = op_word;
      end
      if (op_squash && op_slot_select[slot] && committed[slot] && !complete[slot]) begin
        squashed_next[slot] = 1'b1;
      end
      if (pop && head_slot == 3'(slot)) begin
        committed_next[slot] = 1'b0;
        squashed_next[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    last <= last_next;
    if (pick) begin
      leaving_slot <= head_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      committed <= '0;
      leaving <= '0;
      squashed <= '0;
      mask <= '0;
      commit_owed <= '0;
      squash_owed <= '0;
      return_priority <= '0;
    end else begin
      committed <= committed_next;
      squashed <= squashed_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (return_grant[slot]) begin
          if (commit_owed[slot]) begin
            commit_owed[slot] <= 1'b0;
          end else begin
            squash_owed[slot] <= 1'b0;
          end
        end
        if (mask_valid && mask_slot == 3'(slot)) begin
          mask[slot][mask_word] <= 1'b1;
        end
        if (op_squash && op_slot_select[slot]) begin
          squash_owed[slot] <= 1'b1;
          if (free[slot]) begin
            mask[slot] <= '0;
          end
        end
        if (pick && head_slot == 3'(slot)) begin
          leaving[slot] <= 1'b1;
        end
        if (head_drop && head_slot == 3'(slot)) begin
          mask[slot] <= '0;
          commit_owed[slot] <= 1'b1;
        end
        if (tail && leaving_slot == 3'(slot)) begin
          leaving[slot] <= 1'b0;
          mask[slot] <= '0;
          commit_owed[slot] <= 1'b1;
        end
      end
      if (return_valid) begin
        return_priority <= return_above;
      end
    end
  end

  // Register the next head for the scheduler, with a commit that lands in an empty queue.
  // Every choice is formed from registers, and the pop and then the commit check select.
  logic [2:0]       following_slot;
  logic [SLOTS-1:0] slot_ready;
  logic             queue_empty_next;
  logic             head_from_commit;
  logic             queued_ready;

  assign following_slot = slot_field(queue, 3'(next_pointer(queue_head)));
  assign queue_empty_next = (queue_count_popped == '0);
  assign head_from_commit = commit_taken & queue_empty_next;

  // Take the ready flags from registers alone. This cycle's squash marks only an incomplete
  // slot, and a commit to a queued slot is always rejected, so neither can change them.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = complete[slot] & ~squashed[slot];
    end
  end

  assign queued_ready = pop ? slot_flag(slot_ready, following_slot) : slot_flag(slot_ready, head_slot);

  function automatic logic [3:0] skew(input logic [2:0] slot);
    return 4'(CORE) + {slot[2:1], 2'b00} + {slot[0], 3'b000};
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      head_ready <= 1'b0;
      drop <= 1'b0;
    end else begin
      head_ready <= head_from_commit ? commit_ready : ~queue_empty_next & queued_ready;
      drop <= head_drop;
    end
  end

  always_ff @(posedge clock) begin
    if (head_from_commit) begin
      head_slot <= op_slot;
      head_last <= op_word;
      head_skew <= skew(op_slot);
    end else if (pop) begin
      head_slot <= following_slot;
      head_last <= slot_field(last, following_slot);
      head_skew <= skew(following_slot);
    end
  end

endmodule
