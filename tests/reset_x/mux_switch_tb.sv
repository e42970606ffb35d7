`timescale 1ns/1ps
// Clock mux switching testbench

// The script writes the instance of the mux cone
`include "mux_dut.svh"

module mux_switch_tb;

  // Clocks at their own periods and phases
  logic core_clk = 1'b0;
  logic cap_hd_clk = 1'b0;
  logic cap_sd_clk = 1'b0;
  logic vo_hd_clk = 1'b0;
  logic vo_sd_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    #0.61;
    forever #(6.9444 / 2.0) core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #(13.468 / 2.0) cap_hd_clk = !cap_hd_clk;
  end

  initial begin
    #4.71;
    forever #(27.7778 / 2.0) cap_sd_clk = !cap_sd_clk;
  end

  initial begin
    #0.37;
    forever #(6.734 / 2.0) vo_hd_clk = !vo_hd_clk;
  end

  initial begin
    #2.9;
    forever #(13.8889 / 2.0) vo_sd_clk = !vo_sd_clk;
  end

  initial begin
    #3.13;
    forever #5.0 hclk = !hclk;
  end

  always #20.0 test_clk = !test_clk;

  logic test_mode = 1'b0;
  logic core_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic vo_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic sel_sd = 1'b0;

  logic clk_cap;
  logic clk_vo;

  `MUX_DUT

  // Traffic on both switched trees
  logic [15:0] cap_count;
  logic [15:0] vo_count;

  always_ff @(posedge clk_cap or negedge cap_rst_n) begin
    if (!cap_rst_n) cap_count <= '0;
    else cap_count <= cap_count + 16'd1;
  end

  always_ff @(posedge clk_vo or negedge vo_rst_n) begin
    if (!vo_rst_n) vo_count <= '0;
    else vo_count <= vo_count + 16'd1;
  end

  // Width of every pulse at both mux outputs
  localparam real CAP_LIMIT = 0.45 * 13.468;
  localparam real VO_LIMIT = 0.45 * 6.734;

  function automatic string pulse_name(input logic level_after);
    if (level_after === 1'b1) return "low";
    if (level_after === 1'b0) return "high";
    return "unknown";
  endfunction

  logic   measuring = 1'b0;
  real    cap_edge = 0.0;
  real    vo_edge = 0.0;
  real    cap_min_high = 1.0e9;
  real    cap_min_low = 1.0e9;
  real    vo_min_high = 1.0e9;
  real    vo_min_low = 1.0e9;
  integer cap_pulses = 0;
  integer vo_pulses = 0;
  integer narrow = 0;

  always @(clk_cap) begin
    if (measuring) begin
      cap_pulses = cap_pulses + 1;
      if (clk_cap === 1'b1 && $realtime - cap_edge < cap_min_low) cap_min_low = $realtime - cap_edge;
      if (clk_cap === 1'b0 && $realtime - cap_edge < cap_min_high) cap_min_high = $realtime - cap_edge;
      if ($realtime - cap_edge < CAP_LIMIT || $isunknown(clk_cap)) begin
        narrow = narrow + 1;
        if (narrow <= 10) $display("mux_switch: %0.3f ns: clk_cap %s pulse of %0.3f ns", $realtime,
                                   pulse_name(clk_cap), $realtime - cap_edge);
      end
    end
    cap_edge = $realtime;
  end

  always @(clk_vo) begin
    if (measuring) begin
      vo_pulses = vo_pulses + 1;
      if (clk_vo === 1'b1 && $realtime - vo_edge < vo_min_low) vo_min_low = $realtime - vo_edge;
      if (clk_vo === 1'b0 && $realtime - vo_edge < vo_min_high) vo_min_high = $realtime - vo_edge;
      if ($realtime - vo_edge < VO_LIMIT || $isunknown(clk_vo)) begin
        narrow = narrow + 1;
        if (narrow <= 10) $display("mux_switch: %0.3f ns: clk_vo %s pulse of %0.3f ns", $realtime,
                                   pulse_name(clk_vo), $realtime - vo_edge);
      end
    end
    vo_edge = $realtime;
  end

  // Sequence
  integer errors = 0;
  integer seed = 7;
  integer gap;
  logic [15:0] cap_before;
  logic [15:0] vo_before;

  initial begin
`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut);
`endif
    if (!$value$plusargs("seed=%d", seed)) seed = 7;

    // Assert and release the resets
    #5.0;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    vo_rst_n = 1'b0;
    hresetn = 1'b0;
    #60.0;
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    vo_rst_n = 1'b1;
    hresetn = 1'b1;
    #400.0;
    if ($isunknown({cap_count, vo_count}) || cap_count == 0 || vo_count == 0) begin
      $display("mux_switch: ERROR no clock behind a mux after reset");
      errors = errors + 1;
    end

    // Switch twenty times each way, from the register clock, at varied phases
    $display("mux_switch: switching sel_sd 20 times each way");
    $fflush();
    measuring = 1'b1;
    for (int switch_count = 0; switch_count < 40; switch_count++) begin
      gap = 32 + ({$random(seed)} % 40);
      repeat (gap) @(posedge hclk);
      #0.2;
      cap_before = cap_count;
      vo_before = vo_count;
      sel_sd = !sel_sd;
      repeat (48) @(posedge hclk);
      if (cap_count == cap_before || vo_count == vo_before) begin
        $display("mux_switch: ERROR traffic stopped after switch %0d", switch_count + 1);
        errors = errors + 1;
      end
      if (switch_count % 10 == 9) begin
        $display("mux_switch: %0d switches done at %0.1f ns", switch_count + 1, $realtime);
        $fflush();
      end
    end
    repeat (20) @(posedge hclk);
    measuring = 1'b0;

    // Report
    $display("mux_switch: clk_cap %0d edges, narrowest high %0.3f ns, low %0.3f ns, limit %0.3f ns",
             cap_pulses, cap_min_high, cap_min_low, CAP_LIMIT);
    $display("mux_switch: clk_vo %0d edges, narrowest high %0.3f ns, low %0.3f ns, limit %0.3f ns",
             vo_pulses, vo_min_high, vo_min_low, VO_LIMIT);
    if (narrow > 0) $display("mux_switch: %0d pulses under the limit", narrow);
    if (errors == 0 && narrow == 0) $display("mux_switch: PASS");
    else $display("mux_switch: FAIL");
    $finish;
  end

endmodule
