// Read path

module read_path
  import guntur_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_enable,
  input  logic         cfg_sd,
  input  logic         cfg_interlaced,
  input  logic [79:0]  cfg_cam_base,
  input  logic [43:0]  cfg_cam_lines,
  input  logic [11:0]  cfg_line_pixels,
  input  logic [10:0]  cfg_v_active,
  input  logic [10:0]  cfg_v_total,

  // Camera events and write engine
  input  logic [3:0]   cq_pic_start,
  input  logic [3:0]   cq_pic_end,
  input  logic [3:0]   cq_flushed,
  output logic [3:0]   sch_wr_valid,
  output logic [7:0]   sch_wr_slot,
  output logic [3:0]   sch_wr_keep,
  input  logic [3:0]   we_wr_take,
  input  logic [3:0]   we_pic_done,
  input  logic [3:0]   we_pic_ok,
  input  logic [43:0]  we_safe_even,
  input  logic [43:0]  we_safe_odd,

  // Raster events
  input  logic         ras_pic,
  input  logic         ras_line,

  // AXI4 master read side
  output logic         ar_req_valid,
  input  logic         ar_req_ready,
  output logic [31:0]  ar_req_addr,
  output logic [7:0]   ar_req_len,
  input  logic         r_beat_valid,
  output logic         r_beat_ready,
  input  logic [127:0] r_beat_data,
  input  logic         r_beat_last,
  input  logic         r_beat_err,

  // Output queues
  input  logic [3:0]   oq_wr_en,
  input  logic [27:0]  oq_level,

  // Slots toward the pixel path
  output logic         slot_valid,
  output logic [1:0]   slot_cam,
  output logic [255:0] slot_data,
  output logic         slot_first,
  output logic         slot_last,
  output logic         slot_pic_start,
  output logic         slot_field_start,
  output logic [5:0]   slot_phase,
  output logic         slot_black,

  // Status
  output logic [63:0]  slips,
  output logic [63:0]  pictures,
  output logic [95:0]  periods
);

  logic         pic_go;
  logic [3:0]   pair_valid;
  logic [7:0]   pair_a;
  logic [7:0]   pair_b;
  logic [3:0]   pair_b_whole;
  logic [3:0]   pair_b_follow;
  logic [3:0]   stream_want;
  logic [19:0]  stream_len;
  logic         grant_ready;
  logic         grant_valid;
  logic [1:0]   grant_cam;
  logic [3:0]   fill_slot;
  logic         rd_req;
  logic [7:0]   rd_addr;
  logic         fill_valid;
  logic         fill_half;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic         fill_ready;

  read_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_sd          (cfg_sd),
    .cfg_interlaced  (cfg_interlaced),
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
    .ras_pic         (ras_pic),
    .ras_line        (ras_line),
    .pic_go          (pic_go),
    .pair_valid      (pair_valid),
    .pair_a          (pair_a),
    .pair_b          (pair_b),
    .pair_b_whole    (pair_b_whole),
    .pair_b_follow   (pair_b_follow),
    .stream_want     (stream_want),
    .stream_len      (stream_len),
    .grant_ready     (grant_ready),
    .grant_valid     (grant_valid),
    .grant_cam       (grant_cam),
    .fill_slot       (fill_slot),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .oq_wr_en        (oq_wr_en),
    .oq_level        (oq_level),
    .slot_valid      (slot_valid),
    .slot_cam        (slot_cam),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_pic_start  (slot_pic_start),
    .slot_field_start (slot_field_start),
    .slot_phase      (slot_phase),
    .slot_black      (slot_black),
    .slips           (slips),
    .pictures        (pictures),
    .periods         (periods)
  );

  prefetch u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .cfg_interlaced  (cfg_interlaced),
    .cfg_cam_base    (cfg_cam_base),
    .cfg_cam_lines   (cfg_cam_lines),
    .cfg_line_pixels (cfg_line_pixels),
    .cfg_v_active    (cfg_v_active),
    .we_safe_even    (we_safe_even),
    .we_safe_odd     (we_safe_odd),
    .pic_go          (pic_go),
    .pair_valid      (pair_valid),
    .pair_a          (pair_a),
    .pair_b          (pair_b),
    .pair_b_whole    (pair_b_whole),
    .pair_b_follow   (pair_b_follow),
    .stream_want     (stream_want),
    .stream_len      (stream_len),
    .grant_ready     (grant_ready),
    .grant_valid     (grant_valid),
    .grant_cam       (grant_cam),
    .fill_slot       (fill_slot),
    .ar_req_valid    (ar_req_valid),
    .ar_req_ready    (ar_req_ready),
    .ar_req_addr     (ar_req_addr),
    .ar_req_len      (ar_req_len),
    .r_beat_valid    (r_beat_valid),
    .r_beat_ready    (r_beat_ready),
    .r_beat_data     (r_beat_data),
    .r_beat_last     (r_beat_last),
    .fill_valid      (fill_valid),
    .fill_half       (fill_half),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready)
  );

  staging u_staging (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .fill_valid (fill_valid),
    .fill_half  (fill_half),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .rd_data    (slot_data)
  );

endmodule
