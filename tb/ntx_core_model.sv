// Store ports of the 16 cores

`timescale 1ns/1ps

class ntx_core_model;

  localparam int CORES = 16;
  localparam int PORT_CREDITS = 4;
  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] COMMIT = 2'd1;
  localparam logic [1:0] SQUASH = 2'd2;

  // Generator modes
  localparam int OFF = 0;
  localparam int WORKLOAD = 1;
  localparam int RANDOM = 2;

  typedef struct packed {
    logic [1:0]  op;
    logic [2:0]  slot;
    logic [2:0]  word;
    logic [63:0] data;
    logic        pinned;
    logic [31:0] not_before;
  } store_t;

  int cycle;
  int errors;
  int slots;
  logic [31:0] seed;

  // Store port pins
  logic [15:0]   core_valid;
  logic [31:0]   core_op;
  logic [47:0]   core_slot;
  logic [47:0]   core_word;
  logic [1023:0] core_data;

  store_t queue [CORES][$];
  int credits [CORES];
  int window [CORES];
  int rate [CORES];
  int owed [CORES][8];
  bit busy [CORES][8];
  int pending [CORES][8];
  bit used [CORES][8];
  int busy_count [CORES];
  int busy_peak [CORES];
  int stores [CORES];

  // Generator settings
  int mode;
  int backlog;
  bit generate_core [CORES];

  // Stores presented this cycle
  bit sent [CORES];
  store_t sent_store [CORES];

  function void fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  function logic [31:0] random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function int below(input int limit);
    logic [31:0] value;
    value = random32();
    return value % limit;
  endfunction

  function logic [63:0] random64();
    logic [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  function void reset();
    for (int c = 0; c < CORES; c++) begin
      queue[c].delete();
      credits[c] = 0;
      busy_count[c] = 0;
      sent[c] = 0;
      for (int s = 0; s < 8; s++) begin
        owed[c][s] = 0;
        busy[c][s] = 0;
        pending[c][s] = 0;
      end
    end
    idle();
  endfunction

  function new();
    cycle = 0;
    errors = 0;
    slots = 8;
    seed = 32'h1234_5678;
    mode = OFF;
    backlog = 12;
    for (int c = 0; c < CORES; c++) begin
      window[c] = 1;
      rate[c] = 100;
      busy_peak[c] = 0;
      stores[c] = 0;
      generate_core[c] = 1;
      for (int s = 0; s < 8; s++)
        used[c][s] = 0;
    end
    reset();
  endfunction

  function void idle();
    core_valid = 16'h0;
    core_op = 32'h0;
    core_slot = 48'h0;
    core_word = 48'h0;
    core_data = 1024'h0;
  endfunction

  // Drive random values on every store pin
  function void junk();
    core_valid = random32();
    core_op = random32();
    core_slot = random64();
    core_word = random64();
    for (int i = 0; i < 32; i++)
      core_data[32*i +: 32] = random32();
  endfunction

  function void push(input int c, input logic [1:0] op, input int s, input int w, input logic [63:0] data,
                      input bit pinned = 0, input int not_before = 0);
    store_t entry;
    entry.op = op;
    entry.slot = s;
    entry.word = w;
    entry.data = data;
    entry.pinned = pinned;
    entry.not_before = not_before;
    queue[c].push_back(entry);
    pending[c][s]++;
  endfunction

  // Queue words 0 to length - 1
  function void write_words(input int c, input int s, input int length, input bit shuffle = 1);
    int order [8];
    for (int w = 0; w < 8; w++)
      order[w] = w;
    if (shuffle)
      for (int i = length - 1; i > 0; i--) begin
        int j;
        int held;
        j = below(i + 1);
        held = order[i];
        order[i] = order[j];
        order[j] = held;
      end
    for (int i = 0; i < length; i++)
      push(c, WRITE, s, order[i], random64());
  endfunction

  function void send(input int c, input int s, input int length, input bit shuffle = 1);
    write_words(c, s, length, shuffle);
    push(c, COMMIT, s, length - 1, random64());
  endfunction

  // Bank of a word in the buffer map
  function int bank(input int c, input int s, input int w);
    return (c + 4 * (s >> 1) + 8 * (s & 1) + w) % 16;
  endfunction

  function bit quiet();
    for (int c = 0; c < CORES; c++)
      if (queue[c].size() > 0 || credits[c] != PORT_CREDITS)
        return 0;
    return 1;
  endfunction

  function void credit(input int c);
    if (credits[c] >= PORT_CREDITS)
      fail($sformatf("core %0d got a credit it never used", c));
    else
      credits[c]++;
  endfunction

  // A write may pass writes to other words and the commits and squashes of other
  // slots. Commits and squashes keep their order. A squash waits for every earlier
  // write to its slot, and a commit for the pinned ones, whose outcome would
  // otherwise depend on whether they are stored before the commit takes effect.
  function bit eligible(input int c, input int i);
    store_t entry;
    store_t earlier;
    entry = queue[c][i];
    if (entry.not_before > cycle)
      return 0;
    for (int j = 0; j < i; j++) begin
      earlier = queue[c][j];
      if (entry.op == WRITE) begin
        if (earlier.slot == entry.slot && (earlier.op != WRITE || earlier.word == entry.word))
          return 0;
      end else begin
        if (earlier.op != WRITE)
          return 0;
        if (earlier.slot == entry.slot && (entry.op != COMMIT || earlier.pinned))
          return 0;
      end
    end
    return 1;
  endfunction

  // Generated messages

  function void message(input int c, input int s, input int length, input bit overwrite, input bit extra);
    int order [$];
    int twice;
    int high;
    for (int w = 0; w < length; w++)
      order.push_back(w);
    twice = overwrite ? below(length) : -1;
    if (twice >= 0)
      order.push_back(twice);
    high = (extra && length < 8) ? length + below(8 - length) : -1;
    if (high >= 0)
      order.push_back(high);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = below(i + 1);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    foreach (order[i])
      push(c, WRITE, s, order[i], random64(), order[i] == twice || order[i] == high);
    push(c, COMMIT, s, length - 1, random64());
  endfunction

  function void scenario(input int c, input int s);
    int pick;
    int length;
    int written;
    int missing;
    int word;
    int delay;
    bit overwrite;
    bit extra;
    length = 1 + below(8);
    pick = below(100);
    if (pick < 60) begin
      overwrite = below(100) < 20;
      extra = below(100) < 15;
      message(c, s, length, overwrite, extra);
    end else if (pick < 68) begin
      push(c, SQUASH, s, 0, random64());
    end else if (pick < 78) begin
      written = 1 + below(4);
      for (int i = 0; i < written; i++) begin
        word = below(8);
        push(c, WRITE, s, word, random64());
      end
      push(c, SQUASH, s, 0, random64());
    end else if (pick < 89) begin
      // Squash after the commit, with a word never written, so the message is dropped
      missing = below(length);
      for (int w = 0; w < length; w++)
        if (w != missing && below(2) == 1)
          push(c, WRITE, s, w, random64());
      push(c, COMMIT, s, length - 1, random64());
      push(c, SQUASH, s, 0, random64());
    end else begin
      // Squash racing the message on its way out
      message(c, s, length, 0, 0);
      delay = 6 + below(24);
      push(c, SQUASH, s, 0, random64(), 0, cycle + delay);
    end
  endfunction

  function void add_traffic(input int c);
    int s;
    int start;
    if (mode == OFF || !generate_core[c] || queue[c].size() >= backlog)
      return;
    s = -1;
    for (int t = 0; t < slots; t++)
      if (!used[c][t] && !busy[c][t] && owed[c][t] == 0 && s < 0)
        s = t;
    start = below(slots);
    for (int i = 0; i < slots; i++)
      if (s < 0 && !busy[c][(start + i) % slots] && owed[c][(start + i) % slots] == 0)
        s = (start + i) % slots;
    if (s < 0)
      return;
    busy[c][s] = 1;
    busy_count[c]++;
    if (busy_count[c] > busy_peak[c])
      busy_peak[c] = busy_count[c];
    // Start every slot with a plain message, so that each slot carries one
    if (mode == WORKLOAD)
      message(c, s, 8, 0, 0);
    else if (!used[c][s])
      message(c, s, 1 + below(8), 0, 0);
    else
      scenario(c, s);
    used[c][s] = 1;
  endfunction

  // Present at most one store per core
  function void drive();
    int candidates [$];
    int pick;
    store_t entry;
    idle();
    for (int c = 0; c < CORES; c++) begin
      sent[c] = 0;
      core_op[2*c +: 2] = random32();
      core_slot[3*c +: 3] = random32();
      core_word[3*c +: 3] = random32();
      core_data[64*c +: 64] = random64();
      for (int s = 0; s < 8; s++)
        if (busy[c][s] && pending[c][s] == 0 && owed[c][s] == 0) begin
          busy[c][s] = 0;
          busy_count[c]--;
        end
      add_traffic(c);
      if (credits[c] == 0 || queue[c].size() == 0 || below(100) >= rate[c])
        continue;
      candidates.delete();
      for (int i = 0; i < queue[c].size() && i < window[c]; i++)
        if (eligible(c, i))
          candidates.push_back(i);
      if (candidates.size() == 0)
        continue;
      pick = candidates[below(candidates.size())];
      entry = queue[c][pick];
      queue[c].delete(pick);
      pending[c][entry.slot]--;
      credits[c]--;
      stores[c]++;
      sent[c] = 1;
      sent_store[c] = entry;
      core_valid[c] = 1'b1;
      core_op[2*c +: 2] = entry.op;
      core_slot[3*c +: 3] = entry.slot;
      core_word[3*c +: 3] = entry.word;
      core_data[64*c +: 64] = entry.data;
    end
  endfunction

endclass
