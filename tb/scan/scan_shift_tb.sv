// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: scan enable high and both clocks at the shift rate. The
  // functional inputs stay open, since no flop takes its D input here.
  trc dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Inputs change and outputs are sampled with the clocks low, half a period
  // from each rising edge.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int failed;
  int given_length;
  int given_invert;
  logic [31:0] lfsr;

  initial begin
    if (!$value$plusargs("seed=%h", lfsr) || lfsr == 0) begin
      lfsr = 32'h1;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      // Galois LFSR, taps 32, 22, 2 and 1
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED_BITS; bit_index++) begin
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  end

  // shift and compare
  // After cycle c's rising edge the last flop of a chain of length L holds
  // the bit that went in at cycle c - L + 1, so the value seen before edge c
  // is the one driven L cycles earlier.
  initial begin
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle - length[chain];
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %0d checked %0d mismatches %0d first %0d",
               chain, length[chain], invert[chain], CHECKED_BITS, mismatches[chain], first_mismatch[chain]);
      failed += mismatches[chain];
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (MAX_LENGTH + CHECKED_BITS + 16));
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end
endmodule
