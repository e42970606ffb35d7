// Motion detector

module motion_detector
  import guntur_pkg::*;
#(
  localparam int STEP_SEGS = (SEG_W == 4) ? 2 : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [11:0]          cfg_threshold,
  input  logic [11:0]          cfg_line_pixels,
  input  logic                 slot_valid,
  input  logic [255:0]         slot_data,
  input  logic                 step_end,
  input  logic [1:0]           step_cam,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic                 step_field_start,
  input  logic                 step_black,
  output logic [STEP_SEGS-1:0] moving
);

  localparam int FLAG_BITS = 1920 / SEG_W;
  localparam int FLAG_GROUPS = FLAG_BITS / STEP_SEGS;
  localparam int STEP_SHIFT = (SEG_W == 16) ? 4 : 3;
  localparam int GROUP_SUM_W = 10;
  localparam int SLOT_SUM_W = 11;
  localparam int STEP_SUM_W = 12;

  typedef struct packed {
    logic       step;
    logic [1:0] cam;
    logic       first;
    logic       last;
    logic       field_start;
    logic       black;
  } control_t;

  // Take absolute luma differences
  logic [7:0] luma_diff [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] luma_a;
      logic [7:0] luma_b;
      luma_a = slot_data[32 * (i / 2) + 16 * (i % 2) +: 8];
      luma_b = slot_data[128 + 32 * (i / 2) + 16 * (i % 2) +: 8];
      if (luma_a >= luma_b) begin
        luma_diff[i] = luma_a - luma_b;
      end else begin
        luma_diff[i] = luma_b - luma_a;
      end
    end
  end

  logic       diff_valid;
  control_t   diff_control;
  logic [7:0] diff_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_control <= '0;
      for (int i = 0; i < 8; i++) begin
        diff_q[i] <= '0;
      end
    end else begin
      diff_valid <= slot_valid;
      if (slot_valid) begin
        diff_control.step <= step_end;
        diff_control.cam <= step_cam;
        diff_control.first <= step_first;
        diff_control.last <= step_last;
        diff_control.field_start <= step_field_start;
        diff_control.black <= step_black;
        for (int i = 0; i < 8; i++) begin
          diff_q[i] <= luma_diff[i];
        end
      end
    end
  end

  // Sum groups of four
  logic                   group_valid;
  control_t               group_control;
  logic [GROUP_SUM_W-1:0] group_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_control <= '0;
      group_sum[0] <= '0;
      group_sum[1] <= '0;
    end else begin
      group_valid <= diff_valid;
      if (diff_valid) begin
        group_control <= diff_control;
        for (int g = 0; g < 2; g++) begin
          group_sum[g] <= GROUP_SUM_W'(diff_q[4 * g])
                        + GROUP_SUM_W'(diff_q[4 * g + 1])
                        + GROUP_SUM_W'(diff_q[4 * g + 2])
                        + GROUP_SUM_W'(diff_q[4 * g + 3]);
        end
      end
    end
  end

  // Compare segment sums with the threshold
  logic                 flag_valid;
  control_t             flag_control;
  logic [STEP_SEGS-1:0] raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_control <= '0;
    end else begin
      flag_valid <= group_valid;
      if (group_valid) begin
        flag_control <= group_control;
      end
    end
  end

  if (SEG_W == 4) begin : g_compare_early
    // Compare each group at once, since a group is a whole segment
    logic [1:0] raw_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        raw_q <= '0;
      end else if (group_valid) begin
        for (int g = 0; g < 2; g++) begin
          raw_q[g] <= 12'(group_sum[g]) > cfg_threshold;
        end
      end
    end

    assign raw = flag_control.black ? 2'b00 : raw_q;
  end else begin : g_compare_late
    logic [STEP_SUM_W-1:0] step_sum;
    logic [STEP_SUM_W-1:0] step_sum_next;

    // Add the first half of a 16-pixel segment, held from the cycle before
    always_comb begin
      step_sum_next = STEP_SUM_W'(group_sum[0]) + STEP_SUM_W'(group_sum[1]);
      if (SEG_W == 16 && group_control.step) begin
        step_sum_next = step_sum_next + STEP_SUM_W'(step_sum[SLOT_SUM_W-1:0]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_sum <= '0;
      end else if (group_valid) begin
        step_sum <= step_sum_next;
      end
    end

    assign raw[0] = (step_sum > cfg_threshold) && !flag_control.black;
  end

  // Keep one flag line per camera
  logic [STEP_SEGS:0]     above_tap [CAMS];
  logic [CAMS-1:0]        above_left;
  logic [STEP_SEGS-1:0]   left_raw [CAMS];
  logic [CAMS-1:0]        first_line;
  logic [FLAG_GROUPS-1:0] insert_group;
  logic [7:0]             last_group;
  logic                   dilate;

  assign dilate = flag_valid && flag_control.step;

  // Decode where a line's newest flags enter
  // The last group and its decode are registered in turn, so they follow a write
  // of the line length two cycles late. That is safe because the write never
  // falls inside a line, and it keeps the line length's wide fanout off the decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= '1;
      insert_group <= '0;
    end else begin
      last_group <= 8'((cfg_line_pixels >> STEP_SHIFT) - 12'd1);
      for (int g = 0; g < FLAG_GROUPS; g++) begin
        insert_group[g] <= (last_group == 8'(g));
      end
    end
  end

  for (genvar camera = 0; camera < CAMS; camera++) begin : g_flag_line
    logic                 gated_clk;
    logic                 shift;
    logic [FLAG_BITS-1:0] flags;

    // Shift one cycle after the decision, from the camera's own raw flags, to keep the
    // threshold compare off the flag line's wide fanout
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= 1'b0;
      end else begin
        shift <= dilate && (flag_control.cam == 2'(camera));
      end
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Shift toward bit 0 and insert at the programmed line length
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int g = 0; g < FLAG_GROUPS; g++) begin
          for (int i = 0; i < STEP_SEGS; i++) begin
            if (insert_group[g]) begin
              flags[g * STEP_SEGS + i] <= left_raw[camera][i];
            end else if (g < FLAG_GROUPS - 1) begin
              flags[g * STEP_SEGS + i] <= flags[(g + 1) * STEP_SEGS + i];
            end else begin
              flags[g * STEP_SEGS + i] <= 1'b0;
            end
          end
        end
      end
    end

    assign above_tap[camera] = flags[STEP_SEGS:0];
  end

  // Track each camera's line state
  logic       line_top;
  logic [1:0] cam;

  assign cam = flag_control.cam;
  assign line_top = flag_control.field_start || first_line[cam];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_left <= '0;
      first_line <= '1;
      for (int c = 0; c < CAMS; c++) begin
        left_raw[c] <= '0;
      end
    end else if (dilate) begin
      above_left[cam] <= above_tap[cam][STEP_SEGS-1];
      first_line[cam] <= line_top && !flag_control.last;
      left_raw[cam] <= raw;
    end
  end

  // Dilate causally
  logic [STEP_SEGS+1:0] above;
  logic [STEP_SEGS:0]   left;
  logic [STEP_SEGS-1:0] moving_next;

  always_comb begin
    above[0] = above_left[cam] && !flag_control.first;
    above[STEP_SEGS:1] = above_tap[cam][STEP_SEGS-1:0];
    above[STEP_SEGS+1] = above_tap[cam][STEP_SEGS] && !flag_control.last;
    if (line_top) begin
      above = '0;
    end

    left[0] = left_raw[cam][STEP_SEGS-1] && !flag_control.first;
    left[STEP_SEGS:1] = raw;

    for (int s = 0; s < STEP_SEGS; s++) begin
      moving_next[s] = left[s + 1] || left[s] || above[s] || above[s + 1] || above[s + 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moving <= '0;
    end else if (dilate) begin
      moving <= moving_next;
    end
  end

endmodule
