// Reset from unknown state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORES = 16;
  localparam int PORT_CREDITS = 4;
  localparam int RESET_CYCLES = 4;
  localparam int MESH_LOOP = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int SENDING_CORES = 4;
  localparam int WORDS = 8;
  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] COMMIT = 2'd1;

  // Pins
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [15:0] core_valid = '0;
  logic [31:0] core_op = '0;
  logic [47:0] core_slot = '0;
  logic [47:0] core_word = '0;
  logic [1023:0] core_data = '0;
  wire [15:0] core_credit;
  wire [15:0] core_free_valid;
  wire [47:0] core_free_slot;
  wire mesh_valid;
  wire [255:0] mesh_flit;
  wire [31:0] mesh_side;
  logic mesh_credit = 1'b0;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  logic [31:0] cfg_data = '0;
  wire [15:0] scan_out;

  mynah_ntx dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_valid      (core_valid),
    .core_op         (core_op),
    .core_slot       (core_slot),
    .core_word       (core_word),
    .core_data       (core_data),
    .core_credit     (core_credit),
    .core_free_valid (core_free_valid),
    .core_free_slot  (core_free_slot),
    .mesh_valid      (mesh_valid),
    .mesh_flit       (mesh_flit),
    .mesh_side       (mesh_side),
    .mesh_credit     (mesh_credit),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .clk_scan        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  int period_ps;
  int edges;
  int failures;
  int unknown_samples [string];
  int credits [CORES];
  int stores_sent [CORES];
  int returns;
  int flits;
  int responses;
  int beats;
  int credit_due [$];
  bit ready_before;

  // Count every unknown sample, and print the first of each output
  task automatic check_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        $display("reset x: %s is %b at rising edge %0d", name, value, edges);
      end
      unknown_samples[name]++;
    end
  endtask

  // Accept only low while the reset holds the registers
  task automatic check_low(string name, logic [15:0] value);
    if (value !== '0) begin
      failures++;
      $display("reset x: %s is %b during reset, at rising edge %0d", name, value, edges);
    end
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) begin
      $fatal(1, "reset x: no +period_ps");
    end
    forever begin
      #((period_ps / 2) * 1ps) clk_core = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    edges++;
  end

  // Sample at the falling edge and drive the inputs for the next rising edge
  initial begin
    int last_edge;

    $display("reset x: reset low for %0d cycles from an unknown start, period %0d ps", RESET_CYCLES, period_ps);
    last_edge = RESET_CYCLES + 2 + IDLE_CYCLES + SENDING_CORES * (WORDS + 1) + DRAIN_CYCLES;
    while (edges < last_edge) begin
      @(negedge clk_core);

      // Hold rst_core_n low for the stated least length, then release it before the next edge.
      if (edges == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        $display("reset x: rst_core_n rises after rising edge %0d", edges);
      end

      // The reset reaches the control registers at the third edge after rst_core_n falls, and releases them
      // at the third edge after it rises.
      if (edges >= 3 && edges < RESET_CYCLES + 3) begin
        check_low("core_credit", core_credit);
        check_low("core_free_valid", core_free_valid);
        check_low("mesh_valid", mesh_valid);
        check_low("cfg_ready", cfg_ready);
      end
      if (edges >= RESET_CYCLES + 3) begin
        check_known("core_credit", core_credit);
        check_known("core_free_valid", core_free_valid);
        check_known("mesh_valid", mesh_valid);
        check_known("cfg_ready", cfg_ready);
      end
      // scan_out is not a control output. In func mode it shows the last
      // flip-flop of each chain, often a flit register that has no reset.
      if (edges == RESET_CYCLES + 3) begin
        $display("reset x: first cycle after reset, cfg_ready %b, core_credit %h", cfg_ready, core_credit);
      end
      if (edges < RESET_CYCLES + 3) begin
        continue;
      end

      // count what the outputs returned
      for (int core = 0; core < CORES; core++) begin
        credits[core] += core_credit[core] === 1'b1;
        returns += core_free_valid[core] === 1'b1;
      end
      if (mesh_valid === 1'b1) begin
        flits++;
        responses += (flits % 2 == 1) && mesh_side[0] === 1'b1;
        credit_due.push_back(edges + MESH_LOOP);
      end
      beats += cfg_valid && ready_before;
      ready_before = cfg_ready === 1'b1;

      // return the mesh credits one loop after their flits
      mesh_credit = credit_due.size() > 0 && credit_due[0] <= edges;
      if (mesh_credit) begin
        void'(credit_due.pop_front());
      end

      // After the idle stretch, read ID once and send one eight-word message from each of a few cores.
      cfg_valid = edges >= RESET_CYCLES + 3 + IDLE_CYCLES && beats == 0;
      cfg_data = {2'd0, 6'd0, 8'h5A, 16'h0000};
      core_valid = '0;
      for (int core = 0; core < SENDING_CORES; core++) begin
        if (edges >= RESET_CYCLES + 3 + IDLE_CYCLES && stores_sent[core] <= WORDS && credits[core] > 0) begin
          core_valid[core] = 1'b1;
          core_op[2*core +: 2] = stores_sent[core] < WORDS ? WRITE : COMMIT;
          core_slot[3*core +: 3] = 3'd0;
          core_word[3*core +: 3] = stores_sent[core] < WORDS ? 3'(stores_sent[core]) : 3'(WORDS - 1);
          core_data[64*core +: 64] = {32'(core), 32'(stores_sent[core])};
          credits[core]--;
          stores_sent[core]++;
        end
      end
      if (edges == RESET_CYCLES + 3 + IDLE_CYCLES) begin
        $display("reset x: idle until rising edge %0d, now sending", edges);
      end
    end

    // Every unknown sample of a control output is a failure.
    foreach (unknown_samples[name]) begin
      failures++;
      $display("reset x: %s unknown in %0d cycles after reset", name, unknown_samples[name]);
    end

    // Confirm that the traffic ran, so that the outputs were seen in use.
    for (int core = 0; core < CORES; core++) begin
      if (credits[core] != PORT_CREDITS) begin
        failures++;
        $display("reset x: core %0d holds %0d credits at the end, not %0d", core, credits[core], PORT_CREDITS);
      end
    end
    if (flits != 2 * (SENDING_CORES + 1) || responses != 1 || returns != SENDING_CORES || cfg_ready !== 1'b1) begin
      failures++;
      $display("reset x: traffic did not complete: %0d flits, %0d responses, %0d slot returns, cfg_ready %b",
               flits, responses, returns, cfg_ready);
    end
    $display("reset x: %0d flits, %0d configuration response, %0d slot returns, %0d cycles", flits, responses, returns,
             edges);

    if (failures) begin
      $error("reset x: FAIL, %0d faults", failures);
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
