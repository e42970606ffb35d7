// Synthesizer

module synthesizer
  import guntur_pkg::*;
#(
  localparam int STEP_SEGS = (SEG_W == 4) ? 2 : 1,
  localparam int STEP_SLOTS = (SEG_W == 16) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_valid,
  input  logic [255:0]          slot_data,
  input  logic                  slot_half,
  input  logic                  slot_first,
  input  logic                  slot_pic_start,
  input  logic [5:0]            slot_phase,
  input  logic                  slot_black,
  input  logic                  step_end,
  input  logic [1:0]            step_cam,
  input  logic [STEP_SEGS-1:0]  moving,
  output logic [CAMS-1:0]       oq_wr_en,
  output logic [CAMS*34-1:0]    oq_wr_data
);

  localparam int STEP_PAIRS = 4 * STEP_SLOTS;
  localparam int PAIR_BITS = (SEG_W == 16) ? 3 : 2;
  localparam logic [31:0] BLACK_PAIR = {BLACK_C, BLACK_Y, BLACK_C, BLACK_Y};

  typedef struct packed {
    logic [1:0] cam;
    logic       black;
    logic       line_start;
    logic       pic_start;
    logic       segment;
  } control_t;

  // Store each slot of a step
  logic [255:0] entry_data [STEP_SLOTS];
  logic [5:0]   entry_phase [STEP_SLOTS];
  logic         entry_black [STEP_SLOTS];
  logic         entry_first [STEP_SLOTS];
  logic         entry_pic_start [STEP_SLOTS];
  logic         half;

  assign half = (STEP_SLOTS == 2) && slot_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < STEP_SLOTS; e++) begin
        entry_data[e] <= '0;
        entry_phase[e] <= '0;
        entry_black[e] <= 1'b0;
        entry_first[e] <= 1'b0;
        entry_pic_start[e] <= 1'b0;
      end
    end else if (slot_valid) begin
      entry_data[half] <= slot_data;
      entry_phase[half] <= slot_phase;
      entry_black[half] <= slot_black;
      entry_first[half] <= slot_first;
      entry_pic_start[half] <= slot_pic_start;
    end
  end

  // Step through the pairs
  logic                 pair_valid;
  logic [PAIR_BITS-1:0] pair_index;
  logic [1:0]           pair_cam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_index <= '0;
      pair_cam <= '0;
    end else if (slot_valid && step_end) begin
      pair_valid <= 1'b1;
      pair_index <= '0;
      pair_cam <= step_cam;
    end else if (pair_valid) begin
      pair_valid <= (pair_index != PAIR_BITS'(STEP_PAIRS - 1));
      pair_index <= pair_index + 1'b1;
    end
  end

  // Select the pair and take B - A
  logic                entry;
  logic [31:0]         word_a;
  logic [31:0]         word_b;
  logic signed [8:0]   difference [4];
  logic [31:0]         static_word;
  control_t            pair_control;

  always_comb begin
    entry = (STEP_SLOTS == 2) && pair_index[PAIR_BITS-1];
    word_a = entry_data[entry][32 * pair_index[1:0] +: 32];
    word_b = entry_data[entry][128 + 32 * pair_index[1:0] +: 32];
    for (int i = 0; i < 4; i++) begin
      difference[i] = signed'({1'b0, word_b[8 * i +: 8]}) - signed'({1'b0, word_a[8 * i +: 8]});
    end
    static_word = entry_phase[entry][5] ? word_b : word_a;
    pair_control.cam = pair_cam;
    pair_control.black = entry_black[entry];
    pair_control.line_start = (pair_index == '0) && entry_first[0];
    pair_control.pic_start = (pair_index == '0) && entry_pic_start[0];
    pair_control.segment = (SEG_W == 4) && pair_index[1];
  end

  logic              difference_valid;
  control_t          difference_control;
  logic signed [8:0] difference_q [4];
  logic [31:0]       base_q;
  logic [31:0]       static_q;
  logic [5:0]        phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_control <= '0;
      base_q <= '0;
      static_q <= '0;
      phase_q <= '0;
      for (int i = 0; i < 4; i++) begin
        difference_q[i] <= '0;
      end
    end else begin
      difference_valid <= pair_valid;
      if (pair_valid) begin
        difference_control <= pair_control;
        base_q <= word_a;
        static_q <= static_word;
        phase_q <= entry_phase[entry];
        for (int i = 0; i < 4; i++) begin
          difference_q[i] <= difference[i];
        end
      end
    end
  end

  // Weight the difference by the phase
  logic               product_valid;
  control_t           product_control;
  logic signed [14:0] product_q [4];
  logic [31:0]        product_base_q;
  logic [31:0]        product_static_q;
  logic signed [6:0]  weight;

  assign weight = signed'({1'b0, phase_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_control <= '0;
      product_base_q <= '0;
      product_static_q <= '0;
      for (int i = 0; i < 4; i++) begin
        product_q[i] <= '0;
      end
    end else begin
      product_valid <= difference_valid;
      if (difference_valid) begin
        product_control <= difference_control;
        product_base_q <= base_q;
        product_static_q <= static_q;
        for (int i = 0; i < 4; i++) begin
          product_q[i] <= 15'(difference_q[i] * weight);
        end
      end
    end
  end

  // Add A x 64 and the rounding half
  logic        blend_valid;
  control_t    blend_control;
  logic [31:0] blend_q;
  logic [31:0] blend_static_q;
  logic [31:0] blend_word;

  // A x (64 - p) + B x p + 32 is formed as A x 64 + (B - A) x p + 32 with one multiply.
  // The sum always lies in 0 to 16383, so 14 bits hold it exactly.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      blend_word[8 * i +: 8] = 8'(({product_base_q[8 * i +: 8], 6'b100000} + 14'(product_q[i])) >> 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
      blend_control <= '0;
      blend_q <= '0;
      blend_static_q <= '0;
    end else begin
      blend_valid <= product_valid;
      if (product_valid) begin
        blend_control <= product_control;
        blend_q <= blend_word;
        blend_static_q <= product_static_q;
      end
    end
  end

  // Choose, clip and write the output queue
  logic [31:0] chosen;
  logic [31:0] clipped;
  logic        blend_moving;

  always_comb begin
    blend_moving = moving[0];
    if (STEP_SEGS == 2 && blend_control.segment) begin
      blend_moving = moving[STEP_SEGS-1];
    end
    if (blend_control.black) begin
      chosen = BLACK_PAIR;
    end else if (blend_moving) begin
      chosen = blend_q;
    end else begin
      chosen = blend_static_q;
    end
    for (int i = 0; i < 4; i++) begin
      clipped[8 * i +: 8] = chosen[8 * i +: 8];
      if (chosen[8 * i +: 8] == 8'h00) begin
        clipped[8 * i +: 8] = 8'h01;
      end
      if (chosen[8 * i +: 8] == 8'hFF) begin
        clipped[8 * i +: 8] = 8'hFE;
      end
    end
  end

  logic [CAMS-1:0] write_q;
  logic [33:0]     word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      word_q <= '0;
    end else begin
      write_q <= '0;
      if (blend_valid) begin
        write_q[blend_control.cam] <= 1'b1;
        word_q <= {blend_control.pic_start, blend_control.line_start, clipped};
      end
    end
  end

  // One queue is written a cycle, so the four queues share one word
  assign oq_wr_en = write_q;
  assign oq_wr_data = {CAMS{word_q}};

endmodule
