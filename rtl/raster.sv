// Output raster

module raster (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_sd,
  input  logic        cfg_interlaced,
  input  logic [11:0] cfg_h_active,
  input  logic [11:0] cfg_h_total,
  input  logic [10:0] cfg_v_active,
  input  logic [10:0] cfg_v_total,

  output logic        pic_toggle,
  output logic        line_toggle,

  output logic        running,
  output logic        even,
  output logic        video,
  output logic        code_valid,
  output logic [7:0]  code,
  output logic [1:0]  sub,
  output logic        take,
  output logic        line_start,
  output logic        line_end,
  output logic [10:0] line_index,
  output logic [10:0] lines_begun
);

  localparam logic [1:0] REGION_ACTIVE = 2'd0;
  localparam logic [1:0] REGION_EAV = 2'd1;
  localparam logic [1:0] REGION_BLANK = 2'd2;
  localparam logic [1:0] REGION_SAV = 2'd3;

  // Derive the raster limits
  logic        cfg_ready;
  logic [11:0] h_last;
  logic [11:0] eav_before;
  logic [11:0] sav_before;
  logic [10:0] v_last;
  logic [10:0] v_before_last;
  logic [10:0] half_before;
  logic [10:0] field_active;
  logic [10:0] picture_active;
  logic [10:0] start_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      h_last <= '0;
      eav_before <= '0;
      sav_before <= '0;
      v_last <= '0;
      v_before_last <= '0;
      half_before <= '0;
      field_active <= '0;
      picture_active <= '0;
      start_line <= '0;
    end else begin
      cfg_ready <= (cfg_h_total != '0);
      h_last <= cfg_h_total - 12'd1;
      eav_before <= cfg_h_active - 12'd1;
      sav_before <= cfg_h_total - 12'd5;
      v_last <= cfg_v_total - 11'd1;
      v_before_last <= cfg_v_total - 11'd2;
      half_before <= {1'b0, cfg_v_total[10:1]} - 11'd1;
      if (cfg_interlaced) begin
        field_active <= {1'b0, cfg_v_active[10:1]};
        picture_active <= {cfg_v_active[10:1], 1'b0};
        start_line <= {1'b0, cfg_v_total[10:1]} + {1'b0, cfg_v_active[10:1]};
      end else begin
        field_active <= cfg_v_active;
        picture_active <= cfg_v_active;
        start_line <= cfg_v_active;
      end
    end
  end

  // Position within the line
  logic        phase;
  logic [11:0] h;
  logic [1:0]  region;
  logic [1:0]  code_index;
  logic        h_end;

  // Current and next line
  logic [10:0] v;
  logic [10:0] field_line;
  logic        field;
  logic        vblank;
  logic [10:0] index_now;
  logic [10:0] begun_now;
  logic [10:0] next_v;
  logic [10:0] next_field_line;
  logic        next_field;
  logic        next_pic;
  logic [10:0] next_index;
  logic        next_vblank;
  logic [10:0] next_begun;

  assign h_end = (h >= h_last);

  // Start in vertical blanking once a configuration has arrived, because
  // the configuration reads zero until its first snapshot lands. Turn the
  // phase while waiting as well. A lane decides a pop in each even cycle and
  // the pop lands a cycle later, so an even that stays high pops one head twice.
  // Start only into an odd cycle, because the lanes show h = 0 a sample late
  // when the first running cycle is even.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
      h <= '0;
      region <= REGION_ACTIVE;
      code_index <= '0;
      v <= '0;
      field_line <= '0;
      field <= 1'b0;
      vblank <= 1'b1;
      index_now <= '0;
      begun_now <= '0;
      pic_toggle <= 1'b0;
      line_toggle <= 1'b0;
    end else if (!running) begin
      running <= cfg_ready && !phase;
      phase <= !phase;
      v <= start_line;
      field_line <= field_active;
      field <= cfg_interlaced;
      vblank <= 1'b1;
      index_now <= picture_active;
      begun_now <= picture_active;
    end else begin
      phase <= !phase;
      if (phase) begin
        if (h_end) begin
          h <= '0;
          region <= REGION_ACTIVE;
          code_index <= '0;
          v <= next_v;
          field_line <= next_field_line;
          field <= next_field;
          vblank <= next_vblank;
          index_now <= next_index;
          begun_now <= next_begun;
          if (next_pic) begin
            pic_toggle <= !pic_toggle;
          end else begin
            line_toggle <= !line_toggle;
          end
        end else begin
          h <= h + 12'd1;
          code_index <= code_index + 2'd1;
          if (h == sav_before) begin
            region <= REGION_SAV;
            code_index <= '0;
          end else if ((region == REGION_ACTIVE) && (h == eav_before)) begin
            region <= REGION_EAV;
            code_index <= '0;
          end else if ((region == REGION_EAV) && (code_index == 2'd3)) begin
            region <= REGION_BLANK;
          end
        end
      end
    end
  end

  // Prepare the next line over three stages, long before the line ends
  logic line_wrap;
  logic to_second_field;

  assign line_wrap = (v >= v_last);
  assign to_second_field = cfg_interlaced && !line_wrap && (v == half_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_v <= '0;
      next_field_line <= '0;
      next_field <= 1'b0;
      next_pic <= 1'b0;
      next_index <= '0;
      next_vblank <= 1'b1;
      next_begun <= '0;
    end else begin
      next_v <= line_wrap ? '0 : v + 11'd1;
      next_field_line <= (line_wrap || to_second_field) ? '0 : field_line + 11'd1;
      next_field <= !line_wrap && (to_second_field || field);
      next_pic <= !line_wrap && (v == v_before_last);
      next_index <= (line_wrap || (v == v_before_last)) ? '0 : begun_now;
      next_vblank <= (next_field_line >= field_active);
      next_begun <= next_index + {10'd0, !next_vblank};
    end
  end

  // Timing reference words
  logic [7:0] eav_xy;
  logic [7:0] sav_xy;
  logic [7:0] code_xy;

  assign eav_xy = {1'b1, field, vblank, 1'b1, !vblank, !field, field ^ vblank, !(field ^ vblank)};
  assign sav_xy = {1'b1, next_field, next_vblank, 1'b0, next_vblank, next_field, next_field ^ next_vblank, next_field ^ next_vblank};
  assign code_xy = (region == REGION_EAV) ? eav_xy : sav_xy;

  // Register the step seen by the lanes
  logic active_step;
  logic pair_first;

  assign active_step = running && !phase && (region == REGION_ACTIVE) && !vblank;
  assign pair_first = cfg_sd ? (h[1:0] == 2'd0) : !h[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even <= 1'b1;
      video <= 1'b0;
      code_valid <= 1'b0;
      code <= '0;
      sub <= '0;
      take <= 1'b0;
      line_start <= 1'b0;
      line_end <= 1'b0;
      line_index <= '0;
      lines_begun <= '0;
    end else begin
      even <= !phase;
      video <= running && (region == REGION_ACTIVE) && !vblank;
      code_valid <= running && ((region == REGION_EAV) || (region == REGION_SAV));
      if (code_index == 2'd0) begin
        code <= 8'hFF;
      end else if (code_index == 2'd3) begin
        code <= code_xy;
      end else begin
        code <= 8'h00;
      end
      sub <= cfg_sd ? h[1:0] : {1'b0, h[0]};
      take <= active_step && pair_first;
      line_start <= active_step && (h == '0);
      line_end <= running && !phase && (region == REGION_EAV) && (code_index == 2'd0) && !vblank;
      line_index <= index_now;
      lines_begun <= begun_now;
    end
  end

endmodule
