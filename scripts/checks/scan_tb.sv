// Scan shift through every chain of a stitched netlist, at the slice level with SCAN_SLICE defined
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_SLICE
  localparam int CHAINS = 12;
  localparam string LEVEL = "rto_slice";
`else
  localparam int CHAINS = 52;
  localparam string LEVEL = "rto_engine";
`endif
  localparam int MAX_FLOPS = 1000;
  localparam int FLUSH_CYCLES = MAX_FLOPS + 200;
  localparam int PATTERN_CYCLES = 2 * FLUSH_CYCLES;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift together at 100 MHz
  always #5.0 clk = ~clk;

`ifdef SCAN_SLICE
  rto_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rto_engine dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_start (1'b0)
  );
`endif

  // Stimulus and capture
  // We flush zeros first, so that each chain's output settles to its parity (SDFH stores QN, so a chain inverts at
  // every flop). Then a one followed by a random pattern goes in; the one gives the length, and the pattern must come
  // out of that chain alone, complemented where the parity is odd.
  bit   pattern [CHAINS][PATTERN_CYCLES];
  logic parity [CHAINS];
  logic seen [CHAINS][PATTERN_CYCLES];

  initial begin
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = (cycle == 0) ? 1'b1 : 1'($urandom);
    repeat (FLUSH_CYCLES) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      parity[chain] = scan_out[chain];
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // Length and integrity per chain
  task automatic check_chains();
    int expected = -1;
    int spares = -1;
    int failed = 0;
    int shortest = PATTERN_CYCLES;
    int longest = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int wrong = 0;
      if ($isunknown(parity[chain])) begin
        $display("scan: chain %0d: output unknown after %0d flush cycles", chain, FLUSH_CYCLES);
        failed++;
        continue;
      end
      for (int cycle = 1; cycle < PATTERN_CYCLES && length < 0; cycle++)
        if (seen[chain][cycle] !== parity[chain])
          length = cycle;
      if (length < 0) begin
        $display("scan: chain %0d: nothing came out in %0d cycles, output stays %b", chain, PATTERN_CYCLES,
                 parity[chain]);
        failed++;
        continue;
      end
      for (int cycle = length; cycle < PATTERN_CYCLES; cycle++)
        if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ parity[chain]))
          wrong++;
      if (wrong != 0 || length > MAX_FLOPS) begin
        $display("scan: chain %0d: %0d flops, %0d of %0d bits wrong", chain, length, wrong, PATTERN_CYCLES - length);
        failed++;
        continue;
      end
      shortest = (length < shortest) ? length : shortest;
      longest = (length > longest) ? length : longest;
      total += length;
    end
    void'($value$plusargs("flops=%d", expected));
    void'($value$plusargs("spares=%d", spares));
    if (spares < 0) begin
      $display("check-scan: FAIL, %s: no spare flop count given", LEVEL);
      $error("check-scan: no spare flop count");
    end else if (failed != 0 || total != expected) begin
      $display("check-scan: FAIL, %s: %0d of %0d chains broken or over %0d flops, %0d of %0d scan flops on sound chains",
               LEVEL, failed, CHAINS, MAX_FLOPS, total, expected);
      $error("check-scan: broken chains");
    end else begin
      $display("check-scan: PASS, %s: %0d chains, %0d flops, %0d to %0d a chain, %0d spare flops", LEVEL, CHAINS, total,
               shortest, longest, spares);
    end
  endtask

endmodule
