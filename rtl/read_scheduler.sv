// Read scheduler

module read_scheduler
  import guntur_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_enable,
  input  logic         cfg_sd,
  input  logic         cfg_interlaced,
  input  logic [43:0]  cfg_cam_lines,
  input  logic [11:0]  cfg_line_pixels,
  input  logic [10:0]  cfg_v_active,
  input  logic [10:0]  cfg_v_total,

  // Camera events and write engine
  input  logic [3:0]   cq_pic_start,
  input  logic [3:0]   cq_pic_end,
  input  logic [3:0]   cq_flushed,
  output logic [3:0]   sch_wr_valid,
  output logic [7:0]   sch_wr_slot,
  output logic [3:0]   sch_wr_keep,
  input  logic [3:0]   we_wr_take,
  input  logic [3:0]   we_pic_done,
  input  logic [3:0]   we_pic_ok,

  // Raster events
  input  logic         ras_pic,
  input  logic         ras_line,

  // Prefetch streams
  output logic         pic_go,
  output logic [3:0]   pair_valid,
  output logic [7:0]   pair_a,
  output logic [7:0]   pair_b,
  output logic [3:0]   pair_b_whole,
  output logic [3:0]   pair_b_follow,
  input  logic [3:0]   stream_want,
  input  logic [19:0]  stream_len,
  input  logic         grant_ready,
  output logic         grant_valid,
  output logic [1:0]   grant_cam,
  input  logic [3:0]   fill_slot,

  // Staging reads
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic [3:0]   oq_wr_en,
  input  logic [27:0]  oq_level,
  output logic         slot_valid,
  output logic [1:0]   slot_cam,
  output logic         slot_first,
  output logic         slot_last,
  output logic         slot_pic_start,
  output logic         slot_field_start,
  output logic [5:0]   slot_phase,
  output logic         slot_black,

  // Status
  output logic [63:0]  slips,
  output logic [63:0]  pictures,
  output logic [95:0]  periods
);

  localparam int TURN_SLOTS = (SEG_W == 16) ? 2 : 1;
  localparam int TURN_CYCLES = 4 * TURN_SLOTS;
  localparam int SLOT_PAIRS = 4;
  localparam int MUL_BITS = 12;
  localparam int TIME_W = 34;

  // Free-running time base
  // The upper half steps on a carry registered one cycle ahead, when the lower
  // half reaches 0xFFFE, so the count stays exact with two 16-bit chains.
  logic [31:0] now;
  logic [15:0] now_low;
  logic [15:0] now_high;
  logic        now_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_low <= '0;
      now_high <= '0;
      now_carry <= 1'b0;
    end else begin
      now_low <= now_low + 16'd1;
      now_carry <= (now_low == 16'hFFFE);
      if (now_carry) begin
        now_high <= now_high + 16'd1;
      end
    end
  end

  assign now = {now_high, now_low};

  // Raster geometry
  logic [10:0] end_line;
  logic [10:0] field_last;
  logic [8:0]  last_slot;
  logic        scan_matched;

  // A camera's scan matches the raster's when SD cameras, which are interlaced, feed an
  // interlaced raster or HD cameras a progressive one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_line <= '0;
      scan_matched <= 1'b0;
    end else begin
      end_line <= cfg_interlaced ? (cfg_v_total >> 1) + (cfg_v_active >> 1) : cfg_v_active;
      scan_matched <= cfg_sd == cfg_interlaced;
    end
  end

  // Output line period and reader line
  logic [15:0] line_timer;
  logic [15:0] line_time;
  logic        line_seen;
  logic [10:0] reader_line;
  logic        reader_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer <= '0;
      line_time <= '0;
      line_seen <= 1'b0;
      reader_line <= '0;
      reader_started <= 1'b0;
    end else if (ras_pic) begin
      line_seen <= 1'b0;
      reader_line <= '0;
      reader_started <= 1'b0;
      if (line_timer != '1) begin
        line_timer <= line_timer + 16'd1;
      end
    end else if (ras_line) begin
      line_seen <= 1'b1;
      line_timer <= 16'd1;
      if (line_seen) begin
        line_time <= line_timer;
      end
      reader_started <= 1'b1;
      if (reader_started && reader_line != '1) begin
        reader_line <= reader_line + 11'd1;
      end
    end else if (line_timer != '1) begin
      line_timer <= line_timer + 16'd1;
    end
  end

  // Reader spans, (E - 16) x L_out and (E + 19) x L_out
  // Multiply in the background by shift and add, most significant bit first, one bit a cycle. The
  // multiplier bits are shifted out of a register rather than selected, and the products are unsigned,
  // with a raster of E under 16 lines never followed, so each step is one add of the line time.
  // Both factors settle at least a line before an output picture start, so the products are current
  // when the engine reads them.
  localparam int SPAN_W = 28;
  localparam int SPAN_BITS = 12;

  logic [SPAN_BITS-1:0] follow_bits;
  logic [SPAN_BITS-1:0] lead_bits;
  logic [3:0]           span_step;
  logic [SPAN_W-1:0]    follow_sum;
  logic [SPAN_W-1:0]    lead_sum;
  logic [SPAN_W-1:0]    follow_span;
  logic [SPAN_W-1:0]    lead_span;
  logic                 follow_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_bits <= '0;
      lead_bits <= '0;
      span_step <= '0;
      follow_sum <= '0;
      lead_sum <= '0;
      follow_span <= '0;
      lead_span <= '0;
      follow_short <= 1'b1;
    end else if (span_step == 4'd0) begin
      follow_span <= follow_sum;
      lead_span <= lead_sum;
      follow_sum <= '0;
      lead_sum <= '0;
      follow_short <= end_line < 11'(OVERTAKE_MARGIN_LINES);
      follow_bits <= (end_line < 11'(OVERTAKE_MARGIN_LINES)) ? '0 : SPAN_BITS'(end_line - 11'(OVERTAKE_MARGIN_LINES));
      lead_bits <= SPAN_BITS'(end_line) + SPAN_BITS'(TRAIL_LEAD_LINES);
      span_step <= 4'(SPAN_BITS);
    end else begin
      follow_sum <= (follow_sum << 1) + (follow_bits[SPAN_BITS-1] ? SPAN_W'(line_time) : '0);
      lead_sum <= (lead_sum << 1) + (lead_bits[SPAN_BITS-1] ? SPAN_W'(line_time) : '0);
      follow_bits <= follow_bits << 1;
      lead_bits <= lead_bits << 1;
      span_step <= span_step - 4'd1;
    end
  end

  // Camera period and time to the bottom
  logic [23:0] since_start [CAMS];
  logic [23:0] period [CAMS];
  logic [23:0] active_time [CAMS];
  logic [31:0] start_stamp [CAMS];
  logic [CAMS-1:0] start_seen;
  logic [CAMS-1:0] end_seen;
  logic [CAMS-1:0] active_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= '0;
      end_seen <= '0;
      active_known <= '0;
      for (int c = 0; c < CAMS; c++) begin
        since_start[c] <= '0;
        period[c] <= '0;
        active_time[c] <= '0;
        start_stamp[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        if (cq_pic_start[c]) begin
          since_start[c] <= 24'd1;
          start_stamp[c] <= now;
          start_seen[c] <= 1'b1;
          end_seen[c] <= 1'b0;

          // Measure the period only across a picture that ended normally,
          // because a start lost to a capture reset would double it.
          if (start_seen[c] && end_seen[c]) begin
            period[c] <= since_start[c];
          end
        end else if (since_start[c] != '1) begin
          since_start[c] <= since_start[c] + 24'd1;
        end
        if (cq_pic_end[c] && start_seen[c] && !cq_pic_start[c]) begin
          active_time[c] <= since_start[c];
          active_known[c] <= 1'b1;
          end_seen[c] <= 1'b1;
        end

        // Forget the last end after a capture reset, which can swallow a start
        if (cq_flushed[c]) begin
          end_seen[c] <= 1'b0;
        end
      end
    end
  end

  // Trail shortening per camera, D = max(32, E + 19 - A_cam / L_out) x L_out
  // A camera whose active time is more than 16 lines short of E completes each picture late in the raster's
  // picture, so the overtaking test needs the reader further down than 32 lines past the next start. Raising D
  // that far, with a line of margin, keeps the newest picture in the pair instead.
  // The difference is taken in two halves, the low half and its borrow a cycle ahead, and then compared.
  localparam int TRAIL_LOW_W = SPAN_W / 2;
  localparam int TRAIL_HIGH_W = SPAN_W - TRAIL_LOW_W + 1;

  logic [SPAN_W-1:0]       trail_floor;
  logic [TRAIL_LOW_W:0]    trail_low [CAMS];
  logic [TRAIL_HIGH_W-1:0] trail_lead_high;
  logic [TRAIL_HIGH_W-1:0] trail_active_high [CAMS];
  logic [SPAN_W:0]         trail_want [CAMS];
  logic [SPAN_W-1:0]       trail [CAMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail_floor <= '0;
      trail_lead_high <= '0;
      for (int c = 0; c < CAMS; c++) begin
        trail_low[c] <= '0;
        trail_active_high[c] <= '0;
        trail_want[c] <= '0;
        trail[c] <= '0;
      end
    end else begin
      trail_floor <= SPAN_W'(line_time) * SPAN_W'(TRAIL_SHORTEN_LINES);
      trail_lead_high <= TRAIL_HIGH_W'(lead_span[SPAN_W-1:TRAIL_LOW_W]);
      for (int c = 0; c < CAMS; c++) begin
        trail_low[c] <= {1'b0, lead_span[TRAIL_LOW_W-1:0]} - {1'b0, active_time[c][TRAIL_LOW_W-1:0]};
        trail_active_high[c] <= TRAIL_HIGH_W'(active_time[c][23:TRAIL_LOW_W]);
        trail_want[c] <= {trail_lead_high - trail_active_high[c] - TRAIL_HIGH_W'(trail_low[c][TRAIL_LOW_W]),
                          trail_low[c][TRAIL_LOW_W-1:0]};
        trail[c] <= (active_known[c] && !trail_want[c][SPAN_W] && trail_want[c][SPAN_W-1:0] > trail_floor)
                  ? trail_want[c][SPAN_W-1:0] : trail_floor;
      end
    end
  end

  // Ring state per camera
  logic [31:0] stamp [CAMS][3];
  logic [2:0]  complete [CAMS];
  logic [1:0]  rank [CAMS][3];
  logic [1:0]  writer_slot [CAMS];
  logic [CAMS-1:0] writing;
  logic [1:0]  reader_a [CAMS];
  logic [1:0]  reader_b [CAMS];
  logic [CAMS-1:0] reader_pair;
  logic [5:0]  phase [CAMS];
  logic [CAMS-1:0] decision_valid;
  logic [1:0]  decision_slot [CAMS];
  logic [CAMS-1:0] decision_keep;
  logic [15:0] slip_count [CAMS];
  logic [CAMS-1:0] slip_bump;
  logic [CAMS-1:0] last_complete;
  logic [CAMS-1:0] before_complete;
  logic [15:0] picture_count [CAMS];
  logic [CAMS-1:0] start_pending;

  // Decision engine
  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_OUT,
    ENG_DIVIDE,
    ENG_START,
    ENG_MULTIPLY,
    ENG_TEST,
    ENG_COMMIT
  } engine_state_t;

  engine_state_t engine_state;
  logic [1:0]  engine_cam;
  logic [4:0]  engine_step;
  logic        out_pending;
  logic        engine_out;
  logic [31:0] out_time;
  logic        go_pulse;

  logic signed [TIME_W-1:0] alu_x;
  logic signed [TIME_W-1:0] alu_y;
  logic signed [TIME_W-1:0] alu_q;
  logic signed [TIME_W-1:0] display_age;
  logic signed [TIME_W-1:0] numerator;
  logic signed [TIME_W-1:0] denominator;
  logic [31:0] age [3];
  logic [2:0]  reached;
  logic signed [TIME_W-1:0] bottom_gap;
  logic        follow_top;
  logic [2:0]  follow_slot;
  logic [1:0]  pick_a;
  logic [1:0]  pick_b;
  logic        pick_pair;
  logic [5:0]  quotient;
  logic [2:0]  divide_count;

  logic [MUL_BITS-1:0] remain_lines;
  logic [27:0] product;
  logic [3:0]  multiply_bit;
  logic        overtake_allowed;
  logic        reader_done;
  logic [CAMS-1:0] reading;
  logic [1:0]  chosen_slot;
  logic        chosen_found;
  logic        chosen_keep;

  // Subtract in two stages shared by every engine step. The low half and its borrow are
  // registered ahead of the high half to keep the carry chain short, so a result is read
  // three cycles after its operands are set.
  localparam int LOW_W = TIME_W / 2;
  localparam int HIGH_W = TIME_W - LOW_W;

  logic [LOW_W:0]    low_difference;
  logic [HIGH_W-1:0] high_x;
  logic [HIGH_W-1:0] high_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_difference <= '0;
      high_x <= '0;
      high_y <= '0;
      alu_q <= '0;
    end else begin
      low_difference <= {1'b0, alu_x[LOW_W-1:0]} - {1'b0, alu_y[LOW_W-1:0]};
      high_x <= alu_x[TIME_W-1:LOW_W];
      high_y <= alu_y[TIME_W-1:LOW_W];
      alu_q <= {high_x - high_y - HIGH_W'(low_difference[LOW_W]), low_difference[LOW_W-1:0]};
    end
  end

  // Registered copy of the engine camera's ring state, to keep the camera select off the decision logic
  logic [2:0] cam_complete;
  logic [1:0] cam_rank [3];
  logic       cam_pair;
  logic [1:0] cam_a;
  logic [1:0] cam_b;
  logic       cam_writing;
  logic [1:0] cam_writer;
  logic       cam_recent_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_complete <= '0;
      cam_pair <= 1'b0;
      cam_a <= '0;
      cam_b <= '0;
      cam_writing <= 1'b0;
      cam_writer <= '0;
      cam_recent_complete <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        cam_rank[k] <= '0;
      end
    end else begin
      cam_complete <= complete[engine_cam];
      cam_pair <= reader_pair[engine_cam];
      cam_a <= reader_a[engine_cam];
      cam_b <= reader_b[engine_cam];
      cam_writing <= writing[engine_cam];
      cam_writer <= writer_slot[engine_cam];
      cam_recent_complete <= last_complete[engine_cam] || before_complete[engine_cam];
      for (int k = 0; k < 3; k++) begin
        cam_rank[k] <= rank[engine_cam][k];
      end
    end
  end

  // Pair from the registered age comparisons
  logic [2:0] slot_usable;
  logic [1:0] straddle_a;
  logic [1:0] straddle_b;
  logic       found_a;
  logic       found_b;
  logic [1:0] newest;
  logic [1:0] second;
  logic       found_newest;
  logic       found_second;

  always_comb begin
    slot_usable = cam_complete | follow_slot;
    straddle_a = '0;
    straddle_b = '0;
    found_a = 1'b0;
    found_b = 1'b0;
    newest = '0;
    second = '0;
    found_newest = 1'b0;
    found_second = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (slot_usable[k] && reached[k] && (!found_a || cam_rank[k] < cam_rank[straddle_a])) begin
        straddle_a = 2'(k);
        found_a = 1'b1;
      end
      if (slot_usable[k] && !reached[k] && (!found_b || cam_rank[k] > cam_rank[straddle_b])) begin
        straddle_b = 2'(k);
        found_b = 1'b1;
      end
      if (slot_usable[k] && (!found_newest || cam_rank[k] < cam_rank[newest])) begin
        newest = 2'(k);
        found_newest = 1'b1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (slot_usable[k] && 2'(k) != newest && (!found_second || cam_rank[k] < cam_rank[second])) begin
        second = 2'(k);
        found_second = 1'b1;
      end
    end
  end

  // Writer slot candidates
  logic [2:0] candidate;
  logic [1:0] free_slot;
  logic       found_free;
  logic [1:0] oldest_slot;
  logic       found_oldest;
  logic [10:0] reader_position;

  always_comb begin
    candidate = '0;
    free_slot = '0;
    found_free = 1'b0;
    oldest_slot = '0;
    found_oldest = 1'b0;
    for (int k = 0; k < 3; k++) begin
      candidate[k] = !(cam_pair && (cam_a == 2'(k) || cam_b == 2'(k)));
      if (found_newest && newest == 2'(k)) begin
        candidate[k] = 1'b0;
      end
    end
    for (int k = 2; k >= 0; k--) begin
      if (candidate[k] && !cam_complete[k]) begin
        free_slot = 2'(k);
        found_free = 1'b1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (candidate[k] && cam_complete[k] && (!found_oldest || cam_rank[k] > cam_rank[oldest_slot])) begin
        oldest_slot = 2'(k);
        found_oldest = 1'b1;
      end
    end
    // Hold a reader past its last active line at E, because the synthesizer may still read slot A
    if (!reader_started) begin
      reader_position = '0;
    end else if (reader_line < end_line) begin
      reader_position = reader_line;
    end else begin
      reader_position = end_line;
    end
  end

  // Engine sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENG_IDLE;
      engine_cam <= '0;
      engine_step <= '0;
      engine_out <= 1'b0;
      go_pulse <= 1'b0;
      alu_x <= '0;
      alu_y <= '0;
      display_age <= '0;
      numerator <= '0;
      denominator <= '0;
      reached <= '0;
      bottom_gap <= '0;
      follow_top <= 1'b0;
      follow_slot <= '0;
      pick_a <= '0;
      pick_b <= '0;
      pick_pair <= 1'b0;
      quotient <= '0;
      divide_count <= '0;
      remain_lines <= '0;
      product <= '0;
      multiply_bit <= '0;
      overtake_allowed <= 1'b0;
      reader_done <= 1'b0;
      chosen_slot <= '0;
      chosen_found <= 1'b0;
      chosen_keep <= 1'b0;
      reader_pair <= '0;
      for (int k = 0; k < 3; k++) begin
        age[k] <= '0;
      end
      for (int c = 0; c < CAMS; c++) begin
        reader_a[c] <= '0;
        reader_b[c] <= '0;
        phase[c] <= '0;
      end
    end else begin
      go_pulse <= 1'b0;
      case (engine_state)
        ENG_IDLE: begin
          engine_step <= '0;
          follow_slot <= '0;
          engine_out <= out_pending;
          if (out_pending) begin
            engine_state <= ENG_OUT;
            engine_cam <= '0;
          end else if (start_pending != '0) begin
            engine_state <= ENG_START;
            for (int c = CAMS - 1; c >= 0; c--) begin
              if (start_pending[c]) begin
                engine_cam <= 2'(c);
              end
            end
          end
        end

        // Ages, display age and pair for one camera
        ENG_OUT: begin
          engine_step <= engine_step + 5'd1;
          case (engine_step)
            5'd0: begin
              follow_slot <= '0;
              alu_x <= TIME_W'(period[engine_cam]) <<< 1;
              alu_y <= TIME_W'(trail[engine_cam]);
            end
            5'd1: begin
              alu_x <= TIME_W'(out_time);
              alu_y <= TIME_W'(stamp[engine_cam][0]);
            end
            5'd2: begin
              alu_y <= TIME_W'(stamp[engine_cam][1]);
            end
            5'd3: begin
              display_age <= alu_q;
              alu_y <= TIME_W'(stamp[engine_cam][2]);
            end
            5'd4: begin
              age[0] <= alu_q[31:0];
              alu_x <= TIME_W'(active_time[engine_cam]);
              alu_y <= TIME_W'(follow_span);
            end
            5'd5: begin
              age[1] <= alu_q[31:0];
              alu_x <= TIME_W'(age[0]);
              alu_y <= display_age;
            end
            5'd6: begin
              age[2] <= alu_q[31:0];
              alu_x <= TIME_W'(age[1]);
            end
            5'd7: begin
              bottom_gap <= alu_q;
              alu_x <= TIME_W'(age[2]);
            end

            // Writer's lead at the top, and its lead past A_cam - (E - 16) x L_out at the bottom
            5'd8: begin
              reached[0] <= !alu_q[TIME_W-1];
              alu_x <= TIME_W'(age[cam_writer]);
              alu_y <= TIME_W'(line_time) <<< 4;
            end
            5'd9: begin
              reached[1] <= !alu_q[TIME_W-1];
              alu_y <= bottom_gap;
            end
            5'd10: begin
              reached[2] <= !alu_q[TIME_W-1];
            end
            5'd11: begin
              follow_top <= !alu_q[TIME_W-1];
            end

            // The reader may follow the writer's picture when the writer stays at least 16 lines
            // ahead of it from the top to the bottom, so a matched scan at the raster's rate never
            // waits a whole picture for its newest one. A camera whose last two pictures failed is not
            // followed, so that pictures that keep failing are not shown in part.
            5'd12: begin
              if (scan_matched && !follow_short && active_known[engine_cam] && cam_writing && cam_recent_complete
                  && !age[cam_writer][31] && follow_top && !alu_q[TIME_W-1]) begin
                follow_slot[cam_writer] <= 1'b1;
              end
            end
            5'd13: begin
              if (found_a && found_b) begin
                pick_a <= straddle_a;
                pick_b <= straddle_b;
                pick_pair <= 1'b1;
              end else begin
                pick_a <= second;
                pick_b <= newest;
                pick_pair <= found_second;
              end
            end
            5'd14: begin
              alu_x <= TIME_W'(age[pick_a]);
              alu_y <= display_age;
            end
            5'd15: begin
              alu_y <= TIME_W'(age[pick_b]);
            end
            5'd16: begin
            end
            5'd17: begin
              numerator <= alu_q;
            end
            5'd18: begin
              denominator <= alu_q;
              alu_x <= numerator;
              alu_y <= alu_q;
            end
            5'd19: begin
            end
            5'd20: begin
            end
            default: begin
              // Clamp before dividing, so the divider only sees 0 <= num < den
              engine_step <= '0;
              divide_count <= '0;
              quotient <= '0;
              if (!pick_pair || numerator[TIME_W-1]) begin
                engine_state <= ENG_COMMIT;
              end else if (!alu_q[TIME_W-1]) begin
                quotient <= 6'd63;
                engine_state <= ENG_COMMIT;
              end else begin
                alu_x <= numerator <<< 1;
                alu_y <= denominator;
                engine_state <= ENG_DIVIDE;
              end
            end
          endcase
        end

        // Restoring division, one quotient bit every three cycles
        ENG_DIVIDE: begin
          engine_step <= engine_step + 5'd1;
          if (engine_step == 5'd2) begin
            engine_step <= '0;
            quotient <= {quotient[4:0], !alu_q[TIME_W-1]};
            divide_count <= divide_count + 3'd1;
            if (alu_q[TIME_W-1]) begin
              alu_x <= alu_x <<< 1;
            end else begin
              alu_x <= alu_q <<< 1;
            end
            if (divide_count == 3'd5) begin
              engine_state <= ENG_COMMIT;
            end
          end
        end

        // Writer slot for a camera picture start
        ENG_START: begin
          engine_step <= engine_step + 5'd1;
          if (engine_step == 5'd0) begin
            chosen_found <= 1'b0;
          end else if (engine_step == 5'd1) begin
            chosen_found <= found_free || found_oldest;
            chosen_slot <= found_free ? free_slot : oldest_slot;
            // Overtake only with a matched scan. Otherwise the reader comes back to the top of A
            // for its second field, or the writer does, after the writer has passed those lines.
            overtake_allowed <= cam_pair && scan_matched && active_known[engine_cam] && reader_position >= 11'(OVERTAKE_MARGIN_LINES);
            // Count the reader as done while a taken output picture start waits for its pairs. The reader
            // line is already cleared then, but the pairs are still the old ones, whose reads have ended.
            reader_done <= cam_pair && (out_pending || (reader_started && reader_line >= end_line && !reading[engine_cam]));
            remain_lines <= MUL_BITS'(end_line) - MUL_BITS'(reader_position) + MUL_BITS'(OVERTAKE_MARGIN_LINES);
            product <= '0;
            multiply_bit <= 4'(MUL_BITS - 1);
          end else if (chosen_found) begin
            chosen_keep <= 1'b1;
            engine_state <= ENG_COMMIT;
          end else if (reader_done) begin
            chosen_slot <= cam_a;
            chosen_keep <= 1'b1;
            engine_state <= ENG_COMMIT;
          end else if (overtake_allowed) begin
            chosen_slot <= cam_a;
            engine_state <= ENG_MULTIPLY;
          end else begin
            chosen_keep <= 1'b0;
            engine_state <= ENG_COMMIT;
          end
        end

        // Reader's remaining time, (E - line + 16) x L_out
        ENG_MULTIPLY: begin
          multiply_bit <= multiply_bit - 4'd1;
          if (remain_lines[multiply_bit]) begin
            product <= (product << 1) + 28'(line_time);
          end else begin
            product <= product << 1;
          end
          if (multiply_bit == 4'd0) begin
            engine_state <= ENG_TEST;
          end
        end

        ENG_TEST: begin
          chosen_keep <= 28'(active_time[engine_cam]) >= product;
          engine_state <= ENG_COMMIT;
        end

        ENG_COMMIT: begin
          engine_step <= '0;
          if (engine_out) begin
            reader_pair[engine_cam] <= pick_pair && cfg_enable;
            reader_a[engine_cam] <= pick_a;
            reader_b[engine_cam] <= pick_b;
            phase[engine_cam] <= quotient;
            if (engine_cam == 2'(CAMS - 1)) begin
              go_pulse <= 1'b1;
              engine_state <= ENG_IDLE;
            end else begin
              engine_cam <= engine_cam + 2'd1;
              engine_state <= ENG_OUT;
            end
          end else begin
            engine_state <= ENG_IDLE;
          end
        end

        default: begin
          engine_state <= ENG_IDLE;
        end
      endcase
    end
  end

  assign pic_go = go_pulse;

  // Take the read geometry at the picture start, as prefetch does. A configuration that
  // changes while a picture is read would otherwise leave fills and reads out of step for good.
  logic        picture_interlaced;
  logic [43:0] picture_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_last <= '0;
      last_slot <= '0;
      picture_interlaced <= 1'b0;
      picture_lines <= '0;
    end else if (go_pulse) begin
      field_last <= (cfg_interlaced ? (cfg_v_active >> 1) : cfg_v_active) - 11'd1;
      last_slot <= cfg_line_pixels[11:3] - 9'd1;
      picture_interlaced <= cfg_interlaced;
      picture_lines <= cfg_cam_lines;
    end
  end

  // Ownership updates
  logic start_commit;
  logic read_idle;

  assign start_commit = (engine_state == ENG_COMMIT) && !engine_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= '0;
      decision_valid <= '0;
      decision_keep <= '0;
      start_pending <= '0;
      out_pending <= 1'b0;
      out_time <= '0;
      slip_bump <= '0;
      last_complete <= '0;
      before_complete <= '0;
      for (int c = 0; c < CAMS; c++) begin
        complete[c] <= '0;
        writer_slot[c] <= '0;
        decision_slot[c] <= '0;
        slip_count[c] <= '0;
        picture_count[c] <= '0;
        for (int k = 0; k < 3; k++) begin
          stamp[c][k] <= '0;
          rank[c][k] <= 2'(k);
        end
      end
    end else begin
      // Picture done
      for (int c = 0; c < CAMS; c++) begin
        if (we_pic_done[c] && writing[c]) begin
          writing[c] <= 1'b0;
          last_complete[c] <= we_pic_ok[c];
          before_complete[c] <= last_complete[c];
          if (we_pic_ok[c]) begin
            complete[c][writer_slot[c]] <= 1'b1;
            picture_count[c] <= picture_count[c] + 16'd1;
          end
        end
      end

      // Output picture start
      if (ras_pic && read_idle && !out_pending) begin
        out_pending <= 1'b1;
        out_time <= now;
      end
      if (engine_state == ENG_COMMIT && engine_out && engine_cam == 2'(CAMS - 1)) begin
        out_pending <= 1'b0;
      end

      // Camera picture start
      for (int c = 0; c < CAMS; c++) begin
        if (engine_state == ENG_START && engine_step == 5'd0 && engine_cam == 2'(c)) begin
          start_pending[c] <= 1'b0;
        end
        if (cq_pic_start[c]) begin
          start_pending[c] <= 1'b1;
          decision_valid[c] <= 1'b0;
          writing[c] <= 1'b0;
          if (writing[c] && !we_pic_done[c]) begin
            last_complete[c] <= 1'b0;
            before_complete[c] <= last_complete[c];
          end
        end else if (we_wr_take[c]) begin
          decision_valid[c] <= 1'b0;
          writing[c] <= decision_keep[c];
        end
      end

      // Count slips a cycle after the decision, which keeps the camera select off the counters
      slip_bump <= '0;
      for (int c = 0; c < CAMS; c++) begin
        if (slip_bump[c]) begin
          slip_count[c] <= slip_count[c] + 16'd1;
        end
      end

      // Writer decision
      if (start_commit) begin
        decision_valid[engine_cam] <= 1'b1;
        decision_slot[engine_cam] <= chosen_slot;
        decision_keep[engine_cam] <= chosen_keep;
        if (chosen_keep) begin
          writer_slot[engine_cam] <= chosen_slot;
          complete[engine_cam][chosen_slot] <= 1'b0;
          stamp[engine_cam][chosen_slot] <= start_stamp[engine_cam];
          for (int k = 0; k < 3; k++) begin
            if (cam_rank[k] < cam_rank[chosen_slot]) begin
              rank[engine_cam][k] <= cam_rank[k] + 2'd1;
            end
          end
          rank[engine_cam][chosen_slot] <= 2'd0;
        end else begin
          slip_bump[engine_cam] <= 1'b1;
        end
      end
    end
  end

  // Decisions toward the write engine
  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      sch_wr_valid[c] = decision_valid[c] && !start_pending[c] && !cq_pic_start[c];
      sch_wr_slot[c*2 +: 2] = decision_slot[c];
      sch_wr_keep[c] = decision_keep[c];
    end
  end

  // Pairs toward prefetch
  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      pair_valid[c] = reader_pair[c];
      pair_a[c*2 +: 2] = reader_a[c];
      pair_b[c*2 +: 2] = reader_b[c];
    end
  end

  // Tell prefetch whether B is whole or still being written
  // Prefetch reads a line of a B that is being written only once the write engine has its responses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_b_whole <= '0;
      pair_b_follow <= '0;
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        pair_b_whole[c] <= complete[c][reader_b[c]];
        pair_b_follow[c] <= writing[c] && writer_slot[c] == reader_b[c];
      end
    end
  end

  // Read order state per camera
  logic [CAMS-1:0] fresh;
  logic [CAMS-1:0] field_fresh;
  logic [CAMS-1:0] field;
  logic [CAMS-1:0] picture_black;
  logic [10:0] line_index [CAMS];
  logic [10:0] line_count [CAMS];
  logic [8:0]  line_slot [CAMS];
  logic [5:0]  read_pointer [CAMS];
  logic [6:0]  filled [CAMS];
  logic [6:0]  in_flight [CAMS];
  logic [6:0]  credits [CAMS];
  logic [CAMS-1:0] room;
  logic [CAMS-1:0] line_black;
  logic [CAMS-1:0] eligible;

  assign read_idle = (reading == '0) && !go_pulse;

  // Compare the line against the camera's line count a cycle early. A camera's line only
  // changes on its own turn, and its next turn is at least four cycles later, so the
  // registered result is always current when used. Reads wait one cycle after a picture start.
  logic [CAMS-1:0] beyond_lines;
  logic            go_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_lines <= '0;
      go_settle <= 1'b0;
    end else begin
      go_settle <= go_pulse;
      for (int c = 0; c < CAMS; c++) begin
        beyond_lines[c] <= line_index[c] >= picture_lines[c*11 +: 11];
      end
    end
  end

  // Compare each camera's position with its line and field ends ahead of the
  // read turn, so that the turn only selects settled results.
  logic [CAMS-1:0] line_end;
  logic [CAMS-1:0] field_end;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      line_end[c] = (line_slot[c] == last_slot);
      field_end[c] = (line_count[c] == field_last);
      line_black[c] = picture_black[c] || beyond_lines[c];
      eligible[c] = reading[c] && !go_settle && room[c] && (line_black[c] || filled[c] >= 7'(TURN_SLOTS));
    end
  end

  // Read turns, round robin
  logic [2:0] turn_wait;
  logic       second_slot;
  logic [1:0] turn_cam;
  logic [1:0] read_last;
  logic       issue;
  logic [1:0] issue_cam;

  always_comb begin
    issue = 1'b0;
    issue_cam = turn_cam;
    if (second_slot) begin
      issue = 1'b1;
    end else if (turn_wait == '0) begin
      for (int i = CAMS; i >= 1; i--) begin
        if (eligible[2'(read_last + 2'(i))]) begin
          issue = 1'b1;
          issue_cam = read_last + 2'(i);
        end
      end
    end
  end

  // Grants, round robin over streams with credits
  logic [4:0] burst_len [CAMS];
  logic [CAMS-1:0] grant_mask;
  logic [CAMS-1:0] grantable;
  logic [1:0] grant_last;
  logic [CAMS-1:0] granted;
  logic [CAMS-1:0] returned;

  always_comb begin
    grant_valid = 1'b0;
    grant_cam = grant_last;
    for (int c = 0; c < CAMS; c++) begin
      burst_len[c] = stream_len[c*5 +: 5];
      grantable[c] = stream_want[c] && !grant_mask[c] && credits[c] >= 7'(burst_len[c]);
    end
    if (grant_ready) begin
      for (int i = CAMS; i >= 1; i--) begin
        if (grantable[2'(grant_last + 2'(i))]) begin
          grant_valid = 1'b1;
          grant_cam = grant_last + 2'(i);
        end
      end
    end
    for (int c = 0; c < CAMS; c++) begin
      granted[c] = grant_valid && grant_cam == 2'(c);
      returned[c] = rd_req && rd_addr[7:6] == 2'(c);
    end
  end

  // Bank request, on the port reset, because the staging fill's ready follows it into the AXI4 master's read beats
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rd_req <= 1'b0;
    end else begin
      rd_req <= issue && !line_black[issue_cam];
    end
  end

  // Slot metadata, two stages behind the bank request
  logic       meta_valid [2];
  logic [1:0] meta_cam [2];
  logic       meta_first [2];
  logic       meta_last [2];
  logic       meta_pic_start [2];
  logic       meta_field_start [2];
  logic [5:0] meta_phase [2];
  logic       meta_black [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      fresh <= '0;
      field_fresh <= '0;
      field <= '0;
      picture_black <= '0;
      room <= '0;
      grant_mask <= '0;
      grant_last <= '0;
      read_last <= '0;
      turn_wait <= '0;
      second_slot <= 1'b0;
      turn_cam <= '0;
      rd_addr <= '0;
      for (int c = 0; c < CAMS; c++) begin
        line_index[c] <= '0;
        line_count[c] <= '0;
        line_slot[c] <= '0;
        read_pointer[c] <= '0;
        filled[c] <= '0;
        in_flight[c] <= '0;
        credits[c] <= 7'(CAM_SLOTS);
      end
      for (int s = 0; s < 2; s++) begin
        meta_valid[s] <= 1'b0;
        meta_cam[s] <= '0;
        meta_first[s] <= 1'b0;
        meta_last[s] <= 1'b0;
        meta_pic_start[s] <= 1'b0;
        meta_field_start[s] <= 1'b0;
        meta_phase[s] <= '0;
        meta_black[s] <= 1'b0;
      end
    end else begin
      // Credits, fills and output queue room
      grant_mask <= granted;
      if (grant_valid) begin
        grant_last <= grant_cam;
      end
      for (int c = 0; c < CAMS; c++) begin
        credits[c] <= credits[c] - (granted[c] ? 7'(burst_len[c]) : 7'd0) + (returned[c] ? 7'd1 : 7'd0);
        filled[c] <= filled[c] + (fill_slot[c] ? 7'd1 : 7'd0) - ((issue && issue_cam == 2'(c) && !line_black[c]) ? 7'd1 : 7'd0);
        in_flight[c] <= in_flight[c] + ((issue && issue_cam == 2'(c)) ? 7'(SLOT_PAIRS) : 7'd0) - (oq_wr_en[c] ? 7'd1 : 7'd0);
        room[c] <= oq_level[c*7 +: 7] + in_flight[c] + 7'(SLOT_PAIRS * TURN_SLOTS) <= 7'(OQ_DEPTH);
      end

      // Turn pacing
      second_slot <= 1'b0;
      if (issue && !second_slot) begin
        turn_wait <= 3'(TURN_CYCLES - 1);
        turn_cam <= issue_cam;
        read_last <= issue_cam;
        second_slot <= (TURN_SLOTS == 2);
      end else if (turn_wait != '0) begin
        turn_wait <= turn_wait - 3'd1;
      end

      // Bank request and slot fields
      rd_addr <= {issue_cam, read_pointer[issue_cam]};
      meta_valid[0] <= issue;
      meta_cam[0] <= issue_cam;
      meta_first[0] <= line_slot[issue_cam] == '0;
      meta_last[0] <= line_end[issue_cam];
      meta_pic_start[0] <= fresh[issue_cam];
      meta_field_start[0] <= field_fresh[issue_cam];
      meta_phase[0] <= phase[issue_cam];
      meta_black[0] <= line_black[issue_cam];
      meta_valid[1] <= meta_valid[0];
      meta_cam[1] <= meta_cam[0];
      meta_first[1] <= meta_first[0];
      meta_last[1] <= meta_last[0];
      meta_pic_start[1] <= meta_pic_start[0];
      meta_field_start[1] <= meta_field_start[0];
      meta_phase[1] <= meta_phase[0];
      meta_black[1] <= meta_black[0];

      // Advance the issuing camera through its lines
      for (int c = 0; c < CAMS; c++) begin
        if (issue && issue_cam == 2'(c)) begin
          fresh[c] <= 1'b0;
          field_fresh[c] <= 1'b0;
          if (!line_black[c]) begin
            read_pointer[c] <= read_pointer[c] + 6'd1;
          end
          if (line_end[c]) begin
            line_slot[c] <= '0;
            if (field_end[c]) begin
              line_count[c] <= '0;
              if (picture_interlaced && !field[c]) begin
                field[c] <= 1'b1;
                field_fresh[c] <= 1'b1;
                line_index[c] <= 11'd1;
              end else begin
                reading[c] <= 1'b0;
              end
            end else begin
              line_count[c] <= line_count[c] + 11'd1;
              line_index[c] <= line_index[c] + (picture_interlaced ? 11'd2 : 11'd1);
            end
          end else begin
            line_slot[c] <= line_slot[c] + 9'd1;
          end
        end
      end

      // Start every camera on a new output picture
      if (go_pulse) begin
        for (int c = 0; c < CAMS; c++) begin
          reading[c] <= 1'b1;
          fresh[c] <= 1'b1;
          field_fresh[c] <= 1'b1;
          field[c] <= 1'b0;
          picture_black[c] <= !reader_pair[c];
          line_index[c] <= '0;
          line_count[c] <= '0;
          line_slot[c] <= '0;
        end
      end
    end
  end

  // Slot fields aligned with the captured bank data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_cam <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_pic_start <= 1'b0;
      slot_field_start <= 1'b0;
      slot_phase <= '0;
      slot_black <= 1'b0;
    end else begin
      slot_valid <= meta_valid[1];
      slot_cam <= meta_cam[1];
      slot_first <= meta_first[1];
      slot_last <= meta_last[1];
      slot_pic_start <= meta_pic_start[1];
      slot_field_start <= meta_field_start[1];
      slot_phase <= meta_phase[1];
      slot_black <= meta_black[1];
    end
  end

  // Status
  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      slips[c*16 +: 16] = slip_count[c];
      pictures[c*16 +: 16] = picture_count[c];
      periods[c*24 +: 24] = period[c];
    end
  end

  // Check that every grant and credit update closes in one cycle
  logic [6:0] credit_before [CAMS];
  logic [6:0] credit_taken [CAMS];
  logic [CAMS-1:0] credit_back;
  logic       credit_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_armed <= 1'b0;
      credit_back <= '0;
      for (int c = 0; c < CAMS; c++) begin
        credit_before[c] <= '0;
        credit_taken[c] <= '0;
      end
    end else begin
      credit_armed <= 1'b1;
      credit_back <= returned;
      for (int c = 0; c < CAMS; c++) begin
        credit_before[c] <= credits[c];
        credit_taken[c] <= granted[c] ? 7'(burst_len[c]) : 7'd0;
        if (credit_armed) begin
          assert (credits[c] == credit_before[c] - credit_taken[c] + 7'(credit_back[c])) else $error("credits of camera %0d did not close in one cycle", c);
        end
        assert (credits[c] <= 7'(CAM_SLOTS)) else $error("credits of camera %0d above the ring size", c);
        assert (!granted[c] || credits[c] >= 7'(burst_len[c])) else $error("grant to camera %0d without credits", c);
      end
    end
  end

endmodule
