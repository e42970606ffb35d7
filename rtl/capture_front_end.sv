// Capture front end

module capture_front_end
  import guntur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic        cfg_sd,
  input  logic [15:0] data_in,
  output logic        wr_en,
  output logic [31:0] wr_data,
  input  logic        wr_full,
  output logic        pic_toggle,
  output logic        end_toggle
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_FIELD,
    BETWEEN_FIELDS,
    SECOND_FIELD,
    ABORTING
  } state_t;

  function automatic logic [7:0] clip(input logic [7:0] value);
    if (value == 8'h00) begin
      return 8'h01;
    end else if (value == 8'hFF) begin
      return 8'hFE;
    end else begin
      return value;
    end
  endfunction

  function automatic logic [10:0] count_up(input logic [10:0] value);
    if (value == 11'h7FF) begin
      return value;
    end else begin
      return value + 11'd1;
    end
  endfunction

  // Lane register and mode
  logic [15:0] lane;
  logic        sd;
  logic        mode_change;
  logic        armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      sd <= 1'b0;
    end else begin
      lane <= data_in;
      sd <= cfg_sd;
    end
  end

  assign mode_change = (cfg_sd != sd);
  assign armed = cfg_enable && !mode_change;

  // Timing reference search
  // Samples are held three cycles so that the FF 00 00 of a reference is
  // recognized before any of its bytes could be packed as video.
  logic [7:0]  code_byte;
  logic [15:0] delay1;
  logic [15:0] delay2;
  logic [15:0] delay3;
  logic        ones1;
  logic        ones2;
  logic        ones3;
  logic        zeros1;
  logic        zeros2;
  logic [1:0]  skip;
  logic        reference;
  logic        sample;

  assign code_byte = sd ? lane[7:0] : lane[15:8];
  assign reference = ones3 && zeros2 && zeros1 && (skip == 2'd0);
  assign sample = !reference && (skip == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
      ones1 <= 1'b0;
      ones2 <= 1'b0;
      ones3 <= 1'b0;
      zeros1 <= 1'b0;
      zeros2 <= 1'b0;
      skip <= '0;
    end else begin
      delay1 <= lane;
      delay2 <= delay1;
      delay3 <= delay2;
      ones1 <= (code_byte == 8'hFF);
      ones2 <= ones1;
      ones3 <= ones2;
      zeros1 <= (code_byte == 8'h00);
      zeros2 <= zeros1;
      if (reference) begin
        skip <= 2'd3;
      end else if (skip != 2'd0) begin
        skip <= skip - 2'd1;
      end
    end
  end

  // Decoded reference and clipped samples
  logic       event_valid;
  logic       event_f;
  logic       event_v;
  logic       event_h;
  logic       sample_valid;
  logic [7:0] luma;
  logic [7:0] chroma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_f <= 1'b0;
      event_v <= 1'b0;
      event_h <= 1'b0;
      sample_valid <= 1'b0;
      luma <= '0;
      chroma <= '0;
    end else begin
      event_valid <= reference;
      event_f <= code_byte[6];
      event_v <= code_byte[5];
      event_h <= code_byte[4];
      sample_valid <= sample;
      luma <= clip(delay3[15:8]);
      chroma <= clip(delay3[7:0]);
    end
  end

  // Picture state
  state_t      state;
  state_t      state_next;
  logic        after_blank;
  logic        in_line;
  logic [1:0]  phase;
  logic [10:0] line_count;
  logic [9:0]  field_line;
  logic [15:0] line_number;
  logic        start_pending;
  logic        line_pending;
  logic [7:0]  hold_y0;
  logic [7:0]  hold_cb;
  logic [7:0]  hold_cr;
  logic        blank_event;
  logic        active_sav;
  logic        start_picture;
  logic        start_line;
  logic        enter_second;
  logic        end_picture;
  logic        cut_short;
  logic        lost;
  logic        accepted;
  logic        take_sample;
  logic        pair_done;
  logic [31:0] pair_word;

  assign blank_event = event_valid && event_v;
  assign active_sav = event_valid && !event_v && !event_h;
  assign lost = wr_en && wr_full;
  assign accepted = wr_en && !wr_full;

  // Follow the fields of a picture
  // A progressive picture stays in FIRST_FIELD until its first blanking line.
  always_comb begin
    state_next = state;
    start_picture = 1'b0;
    start_line = 1'b0;
    enter_second = 1'b0;
    end_picture = 1'b0;
    cut_short = 1'b0;
    case (state)
      IDLE: begin
        if (armed && after_blank && active_sav && !event_f) begin
          start_picture = 1'b1;
          state_next = FIRST_FIELD;
        end
      end
      FIRST_FIELD: begin
        if (!armed) begin
          cut_short = 1'b1;
        end else if (blank_event && sd) begin
          state_next = BETWEEN_FIELDS;
        end else if (blank_event) begin
          end_picture = 1'b1;
        end else if (active_sav && sd && event_f) begin
          cut_short = 1'b1;
        end else if (active_sav) begin
          start_line = 1'b1;
        end
      end
      BETWEEN_FIELDS: begin
        if (!armed) begin
          cut_short = 1'b1;
        end else if (active_sav && event_f) begin
          start_line = 1'b1;
          enter_second = 1'b1;
          state_next = SECOND_FIELD;
        end else if (active_sav) begin
          cut_short = 1'b1;
        end
      end
      SECOND_FIELD: begin
        if (!armed) begin
          cut_short = 1'b1;
        end else if (blank_event) begin
          end_picture = 1'b1;
        end else if (active_sav && !event_f) begin
          cut_short = 1'b1;
        end else if (active_sav) begin
          start_line = 1'b1;
        end
      end
      ABORTING: begin
        if (accepted) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (end_picture) begin
      state_next = IDLE;
    end
    if (cut_short || lost) begin
      state_next = ABORTING;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      after_blank <= 1'b0;
    end else begin
      state <= state_next;
      if (!armed) begin
        after_blank <= 1'b0;
      end else if (blank_event) begin
        after_blank <= 1'b1;
      end else if (active_sav) begin
        after_blank <= 1'b0;
      end
    end
  end

  // Number the lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      field_line <= '0;
      line_number <= '0;
    end else if (start_picture) begin
      line_count <= 11'd1;
      field_line <= 10'd1;
      line_number <= '0;
    end else if (start_line && !sd) begin
      line_count <= count_up(line_count);
      line_number <= {5'd0, line_count};
    end else if (enter_second) begin
      line_count <= count_up(line_count);
      field_line <= 10'd1;
      line_number <= 16'd1;
    end else if (start_line) begin
      line_count <= count_up(line_count);
      field_line <= (field_line == 10'h3FF) ? field_line : field_line + 10'd1;
      line_number <= {5'd0, field_line, event_f};
    end
  end

  // Pack pixel pairs
  assign take_sample = sample_valid && in_line;
  assign pair_done = take_sample && (sd ? (phase == 2'd3) : phase[0]);
  assign pair_word = sd ? {hold_cr, chroma, hold_cb, hold_y0} : {chroma, luma, hold_cb, hold_y0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      phase <= '0;
      hold_y0 <= '0;
      hold_cb <= '0;
      hold_cr <= '0;
    end else begin
      if ((start_picture || start_line) && !lost) begin
        in_line <= 1'b1;
      end else if (event_valid || state_next == IDLE || state_next == ABORTING) begin
        in_line <= 1'b0;
      end
      if (event_valid) begin
        phase <= '0;
      end else if (take_sample) begin
        phase <= phase + 2'd1;
      end
      if (take_sample && !sd && !phase[0]) begin
        hold_y0 <= luma;
        hold_cb <= chroma;
      end
      if (take_sample && sd && phase == 2'd0) begin
        hold_cb <= chroma;
      end
      if (take_sample && sd && phase == 2'd1) begin
        hold_y0 <= chroma;
      end
      if (take_sample && sd && phase == 2'd2) begin
        hold_cr <= chroma;
      end
    end
  end

  // Write one word a cycle
  // The picture start marker follows its toggle by one cycle so that the
  // stamp crosses ahead of the marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      line_pending <= 1'b0;
      wr_en <= 1'b0;
      wr_data <= '0;
      pic_toggle <= 1'b0;
      end_toggle <= 1'b0;
    end else begin
      start_pending <= start_picture && !lost;
      line_pending <= (start_line || start_pending) && state_next != ABORTING;
      if (start_picture && !lost) begin
        pic_toggle <= !pic_toggle;
      end
      if (end_picture && !lost) begin
        end_toggle <= !end_toggle;
      end
      if (state_next == ABORTING) begin
        wr_en <= 1'b1;
        wr_data <= {16'd0, MARK_PIC_ABORT, MARK_Y};
      end else if (end_picture) begin
        wr_en <= 1'b1;
        wr_data <= {5'd0, line_count, MARK_PIC_END, MARK_Y};
      end else if (start_pending) begin
        wr_en <= 1'b1;
        wr_data <= {16'd0, MARK_PIC_START, MARK_Y};
      end else if (line_pending) begin
        wr_en <= 1'b1;
        wr_data <= {line_number, MARK_LINE_START, MARK_Y};
      end else if (pair_done) begin
        wr_en <= 1'b1;
        wr_data <= pair_word;
      end else begin
        wr_en <= 1'b0;
      end

      // Check that word sources never meet
      if (state_next != ABORTING) begin
        assert ({1'b0, end_picture} + {1'b0, start_pending} + {1'b0, line_pending} + {1'b0, pair_done} <= 2'd1)
          else $error("capture front end has two words in one cycle");
      end
    end
  end

endmodule
