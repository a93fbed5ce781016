// Egress scheduler and flit pipeline

module ntx_egress #(
  parameter int MESH_CREDITS = 12
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,

  // commit queue heads
  input  logic [15:0]            head_ready,
  input  logic [15:0][2:0]       head_slot,
  input  logic [15:0][2:0]       head_last,
  input  logic [15:0][3:0]       head_skew,
  output logic [15:0]            pick,
  output logic [15:0]            tail,

  // configuration response
  input  logic                   response_valid,
  input  logic [31:0]            response_header,
  input  logic [31:0]            response_value,
  output logic                   response_picked,
  output logic                   response_left,
  output logic                   message_sent,

  // bank reads
  output logic [15:0]            read_enable,
  output logic [5:0]             read_row,
  output logic [15:0][1:0]       read_lane,
  input  logic [3:0][63:0]       west_lanes,
  input  logic [3:0][63:0]       east_lanes,

  // mesh pins
  input  logic                   mesh_credit,
  output logic                   mesh_valid,
  output logic [255:0]           mesh_flit,
  output logic [31:0]            mesh_side
);

  localparam int CREDIT_WIDTH = $clog2(MESH_CREDITS + 1);

  // Credit counter
  logic                    pin_reset;
  logic                    credit_in;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_kept;
  logic [CREDIT_WIDTH-1:0] credits_taken;
  logic                    credits_ok;
  logic                    pick_now;

  // Drop credits offered in the last reset cycle, which the next edge would otherwise capture
  always_ff @(posedge clock) begin
    pin_reset <= reset;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= mesh_credit & ~pin_reset;
    end
  end

  assign credits_ok = (credits >= CREDIT_WIDTH'(2));

  // Form both counts ahead of the pick
  assign credits_kept = credits + CREDIT_WIDTH'(credit_in);
  assign credits_taken = credits_kept - CREDIT_WIDTH'(2);

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(MESH_CREDITS);
    end else begin
      credits <= pick_now ? credits_taken : credits_kept;
    end
  end

  // Scheduler register
  logic       schedule_valid;
  logic       schedule_tail;
  logic       schedule_response;
  logic [3:0] schedule_core;
  logic [2:0] schedule_slot;
  logic [2:0] schedule_last;
  logic [3:0] schedule_skew;

  // Decide the turn from registers, the configuration response first
  logic pick_allowed;
  logic pick_response;
  logic core_turn;
  logic pick_core;

  assign pick_allowed = credits_ok & ~(schedule_valid & ~schedule_tail);
  assign pick_response = pick_allowed & response_valid;
  assign core_turn = pick_allowed & ~response_valid;
  assign pick_core = core_turn & |head_ready;
  assign pick_now = pick_response | pick_core;

  // Search the ready heads from the pointer and from core 0 side by side. The turn gates
  // only the pick pulses and the enables, to keep it off the path from the heads.
  logic [15:0] core_priority;
  logic [15:0] masked_ready;
  logic [15:0] masked_below;
  logic [15:0] ready_below;
  logic        masked_found;
  logic [15:0] masked_grant;
  logic [15:0] plain_grant;
  logic [15:0] winner;
  logic [15:0] winner_above;

  assign masked_ready = head_ready & core_priority;

  always_comb begin
    for (int core = 0; core < 16; core++) begin
      masked_below[core] = 1'b0;
      ready_below[core] = 1'b0;
      for (int other = 0; other < core; other++) begin
        masked_below[core] = masked_below[core] | masked_ready[other];
        ready_below[core] = ready_below[core] | head_ready[other];
      end
    end
  end

  assign masked_found = |masked_ready;
  assign masked_grant = masked_ready & ~masked_below;
  assign plain_grant = head_ready & ~ready_below;
  assign winner = masked_found ? masked_grant : plain_grant;
  assign winner_above = masked_found ? masked_below : ready_below;

  // Select the winner's head
  typedef struct packed {
    logic [3:0] core;
    logic [2:0] slot;
    logic [2:0] last;
    logic [3:0] skew;
  } head_t;

  head_t [15:0] heads;
  head_t        masked_head;
  head_t        plain_head;
  head_t        winner_head;

  always_comb begin
    masked_head = '0;
    plain_head = '0;
    for (int core = 0; core < 16; core++) begin
      heads[core] = '{core: 4'(core), slot: head_slot[core], last: head_last[core], skew: head_skew[core]};
      masked_head = masked_head | ({$bits(head_t){masked_grant[core]}} & heads[core]);
      plain_head = plain_head | ({$bits(head_t){plain_grant[core]}} & heads[core]);
    end
  end

  assign winner_head = masked_found ? masked_head : plain_head;

  always_ff @(posedge clock) begin
    if (reset) begin
      schedule_valid <= 1'b0;
      schedule_tail <= 1'b0;
      schedule_response <= 1'b0;
      core_priority <= '0;
      pick <= '0;
      tail <= '0;
      response_picked <= 1'b0;
    end else begin
      if (pick_now) begin
        schedule_valid <= 1'b1;
        schedule_tail <= 1'b0;
        schedule_response <= pick_response;
      end else if (schedule_valid && !schedule_tail) begin
        schedule_tail <= 1'b1;
      end else begin
        schedule_valid <= 1'b0;
      end
      if (pick_core) begin
        core_priority <= winner_above;
      end
      pick <= core_turn ? winner : 16'd0;
      tail <= pick;
      response_picked <= pick_response;
    end
  end

  // Gate the clock of the pick fields instead of holding them by a mux. The row goes to a
  // register of its own, so that the read address net to every SRAM drives nothing else.
  // A configuration response loads a core's head as well, which only the core reads use.
  logic schedule_clock;

  ntx_clock_gate schedule_gate (
    .clock       (clock),
    .enable      (pick_now),
    .test_enable (scan_en),
    .gated_clock (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    schedule_core <= winner_head.core;
    schedule_slot <= winner_head.slot;
    schedule_last <= winner_head.last;
    schedule_skew <= winner_head.skew;
    read_row <= {winner_head.core, winner_head.slot[2:1]};
  end

  // Decode the bank reads of the head or tail half
  logic reading;

  assign reading = schedule_valid & ~schedule_response;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      logic [3:0] word;
      word = 4'(bank) - schedule_skew;
      read_enable[bank] = reading & (word[3:2] == {1'b0, schedule_tail}) & (word[2:0] <= schedule_last);
      read_lane[bank] = word[1:0];
    end
  end

  // Read data stage
  logic        data_valid;
  logic        data_head;
  logic        data_response;
  logic        data_response_select;
  logic [31:0] data_side;

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_head <= 1'b0;
      data_response <= 1'b0;
      data_response_select <= 1'b0;
      data_side <= '0;
    end else begin
      data_valid <= schedule_valid;
      data_head <= ~schedule_tail;
      data_response <= schedule_response;
      data_response_select <= schedule_valid & schedule_response & ~schedule_tail;
      if (!schedule_valid || schedule_tail) begin
        data_side <= '0;
      end else if (schedule_response) begin
        data_side <= {20'd0, 4'd2, 3'd0, 4'd0, 1'b1};
      end else begin
        data_side <= {20'd0, {1'b0, schedule_last} + 4'd1, schedule_slot, schedule_core, 1'b0};
      end
    end
  end

  // Join the two gather chains into the flit register
  logic [3:0][63:0] gathered;

  ntx_gather gather (
    .west_lanes      (west_lanes),
    .east_lanes      (east_lanes),
    .response_select (data_response_select),
    .response_header (response_header),
    .response_value  (response_value),
    .flit            (gathered)
  );

  logic        flit_valid;
  logic        flit_head;
  logic        flit_response;
  logic        flit_clock;
  logic [255:0] flit_data;
  logic [31:0]  flit_side;

  always_ff @(posedge clock) begin
    if (reset) begin
      flit_valid <= 1'b0;
      flit_head <= 1'b0;
      flit_response <= 1'b0;
    end else begin
      flit_valid <= data_valid;
      flit_head <= data_head;
      flit_response <= data_response;
    end
  end

  ntx_clock_gate flit_gate (
    .clock       (clock),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clock (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit_data <= gathered;
    flit_side <= data_side;
  end

  // Output register
  logic output_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      mesh_valid <= 1'b0;
      message_sent <= 1'b0;
      response_left <= 1'b0;
    end else begin
      mesh_valid <= flit_valid;
      message_sent <= flit_valid & flit_head & ~flit_response;
      response_left <= flit_valid & ~flit_head & flit_response;
    end
  end

  ntx_clock_gate output_gate (
    .clock       (clock),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    mesh_flit <= flit_data;
    mesh_side <= flit_side;
  end

endmodule
