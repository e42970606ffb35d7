// Clock mux without its enable handshake

module clock_mux_glitchfree (
  input  logic clk0,
  input  logic clk1,
  input  logic rst_n,
  input  logic test_mode,
  input  logic sel,
  output logic clk_out
);

  logic select;

  assign select = sel && !test_mode;

  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
