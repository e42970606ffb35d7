// Output lane of two cameras

module output_lane
  import guntur_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic        cfg_sd,

  input  logic        running,
  input  logic        even,
  input  logic        video,
  input  logic        code_valid,
  input  logic [7:0]  code,
  input  logic [1:0]  sub,
  input  logic        take,
  input  logic        line_start,
  input  logic        line_end,
  input  logic [10:0] line_index,
  input  logic [10:0] lines_begun,

  input  logic [1:0]  queue_empty,
  input  logic [67:0] queue_data,
  output logic [1:0]  queue_pop,

  output logic [15:0] underflows,
  output logic [15:0] vo_data
);

  localparam logic [31:0] BLACK_PAIR = {BLACK_C, BLACK_Y, BLACK_C, BLACK_Y};

  logic [31:0] camera_word;

  for (genvar c = 0; c < 2; c++) begin : g_camera
    logic [33:0] head;
    logic        head_valid;
    logic        head_line;
    logic        head_picture;
    logic        in_step;

    assign head = queue_data[c*34 +: 34];
    assign head_valid = !queue_empty[c];
    assign head_line = head[32] || head[33];
    assign head_picture = head[33];

    // Channel state
    logic        locked;
    logic [10:0] next_line;
    logic        sending;
    logic        flagged;
    logic [10:0] owed;
    logic [31:0] pair;
    logic [7:0]  count;
    logic        pop_pending;

    logic        pop;
    logic        pair_load;
    logic [31:0] pair_next;
    logic        locked_next;
    logic [10:0] next_line_next;
    logic        sending_next;
    logic        flagged_next;
    logic [10:0] owed_next;
    logic        count_up;

    assign in_step = locked && head_valid && head_line && (next_line == line_index);

    // Decide pops, discards and padding in even cycles only. The pop is
    // registered toward the queue and lands at the end of the odd cycle, so
    // the next decision sees the new head.
    always_comb begin
      pop = 1'b0;
      pair_load = 1'b0;
      pair_next = BLACK_PAIR;
      locked_next = locked;
      next_line_next = next_line;
      sending_next = sending;
      flagged_next = flagged;
      owed_next = owed;
      count_up = 1'b0;

      if (even) begin
        if (!cfg_enable) begin
          pop = head_valid;
          pair_load = take;
          locked_next = 1'b0;
          sending_next = 1'b0;
          flagged_next = 1'b0;
          owed_next = '0;
        end else if (take && line_start) begin
          pair_load = 1'b1;
          owed_next = '0;
          if (in_step) begin
            pop = 1'b1;
            pair_next = head[31:0];
            next_line_next = next_line + 11'd1;
            sending_next = 1'b1;
            flagged_next = 1'b0;
          end else begin
            sending_next = 1'b0;
            flagged_next = locked;
            // A line of an earlier picture still at the head when the raster starts a new
            // picture can never come into step, so drop everything up to the next picture start
            if (locked && (line_index == '0) && head_valid && !head_picture) begin
              locked_next = 1'b0;
            end
          end
        end else if (take) begin
          pair_load = 1'b1;
          if (sending && (owed == '0) && head_valid && !head_line) begin
            pop = 1'b1;
            pair_next = head[31:0];
          end else if (sending) begin
            // A late pair is dropped in place of this one, so that the pairs
            // after it stay on their own samples.
            flagged_next = 1'b1;
            if (head_valid && !head_line) begin
              pop = 1'b1;
            end else if (!head_valid) begin
              owed_next = owed + 11'd1;
            end
          end
        end else if (line_end) begin
          count_up = flagged;
          flagged_next = 1'b0;
          sending_next = 1'b0;
          owed_next = '0;
        end else if (head_valid) begin
          if (!locked) begin
            if (head_picture) begin
              locked_next = 1'b1;
              next_line_next = '0;
            end else begin
              pop = 1'b1;
            end
          end else if (sending) begin
            if ((owed != '0) && !head_line) begin
              pop = 1'b1;
              owed_next = owed - 11'd1;
            end
          end else if (head_picture && (next_line != '0)) begin
            next_line_next = '0;
          end else if (!head_line) begin
            pop = 1'b1;
          end else if (next_line < lines_begun) begin
            pop = 1'b1;
            next_line_next = next_line + 11'd1;
          end
        end
      end
    end

    assign queue_pop[c] = pop_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        locked <= 1'b0;
        next_line <= '0;
        sending <= 1'b0;
        flagged <= 1'b0;
        owed <= '0;
        pair <= BLACK_PAIR;
        count <= '0;
        pop_pending <= 1'b0;
      end else begin
        pop_pending <= pop;
        locked <= locked_next;
        next_line <= next_line_next;
        sending <= sending_next;
        flagged <= flagged_next;
        owed <= owed_next;
        if (pair_load) begin
          pair <= pair_next;
        end
        if (count_up) begin
          count <= count + 8'd1;
        end
      end
    end

    assign underflows[c*8 +: 8] = count;

    // Select the sample for this step
    logic [15:0] sample;
    logic [7:0]  sd_byte;

    always_comb begin
      case (sub)
        2'd0: sd_byte = pair[15:8];
        2'd1: sd_byte = pair[7:0];
        2'd2: sd_byte = pair[31:24];
        default: sd_byte = pair[23:16];
      endcase

      if (!running) begin
        sample = '0;
      end else if (code_valid) begin
        sample = cfg_sd ? {8'h00, code} : {code, code};
      end else if (video) begin
        if (cfg_sd) begin
          sample = {8'h00, sd_byte};
        end else if (sub[0]) begin
          sample = {pair[23:16], pair[31:24]};
        end else begin
          sample = {pair[7:0], pair[15:8]};
        end
      end else begin
        if (cfg_sd) begin
          sample = {8'h00, sub[0] ? BLACK_Y : BLACK_C};
        end else begin
          sample = {BLACK_Y, BLACK_C};
        end
      end
    end

    logic [15:0] word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (!even) begin
        word <= sample;
      end
    end

    assign camera_word[c*16 +: 16] = word;
  end

  // Interleave the two cameras, even camera first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vo_data <= '0;
    end else begin
      vo_data <= even ? camera_word[15:0] : camera_word[31:16];
    end
  end

endmodule
