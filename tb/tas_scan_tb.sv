// Scan shift testbench

`timescale 1ns / 1ps

module tas_scan_tb;

  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 20;
  localparam int LEAST_WINDOW = 32;

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  `include "scan_dut.svh"

  bit pattern [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  bit unknown [CHAINS][CYCLES];

  function automatic logic [63:0] next_state(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Smallest delay at which the output repeats the input to the end, times 2, plus 1 if inverted; or -1
  function automatic int follows(int chain);
    for (int delay = 0; delay <= CYCLES - LEAST_WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = !unknown[chain][cycle] && observed[chain][cycle] == (pattern[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          return 2 * delay + polarity;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    logic [63:0] state;
    int failed;

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(SEED) << 16) ^ 64'(chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[40];
      end
    end

    // Shift, sampling each output before the rising edge
    $display("scan_shift: shifting %0d cycles into %0d chains at once", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain] === 1'b1;
        unknown[chain][cycle] = $isunknown(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD / 2);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Compare each output with its input delayed by the chain length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknowns;
      int first;
      int delay;
      string polarity;
      length = $signed(LENGTHS[32*chain +: 32]);
      if (length < 0) begin
        $display("scan_shift: chain %0d FAIL not traced, so not compared", chain);
        failed++;
        continue;
      end
      mismatches = 0;
      unknowns = 0;
      first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (unknown[chain][cycle]) begin
          unknowns++;
        end else if (observed[chain][cycle] != (pattern[chain][cycle - length] ^ INVERT[chain])) begin
          mismatches++;
        end else begin
          continue;
        end
        if (first < 0) begin
          first = cycle;
        end
      end
      if (INVERT[chain]) begin
        polarity = "inverted";
      end else begin
        polarity = "not inverted";
      end
      if (mismatches == 0 && unknowns == 0) begin
        $display("scan_shift: chain %0d PASS %0d flops, %s, %0d bits compared", chain, length, polarity,
                 CYCLES - length);
        continue;
      end
      failed++;
      delay = follows(chain);
      $display("scan_shift: chain %0d FAIL %0d flops, %0d of %0d bits wrong and %0d unknown from cycle %0d",
               chain, length, mismatches, CYCLES - length, unknowns, first);
      if (delay >= 0 && delay % 2 == 1) begin
        $display("scan_shift: chain %0d repeats its input inverted after %0d cycles, where %0d cycles, %s, were expected",
                 chain, delay / 2, length, polarity);
      end else if (delay >= 0) begin
        $display("scan_shift: chain %0d repeats its input after %0d cycles, where %0d cycles, %s, were expected",
                 chain, delay / 2, length, polarity);
      end else begin
        $display("scan_shift: chain %0d repeats its input at no delay from 0 to %0d cycles", chain,
                 CYCLES - LEAST_WINDOW);
      end
    end

    $display("scan_shift: bench %s, %0d of %0d chains failed", failed == 0 ? "PASS" : "FAIL", failed, CHAINS);
    $finish;
  end

endmodule
