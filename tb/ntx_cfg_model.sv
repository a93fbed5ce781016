// Configuration sender

`timescale 1ns/1ps

class ntx_cfg_model;

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  tag;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  int cycle;
  int errors;
  logic [31:0] seed;
  logic cfg_valid;
  logic [31:0] cfg_data;

  packet_t packets [$];
  packet_t current;
  bit active;
  bit offering;
  int beat;
  int gap_percent;

  // Response tracking
  bit waiting;
  bit response_left;
  int last_beat_cycle;
  int response_tail_cycle;
  int core_heads_since;
  bit order_check;
  int order_limit;
  int response_limit;

  // Ready history
  bit ready;
  bit ready_before;
  bit taken_before;
  bit ready_known;

  // Packet completed this cycle
  bit done;
  packet_t done_packet;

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
    packets.delete();
    active = 0;
    offering = 0;
    beat = 0;
    waiting = 0;
    response_left = 0;
    last_beat_cycle = -1;
    response_tail_cycle = -1;
    core_heads_since = 0;
    ready = 0;
    ready_before = 0;
    taken_before = 0;
    ready_known = 0;
    done = 0;
    cfg_valid = 1'b0;
    cfg_data = 32'h0;
  endfunction

  function new();
    cycle = 0;
    errors = 0;
    seed = 32'hC0FF_EE11;
    gap_percent = 0;
    order_check = 1;
    order_limit = 6;
    response_limit = 64;
    reset();
  endfunction

  function void push(input logic [1:0] op, input logic [7:0] tag, input logic [15:0] addr, input logic [31:0] data);
    packet_t packet;
    packet.op = op;
    packet.tag = tag;
    packet.addr = addr;
    packet.data = data;
    packets.push_back(packet);
  endfunction

  function bit quiet();
    return packets.size() == 0 && !active && !waiting;
  endfunction

  function void core_head();
    if (waiting)
      core_heads_since++;
  endfunction

  function void response_head();
    if (!waiting)
      return;
    if (order_check && core_heads_since > order_limit)
      fail($sformatf("%0d core messages left ahead of the configuration response", core_heads_since));
  endfunction

  function void response_tail();
    if (!waiting)
      return;
    response_left = 1;
    response_tail_cycle = cycle;
  endfunction

  // Check cfg_ready
  function void sample(input logic value);
    if ($isunknown(value)) begin
      fail("cfg_ready is unknown");
      return;
    end
    ready = value;
    if (ready_known) begin
      if (taken_before && ready)
        fail("cfg_ready is high in the cycle after the last beat of a packet");
      if (ready_before && !ready && !taken_before)
        fail("cfg_ready fell with no packet taken");
    end
    if (waiting && !response_left) begin
      if (ready)
        fail("cfg_ready rose before the response left");
      if (order_check && cycle - last_beat_cycle > response_limit)
        fail($sformatf("no configuration response %0d cycles after the packet", response_limit));
    end
    if (waiting && response_left) begin
      if (ready)
        waiting = 0;
      else if (cycle - response_tail_cycle > 4)
        fail("cfg_ready stayed low more than 4 cycles after the response left");
    end
    ready_before = ready;
    ready_known = 1;
  endfunction

  // Offer a beat and hold it until taken
  function void drive();
    done = 0;
    taken_before = 0;
    cfg_valid = 1'b0;
    cfg_data = random32();
    if (!active && packets.size() > 0) begin
      current = packets.pop_front();
      active = 1;
      beat = 0;
      offering = 0;
    end
    if (!active)
      return;
    if (!offering && random32() % 100 < gap_percent)
      return;
    offering = 1;
    cfg_valid = 1'b1;
    cfg_data = (beat == 0) ? {current.op, 6'b0, current.tag, current.addr} : current.data;
    if (!ready)
      return;
    offering = 0;
    if (beat == 0 && current.op == 2'd1) begin
      beat = 1;
      return;
    end
    active = 0;
    done = 1;
    done_packet = current;
    taken_before = 1;
    waiting = 1;
    response_left = 0;
    last_beat_cycle = cycle;
    core_heads_since = 0;
  endfunction

endclass
