// Toggle event synchronizer

module toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic level;
  logic reference;
  logic primed;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (level)
  );

  // The first cycle after reset reloads the reference without an event,
  // because the far side may hold either toggle level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
      primed <= 1'b0;
      pulse <= 1'b0;
    end else begin
      reference <= level;
      primed <= 1'b1;
      pulse <= primed && (level != reference);
    end
  end

endmodule
