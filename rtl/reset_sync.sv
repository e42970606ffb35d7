// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // Assert at once, release two cycles later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Let scan control the reset directly
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
