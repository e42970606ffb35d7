// Pixel path

module pixel_path
  import guntur_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [11:0]    cfg_threshold,
  input  logic [11:0]    cfg_line_pixels,
  input  logic           slot_valid,
  input  logic [1:0]     slot_cam,
  input  logic [255:0]   slot_data,
  input  logic           slot_first,
  input  logic           slot_last,
  input  logic           slot_pic_start,
  input  logic           slot_field_start,
  input  logic [5:0]     slot_phase,
  input  logic           slot_black,
  output logic [3:0]     oq_wr_en,
  output logic [135:0]   oq_wr_data
);

  localparam int STEP_SEGS = (SEG_W == 4) ? 2 : 1;
  localparam int SLOT_LATENCY = 7 + SEG_W;

  // Pair up the two slots of a 16-pixel segment
  logic       slot_half;
  logic       step_end;
  logic       step_first;
  logic       step_last;
  logic       step_field_start;
  logic       step_black;
  logic       pairing;
  logic [1:0] pairing_cam;

  if (SEG_W == 16) begin : g_two_slots
    logic held_valid;
    logic [1:0] held_cam;
    logic held_first;
    logic held_field_start;
    logic held_black;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        held_cam <= '0;
        held_first <= 1'b0;
        held_field_start <= 1'b0;
        held_black <= 1'b0;
      end else begin
        held_valid <= slot_valid && !held_valid;
        if (slot_valid) begin
          held_cam <= slot_cam;
          held_first <= slot_first;
          held_field_start <= slot_field_start;
          held_black <= slot_black;
        end
      end
    end

    assign slot_half = held_valid;
    assign step_end = held_valid;
    assign step_first = held_first;
    assign step_field_start = held_field_start;
    assign step_black = held_black || slot_black;
    assign pairing = held_valid;
    assign pairing_cam = held_cam;
  end else begin : g_one_slot
    assign slot_half = 1'b0;
    assign step_end = 1'b1;
    assign step_first = slot_first;
    assign step_field_start = slot_field_start;
    assign step_black = slot_black;
    assign pairing = 1'b0;
    assign pairing_cam = slot_cam;
  end

  assign step_last = slot_last;

  // Connect the detector and the synthesizer
  logic [STEP_SEGS-1:0] moving;

  motion_detector u_motion_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .cfg_line_pixels (cfg_line_pixels),
    .slot_valid      (slot_valid),
    .slot_data       (slot_data),
    .step_end        (step_end),
    .step_cam        (slot_cam),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_field_start (step_field_start),
    .step_black      (step_black),
    .moving          (moving)
  );

  synthesizer u_synthesizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_valid      (slot_valid),
    .slot_data       (slot_data),
    .slot_half       (slot_half),
    .slot_first      (slot_first),
    .slot_pic_start  (slot_pic_start),
    .slot_phase      (slot_phase),
    .slot_black      (slot_black),
    .step_end        (step_end),
    .step_cam        (slot_cam),
    .moving          (moving),
    .oq_wr_en        (oq_wr_en),
    .oq_wr_data      (oq_wr_data)
  );

  // Check the slot spacing that the fixed schedule relies on
  logic [2:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      if (quiet != '0) begin
        assert (!slot_valid) else $error("slot arrived %0d cycles early", quiet);
      end
      if (pairing) begin
        assert (slot_valid && slot_cam == pairing_cam) else $error("second half of a segment missing");
      end
      if (slot_valid && step_end) begin
        quiet <= (SEG_W == 16) ? 3'd6 : 3'd3;
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
    end
  end

  // Check that each slot's last pair is written within 7 + W cycles
  logic [5:0] track_time [4];
  logic [3:0] track_busy;
  logic [1:0] track_in;
  logic [1:0] track_out;
  logic [1:0] track_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_busy <= '0;
      track_in <= '0;
      track_out <= '0;
      track_pairs <= '0;
      for (int t = 0; t < 4; t++) begin
        track_time[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (track_busy[t]) begin
          track_time[t] <= track_time[t] + 1'b1;
          assert (track_time[t] <= 6'(SLOT_LATENCY)) else $error("slot pairs later than %0d cycles", SLOT_LATENCY);
        end
      end
      if (oq_wr_en != '0) begin
        assert (track_busy[track_out]) else $error("output queue write without a slot");
        assert ((oq_wr_en & (oq_wr_en - 1'b1)) == 4'b0000) else $error("two output queues written at once");
        track_pairs <= track_pairs + 1'b1;
        if (track_pairs == 2'd3) begin
          assert (track_time[track_out] <= 6'(SLOT_LATENCY)) else $error("last pair of a slot too late");
          track_busy[track_out] <= 1'b0;
          track_out <= track_out + 1'b1;
        end
      end
      if (slot_valid) begin
        track_busy[track_in] <= 1'b1;
        track_time[track_in] <= 6'd1;
        track_in <= track_in + 1'b1;
      end
    end
  end

endmodule
