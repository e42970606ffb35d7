// Word crossing with request and acknowledge

module word_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  // Source side
  logic             request;
  logic             acknowledge;
  logic             ack_sync;
  logic             src_load;
  logic             src_gclk;
  logic [WIDTH-1:0] hold;

  sync_bit u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  // Take a new snapshot whenever the last one has been acknowledged
  assign src_load = (ack_sync == request);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_load) begin
      request <= !request;
    end
  end

  // Keep the last snapshot through a source reset. The request falls with the reset, so
  // the destination may load the hold register then, and a cleared one would hand it zeros.
  clock_gate u_hold_gate (
    .clk       (src_clk),
    .enable    (src_load && src_rst_n),
    .scan_en   (scan_en),
    .gated_clk (src_gclk)
  );

  always_ff @(posedge src_gclk) begin
    hold <= src_data;
  end

  // Destination side
  logic request_sync;
  logic primed;
  logic dst_load;
  logic dst_gclk;

  sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Compare levels, not edges, so that a reset on either side recovers with
  // one extra transfer instead of a lost request.
  assign dst_load = (request_sync != acknowledge) && primed;

  // Acknowledge the first transfer after a destination reset without loading it.
  // The source stops taking snapshots while this side is in reset, so that hold
  // register predates any write made during the reset.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      primed <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (request_sync != acknowledge) begin
        primed <= 1'b1;
      end
    end
  end

  clock_gate u_data_gate (
    .clk       (dst_clk),
    .enable    (dst_load),
    .scan_en   (scan_en),
    .gated_clk (dst_gclk)
  );

  always_ff @(posedge dst_gclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= hold;
    end
  end

endmodule
