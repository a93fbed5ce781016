// Mynah-NTX reference model

`timescale 1ns/1ps

class ntx_ref_model;

  localparam int CORES = 16;
  localparam int RING = 4096;
  localparam int OPEN = 0;
  localparam int COMMITTED = 1;
  localparam int DROPPING = 2;
  localparam int PORT_CREDITS = 4;
  localparam int COMMIT_RETURN = 0;
  localparam int SQUASH_RETURN = 1;

  // An owed return, with the cycle by which it is surely requested (-1 while unknown)
  typedef struct packed {
    int kind;
    int id;
    int index;
    int retired;
    int ready;
  } return_t;

  int cycle;
  int errors;

  // Learnt from ID and PARAMS
  int slots;
  bit rev_known;
  bit rev_b;
  bit params_known;

  // Slot table
  int state [CORES][8];
  logic [7:0] mask [CORES][8];
  logic [63:0] word [CORES][8][8];
  int length [CORES][8];
  int current [CORES][8];
  int owed [CORES][8];
  int optional_returns [CORES][8];
  int squashes [CORES][8];
  int late_deadline [CORES][8];
  bit slot_sent [CORES][8];

  // Return order
  return_t returns [CORES][8][$];
  logic [7:0] served [CORES][8];
  bit returned_now [CORES];
  int stores_sent [CORES];
  int credits_got [CORES];
  int front_since [CORES];
  int timed_returns;
  int returns_seen;
  int contended_returns;
  int least_slack;

  // Messages by id
  int next_id;
  int msg_core [RING];
  int msg_slot [RING];
  int msg_length [RING];
  bit msg_complete [RING];
  bit msg_dropped [RING];
  bit msg_sent [RING];
  int msg_commit_cycle [RING];
  int msg_ready_cycle [RING];
  int msg_head_cycle [RING];
  int msg_squash_index [RING];
  int msg_drop_ready [RING];
  logic [63:0] msg_word [RING][8];
  int queue [CORES][$];
  int last_id [CORES];

  // Round-robin check
  int last_head [CORES];
  int passed [CORES];

  // Counters
  logic [31:0] heads;
  logic [31:0] drops_total;
  logic [31:0] drops_done;
  logic [31:0] msg_base;
  logic [31:0] write_heads_last;
  logic [31:0] write_heads_first;
  logic [31:0] drop_base;
  logic [31:0] drop_mark;
  logic [15:0] err_base [CORES];
  int err_low [CORES];
  int err_high [CORES];
  int core_messages;
  int responses;

  // Configuration packet in flight
  bit cfg_pending;
  bit cfg_head_seen;
  logic [1:0] cfg_op;
  logic [7:0] cfg_tag;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [31:0] cfg_heads;
  logic [31:0] cfg_drops_done;
  logic [31:0] last_read;

  // Expected tail
  bit tail_valid;
  logic [255:0] tail_flit;
  logic [31:0] tail_side;
  bit tail_either_side;
  logic [31:0] tail_crc;

  function void fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Forget everything, as the NTX does
  function void reset();
    for (int c = 0; c < CORES; c++) begin
      for (int s = 0; s < 8; s++) begin
        state[c][s] = OPEN;
        mask[c][s] = 8'h00;
        length[c][s] = 0;
        current[c][s] = -1;
        owed[c][s] = 0;
        optional_returns[c][s] = 0;
        squashes[c][s] = 0;
        late_deadline[c][s] = -1;
        returns[c][s].delete();
        served[c][s] = 8'h00;
      end
      returned_now[c] = 0;
      stores_sent[c] = 0;
      credits_got[c] = 0;
      front_since[c] = cycle;
      for (int i = 0; i < queue[c].size(); i++)
        msg_dropped[queue[c][i]] = 1;
      queue[c].delete();
      last_id[c] = -1;
      last_head[c] = cycle;
      passed[c] = 0;
      err_base[c] = 16'h0000;
      err_low[c] = 0;
      err_high[c] = 0;
    end
    heads = 0;
    drops_total = 0;
    drops_done = 0;
    msg_base = 0;
    write_heads_last = 0;
    write_heads_first = 0;
    drop_base = 0;
    drop_mark = 0;
    cfg_pending = 0;
    cfg_head_seen = 0;
    tail_valid = 0;
  endfunction

  function new();
    cycle = 0;
    errors = 0;
    slots = 8;
    next_id = 0;
    rev_known = 0;
    rev_b = 0;
    params_known = 0;
    core_messages = 0;
    responses = 0;
    timed_returns = 0;
    returns_seen = 0;
    contended_returns = 0;
    least_slack = 1000;
    for (int id = 0; id < RING; id++)
      msg_core[id] = -1;
    for (int c = 0; c < CORES; c++)
      for (int s = 0; s < 8; s++) begin
        slot_sent[c][s] = 0;
        for (int w = 0; w < 8; w++)
          word[c][s][w] = 64'h0;
      end
    reset();
  endfunction

  function logic [31:0] crc32c(input logic [63:0] words [8], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < count; w++)
      for (int b = 0; b < 64; b++) begin
        if (crc[0] ^ words[w][b])
          crc = (crc >> 1) ^ 32'h82F6_3B78;
        else
          crc = crc >> 1;
      end
    return ~crc;
  endfunction

  function bit complete(input int c, input int s);
    for (int w = 0; w < length[c][s]; w++)
      if (!mask[c][s][w])
        return 0;
    return 1;
  endfunction

  // Freeze the message when complete, because later writes are errors
  function void snapshot(input int c, input int s);
    int id;
    id = current[c][s];
    for (int w = 0; w < 8; w++)
      msg_word[id][w] = (w < length[c][s]) ? word[c][s][w] : 64'h0;
    msg_complete[id] = 1;
    msg_ready_cycle[id] = cycle;
  endfunction

  function void count_error(input int c, input bit certain);
    err_high[c]++;
    if (certain)
      err_low[c]++;
  endfunction

  // Apply a store in port order
  function void store(input int c, input logic [1:0] op, input int s, input int w, input logic [63:0] data);
    int id;
    int index;
    stores_sent[c]++;
    index = stores_sent[c];
    if (op == 2'd3 || s >= slots) begin
      count_error(c, 1);
      return;
    end
    case (op)
      2'd0: begin
        if (state[c][s] == OPEN) begin
          mask[c][s][w] = 1'b1;
          word[c][s][w] = data;
        end else if (state[c][s] == COMMITTED && w < length[c][s] && !mask[c][s][w]) begin
          mask[c][s][w] = 1'b1;
          word[c][s][w] = data;
          if (complete(c, s))
            snapshot(c, s);
        end else if (state[c][s] == COMMITTED) begin
          count_error(c, 1);
        end else begin
          fail($sformatf("bench sent a write to core %0d slot %0d after squashing it", c, s));
        end
      end
      2'd1: begin
        if (state[c][s] == OPEN) begin
          id = next_id;
          next_id = (next_id + 1) % RING;
          if (msg_core[id] >= 0 && !msg_sent[id] && !msg_dropped[id])
            fail("bench message ring overflow");
          msg_core[id] = c;
          msg_slot[id] = s;
          msg_length[id] = w + 1;
          msg_complete[id] = 0;
          msg_dropped[id] = 0;
          msg_sent[id] = 0;
          msg_commit_cycle[id] = cycle;
          msg_ready_cycle[id] = cycle;
          msg_head_cycle[id] = -1;
          msg_squash_index[id] = -1;
          msg_drop_ready[id] = -1;
          owe(c, s, COMMIT_RETURN, id, index);
          state[c][s] = COMMITTED;
          length[c][s] = w + 1;
          current[c][s] = id;
          owed[c][s]++;
          squashes[c][s] = 0;
          queue[c].push_back(id);
          last_id[c] = id;
          if (complete(c, s))
            snapshot(c, s);
        end else if (state[c][s] == COMMITTED) begin
          count_error(c, 1);
        end else begin
          fail($sformatf("bench sent a commit to core %0d slot %0d after squashing it", c, s));
        end
      end
      2'd2: begin
        squashes[c][s]++;
        if (state[c][s] == OPEN) begin
          mask[c][s] = 8'h00;
          owed[c][s]++;
          owe(c, s, SQUASH_RETURN, -1, index);
        end else if (state[c][s] == COMMITTED && !msg_complete[current[c][s]]) begin
          owe(c, s, SQUASH_RETURN, current[c][s], index);
          msg_squash_index[current[c][s]] = index;
          msg_dropped[current[c][s]] = 1;
          msg_ready_cycle[current[c][s]] = cycle;
          drops_total++;
          state[c][s] = DROPPING;
          mask[c][s] = 8'h00;
          owed[c][s]++;
        end else if (state[c][s] == COMMITTED) begin
          // The message may have left already, so the squash may find the slot free
          count_error(c, 0);
          owed[c][s]++;
          owe(c, s, SQUASH_RETURN, current[c][s], index);
        end else begin
          fail($sformatf("bench squashed core %0d slot %0d twice", c, s));
        end
      end
      default: ;
    endcase
  endfunction

  // Record an owed return
  function void owe(input int c, input int s, input int kind, input int id, input int index);
    return_t entry;
    entry.kind = kind;
    entry.id = id;
    entry.index = index;
    entry.retired = -1;
    entry.ready = -1;
    returns[c][s].push_back(entry);
  endfunction

  function void credit(input int c);
    credits_got[c]++;
  endfunction

  function bit waiting(input int c, input int s);
    return returns[c][s].size() > 0 && returns[c][s][0].ready >= 0 && returns[c][s][0].ready <= cycle;
  endfunction

  // Check round-robin order over the slots. While slot x waits, every other slot is returned
  // at most once, because the pointer passes x before it comes back to them.
  function void return_order(input int c, input int s);
    return_t entry;
    for (int x = 0; x < slots; x++)
      if (x != s && waiting(c, x)) begin
        if (served[c][x][s])
          fail($sformatf("core %0d slot %0d returned twice while slot %0d waited since cycle %0d", c, s, x, returns[c][x][0].ready));
        served[c][x][s] = 1'b1;
      end
    served[c][s] = 8'h00;
    if (returns[c][s].size() > 0) begin
      if (returns[c][s][0].ready >= 0) begin
        timed_returns++;
        if (returns[c][s][0].ready - cycle < least_slack)
          least_slack = returns[c][s][0].ready - cycle;
        if (returns[c][s][0].ready < cycle)
          contended_returns++;
      end
      entry = returns[c][s].pop_front();

      // A drop owes both returns of its slot at once, so the squash's is due from the next cycle
      if (entry.kind == COMMIT_RETURN && entry.id >= 0 && msg_dropped[entry.id] && returns[c][s].size() > 0
          && returns[c][s][0].kind == SQUASH_RETURN && returns[c][s][0].id == entry.id && returns[c][s][0].ready < 0)
        returns[c][s][0].ready = cycle + 1;
    end
    returned_now[c] = 1;
  endfunction

  // Find the cycle by which each owed return is surely requested. A store has taken effect
  // once its credit is back, and a commit's return is owed by its tail flit.
  function void return_ready(input int c, input int s, input int i);
    return_t entry;
    int free_cycle;
    entry = returns[c][s][i];
    if (entry.ready >= 0)
      return;
    free_cycle = -1;
    if (entry.id >= 0) begin
      if (msg_sent[entry.id])
        free_cycle = msg_head_cycle[entry.id] + 3;
      else if (msg_drop_ready[entry.id] >= 0)
        free_cycle = msg_drop_ready[entry.id];
    end
    if (entry.kind == COMMIT_RETURN) begin
      entry.ready = free_cycle;
    end else begin
      if (entry.retired < 0 && credits_got[c] - PORT_CREDITS >= entry.index)
        entry.retired = cycle;
      if (entry.retired >= 0 && entry.id < 0)
        entry.ready = entry.retired + 3;
      else if (entry.retired >= 0 && free_cycle >= 0)
        entry.ready = (free_cycle > entry.retired + 3) ? free_cycle : entry.retired + 3;
    end
    returns[c][s][i] = entry;
  endfunction

  // Take squashed messages off the queue front once their squash has surely acted
  function void front_drops(input int c);
    int id;
    while (queue[c].size() > 0 && msg_dropped[queue[c][0]]) begin
      id = queue[c][0];
      if (msg_drop_ready[id] < 0) begin
        if (msg_squash_index[id] < 0 || credits_got[c] - PORT_CREDITS < msg_squash_index[id])
          return;
        msg_drop_ready[id] = ((cycle > front_since[c]) ? cycle : front_since[c]) + 4;
      end
      if (cycle < msg_drop_ready[id])
        return;
      front_since[c] = msg_drop_ready[id];
      void'(queue[c].pop_front());
    end
  endfunction

  // Accept an optional return
  function void allow_return(input int c, input int s);
    optional_returns[c][s]++;
  endfunction

  function void slot_return(input int c, input int s);
    returns_seen++;
    if (owed[c][s] == 0) begin
      if (optional_returns[c][s] > 0) begin
        optional_returns[c][s]--;
        return;
      end
      fail($sformatf("core %0d slot %0d returned but nothing is owed", c, s));
      return;
    end
    owed[c][s]--;
    return_order(c, s);

    // Fail a return that shows before the head flit. The slot is free only from the cycle after
    // its tail read, one cycle before the head flit, and the return pin is registered.
    if (state[c][s] == COMMITTED && !msg_complete[current[c][s]])
      fail($sformatf("core %0d slot %0d returned while its message still waits for words", c, s));
    else if (state[c][s] == COMMITTED)
      fail($sformatf("core %0d slot %0d was returned before its message left", c, s));
    if (owed[c][s] == 0) begin
      late_deadline[c][s] = -1;
      if (state[c][s] == DROPPING) begin
        state[c][s] = OPEN;
        drops_done++;
      end
    end
  endfunction

  // Check return deadlines
  function void tick();
    for (int c = 0; c < CORES; c++) begin
      front_drops(c);
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < returns[c][s].size(); i++)
          return_ready(c, s, i);
      if (!returned_now[c])
        for (int s = 0; s < 8; s++)
          if (waiting(c, s))
            fail($sformatf("core %0d returned no slot, while slot %0d was due by cycle %0d", c, s, returns[c][s][0].ready));
      returned_now[c] = 0;
    end
    for (int c = 0; c < CORES; c++)
      for (int s = 0; s < 8; s++) begin
        if (late_deadline[c][s] >= 0 && cycle > late_deadline[c][s]) begin
          fail($sformatf("core %0d slot %0d return is more than %0d cycles late", c, s, 2 * slots + 2));
          late_deadline[c][s] = -1;
        end
      end
  endfunction

  // Cycle from which the core's next message is surely ready, or -1. The margin of
  // 40 cycles covers the port pipeline and bank conflicts of the last word.
  function int ready_cycle(input int c);
    int ready;
    ready = last_head[c];
    for (int i = 0; i < queue[c].size(); i++) begin
      if (msg_ready_cycle[queue[c][i]] > ready)
        ready = msg_ready_cycle[queue[c][i]];
      if (!msg_dropped[queue[c][i]])
        return msg_complete[queue[c][i]] ? ready + 40 : -1;
    end
    return -1;
  endfunction

  // Check round-robin order
  function void round_robin(input int c);
    int ready;
    last_head[c] = cycle;
    passed[c] = 0;
    for (int d = 0; d < CORES; d++) begin
      if (d == c)
        continue;
      ready = ready_cycle(d);
      if (ready < 0 || ready > cycle) begin
        passed[d] = 0;
      end else begin
        passed[d]++;
        if (passed[d] == 17)
          fail($sformatf("core %0d has had a message ready while 17 messages of other cores left", d));
      end
    end
  endfunction

  // Check a head flit
  function void head(input logic [31:0] side, input logic [255:0] flit);
    int c;
    int s;
    int n;
    int id;
    tail_valid = 1;
    tail_either_side = 0;
    tail_flit = 256'h0;
    tail_side = 32'h0;
    if (side[0]) begin
      config_head(side, flit);
      return;
    end
    core_messages++;
    c = side[4:1];
    s = side[7:5];
    n = side[11:8];
    if (side[31:12] != 20'h0)
      fail($sformatf("head sideband %h has bits above 11 set", side));
    while (queue[c].size() > 0 && msg_dropped[queue[c][0]]) begin
      if (msg_drop_ready[queue[c][0]] < 0)
        msg_drop_ready[queue[c][0]] = cycle;
      void'(queue[c].pop_front());
    end
    front_since[c] = cycle;
    if (queue[c].size() == 0) begin
      fail($sformatf("core %0d slot %0d message left with no commit waiting", c, s));
      return;
    end
    id = queue[c].pop_front();
    if (msg_slot[id] != s || msg_length[id] != n)
      fail($sformatf("core %0d message: slot %0d length %0d, expected slot %0d length %0d", c, s, n, msg_slot[id], msg_length[id]));
    if (!msg_complete[id])
      fail($sformatf("core %0d slot %0d message left before all its words were stored", c, s));
    for (int w = 0; w < 4; w++)
      if (flit[64*w +: 64] !== msg_word[id][w])
        fail($sformatf("core %0d slot %0d word %0d is %h, expected %h", c, s, w, flit[64*w +: 64], msg_word[id][w]));
    for (int w = 4; w < 8; w++)
      tail_flit[64*(w-4) +: 64] = msg_word[id][w];
    tail_crc = crc32c(msg_word[id], msg_length[id]);
    tail_side = rev_b ? tail_crc : 32'h0;
    tail_either_side = !rev_known;
    msg_sent[id] = 1;
    msg_head_cycle[id] = cycle;
    heads++;
    round_robin(c);
    slot_sent[c][msg_slot[id]] = 1;
    s = msg_slot[id];
    if (state[c][s] == COMMITTED && current[c][s] == id) begin
      state[c][s] = OPEN;
      mask[c][s] = 8'h00;
    end
    if (current[c][s] == id && owed[c][s] > 0 && squashes[c][s] == 0)
      late_deadline[c][s] = cycle + 2 * slots + 2;
  endfunction

  function void tail(input logic [31:0] side, input logic [255:0] flit);
    if (!tail_valid)
      return;
    tail_valid = 0;
    for (int w = 0; w < 4; w++)
      if (flit[64*w +: 64] !== tail_flit[64*w +: 64])
        fail($sformatf("tail word %0d is %h, expected %h", w + 4, flit[64*w +: 64], tail_flit[64*w +: 64]));
    if (tail_either_side) begin
      if (side !== 32'h0 && side !== tail_crc)
        fail($sformatf("tail sideband %h is neither zero nor the CRC %h", side, tail_crc));
    end else if (side !== tail_side) begin
      fail($sformatf("tail sideband %h, expected %h", side, tail_side));
    end
  endfunction

  // Configuration packets

  function void packet(input logic [1:0] op, input logic [7:0] tag, input logic [15:0] addr, input logic [31:0] data);
    if (cfg_pending)
      fail("configuration packet taken while a response was still owed");
    cfg_pending = 1;
    cfg_head_seen = 0;
    cfg_op = op;
    cfg_tag = tag;
    cfg_addr = addr;
    cfg_data = data;
    cfg_heads = heads;
    cfg_drops_done = drops_done;
  endfunction

  function bit in_range(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
    return (value - low) <= (high - low);
  endfunction

  function logic [15:0] saturate(input logic [15:0] base, input int count);
    int sum;
    sum = base + count;
    return (sum > 16'hFFFF) ? 16'hFFFF : sum[15:0];
  endfunction

  // Check a register value
  function void check_value(input logic [31:0] value, output logic [1:0] status);
    int c;
    logic [31:0] low;
    logic [31:0] high;
    status = 2'd0;
    if (cfg_op[1]) begin
      status = 2'd2;
      if (value !== 32'h0)
        fail($sformatf("reserved opcode response value %h, expected 0", value));
      return;
    end
    case (cfg_addr)
      16'h000: begin
        if (value !== 32'h4E54_5841 && value !== 32'h4E54_5842)
          fail($sformatf("ID reads %h", value));
        else if (rev_known && value[1] != rev_b)
          fail($sformatf("ID changed to %h", value));
        else if (!rev_known) begin
          rev_known = 1;
          rev_b = value[1];
        end
      end
      16'h004: begin
        if (value[31:4] !== 28'h0000_4_0C || value[3:0] < 6 || value[3:0] > 8)
          fail($sformatf("PARAMS reads %h, expected 0x40C6 to 0x40C8", value));
        else if (params_known && value[3:0] != slots)
          fail($sformatf("PARAMS changed to %h", value));
        else if (!params_known) begin
          params_known = 1;
          slots = value[3:0];
        end
      end
      16'h008: begin
        if (cfg_op == 2'd1) begin
          if (value !== cfg_data)
            fail($sformatf("MSG_COUNT after the write reads %h, expected %h", value, cfg_data));
          msg_base = cfg_data;
          write_heads_last = heads;
          write_heads_first = cfg_heads;
        end else begin
          low = msg_base + (cfg_heads - write_heads_last);
          high = msg_base + (heads - write_heads_first);
          if (!in_range(value, low, high))
            fail($sformatf("MSG_COUNT reads %h, expected %h to %h", value, low, high));
        end
      end
      16'h00C: begin
        if (cfg_op == 2'd1) begin
          if (value !== cfg_data)
            fail($sformatf("DROP_COUNT after the write reads %h, expected %h", value, cfg_data));
          drop_base = cfg_data;
          drop_mark = drops_total;
          if (drops_done != drops_total)
            fail("bench wrote DROP_COUNT while a drop was still in progress");
        end else begin
          low = drop_base + (cfg_drops_done - drop_mark);
          high = drop_base + (drops_total - drop_mark);
          if (!in_range(value, low, high))
            fail($sformatf("DROP_COUNT reads %h, expected %h to %h", value, low, high));
        end
      end
      default: begin
        if (cfg_addr >= 16'h040 && cfg_addr <= 16'h07C && cfg_addr[1:0] == 2'b00) begin
          c = (cfg_addr - 16'h040) >> 2;
          if (cfg_op == 2'd1) begin
            if (value !== {16'h0, cfg_data[15:0]})
              fail($sformatf("ERR_COUNT[%0d] after the write reads %h, expected %h", c, value, cfg_data[15:0]));
            err_base[c] = cfg_data[15:0];
            err_low[c] = 0;
            err_high[c] = 0;
          end else begin
            low = {16'h0, saturate(err_base[c], err_low[c])};
            high = {16'h0, saturate(err_base[c], err_high[c])};
            if (value < low || value > high)
              fail($sformatf("ERR_COUNT[%0d] reads %h, expected %h to %h", c, value, low, high));
          end
        end else begin
          status = 2'd1;
          if (value !== 32'h0)
            fail($sformatf("unknown address %h response value %h, expected 0", cfg_addr, value));
        end
      end
    endcase
  endfunction

  logic [63:0] response_word [8];

  function void config_head(input logic [31:0] side, input logic [255:0] flit);
    logic [1:0] status;
    logic [63:0] expected;
    responses++;
    if (side !== 32'h0000_0201)
      fail($sformatf("configuration response sideband %h, expected 00000201", side));
    if (!cfg_pending || cfg_head_seen) begin
      fail("configuration response with no packet outstanding");
      return;
    end
    cfg_head_seen = 1;
    if (flit[127:96] !== 32'h0)
      fail($sformatf("configuration response word 1 upper half %h", flit[127:96]));
    check_value(flit[95:64], status);
    last_read = flit[95:64];
    expected = {36'h0, status, cfg_op, cfg_tag, cfg_addr};
    if (flit[63:0] !== expected)
      fail($sformatf("configuration response word 0 is %h, expected %h", flit[63:0], expected));
    if (flit[255:128] !== 128'h0)
      fail("configuration response words 2 and 3 are not zero");
    for (int w = 0; w < 8; w++)
      response_word[w] = 64'h0;
    response_word[0] = flit[63:0];
    response_word[1] = flit[127:64];
    tail_crc = crc32c(response_word, 2);
    tail_side = rev_b ? tail_crc : 32'h0;
    tail_either_side = !rev_known;
  endfunction

  // Close the packet
  function void response_done();
    cfg_pending = 0;
    cfg_head_seen = 0;
  endfunction

  // Drain checks

  function int messages_waiting();
    int count;
    count = 0;
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < queue[c].size(); i++)
        if (!msg_dropped[queue[c][i]])
          count++;
    return count;
  endfunction

  function int returns_owed();
    int count;
    count = 0;
    for (int c = 0; c < CORES; c++)
      for (int s = 0; s < 8; s++)
        count += owed[c][s];
    return count;
  endfunction

  function void report_waiting();
    int id;
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < queue[c].size(); i++) begin
        id = queue[c][i];
        if (!msg_dropped[id])
          fail($sformatf("core %0d slot %0d message of %0d words (complete %0d) never left", c, msg_slot[id], msg_length[id], msg_complete[id]));
      end
      for (int s = 0; s < 8; s++)
        if (owed[c][s] > 0)
          fail($sformatf("core %0d slot %0d still owed %0d returns", c, s, owed[c][s]));
    end
  endfunction

endclass
