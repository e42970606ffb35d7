// AXI4 master with serve cleared by the core reset, a bad case for the reset path check

module axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         proto_rst_n,
  input  logic         core_run,
  input  logic [21:0]  cfg_axi_attr,

  input  logic         aw_req_valid,
  output logic         aw_req_ready,
  input  logic [31:0]  aw_req_addr,
  input  logic [7:0]   aw_req_len,
  input  logic         w_req_valid,
  output logic         w_req_ready,
  input  logic [127:0] w_req_data,
  input  logic [15:0]  w_req_strb,
  input  logic         w_req_last,
  output logic         b_done,
  output logic         b_err,

  input  logic         ar_req_valid,
  output logic         ar_req_ready,
  input  logic [31:0]  ar_req_addr,
  input  logic [7:0]   ar_req_len,
  output logic         r_beat_valid,
  input  logic         r_beat_ready,
  output logic [127:0] r_beat_data,
  output logic         r_beat_last,
  output logic         r_beat_err,

  output logic [7:0]   err_count,
  output logic [31:0]  err_addr,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,

  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,

  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // Fixed attributes: one ID each way, 16-byte INCR beats
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // Open is low from a core reset until every owed transfer has finished, so
  // the port never takes a new request while stale ones are in the fabric.
  logic open;
  logic idle;

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      open <= 1'b0;
    end else begin
      open <= core_run && (open || idle);
    end
  end

  // Serve follows open on the protocol reset, so the protocol flops see a core
  // reset only through core_run. Gate the handshakes with core_run as well,
  // because it falls before the write engine and prefetch can leave a short reset.
  logic serve;
  logic serve_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve <= 1'b0;
    end else begin
      serve <= core_run && open;
    end
  end

  assign serve_now = serve && core_run;

  // Pass responses to the core side from a flop that clears with the core reset
  logic core_serve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_serve <= 1'b0;
    end else begin
      core_serve <= serve_now;
    end
  end

  // Write bursts in flight: W side and B side read the same entries
  logic [31:0] wq_addr [8];
  logic [3:0]  wq_len [8];
  logic [3:0]  wq_wr;
  logic [3:0]  wq_w_rd;
  logic [3:0]  wq_b_rd;
  logic [3:0]  wq_used;
  logic        wq_w_empty;
  logic        wq_b_empty;

  assign wq_used = wq_wr - wq_b_rd;
  assign wq_w_empty = (wq_wr == wq_w_rd);
  assign wq_b_empty = (wq_wr == wq_b_rd);

  // Write address
  logic aw_take;

  assign aw_req_ready = serve_now && !m_axi_awvalid && (wq_used < 4'd8);
  assign aw_take = aw_req_valid && aw_req_ready;

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_awaddr <= 32'd0;
      m_axi_awlen <= 8'd0;
      m_axi_awcache <= 4'd0;
      m_axi_awprot <= 3'd0;
      m_axi_awqos <= 4'd0;
    end else if (aw_take) begin
      m_axi_awvalid <= 1'b1;
      m_axi_awaddr <= aw_req_addr;
      m_axi_awlen <= aw_req_len;
      m_axi_awcache <= cfg_axi_attr[3:0];
      m_axi_awprot <= cfg_axi_attr[6:4];
      m_axi_awqos <= cfg_axi_attr[10:7];
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  // Write data input: the write engine, or zero-strobe fill after a core reset
  logic         w_skid_valid;
  logic [127:0] w_skid_data;
  logic [15:0]  w_skid_strb;
  logic         w_skid_last;
  logic [3:0]   w_beat;
  logic         w_in_valid;
  logic         w_in_last;
  logic [127:0] w_in_data;
  logic [15:0]  w_in_strb;
  logic         w_in_take;
  logic         w_out_free;

  assign w_req_ready = serve_now && !w_skid_valid;
  assign w_in_valid = open ? (serve_now && w_req_valid) : !wq_w_empty;
  assign w_in_data = open ? w_req_data : 128'd0;
  assign w_in_strb = open ? w_req_strb : 16'd0;
  assign w_in_last = (w_beat == wq_len[wq_w_rd[2:0]]);
  assign w_in_take = w_in_valid && !w_skid_valid;
  assign w_out_free = !m_axi_wvalid || m_axi_wready;

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      w_beat <= 4'd0;
      wq_w_rd <= 4'd0;
    end else begin
      if (w_in_take) begin
        if (w_in_last) begin
          w_beat <= 4'd0;
          wq_w_rd <= wq_w_rd + 4'd1;
        end else begin
          w_beat <= w_beat + 4'd1;
        end
      end

      // Check the write engine against the burst lengths
      assert (!(serve_now && w_req_valid && wq_w_empty))
        else $error("write beat before its burst request");
      assert (!(serve_now && w_in_take && (w_req_last != w_in_last)))
        else $error("write engine last beat disagrees with the burst length");
    end
  end

  // Write data skid and port registers
  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wdata <= 128'd0;
      m_axi_wstrb <= 16'd0;
      m_axi_wlast <= 1'b0;
      w_skid_valid <= 1'b0;
      w_skid_data <= 128'd0;
      w_skid_strb <= 16'd0;
      w_skid_last <= 1'b0;
    end else if (w_out_free) begin
      if (w_skid_valid) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wdata <= w_skid_data;
        // A beat still in the skid at a core reset was never presented, so it goes out empty
        m_axi_wstrb <= serve_now ? w_skid_strb : 16'd0;
        m_axi_wlast <= w_skid_last;
        w_skid_valid <= 1'b0;
      end else if (w_in_take) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wdata <= w_in_data;
        m_axi_wstrb <= w_in_strb;
        m_axi_wlast <= w_in_last;
      end else begin
        m_axi_wvalid <= 1'b0;
      end
    end else if (w_in_take) begin
      w_skid_valid <= 1'b1;
      w_skid_data <= w_in_data;
      w_skid_strb <= w_in_strb;
      w_skid_last <= w_in_last;
    end
  end

  // Write responses are always taken, and passed on only while serving
  logic b_take;

  assign b_take = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_done <= 1'b0;
      b_err <= 1'b0;
    end else begin
      b_done <= b_take && serve_now && core_serve;
      b_err <= b_take && serve_now && core_serve && m_axi_bresp[1];
    end
  end

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      wq_wr <= 4'd0;
      wq_b_rd <= 4'd0;
      for (int i = 0; i < 8; i++) begin
        wq_addr[i] <= 32'd0;
        wq_len[i] <= 4'd0;
      end
    end else begin
      if (aw_take) begin
        wq_addr[wq_wr[2:0]] <= aw_req_addr;
        wq_len[wq_wr[2:0]] <= aw_req_len[3:0];
        wq_wr <= wq_wr + 4'd1;
      end
      if (b_take) begin
        wq_b_rd <= wq_b_rd + 4'd1;
      end
      assert (!(b_take && (wq_b_empty || (wq_b_rd == wq_w_rd))))
        else $error("write response before its last beat was sent");
    end
  end

  // Read bursts in flight
  logic [31:0] rq_addr [16];
  logic [3:0]  rq_len [16];
  logic [4:0]  rq_wr;
  logic [4:0]  rq_rd;
  logic        rq_full;
  logic        rq_empty;

  assign rq_full = ((rq_wr ^ rq_rd) == 5'b10000);
  assign rq_empty = (rq_wr == rq_rd);

  // Read address
  logic ar_take;

  assign ar_req_ready = serve_now && !m_axi_arvalid && !rq_full;
  assign ar_take = ar_req_valid && ar_req_ready;

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr <= 32'd0;
      m_axi_arlen <= 8'd0;
      m_axi_arcache <= 4'd0;
      m_axi_arprot <= 3'd0;
      m_axi_arqos <= 4'd0;
    end else if (ar_take) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr <= ar_req_addr;
      m_axi_arlen <= ar_req_len;
      m_axi_arcache <= cfg_axi_attr[14:11];
      m_axi_arprot <= cfg_axi_attr[17:15];
      m_axi_arqos <= cfg_axi_attr[21:18];
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // Read beats counted against the burst lengths
  logic       r_take;
  logic [3:0] r_beat;
  logic       r_end;
  logic       r_bad;

  assign r_take = m_axi_rvalid && m_axi_rready;
  assign r_end = (r_beat == rq_len[rq_rd[3:0]]);

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      rq_wr <= 5'd0;
      rq_rd <= 5'd0;
      r_beat <= 4'd0;
      r_bad <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        rq_addr[i] <= 32'd0;
        rq_len[i] <= 4'd0;
      end
    end else begin
      if (ar_take) begin
        rq_addr[rq_wr[3:0]] <= ar_req_addr;
        rq_len[rq_wr[3:0]] <= ar_req_len[3:0];
        rq_wr <= rq_wr + 5'd1;
      end
      if (r_take) begin
        if (r_end) begin
          r_beat <= 4'd0;
          r_bad <= 1'b0;
          rq_rd <= rq_rd + 5'd1;
        end else begin
          r_beat <= r_beat + 4'd1;
          r_bad <= r_bad || m_axi_rresp[1];
        end
      end
      assert (!(r_take && rq_empty))
        else $error("read beat with no burst outstanding");
      assert (!(r_take && (m_axi_rlast != r_end)))
        else $error("rlast disagrees with the burst length");
    end
  end

  // R skid: a beat that meets a stalled consumer waits here with rready low
  logic         r_skid_valid;
  logic [127:0] r_skid_data;
  logic         r_skid_last;
  logic         r_skid_err;
  logic         r_out_free;
  logic         r_keep;
  logic         r_skid_next;

  assign r_out_free = !r_beat_valid || r_beat_ready;
  assign r_keep = r_take && serve_now;
  assign r_skid_next = serve_now && (r_skid_valid ? !r_out_free : (r_keep && !r_out_free));

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= !r_skid_next;
    end
  end

  // Beats already taken belong to the consumer and go once core_run falls
  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      r_beat_valid <= 1'b0;
      r_beat_data <= 128'd0;
      r_beat_last <= 1'b0;
      r_beat_err <= 1'b0;
      r_skid_valid <= 1'b0;
      r_skid_data <= 128'd0;
      r_skid_last <= 1'b0;
      r_skid_err <= 1'b0;
    end else begin
      r_skid_valid <= r_skid_next;

      if (!serve_now) begin
        r_beat_valid <= 1'b0;
      end else if (r_out_free) begin
        if (r_skid_valid) begin
          r_beat_valid <= 1'b1;
          r_beat_data <= r_skid_data;
          r_beat_last <= r_skid_last;
          r_beat_err <= r_skid_err;
        end else if (r_keep) begin
          r_beat_valid <= 1'b1;
          r_beat_data <= m_axi_rdata;
          r_beat_last <= r_end;
          r_beat_err <= m_axi_rresp[1];
        end else begin
          r_beat_valid <= 1'b0;
        end
      end

      if (r_keep && !r_skid_valid && !r_out_free) begin
        r_skid_data <= m_axi_rdata;
        r_skid_last <= r_end;
        r_skid_err <= m_axi_rresp[1];
      end
    end
  end

  // Idle once nothing is presented, owed or awaited
  assign idle = !m_axi_awvalid && !m_axi_arvalid && !m_axi_wvalid && !w_skid_valid
             && wq_b_empty && rq_empty;

  // Error capture, one count per failed burst. It clears with the core
  // reset through the synchronized copy, so stale responses are never counted.
  logic        b_fail;
  logic        r_fail;
  logic        b_fail_seen;
  logic        r_fail_seen;
  logic [31:0] b_fail_addr;
  logic [31:0] r_fail_addr;

  assign b_fail = b_take && serve_now && m_axi_bresp[1];
  assign r_fail = r_take && serve_now && r_end && (r_bad || m_axi_rresp[1]);

  always_ff @(posedge clk or negedge proto_rst_n) begin
    if (!proto_rst_n) begin
      b_fail_seen <= 1'b0;
      r_fail_seen <= 1'b0;
      b_fail_addr <= 32'd0;
      r_fail_addr <= 32'd0;
      err_count <= 8'd0;
      err_addr <= 32'd0;
    end else if (!core_run) begin
      b_fail_seen <= 1'b0;
      r_fail_seen <= 1'b0;
      err_count <= 8'd0;
      err_addr <= 32'd0;
    end else begin
      b_fail_seen <= b_fail;
      r_fail_seen <= r_fail;
      if (b_fail) begin
        b_fail_addr <= wq_addr[wq_b_rd[2:0]];
      end
      if (r_fail) begin
        r_fail_addr <= rq_addr[rq_rd[3:0]];
      end

      err_count <= err_count + {7'd0, b_fail_seen} + {7'd0, r_fail_seen};
      if (b_fail_seen) begin
        err_addr <= b_fail_addr;
      end else if (r_fail_seen) begin
        err_addr <= r_fail_addr;
      end
    end
  end

endmodule
