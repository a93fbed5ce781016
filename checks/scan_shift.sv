// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 8192;
  localparam int LEAST_WINDOW = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  // Pins
  logic clk_scan = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [15:0] core_credit;
  wire [15:0] core_free_valid;
  wire [47:0] core_free_slot;
  wire mesh_valid;
  wire [255:0] mesh_flit;
  wire [31:0] mesh_side;
  wire cfg_ready;

  // Hold the functional clock and inputs still, and shift on clk_scan
  mynah_ntx dut (
    .clk_core        (1'b0),
    .rst_core_n      (1'b1),
    .core_valid      (16'h0),
    .core_op         (32'h0),
    .core_slot       (48'h0),
    .core_word       (48'h0),
    .core_data       (1024'h0),
    .core_credit     (core_credit),
    .core_free_valid (core_free_valid),
    .core_free_slot  (core_free_slot),
    .mesh_valid      (mesh_valid),
    .mesh_flit       (mesh_flit),
    .mesh_side       (mesh_side),
    .mesh_credit     (1'b0),
    .cfg_valid       (1'b0),
    .cfg_ready       (cfg_ready),
    .cfg_data        (32'h0),
    .clk_scan        (clk_scan),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  logic sent [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];
  logic [31:0] pattern [CHAINS];
  int cycles;
  int failures;

  // Match the output against the input delayed by lag cycles, with polarity as the expected inversion
  function automatic bit follows(int chain, int lag, logic polarity);
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ polarity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Describe a failing chain by the lag and polarity at which its output does match
  task automatic diagnose(int chain);
    for (int lag = 0; lag + LEAST_WINDOW <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows(chain, lag, 1'(polarity))) begin
          if (lag + 1 != length[chain]) begin
            $display("scan shift: chain %0d FAILED, it is %0d flip-flops long, not %0d", chain, lag + 1, length[chain]);
          end else begin
            $display("scan shift: chain %0d FAILED, its data arrive %s, but %0d flip-flops should leave them %s", chain,
                     polarity ? "inverted" : "true", length[chain], length[chain] % 2 ? "inverted" : "true");
          end
          return;
        end
      end
    end
    $display("scan shift: chain %0d FAILED, scan_out[%0d] follows scan_in[%0d] at no length (broken, crossed or unknown)",
             chain, chain, chain);
  endtask

  initial begin
    int longest;

    // read the stitched lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + LEAST_WINDOW;
    if (cycles > MOST_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flip-flops need more than %0d cycles", longest, MOST_CYCLES);
    end
    $display("scan shift: %0d chains, longest %0d flip-flops, %0d shift cycles", CHAINS, longest, cycles);

    // Give every chain its own pseudo-random sequence, so that a chain crossed to another does not match.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end

    // shift on the rising edge and sample just before the next input change
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        sent[chain][cycle] = pattern[chain][0];
      end
      #(HALF_PERIOD_NS) clk_scan = 1'b1;
      #(HALF_PERIOD_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1.0 clk_scan = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // A chain of n flip-flops delivers each bit n - 1 samples later, inverted n times.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, length[chain] - 1, 1'(length[chain] % 2))) begin
        $display("scan shift: chain %0d passes, %0d flip-flops, data %s", chain, length[chain],
                 length[chain] % 2 ? "inverted" : "true");
      end else begin
        failures++;
        diagnose(chain);
      end
    end

    if (failures) begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
