// Mesh stop

`timescale 1ns/1ps

class ntx_mesh_model;

  localparam int HISTORY = 64;

  int cycle;
  int errors;
  int mesh_credits;
  logic [31:0] seed;
  logic mesh_credit;

  // Credit loop, plus up to spread cycles more
  int loop;
  int spread;
  bit hold;
  int release_count;
  int due [$];
  int last_due;
  int credits_sent;
  int last_credit_cycle;
  int credit_total [HISTORY];

  // Flit framing
  bit expect_tail;
  int flits;
  int heads;
  int last_head_cycle;

  // Flit seen this cycle
  bit got_head;
  bit got_tail;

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

  function void reset();
    due.delete();
    last_due = -1;
    credits_sent = 0;
    for (int i = 0; i < HISTORY; i++)
      credit_total[i] = 0;
    release_count = 0;
    expect_tail = 0;
    flits = 0;
    heads = 0;
    last_head_cycle = -1;
    got_head = 0;
    got_tail = 0;
    mesh_credit = 1'b0;
  endfunction

  function new();
    cycle = 0;
    errors = 0;
    mesh_credits = 12;
    seed = 32'h0BAD_F00D;
    loop = 5;
    spread = 0;
    hold = 0;
    reset();
  endfunction

  // Credits usable by the pick of a head in head_cycle
  function int credits_by(input int head_cycle);
    int at;
    at = head_cycle - 6;
    if (at < 0)
      return 0;
    return credit_total[at % HISTORY];
  endfunction

  function void sample(input logic valid, input logic [31:0] sideband);
    int when;
    got_head = 0;
    got_tail = 0;
    if ($isunknown(valid)) begin
      fail("mesh_valid is unknown");
      return;
    end
    if (!valid) begin
      if (expect_tail) begin
        fail("head flit was not followed by its tail");
        expect_tail = 0;
      end
      return;
    end
    flits++;
    when = cycle + loop + ((spread > 0) ? random32() % (spread + 1) : 0);
    if (when <= last_due)
      when = last_due + 1;
    last_due = when;
    due.push_back(when);
    if (expect_tail) begin
      got_tail = 1;
      expect_tail = 0;
      return;
    end
    got_head = 1;
    expect_tail = 1;
    heads++;
    last_head_cycle = cycle;
    if ($isunknown(sideband))
      fail("head sideband is unknown");
    if (2 * heads > mesh_credits + credits_by(cycle))
      fail($sformatf("message %0d left with %0d flit credits given", heads, mesh_credits + credits_by(cycle)));
  endfunction

  function void drive();
    mesh_credit = 1'b0;
    if (due.size() > 0 && due[0] <= cycle && (!hold || release_count > 0)) begin
      void'(due.pop_front());
      mesh_credit = 1'b1;
      credits_sent++;
      last_credit_cycle = cycle;
      if (hold)
        release_count--;
    end
    credit_total[cycle % HISTORY] = credits_sent;
  endfunction

  function bit settled();
    return due.size() == 0 && !expect_tail;
  endfunction

endclass
