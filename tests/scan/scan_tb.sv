// Scan shift testbench

`timescale 1ns / 10ps

module scan_tb;

  // CHAINS, PATTERN, LONGEST, chain_length() and chain_invert() come from the chain trace
  `include "scan_chains.svh"

  localparam int CYCLES = PATTERN + LONGEST;
  localparam int PROGRESS = 1000;

`ifdef VERILATOR
  localparam bit FOUR_STATE = 1'b0;
`else
  localparam bit FOUR_STATE = 1'b1;
`endif

  // clocks at 100 MHz, ring_clk a quarter period behind core_clk
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #7.5;
    forever #5 ring_clk = ~ring_clk;
  end

  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .core_clk  (core_clk),
    .ring_clk  (ring_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit driven [CHAINS * CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int seed;

  initial begin
    int failed;
    logic observed;
    logic expected;
    string sense;
    string unknown_note;

    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_length(c);
      invert[c] = chain_invert(c);
      checked[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_mismatch[c] = -1;
    end

    failed = 0;

    // Hold shift mode from the first edge
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d random bits (seed %0d) through %0d chains, longest %0d flops, %0d cycles",
             PATTERN, seed, CHAINS, LONGEST, CYCLES);

    // Sample every output, then drive the next input bit, at each falling edge of core_clk
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c];
        if (length[c] > 0 && cycle >= length[c] && cycle - length[c] < PATTERN) begin
          expected = driven[c * CYCLES + cycle - length[c]] ^ invert[c];
          checked[c]++;
          if (observed !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
        if (cycle >= (length[c] > 0 ? length[c] : LONGEST) && observed !== 1'b0 && observed !== 1'b1) begin
          unknowns[c]++;
        end
        driven[c * CYCLES + cycle] = $random(seed);
        scan_in[c] = driven[c * CYCLES + cycle];
      end
      if ((cycle + 1) % PROGRESS == 0) begin
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      sense = invert[c] ? "inverting" : "not inverting";
      unknown_note = "";
      if (FOUR_STATE) begin
        unknown_note = $sformatf(", %0d unknown", unknowns[c]);
      end
      if (length[c] <= 0) begin
        $display("scan: chain %0d: no traced length%s after %0d cycles: FAIL", c, unknown_note, LONGEST);
        failed++;
      end else if (mismatches[c] || unknowns[c] || checked[c] != PATTERN) begin
        $display("scan: chain %0d: length %0d, %s: %0d of %0d bits wrong%s, first at cycle %0d: FAIL",
                 c, length[c], sense, mismatches[c], checked[c], unknown_note, first_mismatch[c]);
        failed++;
      end else begin
        $display("scan: chain %0d: length %0d, %s: %0d of %0d bits right%s: PASS",
                 c, length[c], sense, checked[c], checked[c], unknown_note);
      end
    end

    if (failed) begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SIM PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
