// Capture queue

module capture_queue
  import guntur_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic        wr_full,
  input  logic        pic_toggle,
  input  logic        end_toggle,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic [8:0]  rd_level,
  output logic        pic_start,
  output logic        pic_end,
  output logic        pic_close,
  output logic        flushed
);

  // Crossing signals
  logic       wr_hold;
  logic       wr_ack;
  logic [8:0] wr_gray;
  logic       pic_cross;
  logic       end_cross;
  logic       close_cross;
  logic       rd_hold;
  logic       rd_ack;
  logic [8:0] rd_gray;

  // Synchronized copies
  logic       rd_hold_sync;
  logic       rd_ack_sync;
  logic [8:0] rd_gray_sync;
  logic       wr_hold_sync;
  logic       wr_ack_sync;
  logic [8:0] wr_gray_sync;

  sync_bit u_rd_hold_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_hold),
    .q     (rd_hold_sync)
  );

  sync_bit u_rd_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_sync)
  );

  sync_bit u_wr_hold_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_hold),
    .q     (wr_hold_sync)
  );

  sync_bit u_wr_ack_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ack),
    .q     (wr_ack_sync)
  );

  for (genvar i = 0; i < 9; i++) begin : g_pointer_sync
    sync_bit u_rd_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );

    sync_bit u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  // Write side

  logic       wr_settled;
  logic       wr_open;
  logic       dropping;
  logic       accept;
  logic [8:0] wr_ptr;
  logic [8:0] wr_ptr_next;
  logic [8:0] wr_gray_next;
  logic       full;
  logic       pic_seen;
  logic       end_seen;
  logic       pic_change;
  logic       end_change;

  // Hold the read side until it has emptied, then wait for its release
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_hold <= 1'b1;
      wr_settled <= 1'b0;
      wr_ack <= 1'b0;
    end else begin
      wr_ack <= rd_hold_sync;
      if (wr_hold && rd_ack_sync) begin
        wr_hold <= 1'b0;
      end
      if (!wr_hold && !rd_ack_sync) begin
        wr_settled <= 1'b1;
      end
    end
  end

  assign wr_open = wr_settled && !rd_hold_sync && !wr_ack;

  // Drop words after any reset until a picture start gets through
  assign pic_change = (pic_toggle != pic_seen);
  assign end_change = (end_toggle != end_seen);
  assign accept = wr_en && wr_open && !dropping && !full;
  assign wr_full = !wr_open || (!dropping && full);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      dropping <= 1'b1;
      pic_seen <= 1'b0;
      end_seen <= 1'b0;
      pic_cross <= 1'b0;
      end_cross <= 1'b0;
      close_cross <= 1'b0;
    end else begin
      pic_seen <= pic_toggle;
      end_seen <= end_toggle;
      if (!wr_open) begin
        dropping <= 1'b1;
      end else if (pic_change) begin
        dropping <= 1'b0;
      end
      if (pic_change && wr_open) begin
        pic_cross <= !pic_cross;
      end
      if (end_change && wr_open && !dropping) begin
        end_cross <= !end_cross;
      end
      // Tell the read side when a picture's end or abort marker is written, so that the words of a
      // line cut short ahead of it go out without waiting for the next picture's words
      if (accept && wr_data[7:0] == MARK_Y && (wr_data[15:8] == MARK_PIC_END || wr_data[15:8] == MARK_PIC_ABORT)) begin
        close_cross <= !close_cross;
      end
    end
  end

  // Advance the write pointer
  always_comb begin
    if (rd_hold_sync) begin
      wr_ptr_next = '0;
    end else if (accept) begin
      wr_ptr_next = wr_ptr + 9'd1;
    end else begin
      wr_ptr_next = wr_ptr;
    end
  end

  assign wr_gray_next = wr_ptr_next ^ (wr_ptr_next >> 1);

  // Full when the next pointer is one lap ahead of the read pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      full <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_gray_next;
      full <= (wr_gray_next == {~rd_gray_sync[8:7], rd_gray_sync[6:0]});

      // Check single-bit pointer steps
      if (!rd_hold_sync) begin
        assert (((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 9'd1)) == 9'd0)
          else $error("capture queue write pointer changed more than one Gray bit");
      end
    end
  end

  // Read side

  logic        rd_settled;
  logic        flush;
  logic        rd_open;
  logic [8:0]  wr_bin;
  logic [8:0]  wr_bin_next;
  logic [8:0]  wr_bin_delay1;
  logic [8:0]  wr_bin_delay2;
  logic [8:0]  rd_ptr;
  logic [8:0]  rd_ptr_next;
  logic [8:0]  rd_gray_next;
  logic [8:0]  pop_ptr;
  logic        issue;
  logic        pop;
  logic        push;
  logic        inflight1;
  logic        inflight2;
  logic [2:0]  reserved;
  logic [31:0] ram_data;
  logic [31:0] skid [4];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [2:0]  skid_count;
  logic        pic_pulse;
  logic        end_pulse;
  logic        close_pulse;

  // Hold the write side until it has cleared, then wait for its release
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_hold <= 1'b1;
      rd_settled <= 1'b0;
      rd_ack <= 1'b0;
      flushed <= 1'b0;
    end else begin
      rd_ack <= wr_hold_sync;
      flushed <= wr_hold_sync && !rd_ack;
      if (rd_hold && wr_ack_sync) begin
        rd_hold <= 1'b0;
      end
      if (!rd_hold && !wr_ack_sync) begin
        rd_settled <= 1'b1;
      end
    end
  end

  // Empty the queue while the write side is held in reset
  assign flush = wr_hold_sync || rd_ack;
  assign rd_open = rd_settled && !flush;

  // Convert the write pointer
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      wr_bin_next[i] = ^(wr_gray_sync >> i);
    end
  end

  // Read ahead while the skid has room for every word in flight
  assign issue = rd_open && (wr_bin != rd_ptr) && !reserved[2];
  assign pop = rd_valid && rd_ready;
  assign push = inflight2 && !flush;

  always_comb begin
    if (flush) begin
      rd_ptr_next = '0;
    end else if (issue) begin
      rd_ptr_next = rd_ptr + 9'd1;
    end else begin
      rd_ptr_next = rd_ptr;
    end
  end

  assign rd_gray_next = rd_ptr_next ^ (rd_ptr_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin <= '0;
      rd_ptr <= '0;
      rd_gray <= '0;
      inflight1 <= 1'b0;
      inflight2 <= 1'b0;
    end else begin
      wr_bin <= wr_bin_next;
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_gray_next;
      inflight1 <= issue;
      inflight2 <= inflight1 && !flush;

      // Check single-bit pointer steps
      if (!flush) begin
        assert (((rd_gray ^ rd_gray_next) & ((rd_gray ^ rd_gray_next) - 9'd1)) == 9'd0)
          else $error("capture queue read pointer changed more than one Gray bit");
      end
    end
  end

  // Next-state candidates without and with a pop
  // Each pair is built from local state only, and the pop from the write engine
  // just picks one of them, to keep the write engine's decision off the adders.
  logic [2:0]  reserved_hold;
  logic [2:0]  reserved_pop;
  logic [2:0]  skid_count_hold;
  logic [2:0]  skid_count_pop;
  logic [1:0]  skid_head_pop;
  logic [31:0] head_hold;
  logic [31:0] head_pop;
  logic [8:0]  level_hold;
  logic [8:0]  level_pop;
  logic [8:0]  level_next;
  logic [8:0]  pop_ptr_step;
  logic [8:0]  pop_ptr_next;
  logic [31:0] head_data;

  assign reserved_hold = reserved + {2'b00, issue};
  assign reserved_pop = reserved_hold - 3'd1;
  assign skid_count_hold = skid_count + {2'b00, push};
  assign skid_count_pop = skid_count_hold - 3'd1;
  assign skid_head_pop = skid_head + 2'd1;

  // Take a word being pushed straight into the head when it lands there
  assign head_hold = (push && (skid_tail == skid_head)) ? ram_data : skid[skid_head];
  assign head_pop = (push && (skid_tail == skid_head_pop)) ? ram_data : skid[skid_head_pop];

  // Subtract the pop from the level as the carry in of a second adder
  assign level_hold = wr_bin_delay2 - pop_ptr;
  assign level_pop = wr_bin_delay2 + ~pop_ptr;
  assign pop_ptr_step = pop_ptr + 9'd1;

  // Select the level and pop pointer candidates with AND-OR gates
  // Written as a multiplexer, the pair is folded back by synthesis into one
  // adder with the pop as carry in, which puts the pop ahead of the carry chain.
  assign level_next = ({9{pop}} & level_pop) | ({9{!pop}} & level_hold);
  assign pop_ptr_next = ({9{pop}} & pop_ptr_step) | ({9{!pop}} & pop_ptr);

  // Count words read out of the RAM and not yet popped
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reserved <= '0;
    end else if (flush) begin
      reserved <= '0;
    end else begin
      reserved <= pop ? reserved_pop : reserved_hold;
      assert (reserved <= 3'd4)
        else $error("capture queue read reservation above four");
    end
  end

  // Skid buffer behind the RAM capture flops
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      rd_valid <= 1'b0;
    end else if (flush) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      skid_head <= pop ? skid_head_pop : skid_head;
      skid_count <= pop ? skid_count_pop : skid_count_hold;
      assert (!(push && skid_count == 3'd4 && !pop))
        else $error("capture queue skid overflow");
      rd_valid <= pop ? (skid_count_hold != 3'd1) : (skid_count_hold != 3'd0);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        skid[i] <= '0;
      end
    end else if (push) begin
      skid[skid_tail] <= ram_data;
    end
  end

  // Register the head entry
  // It always holds the skid entry at the head pointer, valid or not, so that
  // the write engine decodes the head straight from a flop.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_data <= '0;
    end else if (flush) begin
      head_data <= skid[0];
    end else begin
      head_data <= pop ? head_pop : head_hold;
    end
  end

  assign rd_data = head_data;

  // Report words that can be taken, net of this cycle's pop
  // The write pointer is delayed two cycles to match the RAM read latency, so
  // every counted word is in the skid by the time the reader reaches it.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin_delay1 <= '0;
      wr_bin_delay2 <= '0;
      pop_ptr <= '0;
      rd_level <= '0;
    end else if (flush) begin
      wr_bin_delay1 <= '0;
      wr_bin_delay2 <= '0;
      pop_ptr <= '0;
      rd_level <= '0;
    end else begin
      wr_bin_delay1 <= wr_bin;
      wr_bin_delay2 <= wr_bin_delay1;
      pop_ptr <= pop_ptr_next;
      rd_level <= rd_open ? level_next : 9'd0;
    end
  end

  // Picture events, silenced while either side is held
  // The toggle synchronizers can pulse once just after a core reset, so the
  // pulses are masked until the reset handshake is over. The write side
  // forwards no toggle until a capture cycle after its acknowledge falls, so
  // nothing real is lost.
  toggle_sync u_pic_sync (
    .clk    (rd_clk),
    .rst_n  (rd_rst_n),
    .toggle (pic_cross),
    .pulse  (pic_pulse)
  );

  toggle_sync u_close_sync (
    .clk    (rd_clk),
    .rst_n  (rd_rst_n),
    .toggle (close_cross),
    .pulse  (close_pulse)
  );

  toggle_sync u_end_sync (
    .clk    (rd_clk),
    .rst_n  (rd_rst_n),
    .toggle (end_cross),
    .pulse  (end_pulse)
  );

  assign pic_start = pic_pulse && rd_settled && !flush;
  assign pic_close = close_pulse && rd_settled && !flush;
  assign pic_end = end_pulse && rd_settled && !flush;

  // RAM
  capture_queue_ram u_ram (
    .wr_clk   (wr_clk),
    .wr_en    (accept),
    .wr_addr  (wr_ptr[7:0]),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (issue),
    .rd_addr  (rd_ptr[7:0]),
    .rd_data  (ram_data)
  );

endmodule
