`timescale 1ns/1ps
// Scan shift testbench

// The script writes the chain count, the cycle count and the instance
`include "scan_dut.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  // Test clock at 40 ns, shift mode throughout
  logic test_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20.0 test_clk = !test_clk;

  `SCAN_DUT

  // Bits driven and seen at every cycle
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  integer length [CHAINS];
  integer invert [CHAINS];

  integer seed = 1;
  integer value;
  integer lost_total = 0;
  integer lost;
  integer compared;
  integer first_lost;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) value = 0;
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) value = 0;
      invert[chain] = value;
    end

    // Random bits for every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) driven[cycle][chain] = $random(seed);
    end

    // Drive on the falling edge and sample the previous shift there too
    $display("scan_shift: shifting %0d chains for %0d cycles of test_clk", CHAINS, CYCLES);
    $fflush();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clk);
      if (cycle > 0) seen[cycle - 1] = scan_out;
      scan_in = driven[cycle];
      if (cycle % 200 == 199) begin
        $display("scan_shift: %0d cycles at %0.1f ns", cycle + 1, $realtime);
        $fflush();
      end
    end
    @(negedge test_clk);
    seen[CYCLES - 1] = scan_out;

    // The bit driven before rising edge t leaves a chain of L flops after edge t + L - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      lost = 0;
      compared = 0;
      first_lost = -1;
      for (int cycle = (length[chain] > 0 ? length[chain] - 1 : 0); cycle < CYCLES; cycle++) begin
        compared = compared + 1;
        if (length[chain] < 1 || seen[cycle][chain] !== (driven[cycle - length[chain] + 1][chain] ^ invert[chain][0])) begin
          lost = lost + 1;
          if (first_lost < 0) first_lost = cycle;
        end
      end
      if (lost == 0) begin
        $display("scan_shift: chain %0d: %0d flops, %0d bits through, none lost", chain, length[chain], compared);
      end else begin
        $display("scan_shift: chain %0d: %0d flops, %0d of %0d bits lost, first at cycle %0d (seen %b)",
                 chain, length[chain], lost, compared, first_lost, seen[first_lost][chain]);
      end
      lost_total = lost_total + lost;
    end

    if (lost_total == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, %0d bits lost", lost_total);
    $finish;
  end

endmodule
