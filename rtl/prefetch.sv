// Prefetch streams

module prefetch
  import guntur_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_interlaced,
  input  logic [79:0]  cfg_cam_base,
  input  logic [43:0]  cfg_cam_lines,
  input  logic [11:0]  cfg_line_pixels,
  input  logic [10:0]  cfg_v_active,

  // Pairs and grants from the scheduler
  input  logic         pic_go,
  input  logic [3:0]   pair_valid,
  input  logic [7:0]   pair_a,
  input  logic [7:0]   pair_b,
  input  logic [3:0]   pair_b_whole,
  input  logic [3:0]   pair_b_follow,
  input  logic [43:0]  we_safe_even,
  input  logic [43:0]  we_safe_odd,
  output logic [3:0]   stream_want,
  output logic [19:0]  stream_len,
  output logic         grant_ready,
  input  logic         grant_valid,
  input  logic [1:0]   grant_cam,
  output logic [3:0]   fill_slot,

  // Read requests and beats
  output logic         ar_req_valid,
  input  logic         ar_req_ready,
  output logic [31:0]  ar_req_addr,
  output logic [7:0]   ar_req_len,
  input  logic         r_beat_valid,
  output logic         r_beat_ready,
  input  logic [127:0] r_beat_data,
  input  logic         r_beat_last,

  // Staging fill
  output logic         fill_valid,
  output logic         fill_half,
  output logic [7:0]   fill_addr,
  output logic [127:0] fill_data,
  input  logic         fill_ready
);

  localparam int BURST_BEATS = 16;
  localparam int GRANT_DEPTH = 2;
  localparam int TRACK_DEPTH = 16;

  // Line geometry, held for the whole output picture like the scheduler's
  logic [8:0]  line_beats;
  logic [10:0] field_last;
  logic        picture_interlaced;
  logic [43:0] picture_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beats <= '0;
      field_last <= '0;
      picture_interlaced <= 1'b0;
      picture_lines <= '0;
    end else if (pic_go) begin
      line_beats <= cfg_line_pixels[11:3];
      field_last <= (cfg_interlaced ? (cfg_v_active >> 1) : cfg_v_active) - 11'd1;
      picture_interlaced <= cfg_interlaced;
      picture_lines <= cfg_cam_lines;
    end
  end

  // Stream state
  logic [CAMS-1:0] active;
  logic [CAMS-1:0] field;
  logic [10:0] line_index [CAMS];
  logic [10:0] line_count [CAMS];
  logic [8:0]  line_beat [CAMS];
  logic [8:0]  line_remain [CAMS];
  logic [5:0]  write_pointer [CAMS];
  logic [4:0]  want_len [CAMS];
  logic [CAMS-1:0] black;
  logic [CAMS-1:0] granted;
  logic [CAMS-1:0] line_done;
  logic [CAMS-1:0] line_written;
  logic [CAMS-1:0] line_from_b;
  logic [CAMS-1:0] burst_from_b;

  // Read a line of B only when it is whole, and otherwise read A in its place
  // A B still being written has its line whole once the write engine holds a response for a later line,
  // so no line is read before its writes are answered. The choice is made at the line's first grant and
  // kept for the line.
  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      line_written[c] = pair_b_whole[c]
                     || (pair_b_follow[c] && (line_index[c][0] ? line_index[c] < we_safe_odd[c*11 +: 11]
                                                               : line_index[c] < we_safe_even[c*11 +: 11]));
      burst_from_b[c] = (line_beat[c] == '0) ? line_written[c] : line_from_b[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      black[c] = line_index[c] >= picture_lines[c*11 +: 11];
      granted[c] = grant_valid && grant_cam == 2'(c);
      line_done[c] = black[c] || (granted[c] && line_remain[c] <= 9'(BURST_BEATS));
      stream_len[c*5 +: 5] = want_len[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      field <= '0;
      stream_want <= '0;
      line_from_b <= '0;
      for (int c = 0; c < CAMS; c++) begin
        line_index[c] <= '0;
        line_count[c] <= '0;
        line_beat[c] <= '0;
        line_remain[c] <= '0;
        write_pointer[c] <= '0;
        want_len[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        // Offer the next burst from the current state
        stream_want[c] <= active[c] && !black[c];
        want_len[c] <= (line_remain[c] >= 9'(BURST_BEATS)) ? 5'(BURST_BEATS) : line_remain[c][4:0];

        if (granted[c]) begin
          write_pointer[c] <= write_pointer[c] + 6'(want_len[c]);
          line_from_b[c] <= burst_from_b[c];
        end

        if (pic_go) begin
          active[c] <= pair_valid[c];
          field[c] <= 1'b0;
          line_index[c] <= '0;
          line_count[c] <= '0;
          line_beat[c] <= '0;
          line_remain[c] <= cfg_line_pixels[11:3];
        end else if (active[c] && line_done[c]) begin
          line_beat[c] <= '0;
          line_remain[c] <= line_beats;
          if (line_count[c] == field_last) begin
            line_count[c] <= '0;
            if (picture_interlaced && !field[c]) begin
              field[c] <= 1'b1;
              line_index[c] <= 11'd1;
            end else begin
              active[c] <= 1'b0;
            end
          end else begin
            line_count[c] <= line_count[c] + 11'd1;
            line_index[c] <= line_index[c] + (picture_interlaced ? 11'd2 : 11'd1);
          end
        end else if (granted[c]) begin
          line_beat[c] <= line_beat[c] + 9'(want_len[c]);
          line_remain[c] <= line_remain[c] - 9'(want_len[c]);
        end
      end
    end
  end

  // Granted bursts waiting for the address channel
  logic [1:0]  grant_fifo_cam [GRANT_DEPTH];
  logic [10:0] grant_fifo_line [GRANT_DEPTH];
  logic [7:0]  grant_fifo_beat [GRANT_DEPTH];
  logic [4:0]  grant_fifo_len [GRANT_DEPTH];
  logic [5:0]  grant_fifo_pointer [GRANT_DEPTH];
  logic        grant_fifo_b [GRANT_DEPTH];
  logic        grant_write;
  logic        grant_read;
  logic [1:0]  grant_count;
  logic        second_half;

  // Bursts in flight, in response order
  logic [1:0]  track_cam [TRACK_DEPTH];
  logic        track_half [TRACK_DEPTH];
  logic [5:0]  track_pointer [TRACK_DEPTH];
  logic [3:0]  track_write;
  logic [3:0]  track_read;
  logic [4:0]  track_count;
  logic [3:0]  beat_count;

  logic        ar_load;
  logic        beat_take;
  logic        burst_end;
  logic [19:0] head_page;

  assign grant_ready = grant_count != 2'(GRANT_DEPTH);
  assign ar_load = (!ar_req_valid || ar_req_ready) && grant_count != '0 && track_count != 5'(TRACK_DEPTH);
  assign beat_take = r_beat_valid && r_beat_ready;
  assign burst_end = beat_take && r_beat_last;

  // Precompute the first page of each reader picture, so the request stage adds only the line
  logic [19:0] page_a [CAMS];
  logic [19:0] page_b [CAMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CAMS; c++) begin
        page_a[c] <= '0;
        page_b[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CAMS; c++) begin
        page_a[c] <= cfg_cam_base[c*20 +: 20] + 20'(PIC_STRIDE[31:12]) * 20'(pair_a[c*2 +: 2]);
        page_b[c] <= cfg_cam_base[c*20 +: 20] + 20'(PIC_STRIDE[31:12]) * 20'(pair_b[c*2 +: 2]);
      end
    end
  end

  assign head_page = (second_half && grant_fifo_b[grant_read]) ? page_b[grant_fifo_cam[grant_read]]
                                                                : page_a[grant_fifo_cam[grant_read]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_write <= 1'b0;
      grant_read <= 1'b0;
      grant_count <= '0;
      second_half <= 1'b0;
      track_write <= '0;
      track_read <= '0;
      beat_count <= '0;
      for (int i = 0; i < GRANT_DEPTH; i++) begin
        grant_fifo_cam[i] <= '0;
        grant_fifo_line[i] <= '0;
        grant_fifo_beat[i] <= '0;
        grant_fifo_len[i] <= '0;
        grant_fifo_pointer[i] <= '0;
        grant_fifo_b[i] <= 1'b0;
      end
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        track_cam[i] <= '0;
        track_half[i] <= 1'b0;
        track_pointer[i] <= '0;
      end
    end else begin
      // Queue the grant
      if (grant_valid) begin
        grant_fifo_cam[grant_write] <= grant_cam;
        grant_fifo_line[grant_write] <= line_index[grant_cam];
        grant_fifo_beat[grant_write] <= line_beat[grant_cam][7:0];
        grant_fifo_len[grant_write] <= want_len[grant_cam];
        grant_fifo_pointer[grant_write] <= write_pointer[grant_cam];
        grant_fifo_b[grant_write] <= burst_from_b[grant_cam];
        grant_write <= !grant_write;
      end
      grant_count <= grant_count + (grant_valid ? 2'd1 : 2'd0) - ((ar_load && second_half) ? 2'd1 : 2'd0);

      // Send picture A, then picture B, for each grant
      if (ar_load) begin
        track_cam[track_write] <= grant_fifo_cam[grant_read];
        track_half[track_write] <= second_half;
        track_pointer[track_write] <= grant_fifo_pointer[grant_read];
        track_write <= track_write + 4'd1;
        second_half <= !second_half;
        if (second_half) begin
          grant_read <= !grant_read;
        end
      end

      // Retire beats into the slot ring
      if (burst_end) begin
        beat_count <= '0;
        track_read <= track_read + 4'd1;
      end else if (beat_take) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // Request and burst count on the port reset, which takes effect on a clock edge, because the AXI4 master reads them
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ar_req_valid <= 1'b0;
      ar_req_addr <= '0;
      ar_req_len <= '0;
      track_count <= '0;
    end else begin
      if (ar_load) begin
        ar_req_valid <= 1'b1;
        ar_req_addr <= {head_page + 20'(grant_fifo_line[grant_read]) * LINE_STRIDE[31:12], grant_fifo_beat[grant_read], 4'h0};
        ar_req_len <= 8'(grant_fifo_len[grant_read]) - 8'd1;
      end else if (ar_req_ready) begin
        ar_req_valid <= 1'b0;
      end
      track_count <= track_count + (ar_load ? 5'd1 : 5'd0) - (burst_end ? 5'd1 : 5'd0);
    end
  end

  // Route beats to the staging half of their picture
  assign r_beat_ready = fill_ready && track_count != '0;
  assign fill_valid = r_beat_valid && track_count != '0;
  assign fill_half = track_half[track_read];
  assign fill_addr = {track_cam[track_read], track_pointer[track_read] + 6'(beat_count)};
  assign fill_data = r_beat_data;

  always_comb begin
    for (int c = 0; c < CAMS; c++) begin
      fill_slot[c] = beat_take && track_half[track_read] && track_cam[track_read] == 2'(c);
    end
  end

endmodule
