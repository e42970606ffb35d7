// Guntur-FRC testbench package

package frc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAMS = 4;
  localparam int HISTORY = 64;
  localparam int SEG_W = 8;
  localparam int MAX_SEGMENTS = 1920 / SEG_W;

  // Capture states of a camera
  localparam int GATE_BLOCKED = 0;
  localparam int GATE_MAYBE = 1;
  localparam int GATE_SURE = 2;

  // Picture states at the source
  localparam int PIC_NONE = 0;
  localparam int PIC_SENDING = 1;
  localparam int PIC_SENT = 2;

  // Content patterns
  localparam int PATTERN_COLUMN = 0;
  localparam int PATTERN_MOTION = 1;

  localparam logic [31:0] BLACK_PAIR = 32'h8010_8010;

  // Output raster and registers as programmed
  int unsigned h_active = 64;
  int unsigned h_total = 96;
  int unsigned v_active = 24;
  int unsigned v_total = 64;
  bit cfg_sd = 1'b0;
  bit cfg_interlaced = 1'b0;
  bit cfg_enable = 1'b0;
  int unsigned cam_lines [CAMS] = '{24, 24, 24, 24};
  int unsigned cam_base [CAMS] = '{32'h0000_0000, 32'h0100_0000, 32'h0200_0000, 32'h0300_0000};
  int unsigned threshold = 64;
  int unsigned axi_attr = 32'h0000_1803;
  int pattern = PATTERN_COLUMN;

  // Address limits that hold across a change of raster
  int limit_lines [CAMS] = '{24, 24, 24, 24};
  int limit_line_bytes = 128;

  // Camera rasters, with each running camera's picture period (0 while unknown)
  real camera_period_ns [CAMS] = '{0.0, 0.0, 0.0, 0.0};
  int src_h_total [CAMS] = '{96, 96, 96, 96};
  int src_v_total [CAMS] = '{64, 64, 64, 64};
  int src_lines [CAMS] = '{24, 24, 24, 24};
  int src_extra_samples [CAMS] = '{0, 0, 0, 0};
  int src_line_pixels = 64;
  int src_last_line_pixels = 0;
  bit src_sd = 1'b0;
  int src_clock = 0;

  // Output clock in use: 0 vo_hd_clk, 1 vo_sd_clk, 2 test_clk
  int lane_clock = 0;
  bit lane_clock_switching = 1'b0;

  // Rising edges of the output clocks, stamped before the edge
  realtime rise_vo_hd = 0.0;
  realtime rise_vo_sd = 0.0;
  realtime rise_test = 0.0;
  realtime vo_reset_change = -1.0;

  // Output lane status
  int lane_lines [2] = '{0, 0};
  bit lane_locked [2] = '{1'b0, 1'b0};
  bit relock [2] = '{1'b0, 1'b0};
  bit strict_restart = 1'b0;
  bit lanes_suspended = 1'b0;
  int raster_pictures [2] = '{0, 0};
  int last_pair_b [CAMS] = '{-1, -1, -1, -1};
  realtime raster_picture_time [2] = '{0.0, 0.0};

  // Throughput measurement
  bit measure_output = 1'b0;
  real sample_ns = 13.468;
  longint output_pixels = 0;
  real output_active_ns = 0.0;
  longint lane_samples [CAMS] = '{0, 0, 0, 0};
  int workload_advance_errors [CAMS] = '{0, 0, 0, 0};

  // Rules that depend on the run
  bit strict_repeat = 1'b0;
  bit underflow_tolerated = 1'b0;
  bit check_content = 1'b1;
  realtime lenient_until [CAMS] = '{0.0, 0.0, 0.0, 0.0};
  realtime order_reset_at [CAMS] = '{0.0, 0.0, 0.0, 0.0};
  realtime format_change_until [CAMS] = '{0.0, 0.0, 0.0, 0.0};

  // Picture record, indexed by picture number modulo HISTORY
  int pic_count [CAMS] = '{0, 0, 0, 0};
  int valid_from [CAMS] = '{0, 0, 0, 0};
  int capture_gate [CAMS] = '{0, 0, 0, 0};
  int pic_num [CAMS][HISTORY];
  int pic_state [CAMS][HISTORY];
  int pic_gate [CAMS][HISTORY];
  bit pic_sd [CAMS][HISTORY];
  int pic_lp [CAMS][HISTORY];
  int pic_lines [CAMS][HISTORY];
  int pic_words [CAMS][HISTORY];
  realtime pic_start [CAMS][HISTORY];
  realtime pic_end [CAMS][HISTORY];

  // Time at which memory had answered the write of every word of a picture, 0 until then
  realtime pic_stored [CAMS][HISTORY];

  // Count of record clears, so that the memory drops picture numbers of an earlier record
  int record_number = 0;

  // Results seen at the output
  int shown_pictures [CAMS] = '{0, 0, 0, 0};
  int black_pictures [CAMS] = '{0, 0, 0, 0};
  int repeats [CAMS] = '{0, 0, 0, 0};
  int underflow_lines [CAMS] = '{0, 0, 0, 0};
  int lines_checked [CAMS] = '{0, 0, 0, 0};
  int blend_segments = 0;
  int weave_a_segments = 0;
  int weave_b_segments = 0;
  int dilated_segments = 0;
  int above_only_segments = 0;
  int threshold_equal_static = 0;
  int threshold_above_moving = 0;
  realtime first_shown [CAMS] = '{0.0, 0.0, 0.0, 0.0};
  realtime last_shown [CAMS] = '{0.0, 0.0, 0.0, 0.0};

  // Error count
  int errors = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("[%t] too many errors, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Picture content and the expected synthesis. Keep these in a class, because the simulator
  // compiles class methods once and would otherwise copy them into every caller.
  class picture_model;

    // Clip a sample to the active range
    static function int clip(int value);
      if (value <= 0)
        return 1;
      if (value >= 255)
        return 254;
      return value;
    endfunction

    // Segment kinds of the source content
    static function bit moving_segment(int cam, int field_line, int segment, int segments);
      if (pattern == PATTERN_MOTION) begin
        if (field_line % 4 == 0 && segment == 1)
          return 1'b1;
        if (field_line % 4 == 2 && segment == segments - 2)
          return 1'b1;
        return 1'b0;
      end
      return segment == (1 + cam) % segments;
    endfunction

    // Threshold probes: 1 for a sum equal to THRESHOLD, 2 for one above
    static function int threshold_segment(int field_line, int segment, int segments);
      if (pattern != PATTERN_MOTION || segments < 8 || segment != 4)
        return 0;
      if (field_line % 4 == 1)
        return 1;
      if (field_line % 4 == 3)
        return 2;
      return 0;
    endfunction

    static function int field_line_of(int line, bit interlaced);
      return interlaced ? line / 2 : line;
    endfunction

    // Luma sample as the camera sends it (before clipping)
    static function int source_luma(int cam, int picture, int line, int x, int line_pixels, bit interlaced);
      int segments;
      int segment;
      int offset;
      int field_line;
      int probe;
      int target;
      int delta;
      segments = line_pixels / SEG_W;
      segment = x / SEG_W;
      offset = x % SEG_W;
      field_line = field_line_of(line, interlaced);
      if (moving_segment(cam, field_line, segment, segments))
        return 8'h20 + 8'h40 * (picture & 3) + 2 * offset + cam;
      probe = threshold_segment(field_line, segment, segments);
      if (probe != 0) begin
        target = (probe == 1) ? int'(threshold) : int'(threshold) + 1;
        delta = target / SEG_W + ((offset < target % SEG_W) ? 1 : 0);
        return 8'h60 + 4 * offset + ((picture & 1) ? delta : 0);
      end
      if (line % 5 == 2 && x == line_pixels - 3)
        return 8'hFF;
      if (line % 5 == 4 && x == 1)
        return 8'h00;
      return 8'h18 + (cam * 53 + line * 11 + x * 5) % 8'hD0;
    endfunction

    // The motion pattern swings Cb between pictures, which makes a blend differ from a weave even at
    // phase 63 in segments with no luma motion
    static function int source_cb(int cam, int picture, int line, int pair);
      if (pattern == PATTERN_MOTION)
        return 8'h30 + 2 * (picture & 8'h1F) + ((picture & 1) ? 8'h70 : 8'h00);
      return 8'h40 + 4 * (picture & 8'h1F);
    endfunction

    static function int source_cr(int cam, int picture, int line, int pair);
      if (line % 7 == 3 && pair == 1)
        return 8'h00;
      if (line % 7 == 5 && pair == 2)
        return 8'hFF;
      return 8'h20 + cam * 8'h30 + (line & 8'h1F);
    endfunction

    // Pixel pair as stored in memory: Y0, Cb, Y1, Cr from bit 0
    static function logic [31:0] stored_pair(int cam, int picture, int line, int pair, int line_pixels,
                                             bit interlaced);
      logic [7:0] y0;
      logic [7:0] y1;
      logic [7:0] cb;
      logic [7:0] cr;
      y0 = 8'(clip(source_luma(cam, picture, line, 2 * pair, line_pixels, interlaced)));
      y1 = 8'(clip(source_luma(cam, picture, line, 2 * pair + 1, line_pixels, interlaced)));
      cb = 8'(clip(source_cb(cam, picture, line, pair)));
      cr = 8'(clip(source_cr(cam, picture, line, pair)));
      return {cr, y1, cb, y0};
    endfunction

    // Raw motion flag of one segment for a pair of pictures
    static function bit raw_flag(int cam, int picture_a, int picture_b, int line, int segment,
                                 int line_pixels, bit interlaced);
      int sum;
      int luma_a;
      int luma_b;
      if (segment < 0 || segment >= line_pixels / SEG_W)
        return 1'b0;
      sum = 0;
      for (int x = segment * SEG_W; x < segment * SEG_W + SEG_W; x++) begin
        luma_a = clip(source_luma(cam, picture_a, line, x, line_pixels, interlaced));
        luma_b = clip(source_luma(cam, picture_b, line, x, line_pixels, interlaced));
        sum += (luma_a > luma_b) ? luma_a - luma_b : luma_b - luma_a;
      end
      return sum > int'(threshold);
    endfunction

    // Moving flags of a whole line after dilation. The line above was shown from picture_a and
    // picture_b_above, which is picture_a when that line came from A alone.
    static function void line_flags(int cam, int picture_a, int picture_b, int picture_b_above, int line,
                                    int line_pixels, bit interlaced, output bit moving [MAX_SEGMENTS],
                                    output bit raw [MAX_SEGMENTS]);
      int segments;
      int above;
      bit raw_above [MAX_SEGMENTS + 2];
      segments = line_pixels / SEG_W;

      // Take the line above from the raster's own field, whatever the camera's scan
      above = cfg_interlaced ? line - 2 : line - 1;
      for (int s = 0; s < MAX_SEGMENTS + 2; s++)
        raw_above[s] = 1'b0;
      if (above >= 0)
        for (int s = 0; s < segments; s++)
          raw_above[s + 1] = raw_flag(cam, picture_a, picture_b_above, above, s, line_pixels, interlaced);
      for (int s = 0; s < MAX_SEGMENTS; s++) begin
        raw[s] = 1'b0;
        moving[s] = 1'b0;
      end
      for (int s = 0; s < segments; s++)
        raw[s] = raw_flag(cam, picture_a, picture_b, line, s, line_pixels, interlaced);
      for (int s = 0; s < segments; s++)
        moving[s] = raw[s] | (s > 0 && raw[s - 1]) | raw_above[s] | raw_above[s + 1] | raw_above[s + 2];
    endfunction

    static function logic [7:0] blend(logic [7:0] a, logic [7:0] b, int phase);
      int value;
      value = (int'(a) * (64 - phase) + int'(b) * phase + 32) >>> 6;
      return 8'(clip(value));
    endfunction

    // Expected output pair for one pixel pair of a line
    static function logic [31:0] expected_pair(int cam, int picture_a, int picture_b, int phase, int line,
                                               int pair, int line_pixels, bit interlaced, bit moving);
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      a = stored_pair(cam, picture_a, line, pair, line_pixels, interlaced);
      b = stored_pair(cam, picture_b, line, pair, line_pixels, interlaced);
      if (!moving)
        return (phase < 32) ? a : b;
      for (int k = 0; k < 4; k++)
        result[8 * k +: 8] = blend(a[8 * k +: 8], b[8 * k +: 8], phase);
      return result;
    endfunction

    // Timing reference byte with protection bits
    static function logic [7:0] timing_xy(bit field, bit vertical, bit horizontal);
      logic [3:0] protection;
      protection[3] = vertical ^ horizontal;
      protection[2] = field ^ horizontal;
      protection[1] = field ^ vertical;
      protection[0] = field ^ vertical ^ horizontal;
      return {1'b1, field, vertical, horizontal, protection};
    endfunction

  endclass

  function automatic bit black_sample(logic [7:0] luma, logic [7:0] chroma);
    return luma == 8'h10 && chroma == 8'h80;
  endfunction

  // Clear the picture record
  function automatic void clear_record();
    for (int cam = 0; cam < CAMS; cam++)
      for (int slot = 0; slot < HISTORY; slot++) begin
        pic_num[cam][slot] = -1;
        pic_state[cam][slot] = PIC_NONE;
        pic_gate[cam][slot] = GATE_BLOCKED;
        pic_sd[cam][slot] = 1'b0;
        pic_lp[cam][slot] = 0;
        pic_lines[cam][slot] = 0;
        pic_words[cam][slot] = 0;
        pic_start[cam][slot] = 0.0;
        pic_end[cam][slot] = 0.0;
        pic_stored[cam][slot] = 0.0;
      end
    record_number++;
  endfunction

  // Picture record upkeep
  function automatic int slot_of(int picture);
    return picture % HISTORY;
  endfunction

  function automatic int begin_picture(int cam, bit sd, int line_pixels, int lines);
    int picture;
    int slot;
    picture = pic_count[cam];
    slot = slot_of(picture);
    pic_count[cam]++;
    pic_num[cam][slot] = picture;
    pic_state[cam][slot] = PIC_SENDING;
    pic_gate[cam][slot] = capture_gate[cam];
    pic_sd[cam][slot] = sd;
    pic_lp[cam][slot] = line_pixels;
    pic_lines[cam][slot] = lines;
    pic_words[cam][slot] = 0;
    pic_start[cam][slot] = $realtime;
    pic_end[cam][slot] = 0.0;
    pic_stored[cam][slot] = 0.0;
    return picture;
  endfunction

  function automatic void end_picture(int cam, int picture);
    int slot;
    slot = slot_of(picture);
    if (pic_num[cam][slot] != picture || pic_state[cam][slot] != PIC_SENDING)
      return;
    pic_state[cam][slot] = PIC_SENT;
    pic_end[cam][slot] = $realtime;
  endfunction

  // Lower the capture state of the picture in progress
  function automatic void touch_picture(int cam, int gate);
    int slot;
    if (pic_count[cam] == 0)
      return;
    slot = slot_of(pic_count[cam] - 1);
    if (pic_state[cam][slot] == PIC_SENDING && gate < pic_gate[cam][slot])
      pic_gate[cam][slot] = gate;
  endfunction

  function automatic void set_gate(int cam, int gate);
    capture_gate[cam] = gate;
    touch_picture(cam, gate);
  endfunction

  function automatic void abandon_all(int cam);
    for (int slot = 0; slot < HISTORY; slot++)
      pic_gate[cam][slot] = GATE_BLOCKED;
    valid_from[cam] = pic_count[cam];
  endfunction

  // Picture that may be shown: fully sent, possibly captured, after the last loss of ring state
  function automatic bit showable(int cam, int picture);
    int slot;
    if (picture < 0 || picture < valid_from[cam] || picture < pic_count[cam] - HISTORY)
      return 1'b0;
    slot = slot_of(picture);
    return pic_num[cam][slot] == picture && pic_state[cam][slot] == PIC_SENT
           && pic_gate[cam][slot] != GATE_BLOCKED && pic_sd[cam][slot] == cfg_sd;
  endfunction

  // Picture still being sent that may be shown as B, because the reader may follow the writer
  function automatic bit followable(int cam, int picture);
    int slot;
    if (picture < 0 || picture < valid_from[cam] || picture < pic_count[cam] - HISTORY)
      return 1'b0;
    slot = slot_of(picture);
    return pic_num[cam][slot] == picture && pic_state[cam][slot] == PIC_SENDING
           && pic_gate[cam][slot] != GATE_BLOCKED && pic_sd[cam][slot] == cfg_sd;
  endfunction

  // Picture of the current format still in the record and not lost with the ring state
  function automatic bit recorded(int cam, int picture);
    int slot;
    if (picture < 0 || picture < valid_from[cam] || picture < pic_count[cam] - HISTORY)
      return 1'b0;
    slot = slot_of(picture);
    return pic_num[cam][slot] == picture && pic_sd[cam][slot] == cfg_sd;
  endfunction

  // Picture that the reader may have followed at an output picture start: memory had not yet answered
  // every word of it two raster lines before, which covers the scheduler's lead on the lanes
  function automatic bit followed(int cam, int picture, realtime moment);
    int slot;
    if (!recorded(cam, picture))
      return 1'b0;
    slot = slot_of(picture);
    return pic_stored[cam][slot] == 0.0 || pic_stored[cam][slot] > moment - 2.0 * real'(h_total) * sample_ns;
  endfunction

  // A camera whose two periods are shorter than 32 output lines always has its display age past
  // its newest picture, so its phase is clamped to 63
  function automatic bit phase_clamped(int cam);
    real output_line_ns;
    output_line_ns = real'(h_total) * sample_ns;
    return camera_period_ns[cam] > 0.0 && 2.0 * camera_period_ns[cam] < 0.97 * 32.0 * output_line_ns;
  endfunction

  // Complete pictures the design must hold by a given time
  function automatic int sure_pictures(int cam, realtime deadline);
    int count;
    int slot;
    count = 0;
    for (int picture = pic_count[cam] - 1; picture >= 0 && picture >= pic_count[cam] - HISTORY; picture--) begin
      if (picture < valid_from[cam])
        break;
      slot = slot_of(picture);
      if (pic_state[cam][slot] == PIC_SENT && pic_gate[cam][slot] == GATE_SURE
          && pic_sd[cam][slot] == cfg_sd && pic_end[cam][slot] <= deadline)
        count++;
    end
    return count;
  endfunction

endpackage
