// Raster and output lanes

module video_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [48:0]  cfg,

  input  logic [3:0]   oq_rd_empty,
  input  logic [135:0] oq_rd_data,
  output logic [3:0]   oq_rd_pop,

  output logic         pic_toggle,
  output logic         line_toggle,
  output logic [31:0]  underflows,

  output logic [15:0]  vo0_data,
  output logic [15:0]  vo1_data
);

  // Configuration fields
  logic        cfg_enable;
  logic        cfg_sd;
  logic        cfg_interlaced;
  logic [11:0] cfg_h_active;
  logic [11:0] cfg_h_total;
  logic [10:0] cfg_v_active;
  logic [10:0] cfg_v_total;

  assign {cfg_v_total, cfg_v_active, cfg_h_total, cfg_h_active, cfg_interlaced, cfg_sd, cfg_enable} = cfg;

  // Raster
  logic        running;
  logic        even;
  logic        video;
  logic        code_valid;
  logic [7:0]  code;
  logic [1:0]  sub;
  logic        take;
  logic        line_start;
  logic        line_end;
  logic [10:0] line_index;
  logic [10:0] lines_begun;

  raster u_raster (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_sd         (cfg_sd),
    .cfg_interlaced (cfg_interlaced),
    .cfg_h_active   (cfg_h_active),
    .cfg_h_total    (cfg_h_total),
    .cfg_v_active   (cfg_v_active),
    .cfg_v_total    (cfg_v_total),
    .pic_toggle     (pic_toggle),
    .line_toggle    (line_toggle),
    .running        (running),
    .even           (even),
    .video          (video),
    .code_valid     (code_valid),
    .code           (code),
    .sub            (sub),
    .take           (take),
    .line_start     (line_start),
    .line_end       (line_end),
    .line_index     (line_index),
    .lines_begun    (lines_begun)
  );

  // Lanes, cameras 0 and 1 on the first, 2 and 3 on the second
  logic [15:0] lane_data [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    output_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .cfg_enable  (cfg_enable),
      .cfg_sd      (cfg_sd),
      .running     (running),
      .even        (even),
      .video       (video),
      .code_valid  (code_valid),
      .code        (code),
      .sub         (sub),
      .take        (take),
      .line_start  (line_start),
      .line_end    (line_end),
      .line_index  (line_index),
      .lines_begun (lines_begun),
      .queue_empty (oq_rd_empty[l*2 +: 2]),
      .queue_data  (oq_rd_data[l*68 +: 68]),
      .queue_pop   (oq_rd_pop[l*2 +: 2]),
      .underflows  (underflows[l*16 +: 16]),
      .vo_data     (lane_data[l])
    );
  end

  assign vo0_data = lane_data[0];
  assign vo1_data = lane_data[1];

endmodule
