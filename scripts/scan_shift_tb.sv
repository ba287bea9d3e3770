// Shifts a pattern through every scan chain of a netlist and checks what comes out of scan_out.

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 64;
  localparam real PERIOD = 10.0;

  logic                clk = 1'b0;
  logic                aclk = 1'b0;
  logic                rst_n = 1'b1;
  logic                aresetn = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  logic [PATTERN-1:0]  pattern [CHAINS];
  int                  matched [CHAINS];
  int                  unknown [CHAINS];
  int                  first_error [CHAINS];
  int                  cycles;
  int                  failures;

  vrf dut (
    .clk     (clk),
    .aclk    (aclk),
    .rst_n   (rst_n),
    .aresetn (aresetn),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    // PATTERNS
    // A different pseudo-random word for each chain, so that a chain one flop short or long, or two
    // chains crossed, cannot match.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 64'h9e37_79b9_7f4a_7c15 ^ (64'hbf58_476d_1ce4_e5b9 * (chain + 1));
      pattern[chain] = pattern[chain] ^ (pattern[chain] >> 29);
      matched[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      cycles = (LENGTH[chain] > cycles) ? LENGTH[chain] : cycles;
    cycles += PATTERN;

    // SHIFT
    // Both clocks run at the shift period with their edges together. scan_in moves with the clocks low,
    // and scan_out is read just before each rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = cycle - LENGTH[chain];
        if (INTACT[chain] && bit_index >= 0 && bit_index < PATTERN) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] == (pattern[chain][bit_index] ^ INVERTED[chain]))
            matched[chain]++;
          else if (first_error[chain] < 0)
            first_error[chain] = bit_index;
        end
      end
      #(PERIOD * 0.1);
      clk = 1'b1;
      aclk = 1'b1;
      #(PERIOD * 0.5);
      clk = 1'b0;
      aclk = 1'b0;
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!INTACT[chain]) begin
        $display("chain %2d: not shifted, its structure is broken", chain);
        failures++;
      end
      else if (matched[chain] == PATTERN) begin
        $display("chain %2d: %4d flops, %0d of %0d bits out as shifted in", chain, LENGTH[chain], matched[chain], PATTERN);
      end
      else begin
        $display("FAIL: chain %2d, %4d flops, %0d of %0d bits out as shifted in, %0d unknown, first wrong bit %0d",
                 chain, LENGTH[chain], matched[chain], PATTERN, unknown[chain], first_error[chain]);
        failures++;
      end
    end
    $display("SHIFT DONE, %0d cycles, %0d chains failed", cycles, failures);
    $finish;
  end

endmodule
