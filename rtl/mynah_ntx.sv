// Mynah-NTX top

module mynah_ntx #(
  parameter int SLOTS_PER_CORE = 6,
  parameter int PORT_CREDITS = 4,
  parameter int MESH_CREDITS = 12
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic [15:0]   core_valid,
  input  logic [31:0]   core_op,
  input  logic [47:0]   core_slot,
  input  logic [47:0]   core_word,
  input  logic [1023:0] core_data,
  output logic [15:0]   core_credit,
  output logic [15:0]   core_free_valid,
  output logic [47:0]   core_free_slot,

  output logic          mesh_valid,
  output logic [255:0]  mesh_flit,
  output logic [31:0]   mesh_side,
  input  logic          mesh_credit,

  input  logic          cfg_valid,
  output logic          cfg_ready,
  input  logic [31:0]   cfg_data,

  input  logic          clk_scan,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Clock and reset
  logic clock;
  logic reset;

  ntx_clock_mux clock_mux (
    .functional_clock (clk_core),
    .test_clock       (clk_scan),
    .select_test      (scan_mode),
    .clock            (clock)
  );

  ntx_reset_sync reset_sync (
    .clock         (clock),
    .reset_n_async (rst_core_n),
    .reset         (reset)
  );

  // Tie the scan outputs low until the layout flow stitches the chains and replaces the tie
  assign scan_out = '0;

  // Mark scan_in as read, because only the stitched chains use it
  logic scan_in_unused;

  assign scan_in_unused = &{1'b0, scan_in};

  // Port, tracker, bank and egress wiring
  logic [15:0][15:0]       request_banks;
  logic [15:0][63:0]       request_data;
  logic [15:0][1:0]        request_row;
  logic [15:0][15:0]       bank_grant;
  logic [15:0][15:0]       port_grant;
  logic [15:0]             granted;
  logic [15:0][15:0]       bank_request;

  logic [15:0]             head_ready;
  logic [15:0][2:0]        head_slot;
  logic [15:0][2:0]        head_last;
  logic [15:0][3:0]        head_skew;
  logic [15:0]             pick;
  logic [15:0]             tail;
  logic [15:0]             drop;
  logic [15:0]             error;

  logic [15:0]             read_enable;
  logic [5:0]              read_row;
  logic [15:0][1:0]        read_lane;

  // Keep each bank's gather output as a net, because a flat build otherwise folds the chain
  // into a tree that converges at the egress again
  (* keep *)
  logic [15:0][3:0][63:0]  gather_chain;

  logic                    response_valid;
  logic [31:0]             response_header;
  logic [31:0]             response_value;
  logic                    response_picked;
  logic                    response_left;
  logic                    message_sent;

  // Transpose requests and grants between ports and banks
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int port = 0; port < 16; port++) begin
        bank_request[bank][port] = request_banks[port][bank];
        port_grant[port][bank] = bank_grant[bank][port];
      end
    end
    for (int port = 0; port < 16; port++) begin
      granted[port] = |port_grant[port];
    end
  end

  // Core ports and slot trackers
  for (genvar core = 0; core < 16; core++) begin : cores
    logic [2:0] op_slot;
    logic [2:0] op_word;
    logic       op_commit;
    logic       op_squash;
    logic       write_allowed;
    logic       op_error;
    logic       mask_valid;
    logic [2:0] mask_slot;
    logic [2:0] mask_word;
    logic       return_valid;
    logic [2:0] return_slot;

    ntx_port #(
      .CORE           (core),
      .SLOTS_PER_CORE (SLOTS_PER_CORE),
      .PORT_CREDITS   (PORT_CREDITS)
    ) port (
      .clock           (clock),
      .reset           (reset),
      .scan_en         (scan_en),
      .core_valid      (core_valid[core]),
      .core_op         (core_op[2*core +: 2]),
      .core_slot       (core_slot[3*core +: 3]),
      .core_word       (core_word[3*core +: 3]),
      .core_data       (core_data[64*core +: 64]),
      .core_credit     (core_credit[core]),
      .core_free_valid (core_free_valid[core]),
      .core_free_slot  (core_free_slot[3*core +: 3]),
      .op_slot         (op_slot),
      .op_word         (op_word),
      .op_commit       (op_commit),
      .op_squash       (op_squash),
      .write_allowed   (write_allowed),
      .op_error        (op_error),
      .mask_valid      (mask_valid),
      .mask_slot       (mask_slot),
      .mask_word       (mask_word),
      .return_valid    (return_valid),
      .return_slot     (return_slot),
      .request_banks   (request_banks[core]),
      .request_data    (request_data[core]),
      .request_row     (request_row[core]),
      .granted         (granted[core]),
      .error           (error[core])
    );

    ntx_slot_tracker #(
      .CORE           (core),
      .SLOTS_PER_CORE (SLOTS_PER_CORE)
    ) tracker (
      .clock         (clock),
      .reset         (reset),
      .op_slot       (op_slot),
      .op_word       (op_word),
      .op_commit     (op_commit),
      .op_squash     (op_squash),
      .write_allowed (write_allowed),
      .op_error      (op_error),
      .mask_valid    (mask_valid),
      .mask_slot     (mask_slot),
      .mask_word     (mask_word),
      .return_valid  (return_valid),
      .return_slot   (return_slot),
      .head_ready    (head_ready[core]),
      .head_slot     (head_slot[core]),
      .head_last     (head_last[core]),
      .head_skew     (head_skew[core]),
      .pick          (pick[core]),
      .tail          (tail[core]),
      .drop          (drop[core])
    );
  end

  // Message buffer banks
  // Chain the gather from each end of the row toward the egress, banks 0 to 7 and 15 to 8, so
  // that every cut of the strip carries one flit's width.
  for (genvar bank = 0; bank < 16; bank++) begin : banks
    logic [3:0][63:0] gather_in;

    if (bank == 0 || bank == 15) begin : chain_end
      assign gather_in = '0;
    end else if (bank < 8) begin : chain_west
      assign gather_in = gather_chain[bank - 1];
    end else begin : chain_east
      assign gather_in = gather_chain[bank + 1];
    end

    ntx_bank bank_unit (
      .clock        (clock),
      .reset        (reset),
      .scan_en      (scan_en),
      .request      (bank_request[bank]),
      .request_data (request_data),
      .request_row  (request_row),
      .grant        (bank_grant[bank]),
      .read_enable  (read_enable[bank]),
      .read_row     (read_row),
      .read_lane    (read_lane[bank]),
      .gather_in    (gather_in),
      .gather_out   (gather_chain[bank])
    );
  end

  // Egress
  ntx_egress #(
    .MESH_CREDITS (MESH_CREDITS)
  ) egress (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_ready      (head_ready),
    .head_slot       (head_slot),
    .head_last       (head_last),
    .head_skew       (head_skew),
    .pick            (pick),
    .tail            (tail),
    .response_valid  (response_valid),
    .response_header (response_header),
    .response_value  (response_value),
    .response_picked (response_picked),
    .response_left   (response_left),
    .message_sent    (message_sent),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_lane       (read_lane),
    .west_lanes      (gather_chain[7]),
    .east_lanes      (gather_chain[8]),
    .mesh_credit     (mesh_credit),
    .mesh_valid      (mesh_valid),
    .mesh_flit       (mesh_flit),
    .mesh_side       (mesh_side)
  );

  // Configuration
  ntx_config #(
    .SLOTS_PER_CORE (SLOTS_PER_CORE),
    .PORT_CREDITS   (PORT_CREDITS),
    .MESH_CREDITS   (MESH_CREDITS)
  ) configuration (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .response_valid  (response_valid),
    .response_header (response_header),
    .response_value  (response_value),
    .response_picked (response_picked),
    .response_left   (response_left),
    .message_sent    (message_sent),
    .drop            (drop),
    .error           (error)
  );

endmodule
