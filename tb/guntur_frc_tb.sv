// Guntur-FRC top-level testbench

module guntur_frc_tb;

  import frc_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_AXI_ATTR = 12'h010;
  localparam logic [11:0] REG_AXI_ERR_COUNT = 12'h014;
  localparam logic [11:0] REG_AXI_ERR_ADDR = 12'h018;
  localparam logic [11:0] REG_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_H_TIMING = 12'h020;
  localparam logic [11:0] REG_V_TIMING = 12'h024;
  localparam logic [11:0] REG_CAM_BASE = 12'h040;
  localparam logic [11:0] REG_CAM_LINES = 12'h044;
  localparam logic [11:0] REG_CAM_PERIOD = 12'h048;
  localparam logic [11:0] REG_CAM_COUNT = 12'h04C;
  localparam logic [11:0] REG_UNDERFLOW = 12'h080;

  // Clocks, each stopped in the runs that never select it
  bit core_on = 1'b1;
  bit cap_hd_on = 1'b1;
  bit cap_sd_on = 1'b1;
  bit vo_hd_on = 1'b1;
  bit vo_sd_on = 1'b1;
  bit h_on = 1'b1;
  bit test_on = 1'b1;
  real core_period = 6.9444;
  real cap_hd_period = 13.468;
  real cap_sd_period = 27.7778;
  real vo_hd_period = 6.734;
  real vo_sd_period = 13.8889;
  real hclk_period = 10.0;
  real test_period = 40.0;

  logic core_clk = 1'b0;
  logic cap_hd_clk = 1'b0;
  logic cap_sd_clk = 1'b0;
  logic vo_hd_clk = 1'b0;
  logic vo_sd_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;

  initial forever begin
    wait (core_on);
    #(core_period / 2.0) core_clk = 1'b1;
    #(core_period / 2.0) core_clk = 1'b0;
  end

  initial forever begin
    wait (cap_hd_on);
    #(cap_hd_period / 2.0) cap_hd_clk = 1'b1;
    #(cap_hd_period / 2.0) cap_hd_clk = 1'b0;
  end

  initial forever begin
    wait (cap_sd_on);
    #(cap_sd_period / 2.0) cap_sd_clk = 1'b1;
    #(cap_sd_period / 2.0) cap_sd_clk = 1'b0;
  end

  initial forever begin
    wait (vo_hd_on);
    #(vo_hd_period / 2.0);
    rise_vo_hd = $realtime;
    vo_hd_clk = 1'b1;
    #(vo_hd_period / 2.0) vo_hd_clk = 1'b0;
  end

  initial forever begin
    wait (vo_sd_on);
    #(vo_sd_period / 2.0);
    rise_vo_sd = $realtime;
    vo_sd_clk = 1'b1;
    #(vo_sd_period / 2.0) vo_sd_clk = 1'b0;
  end

  initial forever begin
    wait (h_on);
    #(hclk_period / 2.0) hclk = 1'b1;
    #(hclk_period / 2.0) hclk = 1'b0;
  end

  initial forever begin
    wait (test_on);
    #(test_period / 2.0);
    rise_test = $realtime;
    test_clk = 1'b1;
    #(test_period / 2.0) test_clk = 1'b0;
  end

  // Resets and test pins
  logic core_rst_n = 1'b0;
  logic cap_rst_n = 1'b0;
  logic vo_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  always @(vo_rst_n)
    vo_reset_change = $realtime;

  // Capture lanes
  logic [15:0] cap_data [CAMS];
  logic cap_active [CAMS];

  camera_source #(.CAM(0)) u_camera0 (.data(cap_data[0]), .active(cap_active[0]));
  camera_source #(.CAM(1)) u_camera1 (.data(cap_data[1]), .active(cap_active[1]));
  camera_source #(.CAM(2)) u_camera2 (.data(cap_data[2]), .active(cap_active[2]));
  camera_source #(.CAM(3)) u_camera3 (.data(cap_data[3]), .active(cap_active[3]));

  // AXI4
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // Output lanes and registers
  logic [15:0]  vo0_data;
  logic [15:0]  vo1_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  assign hready = hreadyout;

  guntur_frc dut (
    .core_clk      (core_clk),
    .cap_hd_clk    (cap_hd_clk),
    .cap_sd_clk    (cap_sd_clk),
    .vo_hd_clk     (vo_hd_clk),
    .vo_sd_clk     (vo_sd_clk),
    .hclk          (hclk),
    .test_clk      (test_clk),
    .core_rst_n    (core_rst_n),
    .cap_rst_n     (cap_rst_n),
    .vo_rst_n      (vo_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cap0_data     (cap_data[0]),
    .cap1_data     (cap_data[1]),
    .cap2_data     (cap_data[2]),
    .cap3_data     (cap_data[3]),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .vo0_data      (vo0_data),
    .vo1_data      (vo1_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq)
  );

  // The AXI4 port runs on the test clock in test mode
  logic axi_clk;
  assign axi_clk = test_mode ? test_clk : core_clk;

  axi_slave_memory u_memory (
    .clk        (axi_clk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awsize     (m_axi_awsize),
    .awburst    (m_axi_awburst),
    .awcache    (m_axi_awcache),
    .awprot     (m_axi_awprot),
    .awqos      (m_axi_awqos),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .arqos      (m_axi_arqos),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  output_lane_checker #(.LANE(0)) u_lane0 (.vo_rst_n(vo_rst_n), .data(vo0_data));
  output_lane_checker #(.LANE(1)) u_lane1 (.vo_rst_n(vo_rst_n), .data(vo1_data));

  // Drive the capture lanes half a period ahead of the sampling edge
  logic source_clk;
  assign source_clk = (src_clock == 2) ? test_clk : (src_clock == 1) ? cap_sd_clk : cap_hd_clk;

  always @(negedge source_clk) begin
    u_camera0.step();
    u_camera1.step();
    u_camera2.step();
    u_camera3.step();
  end

  // Sample the output lanes half a period after their edge
  logic lane_clk;
  assign lane_clk = (lane_clock == 2) ? test_clk : (lane_clock == 1) ? vo_sd_clk : vo_hd_clk;

  always @(negedge lane_clk) begin
    u_lane0.sample(vo0_data);
    u_lane1.sample(vo1_data);
  end

  ahb_master u_ahb (
    .hclk      (hclk),
    .test_clk  (test_clk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // AXI read count at each raster picture start
  longint read_pixels_at_picture = 0;

  always @(raster_pictures[0])
    read_pixels_at_picture = u_memory.read_pixels;

  // Capture throughput, from one stored W beat to another while every camera is at least
  // CAPTURE_BEHIND pairs ahead of memory. That leaves more than a 16-beat burst in every capture
  // queue, so the write engine is never short of data. A backlog of CAPTURE_HOLD pairs stays above
  // it through the engine's 64-word turns and leaves room in the 256-word queues.
  localparam int CAPTURE_BEHIND = 96;
  localparam int CAPTURE_HOLD = 160;

  bit measure_capture = 1'b0;
  bit capture_closed = 1'b0;
  longint capture_offset [CAMS] = '{0, 0, 0, 0};
  longint capture_stored_last = 0;
  longint capture_first_pairs = -1;
  longint capture_last_pairs = 0;
  longint capture_first_lines = 0;
  longint capture_last_lines = 0;
  realtime capture_first_time = 0.0;
  realtime capture_last_time = 0.0;

  function automatic longint pairs_behind(int cam);
    return lane_samples[cam] / 2 - u_memory.write_pairs[cam] - capture_offset[cam];
  endfunction

  function automatic longint least_behind();
    longint least;
    least = pairs_behind(0);
    for (int cam = 1; cam < CAMS; cam++)
      if (pairs_behind(cam) < least)
        least = pairs_behind(cam);
    return least;
  endfunction

  // Sample on the falling edge, clear of the memory's own updates
  always @(negedge core_clk) begin
    longint stored;
    stored = 0;
    for (int cam = 0; cam < CAMS; cam++)
      stored += u_memory.write_pairs[cam];
    if (measure_capture && !capture_closed) begin
      if (least_behind() < CAPTURE_BEHIND) begin
        capture_closed = capture_first_pairs >= 0;
      end else if (stored != capture_stored_last) begin
        if (capture_first_pairs < 0) begin
          capture_first_pairs = stored;
          capture_first_lines = u_memory.write_line_starts;
          capture_first_time = $realtime;
        end
        capture_last_pairs = stored;
        capture_last_lines = u_memory.write_line_starts;
        capture_last_time = $realtime;
      end
    end
    capture_stored_last = stored;
  end

  string test_name = "workload";
  int vo_pulses = 0;
  bit test_known = 1'b0;
  real watchdog_ns = 1.5e6;
  int start_line [CAMS] = '{2, 5, 9, 13};
  int irq_enable_value = 32'h1FF;

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  // Helpers
  function automatic real line_ns();
    return real'(h_total) * sample_ns;
  endfunction

  function automatic real picture_ns();
    return real'(v_total) * line_ns();
  endfunction

  function automatic real source_period();
    return (src_clock == 2) ? test_period : (src_clock == 1) ? cap_sd_period : cap_hd_period;
  endfunction

  function automatic int line_pixels_now();
    return cfg_sd ? int'(h_active) / 2 : int'(h_active);
  endfunction

  function automatic logic [31:0] ctrl_value();
    return {29'h0, cfg_interlaced, cfg_sd, cfg_enable};
  endfunction

  function automatic void stop_all(string reason);
    fail(reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    u_ahb.write(address, value);
  endtask

  task automatic program_registers();
    write_register(REG_H_TIMING, (h_total << 16) | h_active);
    write_register(REG_V_TIMING, (v_total << 16) | v_active);
    write_register(REG_THRESHOLD, threshold);
    write_register(REG_AXI_ATTR, axi_attr);
    write_register(REG_IRQ_ENABLE, irq_enable_value);
    for (int cam = 0; cam < CAMS; cam++) begin
      write_register(REG_CAM_BASE + 12'(16 * cam), cam_base[cam]);
      write_register(REG_CAM_LINES + 12'(16 * cam), cam_lines[cam]);
    end
    write_register(REG_CTRL, ctrl_value());
  endtask

  task automatic wait_lanes_locked(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!(lane_locked[0] && lane_locked[1])) begin
      #500;
      if ($realtime > deadline)
        stop_all("output lanes never showed a valid raster");
    end
  endtask

  // Wait until a number of lines past the latest raster picture toggle
  task automatic wait_picture_lines(int lines);
    realtime target;
    target = raster_picture_time[0] + real'(lines) * line_ns();
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic wait_raster_pictures(int count);
    int target;
    realtime deadline;
    target = raster_pictures[0] + count;
    deadline = $realtime + (count + 2) * picture_ns() + 50000.0;
    while (raster_pictures[0] < target) begin
      #500;
      if ($realtime > deadline)
        stop_all("output raster stopped");
    end
  endtask

  // Report why cameras did not show pictures in time, then stop
  int stall_target [CAMS];
  int stall_count;
  int stall_allowed;
  bit stall_pending = 1'b0;

  always begin
    wait (stall_pending);
    for (int cam = 0; cam < CAMS; cam++) begin
      logic [31:0] count_value;
      int words [4];
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), count_value);
      for (int k = 0; k < 4; k++)
        words[k] = (pic_count[cam] > k) ? pic_words[cam][slot_of(pic_count[cam] - 1 - k)] : 0;
      note($sformatf("camera %0d: %0d pictures shown, %0d needed, %0d black, %0d sent, CAM%0d_COUNT %0d complete %0d slips, pairs written to the last four pictures %0d %0d %0d %0d",
                     cam, shown_pictures[cam], stall_target[cam], black_pictures[cam], pic_count[cam], cam,
                     count_value[15:0], count_value[31:16], words[0], words[1], words[2], words[3]));
    end
    stop_all($sformatf("cameras did not show %0d pictures within %0d output pictures", stall_count,
                       stall_allowed));
  end

  task automatic wait_shown(int count, int pictures_allowed);
    bit done;
    realtime deadline;
    for (int cam = 0; cam < CAMS; cam++)
      stall_target[cam] = shown_pictures[cam] + count;
    deadline = $realtime + pictures_allowed * picture_ns();
    done = 1'b0;
    while (!done) begin
      #1000;
      done = 1'b1;
      for (int cam = 0; cam < CAMS; cam++)
        if (shown_pictures[cam] < stall_target[cam])
          done = 1'b0;
      if (!done && $realtime > deadline) begin
        stall_count = count;
        stall_allowed = pictures_allowed;
        stall_pending = 1'b1;
        wait (1'b0);
      end
    end
  endtask

  task automatic start_camera(int cam);
    case (cam)
      0: u_camera0.start();
      1: u_camera1.start();
      2: u_camera2.start();
      default: u_camera3.start();
    endcase
  endtask

  task automatic stop_camera(int cam);
    case (cam)
      0: u_camera0.stop();
      1: u_camera1.stop();
      2: u_camera2.stop();
      default: u_camera3.stop();
    endcase
  endtask

  // Start each camera so that its first picture begins near a chosen raster line
  task automatic start_cameras(bit on_raster = 1'b1);
    realtime origin;
    real camera_line_ns [CAMS];
    real delay [CAMS];
    int order [CAMS];
    realtime now;
    origin = $realtime;
    if (on_raster) begin
      wait_raster_pictures(1);
      origin = raster_picture_time[0];
    end
    for (int cam = 0; cam < CAMS; cam++) begin
      set_gate(cam, GATE_SURE);
      camera_line_ns[cam] = real'(src_h_total[cam]) * source_period();
      camera_period_ns[cam] = camera_line_ns[cam] * real'(src_v_total[cam]);
      delay[cam] = origin + real'(start_line[cam] + 1) * line_ns() - camera_line_ns[cam] - $realtime;
      while (delay[cam] < 0.0)
        delay[cam] += picture_ns();
      order[cam] = cam;
    end
    for (int i = 0; i < CAMS; i++)
      for (int j = 0; j < CAMS - 1; j++)
        if (delay[order[j]] > delay[order[j + 1]]) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    now = $realtime;
    for (int i = 0; i < CAMS; i++) begin
      #(now + delay[order[i]] - $realtime);
      start_camera(order[i]);
    end
    note("cameras started");
  endtask

  // Power-up with every reset asserted, registers programmed before the other domains start
  task automatic bring_up();
    note($sformatf("test %s: core clock %0.4f ns", test_name, core_period));
    clear_record();
    for (int cam = 0; cam < CAMS; cam++) begin
      limit_lines[cam] = cam_lines[cam];
      set_gate(cam, GATE_BLOCKED);
    end
    limit_line_bytes = 2 * line_pixels_now();
    #203;
    hresetn = 1'b1;
    cfg_enable = 1'b0;
    program_registers();
    u_ahb.expect_value(REG_ID, 32'h4746_5243, 32'hFFFF_FFFF, "ID");
    #500;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_enable = 1'b1;
    write_register(REG_CTRL, ctrl_value());
    note("resets released, ENABLE written");
    wait_lanes_locked(200000.0);
  endtask

  // Power-up with the cameras started first and the output domain released last, so that the
  // raster's second picture toggle comes lead[cam] raster lines after the second picture start of
  // camera cam. The ring then holds one complete picture and the writer's at that toggle, and with a
  // matched scan the reader follows the writer. A camera with a negative lead is not started.
  task automatic bring_up_ahead(real lead [CAMS]);
    real most;
    real least;
    real first_line;
    realtime origin;
    realtime when [CAMS + 1];
    int order [CAMS + 1];
    note($sformatf("test %s: core clock %0.4f ns", test_name, core_period));
    clear_record();
    for (int cam = 0; cam < CAMS; cam++) begin
      limit_lines[cam] = cam_lines[cam];
      set_gate(cam, GATE_BLOCKED);
    end
    limit_line_bytes = 2 * line_pixels_now();
    #203;
    hresetn = 1'b1;
    cfg_enable = 1'b0;
    program_registers();
    u_ahb.expect_value(REG_ID, 32'h4746_5243, 32'hFFFF_FFFF, "ID");
    #500;
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    cfg_enable = 1'b1;
    write_register(REG_CTRL, ctrl_value());

    // Place the first raster toggle so that the camera with the longest lead starts a line from now.
    // The raster restarts on its first blanking line after the active lines.
    most = 0.0;
    least = 1.0e6;
    for (int cam = 0; cam < CAMS; cam++) begin
      if (lead[cam] > most)
        most = lead[cam];
      if (lead[cam] >= 0.0 && lead[cam] < least)
        least = lead[cam];
    end
    origin = $realtime + (most + 2.0) * line_ns();
    first_line = cfg_interlaced ? real'(v_total / 2 + v_active / 2) : real'(v_active);
    for (int cam = 0; cam < CAMS; cam++) begin
      camera_period_ns[cam] = real'(src_h_total[cam] * src_v_total[cam] + src_extra_samples[cam]) * source_period();
      when[cam] = origin - lead[cam] * line_ns() - real'(src_h_total[cam]) * source_period();
      order[cam] = cam;
    end
    when[CAMS] = origin - (real'(v_total) - 1.0 - first_line) * line_ns();
    order[CAMS] = CAMS;
    for (int i = 0; i < CAMS + 1; i++)
      for (int j = 0; j < CAMS; j++)
        if (when[order[j]] > when[order[j + 1]]) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end

    // Start the cameras and release the output domain in time order
    for (int i = 0; i < CAMS + 1; i++) begin
      if (order[i] < CAMS && lead[order[i]] < 0.0)
        continue;
      if (when[order[i]] > $realtime)
        #(when[order[i]] - $realtime);
      if (order[i] == CAMS) begin
        vo_reset_change = $realtime;
        vo_rst_n = 1'b1;
        note("vo_rst_n released");
      end else begin
        set_gate(order[i], GATE_SURE);
        start_camera(order[i]);
      end
    end
    note($sformatf("cameras started %0.1f to %0.1f lines ahead of the raster's picture toggle", least, most));
    wait_lanes_locked(200000.0);
  endtask

  // Status read at the end of every run, in one process for every caller
  int final_min_shown;
  bit final_no_underflow;
  bit final_periods;
  bit final_pending = 1'b0;

  task automatic final_checks(int min_shown, bit expect_no_underflow, bit check_periods);
    final_min_shown = min_shown;
    final_no_underflow = expect_no_underflow;
    final_periods = check_periods;
    final_pending = 1'b1;
    wait (!final_pending);
  endtask

  always begin
    int min_shown;
    bit expect_no_underflow;
    bit check_periods;
    logic [31:0] value;
    logic [31:0] count_value [CAMS];
    int slips [CAMS];
    int complete [CAMS];
    int started_sure;
    int slot;
    real expected_period;
    real period_value;
    logic [31:0] underflow_value;
    logic [31:0] status_value;

    wait (final_pending);
    min_shown = final_min_shown;
    expect_no_underflow = final_no_underflow;
    check_periods = final_periods;

    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), count_value[cam]);
      complete[cam] = count_value[cam][15:0];
      slips[cam] = count_value[cam][31:16];
      u_ahb.read(REG_CAM_PERIOD + 12'(16 * cam), value);
      period_value = real'(value[23:0]);
      started_sure = 0;
      for (int picture = valid_from[cam]; picture < pic_count[cam]; picture++) begin
        slot = slot_of(picture);
        if (picture >= pic_count[cam] - HISTORY && pic_gate[cam][slot] == GATE_SURE)
          started_sure++;
      end
      note($sformatf("camera %0d: sent %0d, shown %0d, black %0d, repeats %0d, lines checked %0d, underflow lines %0d, CAM%0d_COUNT %0d complete %0d slips, CAM%0d_PERIOD %0d",
                     cam, pic_count[cam], shown_pictures[cam], black_pictures[cam], repeats[cam],
                     lines_checked[cam], underflow_lines[cam], cam, complete[cam], slips[cam], cam,
                     value[23:0]));
      if (shown_pictures[cam] < min_shown)
        fail($sformatf("camera %0d showed %0d pictures, fewer than %0d", cam, shown_pictures[cam], min_shown));
      if (check_content && $realtime - last_shown[cam] > 3.0 * picture_ns())
        fail($sformatf("camera %0d has shown no picture for %0.0f ns", cam, $realtime - last_shown[cam]));
      if (strict_repeat && repeats[cam] > slips[cam])
        fail($sformatf("camera %0d repeated a picture %0d times with %0d slips counted", cam, repeats[cam],
                       slips[cam]));
      if (check_periods) begin
        expected_period = real'(src_h_total[cam] * src_v_total[cam])
                          * source_period() / core_period;
        if (period_value < expected_period * 0.995 - 2.0 || period_value > expected_period * 1.005 + 2.0)
          fail($sformatf("CAM%0d_PERIOD is %0.0f, the camera's period is %0.1f core cycles", cam,
                         period_value, expected_period));
        if (complete[cam] + slips[cam] > started_sure || complete[cam] + slips[cam] < started_sure - 2)
          fail($sformatf("camera %0d: %0d complete and %0d slips counted for %0d pictures started", cam,
                         complete[cam], slips[cam], started_sure));
      end
    end

    u_ahb.read(REG_UNDERFLOW, underflow_value);
    u_ahb.read(REG_IRQ_STATUS, status_value);
    note($sformatf("UNDERFLOW 0x%08h, IRQ_STATUS 0x%03h, irq %0d", underflow_value, status_value[8:0], irq));
    if (expect_no_underflow && underflow_value != 0)
      fail($sformatf("UNDERFLOW counts 0x%08h in a run without back-pressure", underflow_value));
    for (int cam = 0; cam < CAMS; cam++)
      if (underflow_lines[cam] > 0 && !expect_no_underflow && underflow_tolerated) begin
        if (underflow_value[8 * cam +: 8] == 0)
          fail($sformatf("camera %0d: %0d lines with missing samples seen, UNDERFLOW counts none", cam,
                         underflow_lines[cam]));
        if (!status_value[5 + cam])
          fail($sformatf("camera %0d: %0d lines with missing samples seen, IRQ_STATUS.UNDERFLOW%0d is clear", cam,
                         underflow_lines[cam], cam));
      end

    u_ahb.read(REG_AXI_ERR_COUNT, value);
    if (value[7:0] != 8'(u_memory.errors_answered))
      fail($sformatf("AXI_ERR_COUNT is %0d, %0d error responses were given", value[7:0],
                     u_memory.errors_answered));
    note($sformatf("AXI: %0d write bursts, %0d read bursts, %0d zero-strobe beats, %0d error responses, %0d reads of B ahead of its writer",
                   u_memory.write_bursts, u_memory.read_bursts, u_memory.zero_strobe_beats,
                   u_memory.errors_answered, u_memory.early_reads));
    final_pending = 1'b0;
  end

  // A picture sent whole while capture was sure reaches memory whole, or not at all when it was dropped
  function automatic void check_pictures_written(realtime settled);
    int slot;
    int expected;
    int whole;
    whole = 0;
    for (int cam = 0; cam < CAMS; cam++)
      for (int picture = valid_from[cam]; picture < pic_count[cam]; picture++) begin
        if (picture < pic_count[cam] - HISTORY)
          continue;
        slot = slot_of(picture);
        if (pic_state[cam][slot] != PIC_SENT || pic_gate[cam][slot] != GATE_SURE || pic_end[cam][slot] > settled)
          continue;
        expected = ((pic_lines[cam][slot] < int'(cam_lines[cam])) ? pic_lines[cam][slot] : int'(cam_lines[cam]))
                   * pic_lp[cam][slot] / 2;
        if (pic_words[cam][slot] == expected)
          whole++;
        else if (pic_words[cam][slot] != 0)
          fail($sformatf("camera %0d picture %0d: %0d of %0d pixel pairs reached memory", cam, picture,
                         pic_words[cam][slot], expected));
      end
    if (whole == 0)
      fail("no picture reached memory whole");
    note($sformatf("%0d pictures reached memory whole", whole));
  endfunction

  task automatic finish_run();
    note($sformatf("segments: %0d blended, %0d woven from A, %0d woven from B, %0d dilated, %0d from the line above",
                   blend_segments, weave_a_segments, weave_b_segments, dilated_segments, above_only_segments));
    note($sformatf("reads of B: %0d behind its writer, %0d taken from A for a line already whole, %0d of them in pictures that completed",
                   u_memory.followed_reads, u_memory.whole_reads_from_a, u_memory.whole_reads_completed));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic clocks(bit hd, bit sd, bit test);
    cap_hd_on = hd;
    vo_hd_on = hd;
    cap_sd_on = sd;
    vo_sd_on = sd;
    test_on = test;
  endtask

  // Camera rasters
  task automatic set_camera(int cam, int h_total_value, int v_total_value, int lines);
    src_h_total[cam] = h_total_value;
    src_v_total[cam] = v_total_value;
    src_lines[cam] = lines;
  endtask

  task automatic hd_raster(int h_active_value, int h_total_value, int v_active_value, int v_total_value);
    h_active = h_active_value;
    h_total = h_total_value;
    v_active = v_active_value;
    v_total = v_total_value;
    cfg_sd = 1'b0;
    cfg_interlaced = 1'b0;
    src_sd = 1'b0;
    src_clock = 0;
    lane_clock = 0;
    sample_ns = 2.0 * vo_hd_period;
    src_line_pixels = h_active_value;
    for (int cam = 0; cam < CAMS; cam++) begin
      cam_lines[cam] = v_active_value;
      set_camera(cam, h_total_value, v_total_value, v_active_value);
    end
  endtask

  task automatic sd_raster(int h_active_value, int h_total_value, int v_active_value, int v_total_value);
    h_active = h_active_value;
    h_total = h_total_value;
    v_active = v_active_value;
    v_total = v_total_value;
    cfg_sd = 1'b1;
    cfg_interlaced = 1'b1;
    src_sd = 1'b1;
    src_clock = 1;
    lane_clock = 1;
    sample_ns = 2.0 * vo_sd_period;
    src_line_pixels = h_active_value / 2;
    for (int cam = 0; cam < CAMS; cam++) begin
      cam_lines[cam] = v_active_value;
      set_camera(cam, h_total_value, v_total_value, v_active_value);
    end
  endtask

  // Reset every domain and forget the rings, ahead of a new raster
  task automatic reset_all();
    for (int cam = 0; cam < CAMS; cam++) begin
      stop_camera(cam);
      abandon_all(cam);
    end
    hresetn = 1'b0;
    #1;
    vo_reset_change = $realtime;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    vo_rst_n = 1'b0;
    note("every reset asserted");
    #1000;
  endtask

  // Read the complete and slip counts of every camera
  task automatic read_counts(output int complete [CAMS], output int slips [CAMS]);
    logic [31:0] value;
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      complete[cam] = value[15:0];
      slips[cam] = value[31:16];
    end
  endtask

  // Hold arready low for four cycles in every five while slow reads are wanted
  bit reads_slowed = 1'b0;

  always begin
    wait (reads_slowed);
    while (reads_slowed) begin
      u_memory.ar_stall = 1'b0;
      @(posedge core_clk);
      u_memory.ar_stall = 1'b1;
      repeat (4)
        @(posedge core_clk);
    end
    u_memory.ar_stall = 1'b0;
  end

  // Cameras at the raster's own rate, with 12 blanking lines. Cameras 0 and 1 start their pictures
  // about 13 lines after the raster's picture toggle, so no slot is free at their next start unless
  // the reader follows the writer. Cameras 2 and 3 start on the first blanking line, where with slow
  // reads the synthesizer has not finished, so slot A must pass the overtaking test there.
  task automatic test_short_blanking();
    int complete_before [CAMS];
    int complete [CAMS];
    int slips [CAMS];
    logic [31:0] status_value;
    reset_all();
    hd_raster(64, 192, 24, 36);
    start_line = '{11, 12, 23, 23};
    underflow_tolerated = 1'b1;
    bring_up();

    // Slow every read, so that the synthesizer finishes each picture after its last active line
    u_memory.r_latency_min = 300;
    u_memory.r_latency_max = 900;
    reads_slowed = 1'b1;
    note("reads slowed");
    start_cameras();
    wait_raster_pictures(3);
    read_counts(complete_before, slips);
    wait_raster_pictures(2);
    read_counts(complete, slips);
    u_ahb.read(REG_IRQ_STATUS, status_value);
    reads_slowed = 1'b0;
    expect_no_slips("short blanking", "at the raster's own rate", 2, complete_before, complete, slips, status_value);
  endtask

  // Check that no camera slipped and that each completed a picture in every raster picture
  task automatic expect_no_slips(string label, string what, int pictures, int complete_before [CAMS],
                                 int complete [CAMS], int slips [CAMS], logic [31:0] status_value);
    note($sformatf("%s: CAMn_COUNT complete %0d %0d %0d %0d, slips %0d %0d %0d %0d, IRQ_STATUS 0x%03h", label,
                   complete[0], complete[1], complete[2], complete[3], slips[0], slips[1], slips[2], slips[3],
                   status_value[8:0]));
    for (int cam = 0; cam < CAMS; cam++) begin
      if (slips[cam] != 0 || status_value[cam])
        fail($sformatf("camera %0d %s, starting on raster line %0d, slipped %0d pictures, IRQ_STATUS.SLIP%0d %0d",
                       cam, what, start_line[cam] + 1, slips[cam], cam, status_value[cam]));
      if (complete[cam] < complete_before[cam] + pictures)
        fail($sformatf("camera %0d completed %0d pictures in %0d raster pictures", cam,
                       complete[cam] - complete_before[cam], pictures));
    end
  endtask

  // Cameras at the raster's picture rate with a short active time, 48 active lines in 100 of 84 samples
  // against a raster of 48 active lines in 60 of 140. A_cam is then about 28.5 raster lines, 19.5 short
  // of E. The cameras start on raster lines 32 to 35, where a trail of 32 lines leaves the newest
  // picture out of the pair and the next start fails the overtaking test.
  task automatic test_short_active();
    int complete_before [CAMS];
    int complete [CAMS];
    int slips [CAMS];
    logic [31:0] status_value;
    reset_all();
    hd_raster(32, 140, 48, 60);
    for (int cam = 0; cam < CAMS; cam++)
      set_camera(cam, 84, 100, 48);
    start_line = '{31, 32, 33, 34};
    bring_up();
    start_cameras();
    wait_raster_pictures(1);
    read_counts(complete_before, slips);
    wait_raster_pictures(3);
    read_counts(complete, slips);
    u_ahb.read(REG_IRQ_STATUS, status_value);
    expect_no_slips("short active time", "at the raster's picture rate with a short active time", 3, complete_before,
                    complete, slips, status_value);
  endtask

  // HD cameras on an interlaced raster, a scan that does not match the raster's. Each camera
  // picture starts at raster line 16 or 17 of the first field and takes about 61 raster lines, so
  // the overtaking test would pass while the second field has still to read the top of slot A.
  // The first field is 28 lines long, so that the prefetch has not yet reached the second field.
  task automatic test_mismatched_scan();
    reset_all();
    hd_raster(128, 192, 56, 64);
    cfg_interlaced = 1'b1;
    for (int cam = 0; cam < CAMS; cam++)
      set_camera(cam, 208, 59, 56);
    start_line = '{16, 16, 16, 16};
    bring_up();
    start_cameras();
    wait_raster_pictures(4);
    final_checks(1, 1'b1, 1'b0);
  endtask

  // Cameras at the raster's own rate whose pictures start 31.5 lines ahead of its picture toggle, past
  // P_cam - D (28 lines), so every pair holds the writer's picture as B. A capture reset four lines
  // into the first such picture abandons B with about 36 of its 48 lines written. No line shown may
  // hold data that neither picture of the pair wrote, and no read of B may pass the writer.
  task automatic followed_capture_reset();
    reset_all();
    hd_raster(64, 200, 48, 60);
    bring_up_ahead('{31.5, 31.5, 31.5, 31.5});
    wait_raster_pictures(2);
    #(4.0 * line_ns());
    @(posedge cap_hd_clk);
    #1;
    cap_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_BLOCKED);
    repeat (4)
      @(posedge cap_hd_clk);
    #1;
    cap_rst_n = 1'b1;
    note("cap_rst_n pulsed for 4 capture cycles, four lines into a followed picture");
    #2000;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_SURE);
    wait_picture_lines(50);
    note("followed picture cut by a capture reset checked");
  endtask

  // SD cameras on an interlaced raster, a matched scan, whose pictures start 17 to 20 lines ahead of
  // its picture toggle. The first output picture with a pair follows the writer. Fields of 28 lines
  // with 16 active keep the run short, and the prefetch, 8 lines ahead, moves on to the second field
  // about 9 lines into the picture, 20 lines before the writer reaches picture line 1. At phase 0 the
  // lanes show A alone, so only the memory sees the early read. The even lines below the last are whole
  // when the first field is fetched, and the run waits for the followed pictures to complete, so that
  // the memory can tell whether they were read from A in B's place.
  task automatic followed_second_field();
    reset_all();
    sd_raster(128, 144, 32, 56);
    bring_up_ahead('{17.0, 18.0, 19.0, 20.0});
    wait_raster_pictures(2);
    wait_picture_lines(20);
    note("second field of a followed picture fetched");
    wait_picture_lines(50);
    note("followed pictures written whole");
  endtask

  // Lines of 8 pixels, so that the 64 staging slots of a camera hold its whole picture and the
  // prefetch reads every line of B at the output picture start. The writer is then 31.5 lines in.
  task automatic followed_short_lines();
    reset_all();
    check_content = 1'b1;
    src_last_line_pixels = 0;
    hd_raster(8, 200, 48, 60);
    bring_up_ahead('{31.5, 31.5, 31.5, 31.5});
    wait_raster_pictures(2);
    wait_picture_lines(50);
    note("followed picture in lines of 8 pixels checked");
  endtask

  // Camera 0 is 17 lines ahead of the raster's picture toggle, and every write response is held from
  // 3 lines before the first followed picture to 8 lines into it. Lines 13 to 15 of B are then written
  // but unanswered when the prefetch, 8 lines ahead of the output, reads them. Camera 3 is 31.5 lines
  // ahead, and its followed picture ends after 40 of its 48 lines.
  task automatic followed_slow_writes();
    realtime target;
    int short_picture;
    reset_all();
    short_picture = pic_count[3] + 1;
    u_memory.ready_low_percent = 0;
    u_memory.response_gap_percent = 0;
    u_memory.w_stall_every = 0;
    hd_raster(64, 200, 48, 60);
    bring_up_ahead('{17.0, -1.0, -1.0, 31.5});

    // Cut camera 3's second picture short
    wait_raster_pictures(1);
    while (pic_count[3] <= short_picture)
      #500;
    src_lines[3] = 40;

    // Hold the write responses across the followed picture start
    target = raster_picture_time[0] + picture_ns() - 4.0 * line_ns();
    #(target - $realtime);
    u_memory.write_response_hold = 1'b1;
    note("write responses held");
    #(11.0 * line_ns());
    u_memory.write_response_hold = 1'b0;
    note("write responses released");
    // Restore the line count in the camera's blanking, past line 48
    while (pic_state[3][slot_of(short_picture)] != PIC_SENT)
      #500;
    pic_gate[3][slot_of(short_picture)] = GATE_BLOCKED;
    #(10.0 * line_ns());
    src_lines[3] = 48;
    wait_picture_lines(50);
    note("followed pictures behind held write responses and with a short picture checked");
  endtask

  // Genlocked cameras whose pictures are a sample longer than the raster's, so that their starts drift
  // two core cycles a picture later against its picture pulse. From the fourth picture on, the ring
  // holds three complete pictures, the pair is the older two, and the reader is done with it, so each
  // start takes slot A. The first start reaches the scheduler about 21 core cycles ahead of the pulse,
  // so over the next six pictures the pulse meets the four starts, which are decided one after another
  // in about 20 cycles. Every picture must be written, none slipped.
  task automatic starts_at_picture_pulse();
    realtime target;
    int first [CAMS];
    logic [31:0] value;
    int due;
    reset_all();
    hd_raster(64, 200, 8, 16);
    bring_up();
    for (int cam = 0; cam < CAMS; cam++) begin
      set_gate(cam, GATE_SURE);
      src_extra_samples[cam] = 1;
      camera_period_ns[cam] = real'(src_h_total[cam] * src_v_total[cam] + 1) * source_period();
      first[cam] = pic_count[cam];
    end

    // Start 2920 ns ahead of one line before a raster picture
    wait_raster_pictures(1);
    target = raster_picture_time[0] + real'(v_total - 1) * line_ns() - 2920.0;
    while (target < $realtime + 1000.0)
      target += picture_ns();
    #(target - $realtime);
    for (int cam = 0; cam < CAMS; cam++)
      start_camera(cam);
    note("drifting genlocked cameras started");

    // Read the counts once the last picture is written
    wait_raster_pictures(9);
    #(10.0 * line_ns());
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      due = pic_count[cam] - first[cam];
      note($sformatf("camera %0d: %0d drifting pictures sent, CAM%0d_COUNT 0x%08h", cam, due, cam, value));
      if (value != 32'(due))
        fail($sformatf("CAM%0d_COUNT reads 0x%08h where 0x%08h is due, with picture starts next to the raster's picture pulse",
                       cam, value, due));
      src_extra_samples[cam] = 0;
    end
  endtask

  // Tests

  // Lines of 256 samples in 264 carry 288 Mpixel/s on four cameras and on the output raster. W is
  // held at the start of one picture until every capture queue has a backlog, which the cameras then
  // keep up for the rest of its active lines.
  task automatic test_workload();
    int measured;
    realtime window_start;
    realtime window_end;
    realtime read_window_start;
    realtime read_window_end;
    realtime deadline;
    longint write_start;
    longint write_end;
    longint read_start;
    longint read_end;
    real capture_rate;
    real capture_line_rate;
    real capture_cycles;
    real output_rate;
    real output_lines;
    real write_rate;
    real read_rate;
    longint expected_words;
    longint written_words;
    longint output_pixels_start;

    hd_raster(256, 264, 8, 16);
    clocks(1'b1, 1'b0, 1'b0);
    strict_repeat = 1'b1;
    start_line = '{3, 3, 3, 3};
    watchdog_ns = 1.0e6;
    bring_up();
    start_cameras();
    wait_shown(1, 7);
    note("all cameras shown, measuring");

    fork
      // Output window: the active lines of the next raster picture
      begin
        wait_raster_pictures(1);
        measure_output = 1'b1;
        output_pixels_start = output_pixels;
        read_start = read_pixels_at_picture;
        read_window_start = raster_picture_time[0];
        wait_raster_pictures(1);
        measure_output = 1'b0;
        read_end = read_pixels_at_picture;
        read_window_end = raster_picture_time[0];
      end

      // Capture window: the next whole picture, aligned on all four cameras
      begin
        // Count from the vertical blanking, where every queue has drained
        while (pic_state[0][slot_of(pic_count[0] - 1)] != PIC_SENDING)
          #100;
        while (pic_state[0][slot_of(pic_count[0] - 1)] != PIC_SENT)
          #100;
        #(2.0 * line_ns());
        for (int cam = 0; cam < CAMS; cam++)
          capture_offset[cam] = lane_samples[cam] / 2 - u_memory.write_pairs[cam];
        measured = pic_count[0];
        while (pic_count[0] <= measured)
          #100;
        window_start = $realtime;
        write_start = u_memory.write_pixels;

        // Hold W until every queue holds a backlog
        u_memory.w_frozen = 1'b1;
        deadline = $realtime + 4.0 * line_ns();
        while (least_behind() < CAPTURE_HOLD && $realtime < deadline)
          @(posedge core_clk);
        u_memory.w_frozen = 1'b0;
        note($sformatf("W held until every camera was %0d pairs behind", least_behind()));

        // Start after the W path has sent the beats that it held
        repeat (64)
          @(posedge core_clk);
        measure_capture = 1'b1;
        while (pic_state[0][slot_of(measured)] != PIC_SENT)
          #100;
        window_end = $realtime;
        write_end = u_memory.write_pixels;
        deadline = $realtime + 2.0 * line_ns();
        while (!capture_closed && $realtime < deadline)
          #100;
        measure_capture = 1'b0;
      end
    join

    // Show one more picture, so that each camera advances twice in a row
    wait_raster_pictures(1);

    // Pixels of the measured picture that reached memory
    expected_words = 0;
    written_words = 0;
    for (int cam = 0; cam < CAMS; cam++) begin
      expected_words += longint'(src_lines[cam]) * longint'(src_line_pixels / 2);
      written_words += pic_words[cam][slot_of(measured)];
    end
    if (written_words != expected_words)
      fail($sformatf("picture %0d: %0d of %0d pixel pairs reached memory", measured, written_words, expected_words));

    // Capture: pairs stored per core cycle, at two pixels a pair
    capture_rate = 0.0;
    capture_cycles = real'(capture_last_time - capture_first_time) / core_period;
    if (capture_first_pairs < 0 || capture_cycles < 1.0) begin
      fail($sformatf("no W beat was stored while every camera was %0d pairs behind", CAPTURE_BEHIND));
    end else begin
      if (capture_cycles * core_period < 4.0 * line_ns())
        fail($sformatf("capture window of %0.0f core cycles is shorter than four lines", capture_cycles));
      capture_rate = 2.0 * real'(capture_last_pairs - capture_first_pairs) / capture_cycles * 1000.0 / core_period;
      note($sformatf("capture window of %0.0f core cycles: %0d pixel pairs and %0d line starts stored",
                     capture_cycles, capture_last_pairs - capture_first_pairs,
                     capture_last_lines - capture_first_lines));
    end
    if (!capture_closed)
      fail("the capture window did not close after the measured picture");

    // Output: pixels of lines sent whole over the active lines of one picture
    output_lines = output_active_ns / (2.0 * real'(h_active) * sample_ns);
    if (output_lines < real'(v_active) - 0.5 || output_lines > real'(v_active) + 0.5)
      fail($sformatf("output window held %0.1f lines, not %0d", output_lines, v_active));
    output_rate = 1000.0 * real'(output_pixels - output_pixels_start) / (real'(v_active) * line_ns());

    capture_line_rate = 1000.0 * real'(2 * written_words) / real'(window_end - window_start);
    write_rate = 1000.0 * real'(write_end - write_start) / real'(window_end - window_start);
    read_rate = 1000.0 * real'(read_end - read_start) / real'(read_window_end - read_window_start);
    $display("FIGURE capture_mpixel_per_s %0.1f", capture_rate);
    $display("FIGURE output_mpixel_per_s %0.1f", output_rate);
    $display("FIGURE capture_line_mpixel_per_s %0.1f", capture_line_rate);
    $display("FIGURE axi_write_mpixel_per_s %0.1f", write_rate);
    $display("FIGURE axi_read_mpixel_per_s %0.1f", read_rate);

    final_checks(3, 1'b1, 1'b1);
    for (int cam = 0; cam < CAMS; cam++) begin
      logic [31:0] value;
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      if (value[31:16] != 0)
        fail($sformatf("camera %0d at the raster's own rate slipped %0d pictures", cam, value[31:16]));
      if (workload_advance_errors[cam] != 0)
        fail($sformatf("camera %0d at the raster's own rate did not advance one picture per output picture %0d times",
                       cam, workload_advance_errors[cam]));
    end
  endtask

  task automatic test_drift();
    logic [31:0] value;
    int slips;
    hd_raster(32, 192, 8, 32);
    clocks(1'b1, 1'b0, 1'b0);
    strict_repeat = 1'b1;

    // Cameras 0 and 1 drift slow and fast by 1.6%, cameras 2 and 3 run far faster and slip
    set_camera(0, 195, 32, 8);
    set_camera(1, 189, 32, 8);
    set_camera(2, 50, 52, 8);
    set_camera(3, 40, 16, 8);
    start_line = '{2, 6, 10, 14};
    watchdog_ns = 2.1e6;
    bring_up();
    start_cameras();
    wait_shown(1, 8);
    note("all cameras shown, drifting");
    wait_raster_pictures(3);
    final_checks(4, 1'b1, 1'b1);
    u_ahb.read(REG_CAM_COUNT + 12'(16 * 3), value);
    slips = value[31:16];
    if (slips == 0)
      fail("camera 3 at several times the raster rate never slipped");
    u_ahb.read(REG_IRQ_STATUS, value);
    for (int cam = 0; cam < CAMS; cam++) begin
      logic [31:0] count_value;
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), count_value);
      if ((count_value[31:16] != 0) != value[cam])
        fail($sformatf("IRQ_STATUS.SLIP%0d is %0d with %0d slips counted", cam, value[cam], count_value[31:16]));
    end
    if (irq != |(value[8:0] & irq_enable_value[8:0]))
      fail($sformatf("irq is %0d with IRQ_STATUS 0x%03h", irq, value[8:0]));
    test_short_active();
    test_short_blanking();
  endtask

  task automatic test_motion();
    hd_raster(64, 192, 8, 32);
    clocks(1'b1, 1'b0, 1'b0);
    pattern = PATTERN_MOTION;
    threshold = 80;
    set_camera(2, 72, 34, 8);
    start_line = '{2, 7, 12, 22};
    watchdog_ns = 1.5e6;
    bring_up();
    start_cameras();
    wait_shown(1, 8);
    note("all cameras shown, checking motion");
    wait_raster_pictures(1);
    final_checks(2, 1'b1, 1'b0);
    if (blend_segments == 0)
      fail("no blended segment was seen");
    if (weave_a_segments == 0 || weave_b_segments == 0)
      fail($sformatf("static segments woven from A %0d times and from B %0d times", weave_a_segments,
                     weave_b_segments));
    if (above_only_segments == 0)
      fail("no segment was set by the line above alone");
    if (threshold_equal_static == 0 || threshold_above_moving == 0)
      fail($sformatf("threshold probes: %0d equal and static, %0d above and moving", threshold_equal_static,
                     threshold_above_moving));
    genlocked_starts();
    starts_at_picture_pulse();
  endtask

  // Four genlocked cameras at the raster's rate whose picture starts reach the core together, just
  // after the raster's picture toggle, so that the scheduler decides them after the four pairs
  task automatic genlocked_starts();
    logic [31:0] value;
    int counted_before [CAMS];
    int first [CAMS];
    int counted;
    int started;
    realtime target;
    for (int cam = 0; cam < CAMS; cam++) begin
      stop_camera(cam);
      set_camera(cam, int'(h_total), int'(v_total), int'(v_active));
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      counted_before[cam] = value[15:0] + value[31:16];
    end

    // Start one line ahead of a raster picture, so that the first picture start is taken a line later
    target = raster_picture_time[0] + real'(v_total - 1) * line_ns();
    while (target < $realtime + 1000.0)
      target += picture_ns();
    #(target - $realtime);
    for (int cam = 0; cam < CAMS; cam++) begin
      order_reset_at[cam] = $realtime + 2.0 * picture_ns();
      first[cam] = pic_count[cam];
      camera_period_ns[cam] = real'(src_h_total[cam] * src_v_total[cam]) * source_period();
      start_camera(cam);
    end
    note("genlocked cameras started");
    wait_raster_pictures(3);

    // Every picture sent whole is counted, as complete or as a slip
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      counted = value[15:0] + value[31:16] - counted_before[cam];
      started = 0;
      for (int picture = first[cam]; picture < pic_count[cam]; picture++)
        if (pic_state[cam][slot_of(picture)] == PIC_SENT)
          started++;
      note($sformatf("camera %0d: %0d genlocked pictures sent, %0d counted as complete or slipped", cam, started,
                     counted));
      if (counted < started)
        fail($sformatf("camera %0d: %0d of %0d genlocked pictures neither completed nor counted as slips", cam,
                       started - counted, started));
    end
  endtask

  // Check that error responses discarded after a core reset were not counted
  task automatic expect_errors_discarded(string reset_name);
    #1000;
    note($sformatf("after the %s: %0d error responses discarded so far, %0d failed read bursts ended after a release",
                   reset_name, u_memory.errors_discarded, u_memory.late_read_errors));
    u_ahb.expect_value(REG_AXI_ERR_COUNT, 32'h0, 32'hFF, $sformatf("AXI_ERR_COUNT after the %s", reset_name));
    u_ahb.expect_value(REG_AXI_ERR_ADDR, 32'h0, 32'hFFFF_FFFF, $sformatf("AXI_ERR_ADDR after the %s", reset_name));
    u_ahb.expect_value(REG_IRQ_STATUS, 32'h0, 32'h10, $sformatf("IRQ_STATUS.AXI after the %s", reset_name));
  endtask

  // Hold a write and a read burst part way, with requests waiting on AW and AR
  task automatic test_reset_core();
    realtime deadline;
    logic [31:0] value;
    int shown_before [CAMS];
    hd_raster(32, 192, 8, 16);
    clocks(1'b1, 1'b0, 1'b0);
    watchdog_ns = 0.9e6;
    bring_up();
    u_memory.ready_low_percent = 10;
    u_memory.response_gap_percent = 10;

    // Fail every response owed at a core reset
    u_memory.recovery_errors = 1'b1;
    start_cameras();
    wait_shown(1, 8);

    // Stop a write and a read burst after two of their four beats. Lines go black meanwhile.
    note("holding bursts in flight");
    for (int cam = 0; cam < CAMS; cam++)
      lenient_until[cam] = $realtime + 4.0 * picture_ns();
    u_memory.w_freeze_after = 2;
    u_memory.r_freeze_after = 2;
    deadline = $realtime + 3.0 * picture_ns();
    while (!(u_memory.w_frozen && u_memory.r_frozen) && $realtime < deadline)
      #50;
    if (!(u_memory.w_frozen && u_memory.r_frozen))
      stop_all("no write and read burst could be held in flight");
    @(posedge core_clk);
    u_memory.w_freeze_after = -1;
    u_memory.r_freeze_after = -1;
    u_memory.aw_stall = 1'b1;
    u_memory.ar_stall = 1'b1;
    u_memory.response_hold = 1'b1;
    repeat (20)
      @(posedge core_clk);

    if (u_memory.w_beat == 0 || u_memory.r_sent_in_burst == 0)
      fail($sformatf("core reset would fall outside the bursts: W beat %0d, R beats sent %0d",
                     u_memory.w_beat, u_memory.r_sent_in_burst));

    // Assert the core reset alone
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++) begin
      abandon_all(cam);
      set_gate(cam, GATE_BLOCKED);
      if (lenient_until[cam] < $realtime + picture_ns())
        lenient_until[cam] = $realtime + picture_ns();
      order_reset_at[cam] = $realtime;
      shown_before[cam] = shown_pictures[cam];
    end
    note("core_rst_n asserted");
    repeat (6)
      @(posedge core_clk);
    u_memory.w_frozen = 1'b0;
    u_memory.aw_stall = 1'b0;
    u_memory.ar_stall = 1'b0;
    repeat (24)
      @(posedge core_clk);

    // Let responses arrive in the first cycle after the release
    @(posedge core_clk);
    #1;
    u_memory.response_hold = 1'b0;
    u_memory.r_frozen = 1'b0;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    note("core_rst_n released");
    fork
      begin
        @(posedge hclk);
        #1;
        u_ahb.read(REG_CAM_COUNT, value);
      end
    join_none
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_MAYBE);
    #2000;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_SURE);
    deadline = $realtime + 100000.0;
    while (u_memory.recovering) begin
      #100;
      if ($realtime > deadline)
        stop_all("AXI port never returned to an empty state after the core reset");
    end
    if (u_memory.late_read_errors == 0)
      fail("no failed read burst ended while the port recovered from the core reset");
    expect_errors_discarded("core reset");
    wait_shown(1, 8);

    // Pulse the core reset for 2 ns between two core clock edges, in traffic
    note("core_rst_n pulsed for 2 ns between clock edges");
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++) begin
      abandon_all(cam);
      set_gate(cam, GATE_BLOCKED);
      if (lenient_until[cam] < $realtime + picture_ns())
        lenient_until[cam] = $realtime + picture_ns();
      order_reset_at[cam] = $realtime;
    end
    #2;
    core_rst_n = 1'b1;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_MAYBE);
    #2000;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_SURE);
    deadline = $realtime + 100000.0;
    while (u_memory.recovering) begin
      #100;
      if ($realtime > deadline)
        stop_all("AXI port never returned to an empty state after the short core reset");
    end
    expect_errors_discarded("short core reset");
    wait_shown(1, 8);
    final_checks(2, 1'b0, 1'b0);
  endtask

  // Read every camera's period register until a deadline
  task automatic watch_periods(realtime deadline);
    logic [31:0] value;
    real expected_period;
    while ($realtime < deadline) begin
      for (int cam = 0; cam < CAMS; cam++) begin
        u_ahb.read(REG_CAM_PERIOD + 12'(16 * cam), value);
        expected_period = real'(src_h_total[cam] * src_v_total[cam]) * source_period() / core_period;
        if (value[23:0] != 0 && (real'(value[23:0]) < expected_period * 0.995 - 2.0
                                 || real'(value[23:0]) > expected_period * 1.005 + 2.0))
          fail($sformatf("CAM%0d_PERIOD reads %0d after a capture reset, the camera's period is %0.1f core cycles",
                         cam, value[23:0], expected_period));
      end
      #2000;
    end
    note("periods watched through the capture reset");
  endtask

  task automatic test_reset_cap();
    int first_after;
    int swallowed;
    int slot;
    realtime deadline;
    hd_raster(32, 192, 8, 16);
    clocks(1'b1, 1'b0, 1'b0);
    watchdog_ns = 1.4e6;
    bring_up();
    start_cameras();
    wait_shown(1, 8);

    // Assert in camera 0's active lines, ahead of camera 1's next picture start
    while (!(pic_count[0] > 0 && pic_state[0][slot_of(pic_count[0] - 1)] == PIC_SENDING))
      #100;
    #(1.0 * real'(src_h_total[0]) * cap_hd_period);
    @(posedge cap_hd_clk);
    #1;
    cap_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_BLOCKED);
    swallowed = pic_count[1];
    note("cap_rst_n asserted");

    // Release so that camera 0's next picture start is sampled in the first cycle after
    while (pic_state[0][slot_of(pic_count[0] - 1)] != PIC_SENT)
      #100;
    first_after = pic_count[0];
    while (pic_count[0] == first_after) begin
      @(negedge cap_hd_clk);
      #0.5;
    end
    cap_rst_n = 1'b1;
    slot = slot_of(pic_count[0] - 1);
    pic_gate[0][slot] = GATE_MAYBE;
    note($sformatf("cap_rst_n released with camera 0 picture %0d starting", pic_count[0] - 1));
    if (pic_count[1] == swallowed)
      fail("camera 1 started no picture during the capture reset");

    // A start lost in the reset must not double any measured period
    fork
      watch_periods($realtime + 3.0 * picture_ns());
    join_none
    #2000;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_SURE);
    first_after = pic_count[0];
    deadline = $realtime + 8.0 * picture_ns();
    while (last_pair_b[0] < first_after && $realtime < deadline)
      #1000;
    wait_shown(1, 4);
    final_checks(3, 1'b1, 1'b0);
    if (last_pair_b[0] < first_after)
      fail($sformatf("camera 0 shows picture %0d, none of those captured after the reset", last_pair_b[0]));
    followed_capture_reset();
  endtask

  // Short output resets in lines 1 to 3 of the first picture after the last restart, while the lanes
  // drain the output queues and the synthesizer refills them. The lines before each pulse are checked,
  // and a whole picture on every camera follows the last one.
  task automatic short_vo_resets(int count);
    realtime target;
    real width;
    for (int k = 0; k < count; k++) begin
      // Aim at the active samples of a line after the next picture start
      wait_raster_pictures(1);
      target = raster_picture_time[0] + real'(2 + k % 3) * line_ns()
               + real'(12 + (k * 11) % (int'(h_active) - 13)) * sample_ns;
      width = 1.5 + real'((k * 3) % 13) + 0.25 * real'(k % 4);
      #(target - $realtime);

      // Pulse on a spread of core clock phases
      @(posedge core_clk);
      #(0.5 + 0.9 * real'(k % 7));
      vo_reset_change = $realtime;
      vo_rst_n = 1'b0;
      for (int cam = 0; cam < CAMS; cam++) begin
        lenient_until[cam] = $realtime + 2.0 * picture_ns();
        order_reset_at[cam] = $realtime;
      end
      #(width);
      vo_reset_change = $realtime;
      vo_rst_n = 1'b1;
      note($sformatf("vo_rst_n pulse %0d of %0.2f ns", k + 1, width));
    end

    // Show a whole picture after the last pulse
    wait_shown(1, 4);
  endtask

  // Release the output domain alone after a raster was programmed while it was held in reset. Its first
  // line must already follow the programmed raster: line V_ACTIVE from h = 0, then the next picture start.
  task automatic first_raster_after_vo_reset();
    int lines_before;
    int pictures_before;
    realtime deadline;
    hd_raster(64, 200, 48, 60);
    #203;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    write_register(REG_H_TIMING, (h_total << 16) | h_active);
    write_register(REG_V_TIMING, (v_total << 16) | v_active);
    cfg_enable = 1'b1;
    write_register(REG_CTRL, ctrl_value());
    strict_restart = 1'b1;
    @(posedge hclk);
    #1;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b1;
    note("vo_rst_n released after H_TIMING and V_TIMING were written");
    wait_lanes_locked(20000.0);
    lines_before = lane_lines[0];
    pictures_before = raster_pictures[0];
    deadline = $realtime + real'(v_total - v_active + 3) * line_ns();
    while (lane_lines[0] < lines_before + int'(v_total - v_active) + 2 && $realtime < deadline)
      #500;
    if (raster_pictures[0] == pictures_before)
      fail($sformatf("no picture start within %0d lines of the release, the raster ignored the programmed timing",
                     v_total - v_active + 2));
    else
      note("first raster after the output reset follows the programmed timing");

    // Assert every reset again for the main part of the run
    vo_reset_change = $realtime;
    vo_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    hresetn = 1'b0;
    strict_restart = 1'b0;
    #500;
  endtask

  // Lines of five beats, so that every write burst has an even AWLEN
  task automatic test_reset_vo();
    int shown_before [CAMS];
    int restart_pictures;
    int slips_before [CAMS];
    logic [31:0] value;
    clocks(1'b1, 1'b0, 1'b0);
    watchdog_ns = 0.85e6 + real'(vo_pulses) * 0.5e5;
    first_raster_after_vo_reset();
    hd_raster(40, 192, 8, 16);
    bring_up();
    start_cameras();
    wait_shown(1, 8);

    // Assert in the middle of the active lines
    wait_raster_pictures(1);
    #(4.0 * line_ns());
    strict_restart = 1'b1;
    @(posedge vo_hd_clk);
    #1;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++) begin
      lenient_until[cam] = $realtime + 2.0 * picture_ns();
      order_reset_at[cam] = $realtime;
      shown_before[cam] = shown_pictures[cam];
    end
    note("vo_rst_n asserted");
    repeat (40)
      @(posedge vo_hd_clk);
    @(posedge hclk);
    #1;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b1;
    note("vo_rst_n released");
    write_register(REG_CTRL, ctrl_value());
    wait_lanes_locked(100000.0);
    restart_pictures = raster_pictures[0];
    wait_shown(2, 8);

    // Assert again early in vertical blanking, after an odd number of raster pictures since the restart
    // so that the raster's picture toggle is away from its reset level, and hold it over two camera periods
    wait_raster_pictures(1);
    if ((raster_pictures[0] - restart_pictures) % 2 == 0)
      wait_raster_pictures(1);
    #(raster_picture_time[0] + real'(v_active + 3) * line_ns() - $realtime);
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      slips_before[cam] = value[31:16];
    end
    @(posedge vo_hd_clk);
    #1;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b0;
    for (int cam = 0; cam < CAMS; cam++) begin
      lenient_until[cam] = $realtime + 4.5 * picture_ns();
      order_reset_at[cam] = $realtime;
    end
    note("vo_rst_n asserted in vertical blanking");
    #(2.5 * picture_ns());
    @(posedge hclk);
    #1;
    vo_reset_change = $realtime;
    vo_rst_n = 1'b1;
    note("vo_rst_n released");
    write_register(REG_CTRL, ctrl_value());
    wait_lanes_locked(100000.0);
    wait_shown(1, 8);

    // The finished picture's slots stay free for the writer, so cameras at the raster's rate never slip
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      if (value[31:16] != slips_before[cam])
        fail($sformatf("camera %0d slipped %0d times across an output reset in vertical blanking", cam,
                       value[31:16] - slips_before[cam]));
    end

    if (vo_pulses > 0)
      short_vo_resets(vo_pulses);
    final_checks(3, 1'b0, 1'b0);
  endtask

  task automatic test_reset_reg();
    realtime release_time;
    logic [31:0] value;
    hd_raster(32, 192, 8, 16);
    clocks(1'b1, 1'b0, 1'b0);
    watchdog_ns = 0.8e6;
    bring_up();
    start_cameras();
    wait_shown(1, 8);

    // Raise irq with one error response
    u_memory.inject_b_error = 1;
    while (u_memory.errors_answered == 0)
      #100;
    #3000;
    if (irq !== 1'b1)
      fail("irq is low after an error response with IRQ_ENABLE.AXI set");

    // Assert hresetn alone early in a line
    wait_raster_pictures(1);
    #(2.0 * line_ns());
    lanes_suspended = 1'b1;
    for (int cam = 0; cam < CAMS; cam++)
      set_gate(cam, GATE_MAYBE);
    for (int cam = 0; cam < CAMS; cam++)
      limit_lines[cam] = 1080;
    limit_line_bytes = 3840;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    note("hresetn asserted");
    repeat (12)
      @(posedge hclk);
    #1;
    hresetn = 1'b1;
    release_time = $realtime;
    note("hresetn released");

    // Transfer presented in the first cycle after the release
    u_ahb.expect_value(REG_ID, 32'h4746_5243, 32'hFFFF_FFFF, "ID after hresetn");
    if (u_ahb.last_waits <= 1)
      fail("a transfer in the first cycle after hresetn completed without waiting for the registers");

    // Reset values, with the raster totals restored at once so that no raster counter runs far past them
    u_ahb.expect_value(REG_H_TIMING, 32'h0898_0780, 32'h0FFF_0FFF, "H_TIMING after hresetn");
    u_ahb.expect_value(REG_V_TIMING, 32'h0465_0438, 32'h07FF_07FF, "V_TIMING after hresetn");
    write_register(REG_H_TIMING, (h_total << 16) | h_active);
    write_register(REG_V_TIMING, (v_total << 16) | v_active);
    u_ahb.expect_value(REG_CTRL, 32'h0, 32'h7, "CTRL after hresetn");
    u_ahb.expect_value(REG_IRQ_ENABLE, 32'h0, 32'h1FF, "IRQ_ENABLE after hresetn");
    u_ahb.expect_value(REG_AXI_ATTR, 32'h0000_1803, 32'h003F_FFFF, "AXI_ATTR after hresetn");
    u_ahb.expect_value(REG_THRESHOLD, 32'h40, 32'hFFF, "THRESHOLD after hresetn");
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.expect_value(REG_CAM_BASE + 12'(16 * cam), cam * 32'h0100_0000, 32'hFFFF_FFFF, "CAMn_BASE after hresetn");
      u_ahb.expect_value(REG_CAM_LINES + 12'(16 * cam), 1080, 32'h7FF, "CAMn_LINES after hresetn");
    end
    #2000;
    if (irq !== 1'b0)
      fail("irq is high after hresetn with IRQ_ENABLE at its reset value");

    // Byte and halfword writes, unmapped addresses, base low bits
    write_register(REG_THRESHOLD, 32'h0000_0ABC);
    u_ahb.write_sized(REG_THRESHOLD + 12'h1, 3'd0, 32'h05);
    u_ahb.expect_value(REG_THRESHOLD, 32'h5BC, 32'hFFF, "THRESHOLD after a byte write");
    u_ahb.write_sized(REG_AXI_ATTR + 12'h2, 3'd1, 32'h0015);
    u_ahb.expect_value(REG_AXI_ATTR, 32'h0015_1803, 32'h003F_FFFF, "AXI_ATTR after a halfword write");
    write_register(12'h0F0, 32'hFFFF_FFFF);
    u_ahb.expect_value(12'h0F0, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0F0");
    write_register(REG_CAM_BASE, 32'h0000_0FFF);
    u_ahb.expect_value(REG_CAM_BASE, 32'h0, 32'hFFFF_FFFF, "CAM0_BASE low bits");

    // Write each byte lane of every ring base alone, with the other bytes set
    for (int cam = 0; cam < CAMS; cam++) begin
      logic [31:0] base;
      logic [11:0] address;
      address = REG_CAM_BASE + 12'(16 * cam);
      base = 32'hA5C3_F000 ^ (32'h1111_1000 * cam);
      write_register(address, base);
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] value;
        value = 8'h3C ^ 8'(17 * (lane + 4 * cam));
        u_ahb.write_sized(address + 12'(lane), 3'd0, 32'(value));
        base[8 * lane +: 8] = value;
        base[11:0] = 12'h000;
        u_ahb.expect_value(address, base, 32'hFFFF_FFFF, $sformatf("CAM%0d_BASE after a write to byte %0d", cam, lane));
      end
      u_ahb.write_sized(address + 12'h2, 3'd1, 32'h0000_7E81);
      base[31:16] = 16'h7E81;
      u_ahb.expect_value(address, base, 32'hFFFF_FFFF, $sformatf("CAM%0d_BASE after a write to its upper half", cam));
      u_ahb.write_sized(address, 3'd1, 32'h0000_9DFF);
      base[15:12] = 4'h9;
      u_ahb.expect_value(address, base, 32'hFFFF_FFFF, $sformatf("CAM%0d_BASE after a write to its lower half", cam));
    end

    // Program again and let the lanes find the raster
    cfg_enable = 1'b1;
    program_registers();
    #(picture_ns());
    for (int cam = 0; cam < CAMS; cam++) begin
      limit_lines[cam] = cam_lines[cam];
      set_gate(cam, GATE_SURE);
      lenient_until[cam] = $realtime + 2.0 * picture_ns();
      order_reset_at[cam] = $realtime;
    end
    limit_line_bytes = 2 * line_pixels_now();
    lanes_suspended = 1'b0;
    wait_lanes_locked(200000.0);
    wait_shown(1, 8);
    final_checks(2, 1'b0, 1'b0);
  endtask

  // Let the capture mux settle on HD, stop cap_hd_clk and assert cap_rst_n. The reset must clear
  // the HD enable without that clock, or the mux could never switch to SD.
  task automatic lose_hd_capture_clock();
    cap_hd_on = 1'b1;
    #50;
    cap_rst_n = 1'b1;
    repeat (12)
      @(posedge cap_hd_clk);
    cap_hd_on = 1'b0;
    @(negedge cap_hd_clk);
    #(2.0 * cap_hd_period);
    cap_rst_n = 1'b0;
    note("capture mux left on a stopped cap_hd_clk, cap_rst_n asserted");
  endtask

  task automatic test_sd_mixed();
    sd_raster(32, 96, 10, 24);
    clocks(1'b0, 1'b1, 1'b0);
    pattern = PATTERN_MOTION;
    cam_lines = '{10, 8, 10, 8};
    set_camera(1, 40, 30, 8);
    set_camera(3, 40, 30, 8);
    start_line = '{2, 7, 12, 17};
    watchdog_ns = 1.5e6;
    lose_hd_capture_clock();
    bring_up();
    start_cameras();
    wait_shown(1, 8);
    note("all cameras shown, checking SD");
    wait_raster_pictures(1);
    final_checks(2, 1'b1, 1'b0);
    if (above_only_segments == 0)
      fail("no segment was set by the line above alone");
    followed_second_field();
  endtask

  // Lines of 512 and then 848 pixels (64 and 106 segments) take the line above from two taps of the flag
  // line, a power of two and a length that no standard raster uses. Two periods of a camera are shorter
  // than 32 lines, so every phase is 63. The cameras run a line short to show sooner.
  task automatic test_long_line();
    int line_lengths [2] = '{512, 848};
    int above_before;
    clocks(1'b1, 1'b0, 1'b0);
    pattern = PATTERN_MOTION;
    start_line = '{0, 0, 0, 0};
    watchdog_ns = 1.1e6;
    foreach (line_lengths[k]) begin
      hd_raster(line_lengths[k], line_lengths[k] + 8, 2, 4);
      for (int cam = 0; cam < CAMS; cam++)
        set_camera(cam, line_lengths[k] + 8, 3, 2);
      above_before = above_only_segments;
      bring_up();
      start_cameras(1'b0);
      wait_shown(1, 8);
      note($sformatf("all cameras shown in lines of %0d pixels", line_lengths[k]));
      if (above_only_segments == above_before)
        fail($sformatf("no segment was set by the line above alone in lines of %0d pixels", line_lengths[k]));

      // Reset every domain before the next line length
      if (k == 0)
        reset_all();
    end
    final_checks(1, 1'b1, 1'b0);
    short_last_line();
    followed_short_lines();
  endtask

  // End every picture's last line after 6 samples. The words of that line must be written at once,
  // so that every picture is complete and counted. The rest of the line keeps older data, so content
  // is not checked.
  task automatic short_last_line();
    logic [31:0] value;
    int complete_before [CAMS];
    int sent_before [CAMS];
    int complete;
    int sent;
    check_content = 1'b0;
    src_last_line_pixels = 6;
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      complete_before[cam] = value[15:0];
      sent_before[cam] = pic_count[cam];
    end
    note("last lines end after 6 samples");
    #(6.0 * real'(src_h_total[0] * src_v_total[0]) * source_period());
    for (int cam = 0; cam < CAMS; cam++) begin
      u_ahb.read(REG_CAM_COUNT + 12'(16 * cam), value);
      complete = value[15:0] - complete_before[cam];
      sent = pic_count[cam] - sent_before[cam];
      note($sformatf("camera %0d: %0d pictures with a short last line sent, %0d complete", cam, sent, complete));
      if (complete < sent - 2)
        fail($sformatf("camera %0d: %0d of %0d pictures with a short last line complete", cam, complete, sent));
    end
  endtask

  // Change format under traffic through CTRL.SD
  task automatic switch_format(bit to_sd);
    // Switch two lines into an output picture, while the old format is still being read
    #(2.0 * line_ns());
    lanes_suspended = 1'b1;
    lane_clock_switching = 1'b1;
    for (int cam = 0; cam < CAMS; cam++) begin
      stop_camera(cam);
      camera_period_ns[cam] = 0.0;
      set_gate(cam, GATE_BLOCKED);
      limit_lines[cam] = 10;
    end
    limit_line_bytes = 64;
    if (to_sd)
      sd_raster(32, 96, 10, 16);
    else
      hd_raster(32, 192, 8, 16);
    cfg_enable = 1'b1;
    write_register(REG_H_TIMING, (h_total << 16) | h_active);
    write_register(REG_V_TIMING, (v_total << 16) | v_active);
    for (int cam = 0; cam < CAMS; cam++)
      write_register(REG_CAM_LINES + 12'(16 * cam), cam_lines[cam]);
    write_register(REG_CTRL, ctrl_value());
    note($sformatf("CTRL.SD written %0d", to_sd));
    for (int cam = 0; cam < CAMS; cam++) begin
      abandon_all(cam);
      lenient_until[cam] = $realtime + 2.0 * picture_ns();
      format_change_until[cam] = $realtime + 6.0 * picture_ns();
      order_reset_at[cam] = $realtime;
    end
    #3000;
    lane_clock_switching = 1'b0;
    lanes_suspended = 1'b0;
    wait_lanes_locked(100000.0);
    limit_line_bytes = 2 * line_pixels_now();
    start_cameras(1'b0);
  endtask

  // Both formats share their totals, so no raster counter is ever past a new total
  task automatic test_mode_switch();
    hd_raster(32, 192, 8, 16);
    clocks(1'b1, 1'b1, 1'b0);
    watchdog_ns = 1.8e6;
    bring_up();
    start_cameras();
    wait_shown(1, 8);
    switch_format(1'b1);
    wait_shown(1, 8);
    note("SD pictures shown");
    switch_format(1'b0);
    wait_shown(1, 8);
    note("HD pictures shown again");
    final_checks(2, 1'b0, 1'b0);
    test_mismatched_scan();
  endtask

  task automatic test_axi_errors();
    logic [31:0] value;
    int answered;
    int lines_before;
    int underflowed;
    realtime freeze_at;
    realtime deadline;
    hd_raster(32, 192, 8, 16);
    clocks(1'b1, 1'b0, 1'b0);
    axi_attr = 32'hA | (32'h5 << 4) | (32'h9 << 7) | (32'h6 << 11) | (32'h3 << 15) | (32'hC << 18);
    underflow_tolerated = 1'b1;
    irq_enable_value = 32'h010;
    watchdog_ns = 1.4e6;
    bring_up();
    u_memory.ready_low_percent = 30;
    u_memory.response_gap_percent = 30;
    u_memory.b_latency_max = 20;
    u_memory.r_latency_max = 24;

    // Hold wready low for nine cycles in every 61, longer than a beat takes to pack, so that beats queue
    // behind a waiting one
    u_memory.w_stall_every = 61;
    u_memory.w_stall_cycles = 9;
    start_cameras();
    wait_shown(1, 8);

    for (int round = 0; round < 6; round++) begin
      answered = u_memory.errors_answered;
      u_memory.error_kind = (round % 4 < 2) ? 2'b10 : 2'b11;
      u_memory.r_error_first_beat = round == 4;
      if (round % 2 == 1)
        u_memory.inject_b_error = 1;
      else
        u_memory.inject_r_error = 1;
      while (u_memory.errors_answered == answered)
        #100;
      #3000;
      u_ahb.expect_value(REG_AXI_ERR_COUNT, u_memory.errors_answered, 32'hFF, "AXI_ERR_COUNT");
      u_ahb.expect_value(REG_AXI_ERR_ADDR, u_memory.last_error_address, 32'hFFFF_FFFF, "AXI_ERR_ADDR");
      u_ahb.expect_value(REG_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS.AXI");
      if (irq !== 1'b1)
        fail("irq is low with IRQ_STATUS.AXI and IRQ_ENABLE.AXI set");
      write_register(REG_IRQ_STATUS, 32'h10);
      u_ahb.expect_value(REG_IRQ_STATUS, 32'h0, 32'h10, "IRQ_STATUS.AXI after clearing");
      #200;
      if (irq !== 1'b0)
        fail("irq stays high after IRQ_STATUS.AXI was cleared");
      note($sformatf("error response %0d checked", round + 1));
    end

    // Hold every R beat from late in the vertical blanking into the third line of the next picture. The
    // staging banks hold a whole short picture, so only the first lines can underflow.
    freeze_at = raster_picture_time[0] - 2.0 * line_ns();
    while (freeze_at < $realtime)
      freeze_at += picture_ns();
    #(freeze_at - $realtime);
    lines_before = 0;
    for (int cam = 0; cam < CAMS; cam++)
      lines_before += underflow_lines[cam];
    u_memory.r_frozen = 1'b1;
    #(5.5 * line_ns());
    u_memory.r_frozen = 1'b0;
    note("R beats held across a picture start");

    // Wait for the checker to count the black lines in front of the first line with content
    deadline = $realtime + picture_ns();
    underflowed = lines_before;
    while (underflowed == lines_before && $realtime < deadline) begin
      #500;
      underflowed = 0;
      for (int cam = 0; cam < CAMS; cam++)
        underflowed += underflow_lines[cam];
    end
    if (underflowed == lines_before)
      fail("no line underflowed while every R beat was held");
    #2000;
    check_pictures_written($realtime - 4.0 * line_ns());
    final_checks(2, 1'b0, 1'b0);

    // Hold write responses with eight bursts outstanding, and release them back to back
    u_memory.b_hold_rounds = 12;
    deadline = $realtime + 400000.0;
    while (u_memory.b_hold_rounds > 0 && $realtime < deadline)
      #500;
    if (u_memory.b_hold_rounds > 0)
      fail($sformatf("%0d rounds of held write responses never finished", u_memory.b_hold_rounds));
    if (u_memory.b_hold_hits < 3)
      fail($sformatf("a request was taken as the eighth burst retired in %0d rounds of 12", u_memory.b_hold_hits));
    wait_shown(1, 4);
    check_pictures_written($realtime - 4.0 * line_ns());
    final_checks(2, 1'b0, 1'b0);
    followed_slow_writes();
  endtask

  // Scan shift, then the design on the test clock alone
  task automatic test_scan();
    hd_raster(16, 24, 4, 40);
    clocks(1'b0, 1'b0, 1'b1);
    core_on = 1'b0;
    h_on = 1'b0;
    check_content = 1'b0;
    watchdog_ns = 0.6e6;
    test_mode = 1'b1;
    sample_ns = 2.0 * test_period;
    lane_clock = 2;
    src_clock = 2;
    u_ahb.use_test_clock = 1'b1;
    scan_en = 1'b1;
    repeat (200) begin
      @(negedge test_clk);
      scan_in = 8'($urandom);
    end
    scan_en = 1'b0;
    scan_in = 8'h00;
    note("scan shift done, running on test_clk");
    bring_up();
    u_ahb.expect_value(REG_ID, 32'h4746_5243, 32'hFFFF_FFFF, "ID on test_clk");
    start_cameras();
    wait_raster_pictures(3);
    note($sformatf("lanes ran %0d and %0d lines on test_clk", lane_lines[0], lane_lines[1]));
    if (u_memory.write_bursts == 0)
      fail("no write burst on the test clock");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    if ($value$plusargs("vo_pulses=%d", vo_pulses))
      ;
    case (test_name)
      "workload", "drift", "motion", "reset_core", "reset_cap", "reset_vo", "reset_reg",
      "sd_mixed", "mode_switch", "axi_errors", "scan", "long_line":
        test_known = 1'b1;
      default: stop_all($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each test in its own process, so that no one process holds every test
  initial begin
    wait (test_known);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "drift") begin
      test_drift();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "motion") begin
      test_motion();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_cap") begin
      test_reset_cap();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_vo") begin
      test_reset_vo();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "sd_mixed") begin
      test_sd_mixed();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "mode_switch") begin
      test_mode_switch();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "axi_errors") begin
      test_axi_errors();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "long_line") begin
      test_long_line();
      finish_run();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "scan") begin
      test_scan();
      finish_run();
    end
  end

endmodule
