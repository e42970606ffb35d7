// Output lane decoder and checker

module output_lane_checker
  import frc_bench_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        vo_rst_n,
  input  logic [15:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PAIRS = 1920 / 2;
  localparam int MAX_CANDIDATES = 512;
  localparam int WINDOW = 12;

  // Raster position
  bit locked = 1'b0;
  int h = 0;
  int phase = 0;
  int line = -1;
  bit line_field = 1'b0;
  bit line_blank = 1'b1;
  bit sav_field = 1'b0;
  bit sav_blank = 1'b1;
  logic [15:0] history [8];
  int reset_samples = 0;
  bit waiting_restart = 1'b0;
  int samples_since_lock = 0;

  // Work handed from the sampling edge to the line checks
  bit deferred = 1'b0;
  int line_to_check = -1;
  int pictures_to_start = 0;

  // Collected pixel pairs of the current line, per camera of the lane
  logic [31:0] words [2][MAX_PAIRS];

  // Picture context per camera of the lane
  int context_state [2] = '{0, 0};
  int candidate_count [2] = '{0, 0};
  int candidate_a [2][MAX_CANDIDATES];
  int candidate_b [2][MAX_CANDIDATES];
  int candidate_p [2][MAX_CANDIDATES];
  bit candidate_plain [2][MAX_CANDIDATES];
  bit picture_failed [2] = '{1'b0, 1'b0};
  bit picture_black_lines [2] = '{1'b0, 1'b0};
  int leading_black_lines [2] = '{0, 0};
  realtime picture_time [2] = '{0.0, 0.0};
  bit previous_valid [2] = '{1'b0, 1'b0};
  int previous_a [2];
  int previous_b [2];
  int previous_p_low [2];
  int previous_p_high [2];
  bit line_good [2];

  initial
    for (int k = 0; k < 8; k++)
      history[k] = 16'h0;

  // Remember a reset pulse that falls between two samples
  bit reset_missed = 1'b0;

  always @(negedge vo_rst_n)
    reset_missed = 1'b1;

  function automatic int lane_cam(int index);
    return 2 * LANE + index;
  endfunction

  function automatic logic [15:0] code_word(logic [7:0] value);
    return cfg_sd ? {8'h00, value} : {value, value};
  endfunction

  function automatic logic [15:0] blank_word(int position);
    if (!cfg_sd)
      return 16'h1080;
    return (position % 2 == 0) ? 16'h0080 : 16'h0010;
  endfunction

  function automatic int field_lines();
    return int'(v_total) / 2;
  endfunction

  // Field and vertical blanking of a raster line
  function automatic void line_kind(input int raster_line, output bit field, output bit blank);
    int field_line;
    if (!cfg_interlaced) begin
      field = 1'b0;
      blank = raster_line >= int'(v_active);
      return;
    end
    field = raster_line >= field_lines();
    field_line = raster_line - (field ? field_lines() : 0);
    blank = field_line >= int'(v_active) / 2;
  endfunction

  function automatic int picture_line_of(int raster_line);
    bit field;
    int field_line;
    if (!cfg_interlaced)
      return raster_line;
    field = raster_line >= field_lines();
    field_line = raster_line - (field ? field_lines() : 0);
    return 2 * field_line + int'(field);
  endfunction

  function automatic int line_pixels();
    return cfg_sd ? int'(h_active) / 2 : int'(h_active);
  endfunction

  function automatic void lose_lock(string reason);
    fail($sformatf("lane %0d: %s (line %0d, h %0d, camera %0d)", LANE, reason, line, h, lane_cam(phase)));
    locked = 1'b0;
    lane_locked[LANE] = 1'b0;
  endfunction

  // Pair match that allows black halves in place of samples
  function automatic int compare_pair(logic [31:0] seen, logic [31:0] expected);
    if (seen == expected)
      return 0;
    if ((seen[15:0] == expected[15:0] || seen[15:0] == 16'h8010)
        && (seen[31:16] == expected[31:16] || seen[31:16] == 16'h8010))
      return 1;
    return 2;
  endfunction

  // Check one line against a pair of pictures and a phase
  function automatic int match_line(int index, int picture_a, int picture_b, int phase_value, int picture_line,
                                    input bit moving [MAX_SEGMENTS]);
    int cam;
    int pairs;
    int slot;
    int result;
    int worst;
    logic [31:0] expected;
    cam = lane_cam(index);
    slot = slot_of(picture_a);
    pairs = pic_lp[cam][slot] / 2;
    worst = 0;
    for (int pair = 0; pair < pairs; pair++) begin
      expected = picture_model::expected_pair(cam, picture_a, picture_b, phase_value, picture_line, pair,
                                              pic_lp[cam][slot], pic_sd[cam][slot], moving[(2 * pair) / SEG_W]);
      result = compare_pair(words[index][pair], expected);
      if (result == 2)
        return 2;
      if (result > worst)
        worst = result;
    end
    return worst;
  endfunction

  function automatic void count_segments(int index, int picture_a, int picture_b, int phase_value, int picture_line);
    int cam;
    int slot;
    int segments;
    int field_line;
    bit moving [MAX_SEGMENTS];
    bit raw [MAX_SEGMENTS];
    cam = lane_cam(index);
    slot = slot_of(picture_a);
    segments = pic_lp[cam][slot] / SEG_W;
    field_line = picture_model::field_line_of(picture_line, pic_sd[cam][slot]);
    picture_model::line_flags(cam, picture_a, picture_b, picture_b, picture_line, pic_lp[cam][slot],
                              pic_sd[cam][slot], moving, raw);
    for (int s = 0; s < segments; s++) begin
      if (moving[s] && !raw[s] && !(s > 0 && raw[s - 1]))
        above_only_segments++;
      if (moving[s] && !raw[s])
        dilated_segments++;
      if (moving[s] && phase_value != 0)
        blend_segments++;
      if (!moving[s] && phase_value < 32)
        weave_a_segments++;
      if (!moving[s] && phase_value >= 32)
        weave_b_segments++;
      if (picture_model::threshold_segment(field_line, s, segments) == 1 && !raw[s]
          && ((picture_b - picture_a) % 2 == 1))
        threshold_equal_static++;
      if (picture_model::threshold_segment(field_line, s, segments) == 2 && raw[s])
        threshold_above_moving++;
    end
  endfunction

  function automatic string describe_line(int index, int picture_line);
    int cam;
    cam = lane_cam(index);
    return $sformatf("camera %0d picture line %0d: pairs 0..3 seen %08h %08h %08h %08h", cam, picture_line,
                     words[index][0], words[index][1], words[index][2], words[index][3]);
  endfunction

  // Check one line against picture A alone, which is what a line of B that was not ready shows
  function automatic int match_plain(int index, int picture_a, int picture_line);
    bit still [MAX_SEGMENTS];
    for (int s = 0; s < MAX_SEGMENTS; s++)
      still[s] = 1'b0;
    return match_line(index, picture_a, picture_a, 0, picture_line, still);
  endfunction

  // Name a recent picture whose stored line is exactly the line seen, to tell a stale line apart
  function automatic string stale_source(int index, int picture_line);
    int cam;
    int slot;
    bit same;
    cam = lane_cam(index);
    for (int picture = pic_count[cam] - 1; picture >= 0 && picture > pic_count[cam] - WINDOW; picture--) begin
      slot = slot_of(picture);
      if (pic_num[cam][slot] != picture || picture_line >= pic_lines[cam][slot])
        continue;
      same = 1'b1;
      for (int pair = 0; pair < pic_lp[cam][slot] / 2 && same; pair++)
        if (words[index][pair] != picture_model::stored_pair(cam, picture, picture_line, pair, pic_lp[cam][slot],
                                                             pic_sd[cam][slot]))
          same = 1'b0;
      if (same)
        return $sformatf(", the line is picture %0d as stored", picture);
    end
    return "";
  endfunction

  // Find every pair and phase that explains the first line of a picture
  function automatic int identify(int index, int picture_line);
    int cam;
    int newest;
    int found;
    int worst;
    int result;
    int plain;
    bit b_followed;
    bit moving [MAX_SEGMENTS];
    bit raw [MAX_SEGMENTS];
    cam = lane_cam(index);
    newest = pic_count[cam] - 1;
    found = 0;
    worst = 0;
    for (int picture_b = newest; picture_b >= 0 && picture_b > newest - WINDOW; picture_b--) begin
      if (!showable(cam, picture_b) && !followable(cam, picture_b))
        continue;
      b_followed = followed(cam, picture_b, picture_time[index]);
      for (int picture_a = picture_b - 1; picture_a >= 0 && picture_a > newest - WINDOW; picture_a--) begin
        if (!showable(cam, picture_a))
          continue;
        picture_model::line_flags(cam, picture_a, picture_b, picture_b, picture_line,
                                  pic_lp[cam][slot_of(picture_a)], pic_sd[cam][slot_of(picture_a)], moving, raw);
        plain = b_followed ? match_plain(index, picture_a, picture_line) : 2;
        for (int phase_value = 0; phase_value < 64; phase_value++) begin
          result = match_line(index, picture_a, picture_b, phase_value, picture_line, moving);
          if (result == 2 && plain == 2)
            continue;
          if (found < MAX_CANDIDATES) begin
            candidate_a[index][found] = picture_a;
            candidate_b[index][found] = picture_b;
            candidate_p[index][found] = phase_value;
            candidate_plain[index][found] = result == 2;
            found++;
          end
          if (result == 2)
            result = plain;
          if (result > worst)
            worst = result;
        end
      end
    end
    candidate_count[index] = found;
    return (found == 0) ? 2 : worst;
  endfunction

  // Keep the candidates that also explain this line
  // A followed B that failed after the first line still explains the lines that it wrote
  function automatic int narrow(int index, int picture_line);
    int cam;
    int kept;
    int worst;
    int result;
    int last_a;
    int last_b;
    int last_above;
    int above;
    int plain;
    int plain_a;
    bit line_plain;
    bit moving [MAX_SEGMENTS];
    bit raw [MAX_SEGMENTS];
    cam = lane_cam(index);
    kept = 0;
    worst = 0;
    last_a = -1;
    last_b = -1;
    last_above = -1;
    plain_a = -1;
    plain = 2;
    for (int k = 0; k < candidate_count[index]; k++) begin
      if (!showable(cam, candidate_a[index][k]) || !recorded(cam, candidate_b[index][k]))
        continue;
      above = candidate_plain[index][k] ? candidate_a[index][k] : candidate_b[index][k];
      if (candidate_a[index][k] != last_a || candidate_b[index][k] != last_b || above != last_above) begin
        last_a = candidate_a[index][k];
        last_b = candidate_b[index][k];
        last_above = above;
        picture_model::line_flags(cam, last_a, last_b, above, picture_line, pic_lp[cam][slot_of(last_a)],
                                  pic_sd[cam][slot_of(last_a)], moving, raw);
      end
      result = match_line(index, candidate_a[index][k], candidate_b[index][k], candidate_p[index][k],
                          picture_line, moving);
      line_plain = 1'b0;
      if (result == 2 && followed(cam, candidate_b[index][k], picture_time[index])) begin
        if (candidate_a[index][k] != plain_a) begin
          plain_a = candidate_a[index][k];
          plain = match_plain(index, plain_a, picture_line);
        end
        result = plain;
        line_plain = 1'b1;
      end
      if (result == 2)
        continue;
      candidate_a[index][kept] = candidate_a[index][k];
      candidate_b[index][kept] = candidate_b[index][k];
      candidate_p[index][kept] = candidate_p[index][k];
      candidate_plain[index][kept] = line_plain;
      kept++;
      if (result > worst)
        worst = result;
    end
    candidate_count[index] = kept;
    return (kept == 0) ? 2 : worst;
  endfunction

  function automatic bit black_allowed(int index);
    int cam;
    cam = lane_cam(index);
    if (underflow_tolerated || picture_time[index] < lenient_until[cam])
      return 1'b1;
    return sure_pictures(cam, picture_time[index] - 4.0 * real'(h_total) * sample_ns) < 2;
  endfunction

  function automatic bit underflow_allowed(int index);
    return underflow_tolerated || picture_time[index] < lenient_until[lane_cam(index)];
  endfunction

  // Check the collected line of one camera
  function automatic void check_line(int index, int raster_line);
    int cam;
    int picture_line;
    int pairs;
    int black_pairs;
    int result;
    cam = lane_cam(index);
    picture_line = picture_line_of(raster_line);
    pairs = line_pixels() / 2;
    line_good[index] = 1'b0;
    if (!check_content || picture_failed[index])
      return;
    lines_checked[cam]++;
    black_pairs = 0;
    for (int pair = 0; pair < pairs; pair++)
      if (words[index][pair] == BLACK_PAIR)
        black_pairs++;

    // Lines past the camera's own count
    if (picture_line >= int'(cam_lines[cam])) begin
      if (black_pairs != pairs)
        fail($sformatf("lane %0d: line past CAM%0d_LINES is not black, %s", LANE, cam,
                       describe_line(index, picture_line)));
      return;
    end

    // Whole line black
    if (black_pairs == pairs) begin
      if (context_state[index] == 2) begin
        underflow_lines[cam]++;
        picture_black_lines[index] = 1'b1;
        if (!underflow_allowed(index)) begin
          fail($sformatf("lane %0d: camera %0d picture line %0d is black inside a picture", LANE, cam,
                         picture_line));
          picture_failed[index] = 1'b1;
        end
      end else begin
        context_state[index] = 1;
        leading_black_lines[index]++;
        if (!black_allowed(index)) begin
          fail($sformatf("lane %0d: camera %0d picture line %0d is black with %0d complete pictures sent",
                         LANE, cam, picture_line,
                         sure_pictures(cam, picture_time[index] - 4.0 * real'(h_total) * sample_ns)));
          picture_failed[index] = 1'b1;
        end
      end
      return;
    end

    // Line with picture content
    if (context_state[index] == 1) begin
      // Count the black lines ahead of it as underflows, because this camera had a pair all along
      underflow_lines[cam] += leading_black_lines[index];
      picture_black_lines[index] = 1'b1;
      if (!underflow_allowed(index)) begin
        fail($sformatf("lane %0d: camera %0d picture starts black and shows content from line %0d", LANE, cam,
                       picture_line));
        picture_failed[index] = 1'b1;
        return;
      end
    end
    if (context_state[index] == 2)
      result = narrow(index, picture_line);
    else
      result = identify(index, picture_line);
    context_state[index] = 2;
    if (result == 2) begin
      picture_failed[index] = 1'b1;
      if (picture_time[index] < format_change_until[cam]) begin
        note($sformatf("lane %0d: camera %0d shows a picture of the previous format", LANE, cam));
        return;
      end
      fail($sformatf("lane %0d: no pair of complete pictures explains %s (pictures sent %0d, valid from %0d%s)",
                     LANE, describe_line(index, picture_line), pic_count[cam], valid_from[cam],
                     stale_source(index, picture_line)));
      return;
    end
    if (result == 1) begin
      underflow_lines[cam]++;
      picture_black_lines[index] = 1'b1;
      if (!underflow_allowed(index)) begin
        fail($sformatf("lane %0d: camera %0d picture line %0d has black samples in place of pixels", LANE, cam,
                       picture_line));
        picture_failed[index] = 1'b1;
      end
      return;
    end
    line_good[index] = 1'b1;
    if (candidate_count[index] == 1 && !candidate_plain[index][0])
      count_segments(index, candidate_a[index][0], candidate_b[index][0], candidate_p[index][0], picture_line);
  endfunction

  // Close the picture of one camera: order and repeats
  function automatic void finish_picture(int index);
    int cam;
    int a;
    int b;
    int low;
    int high;
    bit single;
    bit clamped;
    real position_low;
    real position_high;
    real previous_position;
    cam = lane_cam(index);
    if (context_state[index] == 1)
      black_pictures[cam]++;
    if (context_state[index] != 2 || picture_failed[index]) begin
      previous_valid[index] = 1'b0;
      return;
    end
    a = candidate_a[index][0];
    b = candidate_b[index][0];
    low = 63;
    high = 0;
    single = 1'b1;
    for (int k = 0; k < candidate_count[index]; k++) begin
      if (candidate_a[index][k] != a || candidate_b[index][k] != b)
        single = 1'b0;
      if (candidate_p[index][k] < low)
        low = candidate_p[index][k];
      if (candidate_p[index][k] > high)
        high = candidate_p[index][k];
    end
    if (!picture_black_lines[index]) begin
      shown_pictures[cam]++;
      if (first_shown[cam] == 0.0)
        first_shown[cam] = $realtime;
      last_shown[cam] = $realtime;
    end
    if (!single) begin
      note($sformatf("lane %0d: camera %0d picture explained by %0d pairs, order not checked", LANE, cam,
                     candidate_count[index]));
      previous_valid[index] = 1'b0;
      return;
    end
    if (phase_clamped(cam)) begin
      clamped = 1'b0;
      for (int k = 0; k < candidate_count[index]; k++)
        if (candidate_p[index][k] == 63)
          clamped = 1'b1;
      if (!clamped)
        fail($sformatf("lane %0d: camera %0d shows pictures (%0d, %0d) at phase %0d..%0d, not at the clamped phase 63",
                       LANE, cam, a, b, low, high));
    end
    position_low = real'(a) + real'(low) / 64.0 * real'(b - a);
    position_high = real'(a) + real'(high) / 64.0 * real'(b - a);
    if (previous_valid[index] && picture_time[index] > order_reset_at[cam]) begin
      previous_position = real'(previous_a[index])
                          + real'(previous_p_low[index]) / 64.0 * real'(previous_b[index] - previous_a[index]);
      if (a < previous_a[index] || b < previous_b[index] || position_high < previous_position)
        fail($sformatf("lane %0d: camera %0d shows pictures (%0d, %0d) phase %0d..%0d after (%0d, %0d) phase %0d..%0d",
                       LANE, cam, a, b, low, high, previous_a[index], previous_b[index], previous_p_low[index],
                       previous_p_high[index]));
      if (a == previous_a[index] && b == previous_b[index] && low == high && previous_p_low[index] == low
          && previous_p_high[index] == high) begin
        repeats[cam]++;
        note($sformatf("lane %0d: camera %0d repeats pictures (%0d, %0d) phase %0d", LANE, cam, a, b, low));
      end
      if (b != previous_b[index] + 1)
        workload_advance_errors[cam]++;
    end
    last_pair_b[cam] = b;
    previous_valid[index] = 1'b1;
    previous_a[index] = a;
    previous_b[index] = b;
    previous_p_low[index] = low;
    previous_p_high[index] = high;
  endfunction

  function automatic void start_picture();
    for (int index = 0; index < 2; index++) begin
      finish_picture(index);
      context_state[index] = 0;
      candidate_count[index] = 0;
      picture_failed[index] = 1'b0;
      picture_black_lines[index] = 1'b0;
      leading_black_lines[index] = 0;
      picture_time[index] = $realtime;
    end
    raster_picture_time[LANE] = $realtime;
    raster_pictures[LANE]++;
  endfunction

  // Drop the pictures in progress, so that a picture cut by a reset or a suspension never counts as shown
  function automatic void forget_pictures();
    for (int index = 0; index < 2; index++) begin
      context_state[index] = 0;
      candidate_count[index] = 0;
    end
  endfunction

  // Expected word at a raster position that is not active video
  function automatic logic [15:0] expected_code(int position, bit field, bit blank, bit next_field, bit next_blank);
    int h_active_value;
    int h_total_value;
    h_active_value = int'(h_active);
    h_total_value = int'(h_total);
    if (position >= h_active_value && position < h_active_value + 4) begin
      case (position - h_active_value)
        0: return code_word(8'hFF);
        1, 2: return code_word(8'h00);
        default: return code_word(picture_model::timing_xy(field, blank, 1'b1));
      endcase
    end
    if (position >= h_total_value - 4) begin
      case (position - (h_total_value - 4))
        0: return code_word(8'hFF);
        1, 2: return code_word(8'h00);
        default: return code_word(picture_model::timing_xy(next_field, next_blank, 1'b0));
      endcase
    end
    return blank_word(position);
  endfunction

  function automatic bit xy_consistent(logic [7:0] xy);
    return xy[7] == 1'b1 && xy == picture_model::timing_xy(xy[6], xy[5], xy[4]);
  endfunction

  // One lane sample at the sampling edge
  function automatic void sample(logic [15:0] value);
    bit field;
    bit blank;
    bit next_field;
    bit next_blank;
    int next_line;
    logic [15:0] expected;
    logic [7:0] xy;
    int pair;

    for (int k = 7; k > 0; k--)
      history[k] = history[k - 1];
    history[0] = value;

    // Quiet lanes in reset
    if (!vo_rst_n || reset_missed) begin
      reset_missed = 1'b0;
      reset_samples++;
      if (reset_samples > 2 && value !== 16'h0000)
        fail($sformatf("lane %0d drives 0x%04h while vo_rst_n is asserted", LANE, value));
      locked = 1'b0;
      lane_locked[LANE] = 1'b0;
      waiting_restart = strict_restart;
      forget_pictures();
      return;
    end
    reset_samples = 0;

    if (lanes_suspended) begin
      locked = 1'b0;
      lane_locked[LANE] = 1'b0;
      waiting_restart = 1'b0;
      forget_pictures();
      return;
    end

    if (relock[LANE]) begin
      relock[LANE] = 1'b0;
      forget_pictures();
      locked = 1'b0;
      lane_locked[LANE] = 1'b0;
      waiting_restart = 1'b0;
    end

    // Raster restart after the output reset
    if (!locked && waiting_restart) begin
      if (value == 16'h0000)
        return;
      waiting_restart = 1'b0;
      locked = 1'b1;
      lane_locked[LANE] = 1'b1;
      h = 0;
      phase = 0;
      line = cfg_interlaced ? int'(v_active) / 2 : int'(v_active);
      line_kind(line, line_field, line_blank);
      note($sformatf("lane %0d restarts at line %0d", LANE, line));
    end

    // Hunt for an EAV on both cameras
    if (!locked) begin
      if (history[7] == code_word(8'hFF) && history[6] == code_word(8'hFF)
          && history[5] == code_word(8'h00) && history[4] == code_word(8'h00)
          && history[3] == code_word(8'h00) && history[2] == code_word(8'h00)
          && history[1] == history[0]
          && (cfg_sd ? history[0][15:8] == 8'h00 : history[0][15:8] == history[0][7:0])
          && xy_consistent(history[0][7:0]) && history[0][4] == 1'b1) begin
        locked = 1'b1;
        lane_locked[LANE] = 1'b1;
        h = int'(h_active) + 3;
        phase = 1;
        line = -1;
        line_field = history[0][6];
        line_blank = history[0][5];
        samples_since_lock = 0;
        note($sformatf("lane %0d locked", LANE));
        phase = 0;
        h++;
      end
      return;
    end

    // Kind of this line and the next
    if (line >= 0) begin
      line_kind(line, field, blank);
      next_line = (line + 1) % int'(v_total);
      line_kind(next_line, next_field, next_blank);
    end else begin
      field = line_field;
      blank = line_blank;
      next_field = sav_field;
      next_blank = sav_blank;
    end

    // Active video or codes
    if (h < int'(h_active)) begin
      if (blank) begin
        if (value != blank_word(h)) begin
          lose_lock($sformatf("blanking line carries 0x%04h", value));
          return;
        end
      end else if (line >= 0) begin
        if (!cfg_sd) begin
          pair = h / 2;
          if (pair < MAX_PAIRS) begin
            if (h % 2 == 0) begin
              words[phase][pair][7:0] = value[15:8];
              words[phase][pair][15:8] = value[7:0];
            end else begin
              words[phase][pair][23:16] = value[15:8];
              words[phase][pair][31:24] = value[7:0];
            end
          end
        end else begin
          if (value[15:8] != 8'h00) begin
            lose_lock($sformatf("SD lane has 0x%02h on bits 15:8", value[15:8]));
            return;
          end
          pair = h / 4;
          if (pair < MAX_PAIRS) begin
            case (h % 4)
              0: words[phase][pair][15:8] = value[7:0];
              1: words[phase][pair][7:0] = value[7:0];
              2: words[phase][pair][31:24] = value[7:0];
              default: words[phase][pair][23:16] = value[7:0];
            endcase
          end
        end
      end
    end else if (line >= 0) begin
      expected = expected_code(h, field, blank, next_field, next_blank);
      if (value != expected) begin
        lose_lock($sformatf("expected 0x%04h, seen 0x%04h", expected, value));
        return;
      end
    end else begin
      // Line number unknown: check codes by shape
      expected = expected_code(h, field, blank, next_field, next_blank);
      if (h == int'(h_active) + 3 || h == int'(h_total) - 1) begin
        xy = value[7:0];
        if (value != code_word(xy) || !xy_consistent(xy) || xy[4] != (h == int'(h_active) + 3)) begin
          lose_lock($sformatf("bad timing reference 0x%04h", value));
          return;
        end
        if (h == int'(h_total) - 1) begin
          sav_field = xy[6];
          sav_blank = xy[5];
        end else if (xy[6] != line_field || xy[5] != line_blank) begin
          lose_lock($sformatf("EAV 0x%04h does not match its SAV", value));
          return;
        end
      end else if (value != expected) begin
        lose_lock($sformatf("expected 0x%04h, seen 0x%04h", expected, value));
        return;
      end
    end

    // Advance, checking lines as they end
    if (phase == 1) begin
      phase = 0;
      h++;
      if (h == int'(h_active) && line >= 0 && !blank) begin
        line_to_check = line;
        deferred = !deferred;
      end
      if (h == int'(h_total)) begin
        h = 0;
        lane_lines[LANE]++;
        if (line >= 0) begin
          line = (line + 1) % int'(v_total);
        end else if (line_blank && !sav_blank) begin
          line = sav_field ? field_lines() : 0;
          note($sformatf("lane %0d finds line %0d", LANE, line));
          pictures_to_start++;
          deferred = !deferred;
        end else begin
          line_field = sav_field;
          line_blank = sav_blank;
        end
        if (line == int'(v_total) - 1) begin
          pictures_to_start++;
          deferred = !deferred;
        end
      end
    end else begin
      phase = 1;
    end
  endfunction

  // Check lines and close pictures in their own process, which keeps the per-sample one small
  always @(deferred) begin
    if (line_to_check >= 0) begin
      for (int index = 0; index < 2; index++)
        check_line(index, line_to_check);
      if (measure_output) begin
        for (int index = 0; index < 2; index++)
          if (line_good[index])
            output_pixels += line_pixels();
        output_active_ns += real'(h_active) * sample_ns;
      end
      line_to_check = -1;
    end
    while (pictures_to_start > 0) begin
      start_picture();
      pictures_to_start--;
    end
  end

endmodule
