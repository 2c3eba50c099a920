// Shifts a pattern through every traced chain and compares each scan_out.
module scan_shift_tb;
`include "scan_shift_chains.svh"

  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = 2 * FLUSH + 2 * CHAINS;

  logic core_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `SCAN_DUT

  // 0011 repeated, then a single 1, each chain at its own phase
  function automatic bit pattern(int chain, int cycle);
    if (cycle < FLUSH)
      return 1'(((cycle + chain) >> 1) & 1);
    return cycle == FLUSH + 2 * chain;
  endfunction

  int errors [CHAINS];
  int first [CHAINS];
  bit expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[SCAN_IN_BIT[chain]] = pattern(chain, cycle);
      #4;

      // scan_out before this edge holds what went in LENGTH edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain];
          if (scan_out[SCAN_OUT_BIT[chain]] !== expected) begin
            if (errors[chain] == 0)
              first[chain] = cycle;
            errors[chain]++;
          end
        end
      end
      #1 core_clk = 1'b1;
      #5 core_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN scan_out %0d errors %0d first %0d", SCAN_OUT_BIT[chain], errors[chain], first[chain]);
    $display("SHIFTED %0d cycles", CYCLES);
    $finish;
  end

endmodule
