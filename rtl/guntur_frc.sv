// Guntur-FRC top level

module guntur_frc (
  // Clocks
  input  logic         core_clk,
  input  logic         cap_hd_clk,
  input  logic         cap_sd_clk,
  input  logic         vo_hd_clk,
  input  logic         vo_sd_clk,
  input  logic         hclk,
  input  logic         test_clk,

  // Resets
  input  logic         core_rst_n,
  input  logic         cap_rst_n,
  input  logic         vo_rst_n,
  input  logic         hresetn,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Capture lanes
  input  logic [15:0]  cap0_data,
  input  logic [15:0]  cap1_data,
  input  logic [15:0]  cap2_data,
  input  logic [15:0]  cap3_data,

  // AXI4 write address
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

  // AXI4 write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // AXI4 write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AXI4 read address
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

  // AXI4 read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Output lanes
  output logic [15:0]  vo0_data,
  output logic [15:0]  vo1_data,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq
);

  import guntur_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Clock trees and synchronized resets
  logic clk_core;
  logic clk_cap;
  logic clk_vo;
  logic clk_reg;
  logic rst_core_n;
  logic rst_core_edge_n;
  logic core_run;
  logic rst_cap_n;
  logic rst_vo_n;
  logic rst_reg_n;
  logic rst_axi_n;
  logic reg_sel_sd;

  clock_reset u_clock_reset (
    .core_clk    (core_clk),
    .cap_hd_clk  (cap_hd_clk),
    .cap_sd_clk  (cap_sd_clk),
    .vo_hd_clk   (vo_hd_clk),
    .vo_sd_clk   (vo_sd_clk),
    .hclk        (hclk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .cap_rst_n   (cap_rst_n),
    .vo_rst_n    (vo_rst_n),
    .hresetn     (hresetn),
    .sel_sd      (reg_sel_sd),
    .clk_core    (clk_core),
    .clk_cap     (clk_cap),
    .clk_vo      (clk_vo),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_core_edge_n (rst_core_edge_n),
    .core_run    (core_run),
    .rst_cap_n   (rst_cap_n),
    .rst_vo_n    (rst_vo_n),
    .rst_reg_n   (rst_reg_n),
    .rst_axi_n   (rst_axi_n)
  );

  // Register file
  localparam int CORE_CFG_W = 195;
  localparam int CAP_CFG_W = 2;
  localparam int VO_CFG_W = 49;
  localparam int CORE_STAT_W = 264;
  localparam int VO_STAT_W = 32;

  logic [CORE_CFG_W-1:0]  reg_core_cfg;
  logic [CAP_CFG_W-1:0]   reg_cap_cfg;
  logic [VO_CFG_W-1:0]    reg_vo_cfg;
  logic [CORE_STAT_W-1:0] reg_core_stat;
  logic [VO_STAT_W-1:0]   reg_vo_stat;

  ahb_registers u_registers (
    .clk         (clk_reg),
    .rst_n       (rst_reg_n),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .sel_sd      (reg_sel_sd),
    .core_cfg    (reg_core_cfg),
    .cap_cfg     (reg_cap_cfg),
    .vo_cfg      (reg_vo_cfg),
    .core_stat   (reg_core_stat),
    .vo_stat     (reg_vo_stat)
  );

  // Configuration shadows in each domain
  logic [CORE_CFG_W-1:0]  core_cfg;
  logic [CAP_CFG_W-1:0]   cap_cfg;
  logic [VO_CFG_W-1:0]    vo_cfg;
  logic [CORE_STAT_W-1:0] core_stat;
  logic [VO_STAT_W-1:0]   vo_stat;

  word_crossing #(.WIDTH(CORE_CFG_W)) u_core_cfg_crossing (
    .scan_en   (scan_en),
    .src_clk   (clk_reg),
    .src_rst_n (rst_reg_n),
    .src_data  (reg_core_cfg),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_edge_n),
    .dst_data  (core_cfg)
  );

  word_crossing #(.WIDTH(CAP_CFG_W)) u_cap_cfg_crossing (
    .scan_en   (scan_en),
    .src_clk   (clk_reg),
    .src_rst_n (rst_reg_n),
    .src_data  (reg_cap_cfg),
    .dst_clk   (clk_cap),
    .dst_rst_n (rst_cap_n),
    .dst_data  (cap_cfg)
  );

  word_crossing #(.WIDTH(VO_CFG_W)) u_vo_cfg_crossing (
    .scan_en   (scan_en),
    .src_clk   (clk_reg),
    .src_rst_n (rst_reg_n),
    .src_data  (reg_vo_cfg),
    .dst_clk   (clk_vo),
    .dst_rst_n (rst_vo_n),
    .dst_data  (vo_cfg)
  );

  word_crossing #(.WIDTH(CORE_STAT_W)) u_core_stat_crossing (
    .scan_en   (scan_en),
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_data  (core_stat),
    .dst_clk   (clk_reg),
    .dst_rst_n (rst_reg_n),
    .dst_data  (reg_core_stat)
  );

  word_crossing #(.WIDTH(VO_STAT_W)) u_vo_stat_crossing (
    .scan_en   (scan_en),
    .src_clk   (clk_vo),
    .src_rst_n (rst_vo_n),
    .src_data  (vo_stat),
    .dst_clk   (clk_reg),
    .dst_rst_n (rst_reg_n),
    .dst_data  (reg_vo_stat)
  );

  // Core configuration fields
  logic         cfg_enable;
  logic         cfg_sd;
  logic         cfg_interlaced;
  logic [11:0]  cfg_threshold;
  logic [21:0]  cfg_axi_attr;
  logic [79:0]  cfg_cam_base;
  logic [43:0]  cfg_cam_lines;
  logic [11:0]  cfg_h_active;
  logic [10:0]  cfg_v_active;
  logic [10:0]  cfg_v_total;
  logic [11:0]  cfg_line_pixels;

  assign {cfg_v_total, cfg_v_active, cfg_h_active, cfg_cam_lines, cfg_cam_base,
          cfg_axi_attr, cfg_threshold, cfg_interlaced, cfg_sd, cfg_enable} = core_cfg;

  // Pixels per line follow the lane width: one sample a pixel in HD, two bytes in SD
  assign cfg_line_pixels = cfg_sd ? {1'b0, cfg_h_active[11:1]} : cfg_h_active;

  // Capture channels
  logic [15:0]  cap_data [CAMS];
  logic [3:0]   cq_valid;
  logic [127:0] cq_data;
  logic [3:0]   cq_ready;
  logic [35:0]  cq_level;
  logic [3:0]   cq_pic_start;
  logic [3:0]   cq_pic_end;
  logic [3:0]   cq_close;
  logic [3:0]   cq_flushed;

  assign cap_data[0] = cap0_data;
  assign cap_data[1] = cap1_data;
  assign cap_data[2] = cap2_data;
  assign cap_data[3] = cap3_data;

  for (genvar cam = 0; cam < CAMS; cam++) begin : g_capture
    logic        fe_wr_en;
    logic [31:0] fe_wr_data;
    logic        fe_pic_toggle;
    logic        fe_end_toggle;
    logic        fe_full;

    capture_front_end u_front_end (
      .clk         (clk_cap),
      .rst_n       (rst_cap_n),
      .cfg_enable  (cap_cfg[0]),
      .cfg_sd      (cap_cfg[1]),
      .data_in     (cap_data[cam]),
      .wr_en       (fe_wr_en),
      .wr_data     (fe_wr_data),
      .wr_full     (fe_full),
      .pic_toggle  (fe_pic_toggle),
      .end_toggle  (fe_end_toggle)
    );

    capture_queue u_queue (
      .wr_clk      (clk_cap),
      .wr_rst_n    (rst_cap_n),
      .wr_en       (fe_wr_en),
      .wr_data     (fe_wr_data),
      .wr_full     (fe_full),
      .pic_toggle  (fe_pic_toggle),
      .end_toggle  (fe_end_toggle),
      .rd_clk      (clk_core),
      .rd_rst_n    (rst_core_n),
      .rd_valid    (cq_valid[cam]),
      .rd_data     (cq_data[cam*32 +: 32]),
      .rd_ready    (cq_ready[cam]),
      .rd_level    (cq_level[cam*9 +: 9]),
      .pic_start   (cq_pic_start[cam]),
      .pic_end     (cq_pic_end[cam]),
      .pic_close   (cq_close[cam]),
      .flushed     (cq_flushed[cam])
    );
  end

  // Write engine and AXI4 master
  logic [3:0]   sch_wr_valid;
  logic [7:0]   sch_wr_slot;
  logic [3:0]   sch_wr_keep;
  logic [3:0]   we_wr_take;
  logic [3:0]   we_pic_done;
  logic [3:0]   we_pic_ok;
  logic [43:0]  we_safe_even;
  logic [43:0]  we_safe_odd;

  logic         aw_req_valid;
  logic         aw_req_ready;
  logic [31:0]  aw_req_addr;
  logic [7:0]   aw_req_len;
  logic         w_req_valid;
  logic         w_req_ready;
  logic [127:0] w_req_data;
  logic [15:0]  w_req_strb;
  logic         w_req_last;
  logic         b_done;
  logic         b_err;

  logic         ar_req_valid;
  logic         ar_req_ready;
  logic [31:0]  ar_req_addr;
  logic [7:0]   ar_req_len;
  logic         r_beat_valid;
  logic         r_beat_ready;
  logic [127:0] r_beat_data;
  logic         r_beat_last;
  logic         r_beat_err;

  logic [7:0]   axi_err_count;
  logic [31:0]  axi_err_addr;

  write_engine u_write_engine (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .port_rst_n      (rst_core_edge_n),
    .cfg_enable      (cfg_enable),
    .cfg_cam_base    (cfg_cam_base),
    .cfg_cam_lines   (cfg_cam_lines),
    .cfg_line_pixels (cfg_line_pixels),
    .cq_valid        (cq_valid),
    .cq_data         (cq_data),
    .cq_ready        (cq_ready),
    .cq_level        (cq_level),
    .cq_flushed      (cq_flushed),
    .cq_close        (cq_close),
    .sch_wr_valid    (sch_wr_valid),
    .sch_wr_slot     (sch_wr_slot),
    .sch_wr_keep     (sch_wr_keep),
    .we_wr_take      (we_wr_take),
    .we_pic_done     (we_pic_done),
    .we_pic_ok       (we_pic_ok),
    .we_safe_even    (we_safe_even),
    .we_safe_odd     (we_safe_odd),
    .aw_req_valid    (aw_req_valid),
    .aw_req_ready    (aw_req_ready),
    .aw_req_addr     (aw_req_addr),
    .aw_req_len      (aw_req_len),
    .w_req_valid     (w_req_valid),
    .w_req_ready     (w_req_ready),
    .w_req_data      (w_req_data),
    .w_req_strb      (w_req_strb),
    .w_req_last      (w_req_last),
    .b_done          (b_done),
    .b_err           (b_err)
  );

  axi_master u_axi_master (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .proto_rst_n     (rst_axi_n),
    .core_run        (core_run),
    .cfg_axi_attr    (cfg_axi_attr),
    .aw_req_valid    (aw_req_valid),
    .aw_req_ready    (aw_req_ready),
    .aw_req_addr     (aw_req_addr),
    .aw_req_len      (aw_req_len),
    .w_req_valid     (w_req_valid),
    .w_req_ready     (w_req_ready),
    .w_req_data      (w_req_data),
    .w_req_strb      (w_req_strb),
    .w_req_last      (w_req_last),
    .b_done          (b_done),
    .b_err           (b_err),
    .ar_req_valid    (ar_req_valid),
    .ar_req_ready    (ar_req_ready),
    .ar_req_addr     (ar_req_addr),
    .ar_req_len      (ar_req_len),
    .r_beat_valid    (r_beat_valid),
    .r_beat_ready    (r_beat_ready),
    .r_beat_data     (r_beat_data),
    .r_beat_last     (r_beat_last),
    .r_beat_err      (r_beat_err),
    .err_count       (axi_err_count),
    .err_addr        (axi_err_addr),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast)
  );

  // Raster events in the core domain
  logic ras_pic_toggle;
  logic ras_line_toggle;
  logic ras_pic;
  logic ras_line;
  logic ras_rst_in_n;
  logic ras_rst_n;

  // Reload both event references after an output reset as well, because the
  // raster clears its toggles and would otherwise raise a false event.
  assign ras_rst_in_n = rst_core_n && rst_vo_n;

  reset_sync u_ras_reset_sync (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (ras_rst_in_n),
    .rst_out_n (ras_rst_n)
  );

  toggle_sync u_ras_pic_sync (
    .clk     (clk_core),
    .rst_n   (ras_rst_n),
    .toggle  (ras_pic_toggle),
    .pulse   (ras_pic)
  );

  toggle_sync u_ras_line_sync (
    .clk     (clk_core),
    .rst_n   (ras_rst_n),
    .toggle  (ras_line_toggle),
    .pulse   (ras_line)
  );

  // Read scheduler, prefetch and staging
  logic [3:0]   oq_wr_en;
  logic [135:0] oq_wr_data;
  logic [27:0]  oq_level;

  logic         slot_valid;
  logic [1:0]   slot_cam;
  logic [255:0] slot_data;
  logic         slot_first;
  logic         slot_last;
  logic         slot_pic_start;
  logic         slot_field_start;
  logic [5:0]   slot_phase;
  logic         slot_black;

  logic [63:0]  sch_slips;
  logic [63:0]  sch_pictures;
  logic [95:0]  sch_periods;

  read_path u_read_path (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .port_rst_n      (rst_core_edge_n),
    .cfg_enable      (cfg_enable),
    .cfg_sd          (cfg_sd),
    .cfg_interlaced  (cfg_interlaced),
    .cfg_cam_base    (cfg_cam_base),
    .cfg_cam_lines   (cfg_cam_lines),
    .cfg_line_pixels (cfg_line_pixels),
    .cfg_v_active    (cfg_v_active),
    .cfg_v_total     (cfg_v_total),
    .cq_pic_start    (cq_pic_start),
    .cq_pic_end      (cq_pic_end),
    .cq_flushed      (cq_flushed),
    .sch_wr_valid    (sch_wr_valid),
    .sch_wr_slot     (sch_wr_slot),
    .sch_wr_keep     (sch_wr_keep),
    .we_wr_take      (we_wr_take),
    .we_pic_done     (we_pic_done),
    .we_pic_ok       (we_pic_ok),
    .we_safe_even    (we_safe_even),
    .we_safe_odd     (we_safe_odd),
    .ras_pic         (ras_pic),
    .ras_line        (ras_line),
    .ar_req_valid    (ar_req_valid),
    .ar_req_ready    (ar_req_ready),
    .ar_req_addr     (ar_req_addr),
    .ar_req_len      (ar_req_len),
    .r_beat_valid    (r_beat_valid),
    .r_beat_ready    (r_beat_ready),
    .r_beat_data     (r_beat_data),
    .r_beat_last     (r_beat_last),
    .r_beat_err      (r_beat_err),
    .oq_wr_en        (oq_wr_en),
    .oq_level        (oq_level),
    .slot_valid      (slot_valid),
    .slot_cam        (slot_cam),
    .slot_data       (slot_data),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_pic_start  (slot_pic_start),
    .slot_field_start (slot_field_start),
    .slot_phase      (slot_phase),
    .slot_black      (slot_black),
    .slips           (sch_slips),
    .pictures        (sch_pictures),
    .periods         (sch_periods)
  );

  // Motion detector and synthesizer
  pixel_path u_pixel_path (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .cfg_line_pixels (cfg_line_pixels),
    .slot_valid      (slot_valid),
    .slot_cam        (slot_cam),
    .slot_data       (slot_data),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_pic_start  (slot_pic_start),
    .slot_field_start (slot_field_start),
    .slot_phase      (slot_phase),
    .slot_black      (slot_black),
    .oq_wr_en        (oq_wr_en),
    .oq_wr_data      (oq_wr_data)
  );

  // Output queues
  logic [3:0]   oq_rd_empty;
  logic [135:0] oq_rd_data;
  logic [3:0]   oq_rd_pop;

  for (genvar cam = 0; cam < CAMS; cam++) begin : g_output_queue
    output_queue u_queue (
      .scan_en     (scan_en),
      .wr_clk      (clk_core),
      .wr_rst_n    (rst_core_n),
      .wr_en       (oq_wr_en[cam]),
      .wr_data     (oq_wr_data[cam*34 +: 34]),
      .wr_level    (oq_level[cam*7 +: 7]),
      .rd_clk      (clk_vo),
      .rd_rst_n    (rst_vo_n),
      .rd_empty    (oq_rd_empty[cam]),
      .rd_data     (oq_rd_data[cam*34 +: 34]),
      .rd_pop      (oq_rd_pop[cam])
    );
  end

  // Raster and output lanes
  video_output u_video_output (
    .clk             (clk_vo),
    .rst_n           (rst_vo_n),
    .cfg             (vo_cfg),
    .oq_rd_empty     (oq_rd_empty),
    .oq_rd_data      (oq_rd_data),
    .oq_rd_pop       (oq_rd_pop),
    .pic_toggle      (ras_pic_toggle),
    .line_toggle     (ras_line_toggle),
    .underflows      (vo_stat),
    .vo0_data        (vo0_data),
    .vo1_data        (vo1_data)
  );

  // Status toward the registers
  assign core_stat = {axi_err_addr, axi_err_count, sch_periods, sch_pictures, sch_slips};

endmodule
