// Configuration port and registers

module ntx_config #(
  parameter int SLOTS_PER_CORE = 8,
  parameter int PORT_CREDITS = 4,
  parameter int MESH_CREDITS = 12
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  // configuration pins
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,

  // response to the egress
  output logic        response_valid,
  output logic [31:0] response_header,
  output logic [31:0] response_value,
  input  logic        response_picked,
  input  logic        response_left,

  // events
  input  logic        message_sent,
  input  logic [15:0] drop,
  input  logic [15:0] error
);

  localparam logic [31:0] ID_VALUE = 32'h4E54_5841;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 4'(PORT_CREDITS), 8'(MESH_CREDITS), 4'(SLOTS_PER_CORE)};

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd1;
  localparam logic [1:0] STATUS_RESERVED = 2'd2;

  // Track packet beats at the pins
  logic beat;
  logic second_beat;
  logic last_beat;
  logic waiting;

  assign beat = cfg_valid & cfg_ready;
  assign last_beat = beat & (second_beat | (cfg_data[31:30] != OP_WRITE));

  // Lower ready right after a last beat. This reads the opcode at the pin, ahead of its
  // register, because a registered copy would leave ready high for one more beat.
  always_ff @(posedge clock) begin
    if (reset) begin
      second_beat <= 1'b0;
      waiting <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (beat) begin
        second_beat <= ~second_beat & (cfg_data[31:30] == OP_WRITE);
      end
      if (last_beat) begin
        waiting <= 1'b1;
        cfg_ready <= 1'b0;
      end else if (response_left) begin
        waiting <= 1'b0;
        cfg_ready <= 1'b1;
      end else begin
        cfg_ready <= ~waiting;
      end
    end
  end

  // Beat register
  logic        beat_valid;
  logic        beat_second;
  logic [31:0] beat_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
    end else begin
      beat_valid <= beat;
      beat_second <= second_beat;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= cfg_data;
  end

  // Header of a write packet
  logic        header_load;
  logic        header_clock;
  logic [1:0]  header_op;
  logic [7:0]  header_tag;
  logic [15:0] header_address;

  assign header_load = beat_valid & ~beat_second;

  ntx_clock_gate header_gate (
    .clock       (clock),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_op <= beat_data[31:30];
    header_tag <= beat_data[23:16];
    header_address <= beat_data[15:0];
  end

  // Decode the packet once its last beat is registered
  logic        respond;
  logic        is_write;
  logic [1:0]  packet_op;
  logic [7:0]  packet_tag;
  logic [15:0] packet_address;
  logic [31:0] write_data;

  assign respond = beat_valid & (beat_second | (beat_data[31:30] != OP_WRITE));
  assign is_write = beat_second;
  assign packet_op = beat_second ? header_op : beat_data[31:30];
  assign packet_tag = beat_second ? header_tag : beat_data[23:16];
  assign packet_address = beat_second ? header_address : beat_data[15:0];
  assign write_data = beat_data;

  // Registers
  logic [31:0]       message_count;
  logic [31:0]       drop_count;
  logic [15:0][15:0] error_count;

  logic        hit_id;
  logic        hit_params;
  logic        hit_message;
  logic        hit_drop;
  logic [15:0] hit_error;
  logic        known;
  logic [31:0] read_value;

  always_comb begin
    hit_id = (packet_address == 16'h0000);
    hit_params = (packet_address == 16'h0004);
    hit_message = (packet_address == 16'h0008);
    hit_drop = (packet_address == 16'h000C);
    for (int core = 0; core < 16; core++) begin
      hit_error[core] = (packet_address == 16'h0040 + 16'(4 * core));
    end
    known = hit_id | hit_params | hit_message | hit_drop | (|hit_error);
  end

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_params) begin
      read_value = PARAMS_VALUE;
    end
    if (hit_message) begin
      read_value = message_count;
    end
    if (hit_drop) begin
      read_value = drop_count;
    end
    for (int core = 0; core < 16; core++) begin
      if (hit_error[core]) begin
        read_value = {16'd0, error_count[core]};
      end
    end
  end

  logic write_enable;

  assign write_enable = respond & is_write;

  // Build the response
  logic [1:0]  status;
  logic [31:0] value;
  logic        response_clock;

  always_comb begin
    if (packet_op != OP_READ && packet_op != OP_WRITE) begin
      status = STATUS_RESERVED;
    end else if (!known) begin
      status = STATUS_UNKNOWN;
    end else begin
      status = STATUS_DONE;
    end
    value = read_value;
    if (status != STATUS_DONE) begin
      value = '0;
    end else if (write_enable && (hit_message || hit_drop)) begin
      value = write_data;
    end else if (write_enable && (|hit_error)) begin
      value = {16'd0, write_data[15:0]};
    end
  end

  ntx_clock_gate response_gate (
    .clock       (clock),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_header <= {4'd0, status, packet_op, packet_tag, packet_address};
    response_value <= value;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (respond) begin
      response_valid <= 1'b1;
    end else if (response_picked) begin
      response_valid <= 1'b0;
    end
  end

  // Message count
  logic message_load;
  logic message_clock;

  assign message_load = reset | message_sent | (write_enable & hit_message);

  ntx_clock_gate message_gate (
    .clock       (clock),
    .enable      (message_load),
    .test_enable (scan_en),
    .gated_clock (message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (reset) begin
      message_count <= '0;
    end else if (write_enable && hit_message) begin
      message_count <= write_data;
    end else begin
      message_count <= message_count + 1'b1;
    end
  end

  // Drop count, summed a cycle late to keep the adder off the tracker outputs
  logic [4:0] drop_sum;
  logic [4:0] drops;
  logic       drop_load;
  logic       drop_clock;

  always_comb begin
    drop_sum = '0;
    for (int core = 0; core < 16; core++) begin
      drop_sum = drop_sum + 5'(drop[core]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drops <= '0;
    end else begin
      drops <= drop_sum;
    end
  end

  assign drop_load = reset | (drops != '0) | (write_enable & hit_drop);

  ntx_clock_gate drop_gate (
    .clock       (clock),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clock (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (reset) begin
      drop_count <= '0;
    end else if (write_enable && hit_drop) begin
      drop_count <= write_data;
    end else begin
      drop_count <= drop_count + 32'(drops);
    end
  end

  // Error counts, saturating
  for (genvar core = 0; core < 16; core++) begin : errors
    logic error_load;
    logic error_clock;

    assign error_load = reset | error[core] | (write_enable & hit_error[core]);

    ntx_clock_gate gate (
      .clock       (clock),
      .enable      (error_load),
      .test_enable (scan_en),
      .gated_clock (error_clock)
    );

    logic [15:0] count;

    always_ff @(posedge error_clock) begin
      if (reset) begin
        count <= '0;
      end else if (write_enable && hit_error[core]) begin
        count <= write_data[15:0];
      end else if (count != 16'hFFFF) begin
        count <= count + 1'b1;
      end
    end

    assign error_count[core] = count;
  end

endmodule
