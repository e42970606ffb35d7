// Camera lane source

module camera_source
  import frc_bench_pkg::*;
#(
  parameter int CAM = 0
) (
  output logic [15:0] data,
  output logic        active
);

  timeunit 1ns;
  timeprecision 1ps;

  bit running = 1'b0;
  int line = 0;
  int h = 0;
  int picture = -1;
  int last_line_pixels = 0;

  initial begin
    data = 16'h1080;
    active = 1'b0;
  end

  // Restart at the last blanking line so that a whole picture follows
  function automatic void start();
    line = src_v_total[CAM] - 1;
    h = 0;
    picture = -1;
    running = 1'b1;
  endfunction

  function automatic void stop();
    running = 1'b0;
    touch_picture(CAM, GATE_BLOCKED);
  endfunction

  function automatic logic [15:0] lane_word(logic [7:0] value);
    return src_sd ? {8'h00, value} : {value, value};
  endfunction

  // Line kind of the camera raster
  function automatic void line_kind(input int raster_line, output bit field, output bit blank,
                                    output int picture_line);
    int field_lines;
    int field_line;
    if (!src_sd) begin
      field = 1'b0;
      blank = raster_line >= src_lines[CAM];
      picture_line = raster_line;
      return;
    end
    field_lines = src_v_total[CAM] / 2;
    field = raster_line >= field_lines;
    field_line = raster_line - (field ? field_lines : 0);
    blank = field_line >= src_lines[CAM] / 2;
    picture_line = 2 * field_line + int'(field);
  endfunction

  function automatic void step();
    int h_active;
    int h_total;
    int next_line;
    bit field;
    bit blank;
    int picture_line;
    bit next_field;
    bit next_blank;
    int next_picture_line;
    int x;
    int pair;
    logic [7:0] luma;
    logic [7:0] chroma;
    logic [7:0] value;

    if (!running) begin
      data = src_sd ? 16'h0080 : 16'h1080;
      active = 1'b0;
      return;
    end

    h_active = src_sd ? 2 * src_line_pixels : src_line_pixels;
    h_total = src_h_total[CAM];

    // Lengthen the last blanking line, so that a camera can drift by less than a line a picture
    if (line == src_v_total[CAM] - 1)
      h_total += src_extra_samples[CAM];
    next_line = (line + 1) % src_v_total[CAM];
    line_kind(line, field, blank, picture_line);
    line_kind(next_line, next_field, next_blank, next_picture_line);

    // End the last line early when the test asks for it, from the next picture on
    if (last_line_pixels > 0 && !blank && picture_line == src_lines[CAM] - 1)
      h_active = last_line_pixels;
    active = 1'b0;

    // Active samples
    if (h < h_active) begin
      if (blank || picture < 0) begin
        data = src_sd ? ((h % 2 == 0) ? 16'h0080 : 16'h0010) : 16'h1080;
      end else if (!src_sd) begin
        pair = h / 2;
        luma = 8'(picture_model::source_luma(CAM, picture, picture_line, h, src_line_pixels, src_sd));
        chroma = 8'((h % 2 == 0) ? picture_model::source_cb(CAM, picture, picture_line, pair)
                                 : picture_model::source_cr(CAM, picture, picture_line, pair));
        data = {luma, chroma};
        active = 1'b1;
      end else begin
        pair = h / 4;
        x = 2 * pair + ((h % 4 == 3) ? 1 : 0);
        case (h % 4)
          0: value = 8'(picture_model::source_cb(CAM, picture, picture_line, pair));
          2: value = 8'(picture_model::source_cr(CAM, picture, picture_line, pair));
          default: value = 8'(picture_model::source_luma(CAM, picture, picture_line, x, src_line_pixels, src_sd));
        endcase
        data = {8'h00, value};
        active = 1'b1;
      end

    // End of active video
    end else if (h < h_active + 4) begin
      case (h - h_active)
        0: data = lane_word(8'hFF);
        1, 2: data = lane_word(8'h00);
        default: data = lane_word(picture_model::timing_xy(field, blank, 1'b1));
      endcase
      if (h == h_active && !blank && picture >= 0 && picture_line == src_lines[CAM] - 1)
        end_picture(CAM, picture);

    // Start of active video for the next line
    end else if (h >= h_total - 4) begin
      case (h - (h_total - 4))
        0: data = lane_word(8'hFF);
        1, 2: data = lane_word(8'h00);
        default: data = lane_word(picture_model::timing_xy(next_field, next_blank, 1'b0));
      endcase
      if (h == h_total - 4 && next_line == 0) begin
        picture = begin_picture(CAM, src_sd, src_line_pixels, src_lines[CAM]);
        last_line_pixels = src_last_line_pixels;
      end

    // Horizontal blanking
    end else begin
      data = src_sd ? ((h % 2 == 0) ? 16'h0080 : 16'h0010) : 16'h1080;
    end

    if (active)
      lane_samples[CAM]++;

    h++;
    if (h == h_total) begin
      h = 0;
      line = next_line;
    end
  endfunction

endmodule
