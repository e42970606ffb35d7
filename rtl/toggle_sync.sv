// Toggle event synchronizer

module toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic       level;
  logic       reference;
  logic [1:0] settle;
  logic       primed;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (level)
  );

  // Raise no event until the synchronizer has carried the far side's level
  // through, because that side may hold either level when this reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
      settle <= 2'b00;
      primed <= 1'b0;
      pulse <= 1'b0;
    end else begin
      reference <= level;
      settle <= {settle[0], 1'b1};
      primed <= settle[1];
      pulse <= primed && (level != reference);
    end
  end

endmodule
