`timescale 1ns/1ps
// Four-state reset testbench

module reset_x_tb;

  // Clocks at their own periods and phases
  logic core_clk = 1'b0;
  logic cap_hd_clk = 1'b0;
  logic cap_sd_clk = 1'b0;
  logic vo_hd_clk = 1'b0;
  logic vo_sd_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    #0.61;
    forever #(6.9444 / 2.0) core_clk = !core_clk;
  end

  initial begin
    #1.3;
    forever #(13.468 / 2.0) cap_hd_clk = !cap_hd_clk;
  end

  initial begin
    #4.71;
    forever #(27.7778 / 2.0) cap_sd_clk = !cap_sd_clk;
  end

  initial begin
    #0.37;
    forever #(6.734 / 2.0) vo_hd_clk = !vo_hd_clk;
  end

  initial begin
    #2.9;
    forever #(13.8889 / 2.0) vo_sd_clk = !vo_sd_clk;
  end

  initial begin
    #3.13;
    forever #5.0 hclk = !hclk;
  end

  always #20.0 test_clk = !test_clk;

  // Resets start high so that a reset left out never sees an edge
  logic core_rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic vo_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Functional mode, scan inputs left unknown
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  // Capture lanes unknown in reset, blanking after
  logic [15:0] cap_data = 'x;

  // AXI4 inputs that the system leaves undriven. The response valids are
  // held low throughout, because nothing is outstanding and the port takes
  // responses as soon as either core_rst_n or hresetn is released.
  logic         m_axi_awready = 'x;
  logic         m_axi_wready = 'x;
  logic         m_axi_bvalid = 1'b0;
  logic [3:0]   m_axi_bid = 'x;
  logic [1:0]   m_axi_bresp = 'x;
  logic         m_axi_arready = 'x;
  logic         m_axi_rvalid = 1'b0;
  logic [3:0]   m_axi_rid = 'x;
  logic [127:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 'x;

  // AHB-Lite idle, everything else undriven
  logic         hsel = 1'b0;
  logic [1:0]   htrans = 2'b00;
  logic [11:0]  haddr = 'x;
  logic         hwrite = 'x;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready = 'x;

  // Outputs
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rready;
  logic [15:0]  vo0_data;
  logic [15:0]  vo1_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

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
    .cap0_data     (cap_data),
    .cap1_data     (cap_data),
    .cap2_data     (cap_data),
    .cap3_data     (cap_data),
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

  // Control outputs under watch
  logic [48:0] watched;

  assign watched = {m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                    m_axi_arvalid, m_axi_rready, hreadyout, hresp, irq,
                    vo0_data, vo1_data, scan_out};

  function automatic string unknown_names(input logic [48:0] value);
    string names;
    names = "";
    if ($isunknown(value[48])) names = {names, " m_axi_awvalid"};
    if ($isunknown(value[47])) names = {names, " m_axi_wvalid"};
    if ($isunknown(value[46])) names = {names, " m_axi_wlast"};
    if ($isunknown(value[45])) names = {names, " m_axi_bready"};
    if ($isunknown(value[44])) names = {names, " m_axi_arvalid"};
    if ($isunknown(value[43])) names = {names, " m_axi_rready"};
    if ($isunknown(value[42])) names = {names, " hreadyout"};
    if ($isunknown(value[41])) names = {names, " hresp"};
    if ($isunknown(value[40])) names = {names, " irq"};
    if ($isunknown(value[39:24])) names = {names, " vo0_data"};
    if ($isunknown(value[23:8])) names = {names, " vo1_data"};
    if ($isunknown(value[7:0])) names = {names, " scan_out"};
    return names;
  endfunction

  // Count every unknown value seen while watching
  logic   watching = 1'b0;
  integer failures = 0;
  integer changes = 0;

  always @(watched or watching) begin
    if (watching) begin
      changes = changes + 1;
      if ($isunknown(watched)) begin
        failures = failures + 1;
        if (failures <= 10) $display("reset_x: %0.3f ns: unknown on%s", $realtime, unknown_names(watched));
      end
    end
  end

  // Sequence
  string  left_out;
  real    watch_ns;

  initial begin
    if (!$value$plusargs("never_reset=%s", left_out)) left_out = "";
    if (!$value$plusargs("watch_ns=%f", watch_ns)) watch_ns = 4000.0;

    // Assert every reset, one after another
    #20.3;
    if (left_out != "core_rst_n") core_rst_n = 1'b0;
    #7.1;
    if (left_out != "hresetn") hresetn = 1'b0;
    #5.9;
    if (left_out != "cap_rst_n") cap_rst_n = 1'b0;
    #3.7;
    if (left_out != "vo_rst_n") vo_rst_n = 1'b0;
    if (left_out == "") $display("reset_x: every reset asserted at %0.1f ns", $realtime);
    else $display("reset_x: every reset asserted at %0.1f ns except %s", $realtime, left_out);

    // Watch from well inside the reset
    #150.0;
    watching = 1'b1;
    $display("reset_x: watching control outputs from %0.1f ns", $realtime);
    $fflush();

    // Release in another order
    #150.0;
    hresetn = 1'b1;
    #31.3;
    core_rst_n = 1'b1;
    #17.9;
    vo_rst_n = 1'b1;
    #23.5;
    cap_rst_n = 1'b1;
    cap_data = 16'h1080;
    $display("reset_x: every reset released at %0.1f ns", $realtime);
    $fflush();

    // Run with every clock going
    #(watch_ns);
    watching = 1'b0;
    $display("reset_x: %0d changes of the control outputs watched up to %0.1f ns", changes, $realtime);
    $display("reset_x: final awvalid %b wvalid %b wlast %b bready %b arvalid %b rready %b hreadyout %b hresp %b irq %b",
             m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready, hreadyout, hresp, irq);
    $display("reset_x: final vo0_data %h vo1_data %h scan_out %h", vo0_data, vo1_data, scan_out);
    if (failures == 0) $display("reset_x: PASS");
    else $display("reset_x: FAIL, %0d unknown values", failures);
    $finish;
  end

endmodule
