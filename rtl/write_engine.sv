// Capture write engine

module write_engine
  import guntur_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_enable,
  input  logic [79:0]  cfg_cam_base,
  input  logic [43:0]  cfg_cam_lines,
  input  logic [11:0]  cfg_line_pixels,
  input  logic [3:0]   cq_valid,
  input  logic [127:0] cq_data,
  output logic [3:0]   cq_ready,
  input  logic [35:0]  cq_level,
  input  logic [3:0]   cq_flushed,
  input  logic [3:0]   cq_close,
  input  logic [3:0]   sch_wr_valid,
  input  logic [7:0]   sch_wr_slot,
  input  logic [3:0]   sch_wr_keep,
  output logic [3:0]   we_wr_take,
  output logic [3:0]   we_pic_done,
  output logic [3:0]   we_pic_ok,
  output logic [43:0]  we_safe_even,
  output logic [43:0]  we_safe_odd,
  output logic         aw_req_valid,
  input  logic         aw_req_ready,
  output logic [31:0]  aw_req_addr,
  output logic [7:0]   aw_req_len,
  output logic         w_req_valid,
  input  logic         w_req_ready,
  output logic [127:0] w_req_data,
  output logic [15:0]  w_req_strb,
  output logic         w_req_last,
  input  logic         b_done,
  input  logic         b_err
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;

  localparam logic [1:0] JOB_BURST = 2'd0;
  localparam logic [1:0] JOB_DISCARD = 2'd1;
  localparam logic [1:0] JOB_MARKER = 2'd2;

  // Per-camera picture and line state
  logic [1:0]      mode [CAMS];
  logic [1:0]      slot [CAMS];
  logic [19:0]     line_addr [CAMS];
  logic [7:0]      offset [CAMS];
  logic [8:0]      remain [CAMS];
  logic [4:0]      burst_beats [CAMS];
  logic [3:0]      burst_len [CAMS];
  logic [3:0]      bursts_open [CAMS];
  logic [CAMS-1:0] line_active;
  logic [CAMS-1:0] done_pending;
  logic [CAMS-1:0] done_good;
  logic [CAMS-1:0] bad_response;
  logic [CAMS-1:0] flush_pending;

  // Current job
  logic       job_active;
  logic [1:0] job_kind;
  logic [1:0] job_cam;
  logic [4:0] job_beats_left;
  logic       job_pad;
  logic [5:0] job_count;
  logic       discard_stop;

  // Job chosen for the next start, with the camera of a chosen burst one-hot
  logic            next_valid;
  logic [1:0]      next_kind;
  logic [1:0]      next_cam;
  logic [CAMS-1:0] next_burst_cams;

  // Camera that finished a job in the previous cycle
  logic       prev_valid;
  logic [1:0] prev_cam;

  // Marker pipeline
  logic        s1_valid;
  logic [1:0]  s1_cam;
  logic [7:0]  s1_kind;
  logic [15:0] s1_line;
  logic        s1_decided;
  logic        s1_keep;
  logic [1:0]  s1_slot;
  logic [19:0] s1_cam_base;
  logic        s2_valid;
  logic        s2_line_ok;
  logic [1:0]  s2_cam;
  logic [19:0] s2_sum;
  logic [10:0] s2_line;
  logic        s3_valid;
  logic [1:0]  s3_cam;
  logic        s3_line_ok;
  logic [11:0] s3_line_low;
  logic [8:0]  s3_line_high;

  // Beat being packed
  logic [127:0] acc_data;
  logic [3:0]   acc_strb;
  logic [1:0]   acc_fill;
  logic         acc_full;
  logic         acc_last;

  // Camera and line of each write burst awaiting its response
  logic [10:0] open_line [CAMS];
  logic [1:0]  tag_mem [8];
  logic [10:0] tag_line [8];
  logic [3:0]  tag_wr;
  logic [3:0]  tag_rd;
  logic [1:0]  done_cam;
  logic [10:0] done_line;

  logic [1:0] rr_last;

  // Line length in beats, cut at 4 KB so that a line never leaves its stride
  logic [8:0] line_beats;
  logic [4:0] line_first_beats;

  assign line_beats = cfg_line_pixels[11] ? 9'd256 : {1'b0, cfg_line_pixels[10:3]};

  // Burst sizes are kept in flops beside the line position, so that the
  // arbiter compares the queue level against a registered word count.
  assign line_first_beats = (line_beats[8:4] != 5'd0) ? 5'd16 : {1'b0, line_beats[3:0]};

  // Classify each queue head
  // Each camera is judged on the head word decoded in the previous cycle. Only
  // a pop or a flush moves the head. A pop clears head_seen and a flush clears
  // cq_valid, so the decoded word is still at the head while head_ready is high.
  logic [31:0]     head_word [CAMS];
  logic [CAMS-1:0] head_marker;
  logic [CAMS-1:0] head_seen;
  logic [CAMS-1:0] head_marker_seen;
  logic [CAMS-1:0] head_start_seen;
  logic [CAMS-1:0] head_ready;
  logic [7:0]      offset_next [CAMS];
  logic [8:0]      remain_next [CAMS];
  logic [4:0]      beats_after [CAMS];
  logic [CAMS-1:0] want;
  logic [CAMS-1:0] level_ok;
  logic [CAMS-1:0] closing;
  logic [CAMS-1:0] busy;
  logic [CAMS-1:0] marker_ready;
  logic [CAMS-1:0] eligible;
  logic [1:0]      elig_kind [CAMS];

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      head_word[c] = cq_data[c*32 +: 32];
      head_marker[c] = (head_word[c][7:0] == MARK_Y);
    end
  end

  // Register the head decode and the level compare
  // A camera is kept busy for a cycle after each of its own pops and after
  // each change of its burst size, so neither flop is read while stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen <= '0;
      head_marker_seen <= '0;
      head_start_seen <= '0;
      level_ok <= '0;
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        head_seen[c] <= cq_valid[c] && !cq_ready[c];
        head_marker_seen[c] <= head_marker[c];
        head_start_seen[c] <= (head_word[c][15:8] == MARK_PIC_START);
        level_ok[c] <= (cq_level[c*9 +: 9] >= {2'b00, burst_beats[c], 2'b00}) || closing[c];
      end
    end
  end

  // Count the end and abort markers in each queue
  // Every word ahead of such a marker is in the queue, so a burst may start on fewer words than it
  // holds and pad the rest. The pulse comes through its own synchronizer, so it is delayed two cycles
  // to let the pointer that covers the marker arrive first.
  logic [1:0] close_delay [CAMS];
  logic [3:0] close_count [CAMS];
  logic [CAMS-1:0] close_pop;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      close_pop[c] = cq_ready[c] && head_marker[c]
                  && (head_word[c][15:8] == MARK_PIC_END || head_word[c][15:8] == MARK_PIC_ABORT);
      closing[c] = (close_count[c] != 4'd0) && !close_count[c][3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CAMS; c++) begin
        close_delay[c] <= '0;
        close_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        if (cq_flushed[c]) begin
          close_delay[c] <= '0;
          close_count[c] <= '0;
        end else begin
          close_delay[c] <= {close_delay[c][0], cq_close[c]};
          close_count[c] <= close_count[c] + {3'd0, close_delay[c][1]} - {3'd0, close_pop[c]};
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      head_ready[c] = head_seen[c] && cq_valid[c];

      offset_next[c] = offset[c] + {3'd0, burst_beats[c]};
      remain_next[c] = remain[c] - {4'd0, burst_beats[c]};
      beats_after[c] = (remain_next[c][8:4] != 5'd0) ? 5'd16 : {1'b0, remain_next[c][3:0]};

      want[c] = (mode[c] == MODE_WRITE) && line_active[c] && (remain[c] != 9'd0);

      busy[c] = (job_active && (job_cam == c[1:0]))
             || (next_valid && (next_cam == c[1:0]))
             || (s1_valid && (s1_cam == c[1:0]))
             || (s2_valid && (s2_cam == c[1:0]))
             || (s3_valid && (s3_cam == c[1:0]))
             || (prev_valid && (prev_cam == c[1:0]))
             || flush_pending[c];

      // A picture start waits for its decision and for the previous picture's
      // last response, so that every done pulse precedes the next take. Its
      // cq_pic_start always comes first, and the scheduler decides every start.
      marker_ready[c] = !head_start_seen[c]
                     || (mode[c] == MODE_WRITE)
                     || (!done_pending[c] && sch_wr_valid[c]);

      if (head_marker_seen[c]) begin
        elig_kind[c] = JOB_MARKER;
        eligible[c] = head_ready[c] && !busy[c] && marker_ready[c];
      end else if (want[c]) begin
        elig_kind[c] = JOB_BURST;
        eligible[c] = head_ready[c] && !busy[c] && level_ok[c] && aw_req_ready && !aw_req_valid;
      end else begin
        elig_kind[c] = JOB_DISCARD;
        eligible[c] = head_ready[c] && !busy[c];
      end
    end
  end

  // Pick the next camera round robin, starting after the last one served
  logic [CAMS-2:0] rotated;
  logic [1:0]      pick;
  logic            grant_found;
  logic [1:0]      grant_cam;

  always_comb begin
    for (int i = 0; i < CAMS - 1; i++) begin
      rotated[i] = eligible[rr_last + 2'd1 + i[1:0]];
    end
  end

  always_comb begin
    if (rotated[0]) begin
      pick = 2'd0;
    end else if (rotated[1]) begin
      pick = 2'd1;
    end else if (rotated[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd3;
    end
  end

  assign grant_found = (eligible != '0);
  assign grant_cam = rr_last + 2'd1 + pick;

  // Run the current job against its queue head
  logic        job_head_valid;
  logic [31:0] job_head_word;
  logic        job_head_marker;
  logic        lane_free;
  logic        aw_clear;
  logic        burst_go;
  logic        pad_now;
  logic        emit_pad;
  logic        emit_word;
  logic        beat_done;
  logic        burst_finish;
  logic        discard_pop;
  logic        discard_finish;
  logic        marker_go;
  logic        marker_closes;
  logic        marker_abandon;
  logic        marker_pop;
  logic        job_finish;
  logic        job_free;
  logic        job_load;
  logic        load_burst;
  logic        decide;

  assign job_head_valid = cq_valid[job_cam];
  assign job_head_word = head_word[job_cam];
  assign job_head_marker = head_marker[job_cam];

  assign lane_free = !acc_full || w_req_ready;
  assign aw_clear = !aw_req_valid || aw_req_ready;

  assign burst_go = job_active && (job_kind == JOB_BURST) && aw_clear && lane_free
                 && (job_beats_left != 5'd0);
  assign pad_now = job_pad || flush_pending[job_cam] || cq_flushed[job_cam]
                || (job_head_valid && job_head_marker);
  assign emit_pad = burst_go && pad_now;
  assign emit_word = burst_go && !pad_now && job_head_valid;
  assign beat_done = emit_pad || (emit_word && (acc_fill == 2'd3));

  // End a burst without looking at the head word, which keeps the queue data
  // off the path to the next job. A burst cut short on its last beat while
  // that beat is part full ends one cycle later, with no beats left.
  assign burst_finish = (job_beats_left == 5'd0)
                     || (burst_go && (job_beats_left == 5'd1) && ((acc_fill == 2'd3) || job_pad));

  // A discard job that finds no word to drop ends in the following cycle
  assign discard_pop = job_active && (job_kind == JOB_DISCARD) && !discard_stop && job_head_valid
                    && !job_head_marker && !flush_pending[job_cam];
  assign discard_finish = discard_stop || (job_count == 6'd63);

  // A picture start that finds the previous picture still open first closes
  // that picture as an abort and stays at the head.
  assign marker_go = job_active && (job_kind == JOB_MARKER) && job_head_valid
                  && !flush_pending[job_cam];
  assign marker_closes = head_start_seen[job_cam] && (mode[job_cam] == MODE_WRITE);
  assign marker_abandon = marker_go && marker_closes;
  assign marker_pop = marker_go && !marker_abandon;

  always_comb begin
    case (job_kind)
      JOB_BURST:   job_finish = burst_finish;
      JOB_DISCARD: job_finish = discard_finish;
      default:     job_finish = 1'b1;
    endcase
  end

  assign job_free = !job_active || job_finish;
  assign job_load = next_valid && job_free;
  assign load_burst = job_free && (next_burst_cams != '0);
  assign decide = !next_valid || job_load;

  // Pop each queue from its own head decode
  // These are the pops of emit_word, discard_pop and marker_pop, rebuilt per
  // camera so that the head word reaches cq_ready through no camera select.
  logic take_word;
  logic take_discard;
  logic take_marker;

  assign take_word = burst_go && !job_pad;
  assign take_discard = job_active && (job_kind == JOB_DISCARD) && !discard_stop;
  assign take_marker = job_active && (job_kind == JOB_MARKER) && !marker_closes;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      cq_ready[c] = (job_cam == c[1:0]) && cq_valid[c] && !flush_pending[c]
                 && ((take_word && !cq_flushed[c] && !head_marker[c])
                     || (take_discard && !head_marker[c])
                     || take_marker);
    end
  end

  // Choose the next job
  // The choice is made at least one cycle before the job starts. A camera
  // flushed in between loses its choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_kind <= JOB_DISCARD;
      next_cam <= 2'd0;
      next_burst_cams <= '0;
      rr_last <= 2'd3;
    end else if (decide) begin
      next_valid <= grant_found;
      for (int c = 0; c < CAMS; c++) begin
        next_burst_cams[c] <= grant_found && (grant_cam == c[1:0]) && (elig_kind[grant_cam] == JOB_BURST);
      end
      if (grant_found) begin
        next_kind <= elig_kind[grant_cam];
        next_cam <= grant_cam;
        rr_last <= grant_cam;
      end
    end else if (cq_flushed[next_cam]) begin
      next_valid <= 1'b0;
      next_burst_cams <= '0;
    end
  end

  // Job registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind <= JOB_DISCARD;
      job_cam <= 2'd0;
      job_beats_left <= 5'd0;
      job_pad <= 1'b0;
      job_count <= 6'd0;
      discard_stop <= 1'b0;
      prev_valid <= 1'b0;
      prev_cam <= 2'd0;
    end else begin
      prev_valid <= job_active && job_finish;
      prev_cam <= job_cam;

      if (job_load) begin
        job_active <= 1'b1;
        job_kind <= next_kind;
        job_cam <= next_cam;
        job_beats_left <= burst_beats[next_cam];
        job_pad <= 1'b0;
        job_count <= 6'd0;
        discard_stop <= 1'b0;
      end else begin
        if (job_finish) begin
          job_active <= 1'b0;
        end
        if (beat_done) begin
          job_beats_left <= job_beats_left - 5'd1;
        end
        if (emit_pad) begin
          job_pad <= 1'b1;
        end
        if (discard_pop) begin
          job_count <= job_count + 6'd1;
        end
        if (job_active && (job_kind == JOB_DISCARD) && !discard_pop) begin
          discard_stop <= 1'b1;
        end
      end

      // Check that an issued burst never waits for camera data
      assert (!(burst_go && !pad_now && !job_head_valid))
        else $error("capture queue ran dry inside an issued burst");

      // Check that a marker job still finds its marker at the head
      assert (!(marker_go && !job_head_marker))
        else $error("marker job found no marker at the queue head");

      // Check that a burst request never reads a line address still in stage 3
      assert (!(load_burst && s3_line_ok && (s3_cam == next_cam)))
        else $error("burst request ahead of its line address");

      // Check the per-camera pops against the job's own pop terms
      for (int c = 0; c < CAMS; c++) begin
        assert (cq_ready[c] == ((job_cam == c[1:0]) && (emit_word || discard_pop || marker_pop)))
          else $error("pop of camera %0d differs from the job's pop", c);
      end
    end
  end

  // Burst request, on the port reset like the beat packer, because the AXI4 master reads both
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      aw_req_valid <= 1'b0;
      aw_req_addr <= 32'd0;
      aw_req_len <= 8'd0;
    end else if (load_burst) begin
      aw_req_valid <= 1'b1;
      aw_req_addr <= {line_addr[next_cam], offset[next_cam], 4'd0};
      aw_req_len <= {4'd0, burst_len[next_cam]};
    end else if (aw_req_ready) begin
      aw_req_valid <= 1'b0;
    end
  end

  // Pack words into beats, padding with zero strobes when the burst is cut
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      acc_data <= 128'd0;
      acc_strb <= 4'd0;
      acc_fill <= 2'd0;
      acc_full <= 1'b0;
      acc_last <= 1'b0;
    end else begin
      if (acc_full && w_req_ready) begin
        acc_full <= 1'b0;
      end

      // Load the open lane in every burst cycle to keep the head decode off
      // the data enables. A lane filled on a pad cycle has its strobe low.
      // Pick the lane by comparing each index. Yosys turns a variable
      // part-select write into a shift by a negative amount, which a
      // simulation of its output in Verilator takes as no shift at all.
      for (int k = 0; k < 4; k++) begin
        if (burst_go && (acc_fill == 2'(k))) begin
          acc_data[k*32 +: 32] <= job_head_word;
        end
      end

      if (emit_word) begin
        acc_strb[acc_fill] <= 1'b1;
        acc_fill <= acc_fill + 2'd1;
      end

      if (emit_pad) begin
        for (int k = 0; k < 4; k++) begin
          if (k >= int'(acc_fill)) begin
            acc_strb[k] <= 1'b0;
          end
        end
        acc_fill <= 2'd0;
      end

      if (beat_done) begin
        acc_full <= 1'b1;
        acc_last <= (job_beats_left == 5'd1);
      end
    end
  end

  assign w_req_valid = acc_full;
  assign w_req_data = acc_data;
  assign w_req_last = acc_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      w_req_strb[k*4 +: 4] = {4{acc_strb[k]}};
    end
  end

  // Marker stage 1: decode and take the scheduler's decision
  // The stage is loaded in every marker job cycle and qualified by s1_valid,
  // which keeps the pop decision off the enables of its flops. The camera's
  // ring base is selected here too, because its registers sit at the core
  // configuration crossing, across the die, and the select, the wires and
  // the ring slot adder missed setup by 0.39 ns at the slow corner in release 1.2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cam <= 2'd0;
      s1_kind <= 8'd0;
      s1_line <= 16'd0;
      s1_decided <= 1'b0;
      s1_keep <= 1'b0;
      s1_slot <= 2'd0;
      s1_cam_base <= 20'd0;
    end else begin
      s1_valid <= marker_go;
      if (job_active && (job_kind == JOB_MARKER)) begin
        s1_cam <= job_cam;
        s1_kind <= marker_closes ? MARK_PIC_ABORT : job_head_word[15:8];
        s1_line <= job_head_word[31:16];
        s1_decided <= sch_wr_valid[job_cam];
        s1_keep <= sch_wr_keep[job_cam];
        s1_slot <= sch_wr_slot[job_cam*2 +: 2];
        s1_cam_base <= cfg_cam_base[job_cam*20 +: 20];
      end
    end
  end

  logic        s1_start;
  logic        s1_line_start;
  logic        s1_finish;
  logic [10:0] s1_cam_lines;
  logic        s1_line_ok;
  logic        s1_end_good;
  logic [1:0]  s1_ring_slot;
  logic [19:0] s1_ring_base;

  assign s1_start = s1_valid && (s1_kind == MARK_PIC_START);
  assign s1_line_start = s1_valid && (s1_kind == MARK_LINE_START);
  assign s1_finish = s1_valid && ((s1_kind == MARK_PIC_END) || (s1_kind == MARK_PIC_ABORT));
  assign s1_cam_lines = cfg_cam_lines[s1_cam*11 +: 11];
  assign s1_line_ok = (mode[s1_cam] == MODE_WRITE) && (s1_line[15:11] == 5'd0)
                   && (s1_line[10:0] < s1_cam_lines);
  assign s1_end_good = (s1_kind == MARK_PIC_END) && (s1_line == {5'd0, s1_cam_lines});
  assign s1_ring_slot = slot[s1_cam];

  // Ring slot k starts 0x44_0000 x k bytes above the camera base
  assign s1_ring_base = s1_cam_base + {8'd0, s1_ring_slot, 2'd0, s1_ring_slot, 6'd0};

  // Marker stages 2 and 3: line address, then a cycle for the level compare
  // The line address is added in two halves, the low 11 bits in stage 2 and
  // the carry into the upper bits in stage 3, which stores it a cycle after the
  // line opens. It is still in place before the line's first burst request,
  // because the camera stays busy until stage 3 has passed and the request
  // follows its choice a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_line_ok <= 1'b0;
      s2_cam <= 2'd0;
      s2_sum <= 20'd0;
      s2_line <= 11'd0;
      s3_valid <= 1'b0;
      s3_cam <= 2'd0;
      s3_line_ok <= 1'b0;
      s3_line_low <= 12'd0;
      s3_line_high <= 9'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_cam <= s2_cam;
      s3_line_ok <= s2_line_ok;
      s3_line_low <= {1'b0, s2_sum[10:0]} + {1'b0, s2_line};
      s3_line_high <= s2_sum[19:11];
      s2_valid <= s1_valid;
      s2_line_ok <= s1_line_start && s1_line_ok;
      s2_cam <= s1_cam;
      s2_sum <= s1_ring_base;
      s2_line <= s1_line[10:0];
    end
  end

  // Decision pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we_wr_take <= 4'd0;
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        we_wr_take[c] <= s1_start && s1_decided && (s1_cam == c[1:0]);
      end
    end
  end

  // Check the wait of a picture start for its decision
  // The camera's words pile up behind the marker meanwhile. At one word per
  // two HD capture cycles, 511 core cycles take 132 of the queue's 256 words.
  logic [8:0] start_wait [CAMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CAMS; c++) begin
        start_wait[c] <= 9'd0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        if (!(head_ready[c] && head_marker_seen[c] && head_start_seen[c]) || sch_wr_valid[c]) begin
          start_wait[c] <= 9'd0;
        end else if (start_wait[c] != 9'd511) begin
          start_wait[c] <= start_wait[c] + 9'd1;
        end
        assert (start_wait[c] != 9'd511)
          else $error("picture start of camera %0d waited 511 cycles for its decision", c);
      end
    end
  end

  // Response tags, taken in request order as the burst request is accepted
  logic aw_take;

  assign aw_take = aw_req_valid && aw_req_ready;
  assign done_cam = tag_mem[tag_rd[2:0]];
  assign done_line = tag_line[tag_rd[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wr <= 4'd0;
      tag_rd <= 4'd0;
      for (int i = 0; i < 8; i++) begin
        tag_mem[i] <= 2'd0;
        tag_line[i] <= 11'd0;
      end
    end else begin
      if (aw_take) begin
        tag_mem[tag_wr[2:0]] <= job_cam;
        tag_line[tag_wr[2:0]] <= open_line[job_cam];
        tag_wr <= tag_wr + 4'd1;
      end
      if (b_done) begin
        tag_rd <= tag_rd + 4'd1;
      end
      assert (!(b_done && (tag_wr == tag_rd)))
        else $error("write response with no burst outstanding");

      // The master frees a burst at its B handshake, a cycle before b_done, so
      // it can take a request while eight tags are counted and one is retiring.
      assert (!(aw_take && !b_done && (tag_wr == (tag_rd ^ 4'b1000))))
        else $error("more than eight write bursts outstanding");
    end
  end

  // Lines written and answered in the current picture
  // A line is whole once a response has come for a later line of the picture, because bursts are answered in
  // order and a line ends only at the next line's start marker. Lines below safe_even (even lines) and
  // safe_odd (odd lines) are whole. An SD camera writes the even lines first, so its first answer on an odd
  // line also makes the last even line whole. A failure clears both, and they stay clear to the picture's end.
  logic [10:0]     answered_line [CAMS];
  logic [CAMS-1:0] answered_any;
  logic [CAMS-1:0] picture_good;
  logic [10:0]     safe_even [CAMS];
  logic [10:0]     safe_odd [CAMS];
  logic [CAMS-1:0] picture_fails;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      picture_fails[c] = !cfg_enable || cq_flushed[c] || flush_pending[c]
                      || (b_done && b_err && (done_cam == c[1:0]))
                      || (s1_finish && (s1_cam == c[1:0]) && !s1_end_good);
      we_safe_even[c*11 +: 11] = safe_even[c];
      we_safe_odd[c*11 +: 11] = safe_odd[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered_any <= '0;
      picture_good <= '0;
      for (int c = 0; c < CAMS; c++) begin
        open_line[c] <= 11'd0;
        answered_line[c] <= 11'd0;
        safe_even[c] <= 11'd0;
        safe_odd[c] <= 11'd0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        if (s2_line_ok && (s2_cam == c[1:0])) begin
          open_line[c] <= s2_line;
        end

        if (s1_start && (s1_cam == c[1:0])) begin
          picture_good[c] <= s1_decided && s1_keep && cfg_enable;
          answered_any[c] <= 1'b0;
          safe_even[c] <= 11'd0;
          safe_odd[c] <= 11'd0;
        end else if (picture_fails[c] || !picture_good[c]) begin
          picture_good[c] <= 1'b0;
          safe_even[c] <= 11'd0;
          safe_odd[c] <= 11'd0;
        end else if (b_done && (done_cam == c[1:0])) begin
          answered_any[c] <= 1'b1;
          answered_line[c] <= done_line;
          if (done_line[0]) begin
            safe_odd[c] <= done_line;
          end else begin
            safe_even[c] <= done_line;
          end
          if (answered_any[c] && (answered_line[c][0] != done_line[0])) begin
            if (answered_line[c][0]) begin
              safe_odd[c] <= answered_line[c] + 11'd1;
            end else begin
              safe_even[c] <= answered_line[c] + 11'd1;
            end
          end
        end
      end
    end
  end

  // Camera state updates
  logic [CAMS-1:0] flush_apply;
  logic [CAMS-1:0] done_fire;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      flush_apply[c] = flush_pending[c]
                    && !(job_active && (job_cam == c[1:0]))
                    && !(next_valid && (next_cam == c[1:0]))
                    && !(s1_valid && (s1_cam == c[1:0]))
                    && !(s2_valid && (s2_cam == c[1:0]));
      done_fire[c] = done_pending[c] && (bursts_open[c] == 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CAMS; c++) begin
        mode[c] <= MODE_IDLE;
        slot[c] <= 2'd0;
        line_addr[c] <= 20'd0;
        offset[c] <= 8'd0;
        remain[c] <= 9'd0;
        burst_beats[c] <= 5'd0;
        burst_len[c] <= 4'd0;
        bursts_open[c] <= 4'd0;
      end
      line_active <= '0;
      done_pending <= '0;
      done_good <= '0;
      bad_response <= '0;
      flush_pending <= '0;
      we_pic_done <= '0;
      we_pic_ok <= '0;
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        // Count bursts awaiting a response
        if ((aw_take && (job_cam == c[1:0])) && !(b_done && (done_cam == c[1:0]))) begin
          bursts_open[c] <= bursts_open[c] + 4'd1;
        end else if (!(aw_take && (job_cam == c[1:0])) && (b_done && (done_cam == c[1:0]))) begin
          bursts_open[c] <= bursts_open[c] - 4'd1;
        end

        if (b_done && b_err && (done_cam == c[1:0])) begin
          bad_response[c] <= 1'b1;
        end

        // Advance along the line
        if (job_free && next_burst_cams[c]) begin
          offset[c] <= offset_next[c];
          remain[c] <= remain_next[c];
          burst_beats[c] <= beats_after[c];
          burst_len[c] <= beats_after[c][3:0] - 4'd1;
        end

        // Apply a decoded marker
        if (s1_valid && (s1_cam == c[1:0])) begin
          if (s1_start) begin
            line_active[c] <= 1'b0;
            if (s1_decided && s1_keep && cfg_enable) begin
              mode[c] <= MODE_WRITE;
              slot[c] <= s1_slot;
            end else begin
              mode[c] <= MODE_DROP;
            end
            // A kept picture refused while disabled is closed at once
            if (s1_decided && s1_keep && !cfg_enable) begin
              done_pending[c] <= 1'b1;
              done_good[c] <= 1'b0;
            end
          end
          if (s1_line_start) begin
            line_active[c] <= 1'b0;
          end
          if (s1_finish) begin
            line_active[c] <= 1'b0;
            mode[c] <= MODE_IDLE;
            if (mode[c] == MODE_WRITE) begin
              done_pending[c] <= 1'b1;
              done_good[c] <= s1_end_good;
            end
          end
        end

        // Open the line
        if (s2_line_ok && (s2_cam == c[1:0])) begin
          line_active[c] <= 1'b1;
          offset[c] <= 8'd0;
          remain[c] <= line_beats;
          burst_beats[c] <= line_first_beats;
          burst_len[c] <= line_first_beats[3:0] - 4'd1;
        end

        // Store the line address
        if (s3_line_ok && (s3_cam == c[1:0])) begin
          line_addr[c] <= {s3_line_high + {8'd0, s3_line_low[11]}, s3_line_low[10:0]};
        end

        // Abandon the picture after a capture reset emptied the queue
        if (flush_apply[c]) begin
          flush_pending[c] <= 1'b0;
          mode[c] <= MODE_IDLE;
          line_active[c] <= 1'b0;
          if (mode[c] == MODE_WRITE) begin
            done_pending[c] <= 1'b1;
            done_good[c] <= 1'b0;
          end
        end
        if (cq_flushed[c]) begin
          flush_pending[c] <= 1'b1;
        end

        // Report the picture after its last response
        we_pic_done[c] <= done_fire[c];
        we_pic_ok[c] <= done_fire[c] && done_good[c] && !bad_response[c];
        if (done_fire[c]) begin
          done_pending[c] <= 1'b0;
          bad_response[c] <= 1'b0;
        end
      end
    end
  end

endmodule
