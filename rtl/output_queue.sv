// Output queue

module output_queue
  import guntur_pkg::*;
(
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [33:0] wr_data,
  output logic [6:0]  wr_level,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_empty,
  output logic [33:0] rd_data,
  input  logic        rd_pop
);

  // Pointers run through binary values 16 to 111, whose Gray codes change in
  // one bit at the wrap as well. The codes that cross are XORed with the code
  // of 16 so that a synchronizer cleared by reset reads as pointer 16.
  localparam logic [6:0] PTR_FIRST = 7'd16;
  localparam logic [6:0] PTR_LAST = 7'd111;
  localparam logic [6:0] CODE_BASE = 7'b0011000;
  localparam logic [5:0] ADDR_LAST = 6'(OQ_DEPTH - 1);
  localparam logic [7:0] PTR_SPAN = 8'd96;
  localparam int ROWS = OQ_DEPTH / 8;

  function automatic logic one_bit_step(input logic [6:0] change);
    return (change != '0) && ((change & (change - 7'd1)) == '0);
  endfunction

  // Clear both sides when either reset asserts
  logic queue_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign queue_rst_n = wr_rst_n & rd_rst_n;

  // The queue has no test_mode input, so scan_en bypasses these
  // synchronizers to keep the pointer resets quiet while the chains shift.
  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .test_mode (scan_en),
    .rst_in_n  (queue_rst_n),
    .rst_out_n (wr_side_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .test_mode (scan_en),
    .rst_in_n  (queue_rst_n),
    .rst_out_n (rd_side_rst_n)
  );

  // Pointers on both sides
  logic [6:0] rd_ptr;
  logic [6:0] rd_ptr_next;
  logic [6:0] rd_code;
  logic [6:0] rd_code_next;
  logic [5:0] rd_row;
  logic [7:0] rd_col;
  logic       stored;
  logic       load;
  logic [6:0] wr_ptr;
  logic [6:0] wr_ptr_next;
  logic [6:0] wr_code;
  logic [6:0] wr_code_next;
  logic [5:0] wr_addr;
  logic [6:0] rd_seen;
  logic [7:0] used_sum;
  logic [7:0] wr_used;

  assign wr_ptr_next = (wr_ptr == PTR_LAST) ? PTR_FIRST : wr_ptr + 7'd1;
  assign wr_code_next = (wr_ptr_next ^ (wr_ptr_next >> 1)) ^ CODE_BASE;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_ptr <= PTR_FIRST;
      wr_code <= '0;
      wr_addr <= '0;
    end else if (wr_en) begin
      assert (one_bit_step(wr_code_next ^ wr_code))
        else $error("output queue write code changed in more than one bit");
      assert (wr_used < 8'(OQ_DEPTH))
        else $error("output queue written while full");
      wr_ptr <= wr_ptr_next;
      wr_code <= wr_code_next;
      wr_addr <= (wr_addr == ADDR_LAST) ? '0 : wr_addr + 6'd1;
    end
  end

  // Entries, one clock gate each
  logic [33:0] entry [OQ_DEPTH];

  for (genvar i = 0; i < OQ_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [33:0] value;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_en && (wr_addr == 6'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        value <= '0;
      end else begin
        value <= wr_data;
      end
    end

    assign entry[i] = value;
  end

  // Read pointer as seen by the writer
  logic [6:0] rd_code_at_wr;
  logic [6:0] rd_gray_at_wr;
  logic [6:0] rd_seen_next;

  for (genvar b = 0; b < 7; b++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_code[b]),
      .q     (rd_code_at_wr[b])
    );
  end

  assign rd_gray_at_wr = rd_code_at_wr ^ CODE_BASE;

  for (genvar b = 0; b < 7; b++) begin : g_rd_binary
    assign rd_seen_next[b] = ^(rd_gray_at_wr >> b);
  end

  // Level, counting this cycle's write
  logic [7:0] level_sum;
  logic [6:0] level_wrapped;

  assign level_sum = {1'b0, wr_ptr} + {7'd0, wr_en} - {1'b0, rd_seen};
  assign level_wrapped = level_sum[7] ? level_sum[6:0] + PTR_SPAN[6:0] : level_sum[6:0];

  // Occupancy without this cycle's write, for the overflow check
  assign used_sum = {1'b0, wr_ptr} - {1'b0, rd_seen};
  assign wr_used = used_sum[7] ? used_sum + PTR_SPAN : used_sum;

  // Hold the level at full while the queue is in reset, so that the core waits
  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      rd_seen <= PTR_FIRST;
      wr_level <= 7'(OQ_DEPTH);
    end else begin
      rd_seen <= rd_seen_next;
      wr_level <= level_wrapped;
    end
  end

  // Write pointer as seen by the reader
  logic [6:0] wr_code_at_rd;

  for (genvar b = 0; b < 7; b++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (wr_code[b]),
      .q     (wr_code_at_rd[b])
    );
  end

  // Read pointer, with the entry held as one-hot row and column so that the
  // read multiplexer needs no address decoder
  assign rd_ptr_next = (rd_ptr == PTR_LAST) ? PTR_FIRST : rd_ptr + 7'd1;
  assign rd_code_next = (rd_ptr_next ^ (rd_ptr_next >> 1)) ^ CODE_BASE;

  // Select the oldest entry
  logic [33:0] row_word [ROWS];
  logic [33:0] oldest;

  always_comb begin
    oldest = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_word[r] = '0;
      for (int c = 0; c < 8; c++) begin
        row_word[r] = row_word[r] | (entry[r*8 + c] & {34{rd_col[c]}});
      end
      oldest = oldest | (row_word[r] & {34{rd_row[r]}});
    end
  end

  // Refill the head whenever it is free or popped
  assign stored = (rd_code != wr_code_at_rd);
  assign load = stored && (rd_empty || rd_pop);

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_ptr <= PTR_FIRST;
      rd_code <= '0;
      rd_row <= 6'd1;
      rd_col <= 8'd1;
      rd_empty <= 1'b1;
      rd_data <= '0;
    end else begin
      assert (!(rd_pop && rd_empty))
        else $error("output queue popped while empty");
      if (load) begin
        assert (one_bit_step(rd_code_next ^ rd_code))
          else $error("output queue read code changed in more than one bit");
        rd_ptr <= rd_ptr_next;
        rd_code <= rd_code_next;
        rd_col <= {rd_col[6:0], rd_col[7]};
        if (rd_col[7]) begin
          rd_row <= {rd_row[ROWS-2:0], rd_row[ROWS-1]};
        end
        rd_data <= oldest;
        rd_empty <= 1'b0;
      end else if (rd_pop) begin
        rd_empty <= 1'b1;
      end
    end
  end

endmodule
