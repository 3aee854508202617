`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_lengths.svh"

  localparam int PATTERN = 256;          // bits checked at every chain's output
  localparam real PERIOD_NS = 10.0;      // shift clock

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // CLOCKS AND TEST CONTROLS
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  // Only the clocks, resets and test ports are driven. In shift every flop
  // takes its scan input, so the functional inputs do not matter.
`ifdef BLOCK
  vperm dut (
    .clk_i       (clk),
    .rst_ni      (1'b1),
    .hclk_i      (clk),
    .hresetn_i   (1'b1),
    .scan_en_i   (scan_en),
    .test_mode_i (1'b1),
    .scan_in_i   (scan_in),
    .scan_out_o  (scan_out)
  );
`else
  vperm_tile dut (
    .clk_i       (clk),
    .rst_ni      (1'b1),
    .tile_id_i   (3'd0),
    .scan_en_i   (scan_en),
    .test_mode_i (1'b1),
    .scan_in_i   (scan_in),
    .scan_out_o  (scan_out)
  );
`endif

  // PATTERN
  // Each chain gets its own pseudo-random stream, so that a chain that is
  // shorter, longer or joined to another one shows mismatches.
  bit [CYCLES-1:0] sent [CHAINS];

  initial begin
    bit [31:0] state;
    foreach (sent[chain]) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // Bit c enters at the clock edge that ends cycle c and reaches the output
  // after exactly LENGTH edges. Every SDFH stage inverts, so an odd chain
  // returns the complement.
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int failed;
    bit expected;
    foreach (wrong[chain]) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (sent[chain])
        scan_in[chain] = sent[chain][cycle];
      @(negedge clk);
      foreach (sent[chain]) begin
        int shifted;
        shifted = cycle + 1 - LENGTH[chain];
        if (shifted < 0 || shifted >= PATTERN)
          continue;
        expected = sent[chain][shifted] ^ LENGTH[chain][0];
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end else begin
          continue;
        end
        if (first_wrong[chain] < 0)
          first_wrong[chain] = shifted;
      end
    end

    failed = 0;
    foreach (wrong[chain]) begin
      if (wrong[chain] || unknown[chain]) begin
        failed++;
        $error("FAIL: chain %0d of %0d flops: %0d of %0d bits wrong and %0d unknown at scan_out_o[%0d], first at bit %0d",
               chain, LENGTH[chain], wrong[chain], PATTERN, unknown[chain], chain, first_wrong[chain]);
      end else begin
        $display("chain %0d: %0d bits out of scan_out_o[%0d] after exactly %0d cycles", chain, PATTERN, chain, LENGTH[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d passed, %0d failed", CHAINS, CHAINS - failed, failed);
    $finish;
  end

endmodule
