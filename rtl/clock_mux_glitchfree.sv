// Glitch-free clock mux

module clock_mux_glitchfree (
  input  logic clk0,
  input  logic clk1,
  input  logic rst_n,
  input  logic test_mode,
  input  logic sel,
  output logic clk_out
);

  // Reset in each input domain
  logic rst0_n;
  logic rst1_n;

  reset_sync u_reset0 (
    .clk       (clk0),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (rst0_n)
  );

  reset_sync u_reset1 (
    .clk       (clk1),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (rst1_n)
  );

  // Enable chains, cross-coupled
  logic request0;
  logic request1;
  logic meta0;
  logic meta1;
  logic enable0;
  logic enable1;

  // The select must stay put until a switch has completed, up to three cycles
  // of each clock, or both chains can see the other enable low and rise
  // together. The register file holds it for that long.
  assign request0 = !sel && !enable1;
  assign request1 = sel && !enable0;

  // Change each enable only while its clock is low. The first flop of each
  // chain samples the select and the other enable, both asynchronous.
  always_ff @(negedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      meta0 <= 1'b0;
      enable0 <= 1'b0;
    end else begin
      meta0 <= request0;
      enable0 <= meta0;
    end
  end

  always_ff @(negedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      meta1 <= 1'b0;
      enable1 <= 1'b0;
    end else begin
      meta1 <= request1;
      enable1 <= meta1;
    end
  end

  // Force input 0 in test mode
  logic gate0;
  logic gate1;

  assign gate0 = enable0 || test_mode;
  assign gate1 = enable1 && !test_mode;

  // Gate and join the clocks
  logic clk0_gated;
  logic clk1_gated;

  sg13g2_and2_2 u_and0 (
    .A (clk0),
    .B (gate0),
    .X (clk0_gated)
  );

  sg13g2_and2_2 u_and1 (
    .A (clk1),
    .B (gate1),
    .X (clk1_gated)
  );

  sg13g2_or2_2 u_or (
    .A (clk0_gated),
    .B (clk1_gated),
    .X (clk_out)
  );

endmodule
