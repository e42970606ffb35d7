// AHB-Lite register file

module ahb_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,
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
  output logic         irq,
  output logic         sel_sd,
  output logic [194:0] core_cfg,
  output logic [1:0]   cap_cfg,
  output logic [48:0]  vo_cfg,
  input  logic [263:0] core_stat,
  input  logic [31:0]  vo_stat
);

  // Register slots of the decode
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int IRQ_STATUS = 2;
  localparam int IRQ_ENABLE = 3;
  localparam int AXI_ATTR = 4;
  localparam int AXI_ERR_COUNT = 5;
  localparam int AXI_ERR_ADDR = 6;
  localparam int THRESHOLD = 7;
  localparam int H_TIMING = 8;
  localparam int V_TIMING = 9;
  localparam int UNDERFLOW = 10;
  localparam int CAM_BASE = 11;
  localparam int CAM_LINES = 12;
  localparam int CAM_PERIOD = 13;
  localparam int CAM_COUNT = 14;
  localparam int SLOTS = 27;

  localparam logic [9:0] UNDERFLOW_WORD = 10'h020;
  localparam logic [9:0] CAM_WORD = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h4746_5243;

  // Cycles that the mux select is held after each change
  localparam int SWITCH_HOLD = 32;

  // Cycles after reset in which status changes raise no event
  localparam int SETTLE_CYCLES = 16;

  assign hresp = 1'b0;

  // Decode the address phase into one slot
  logic [SLOTS-1:0] address_select;

  always_comb begin
    address_select = '0;
    for (int slot = ID; slot <= V_TIMING; slot++) begin
      address_select[slot] = (haddr[11:2] == 10'(slot));
    end
    address_select[UNDERFLOW] = (haddr[11:2] == UNDERFLOW_WORD);
    for (int offset = 0; offset < 16; offset++) begin
      address_select[CAM_BASE + offset] = (haddr[11:2] == CAM_WORD + 10'(offset));
    end
  end

  // Byte strobes of the address phase
  logic [3:0] byte_strobe;

  always_comb begin
    case (hsize)
      3'd0: byte_strobe = 4'b0001 << haddr[1:0];
      3'd1: byte_strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_strobe = 4'b1111;
    endcase
  end

  // Capture the address phase on the port reset. The master is reset by the
  // same hresetn and starts its first transfer after the release, so this
  // stage can take a transfer in the first cycle while the register bank is
  // still held by the synchronized reset.
  logic             data_write;
  logic [SLOTS-1:0] data_select;
  logic [3:0]       data_strobe;

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_select <= '0;
      data_strobe <= '0;
    end else if (hready) begin
      data_write <= hsel && htrans[1] && hwrite;
      data_select <= address_select;
      data_strobe <= byte_strobe;
    end
  end

  // Insert one wait state in every transfer, so that hrdata and the bank are
  // fed from flops and not straight from the port pins. The wait state lasts
  // until the bank is out of reset, which stalls a transfer taken in the
  // first cycle after the release of hresetn.
  logic data_capture;

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
    end else if (hready && hsel && htrans[1]) begin
      hreadyout <= 1'b0;
    end else if (rst_n) begin
      hreadyout <= 1'b1;
    end
  end

  assign data_capture = !hreadyout && rst_n;

  // Capture hwdata at the end of the wait state
  logic [31:0] write_data;
  logic        write_commit;

  always_ff @(posedge clk) begin
    if (data_capture && data_write) begin
      write_data <= hwdata;
    end
  end

  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      write_commit <= 1'b0;
    end else begin
      write_commit <= data_capture && data_write;
    end
  end

  // Write the bank in the second data-phase cycle. The address-phase flops
  // still hold this transfer then, because hready was low in the wait state.
  logic [31:0]      write_mask;
  logic [SLOTS-1:0] write_select;

  assign write_mask = {{8{data_strobe[3]}}, {8{data_strobe[2]}}, {8{data_strobe[1]}}, {8{data_strobe[0]}}};
  assign write_select = write_commit ? data_select : '0;

  // Configuration registers
  logic [2:0]  ctrl;
  logic [8:0]  irq_enable;
  logic [21:0] axi_attr;
  logic [11:0] threshold;
  logic [11:0] h_active;
  logic [11:0] h_total;
  logic [10:0] v_active;
  logic [10:0] v_total;
  logic [19:0] cam_base [4];
  logic [10:0] cam_lines [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      irq_enable <= '0;
      axi_attr <= 22'h00_1803;
      threshold <= 12'h040;
      h_active <= 12'd1920;
      h_total <= 12'd2200;
      v_active <= 11'd1080;
      v_total <= 11'd1125;
    end else begin
      if (write_select[CTRL]) begin
        ctrl <= (ctrl & ~write_mask[2:0]) | (write_data[2:0] & write_mask[2:0]);
      end
      if (write_select[IRQ_ENABLE]) begin
        irq_enable <= (irq_enable & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
      end
      if (write_select[AXI_ATTR]) begin
        axi_attr <= (axi_attr & ~write_mask[21:0]) | (write_data[21:0] & write_mask[21:0]);
      end
      if (write_select[THRESHOLD]) begin
        threshold <= (threshold & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
      end
      if (write_select[H_TIMING]) begin
        h_active <= (h_active & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
        h_total <= (h_total & ~write_mask[27:16]) | (write_data[27:16] & write_mask[27:16]);
      end
      if (write_select[V_TIMING]) begin
        v_active <= (v_active & ~write_mask[10:0]) | (write_data[10:0] & write_mask[10:0]);
        v_total <= (v_total & ~write_mask[26:16]) | (write_data[26:16] & write_mask[26:16]);
      end
    end
  end

  for (genvar cam = 0; cam < 4; cam++) begin : g_camera
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cam_base[cam] <= 20'(cam << 12);
        cam_lines[cam] <= 11'd1080;
      end else begin
        if (write_select[CAM_BASE + 4 * cam]) begin
          cam_base[cam] <= (cam_base[cam] & ~write_mask[31:12]) | (write_data[31:12] & write_mask[31:12]);
        end
        if (write_select[CAM_LINES + 4 * cam]) begin
          cam_lines[cam] <= (cam_lines[cam] & ~write_mask[10:0]) | (write_data[10:0] & write_mask[10:0]);
        end
      end
    end
  end

  // Status fields from the other domains
  logic [15:0] slips [4];
  logic [15:0] pictures [4];
  logic [23:0] periods [4];
  logic [7:0]  underflows [4];
  logic [7:0]  axi_err_count;
  logic [31:0] axi_err_addr;

  for (genvar cam = 0; cam < 4; cam++) begin : g_status
    assign slips[cam] = core_stat[cam*16 +: 16];
    assign pictures[cam] = core_stat[64 + cam*16 +: 16];
    assign periods[cam] = core_stat[128 + cam*24 +: 24];
    assign underflows[cam] = vo_stat[cam*8 +: 8];
  end

  assign axi_err_count = core_stat[231:224];
  assign axi_err_addr = core_stat[263:232];

  // Hold off status events until the first snapshots have arrived
  logic [3:0] settle;
  logic       settled;

  assign settled = (settle == 4'(SETTLE_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // Raise an event when a count moves to a new value other than zero. A
  // count that returns to zero is taken as a reset of its own domain.
  logic [15:0] slips_seen [4];
  logic [7:0]  underflows_seen [4];
  logic [7:0]  axi_err_seen;
  logic [8:0]  events;

  for (genvar cam = 0; cam < 4; cam++) begin : g_events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slips_seen[cam] <= '0;
        underflows_seen[cam] <= '0;
      end else begin
        slips_seen[cam] <= slips[cam];
        underflows_seen[cam] <= underflows[cam];
      end
    end

    assign events[cam] = settled && (slips[cam] != slips_seen[cam]) && (slips[cam] != 16'd0);
    assign events[5 + cam] = settled && (underflows[cam] != underflows_seen[cam]) && (underflows[cam] != 8'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_err_seen <= '0;
    end else begin
      axi_err_seen <= axi_err_count;
    end
  end

  assign events[4] = settled && (axi_err_count != axi_err_seen) && (axi_err_count != 8'd0);

  // Interrupt status, an event wins over a clear in the same cycle
  logic [8:0] irq_status;
  logic [8:0] irq_clear;

  assign irq_clear = write_select[IRQ_STATUS] ? (write_data[8:0] & write_mask[8:0]) : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Hold the mux select after each change, so that a second write cannot
  // reverse a switch that is still in progress in the glitch-free muxes.
  logic [4:0] switch_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_sd <= 1'b0;
      switch_wait <= '0;
    end else if (switch_wait != 5'd0) begin
      switch_wait <= switch_wait - 5'd1;
    end else if (sel_sd != ctrl[1]) begin
      sel_sd <= ctrl[1];
      switch_wait <= 5'(SWITCH_HOLD - 1);
    end
  end

  // Read values by slot
  logic [31:0] read_value [SLOTS];

  assign read_value[ID] = ID_VALUE;
  assign read_value[CTRL] = {29'd0, ctrl};
  assign read_value[IRQ_STATUS] = {23'd0, irq_status};
  assign read_value[IRQ_ENABLE] = {23'd0, irq_enable};
  assign read_value[AXI_ATTR] = {10'd0, axi_attr};
  assign read_value[AXI_ERR_COUNT] = {24'd0, axi_err_count};
  assign read_value[AXI_ERR_ADDR] = axi_err_addr;
  assign read_value[THRESHOLD] = {20'd0, threshold};
  assign read_value[H_TIMING] = {4'd0, h_total, 4'd0, h_active};
  assign read_value[V_TIMING] = {5'd0, v_total, 5'd0, v_active};
  assign read_value[UNDERFLOW] = vo_stat;

  for (genvar cam = 0; cam < 4; cam++) begin : g_read
    assign read_value[CAM_BASE + 4 * cam] = {cam_base[cam], 12'd0};
    assign read_value[CAM_LINES + 4 * cam] = {21'd0, cam_lines[cam]};
    assign read_value[CAM_PERIOD + 4 * cam] = {8'd0, periods[cam]};
    assign read_value[CAM_COUNT + 4 * cam] = {slips[cam], pictures[cam]};
  end

  // Read mux, an unmapped word selects nothing and reads 0
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_data = read_data | (data_select[slot] ? read_value[slot] : 32'd0);
    end
  end

  // Load hrdata at the end of the wait state
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (data_capture && !data_write) begin
      hrdata <= read_data;
    end
  end

  // Configuration toward the other domains
  assign core_cfg = {v_total, v_active, h_active,
                     cam_lines[3], cam_lines[2], cam_lines[1], cam_lines[0],
                     cam_base[3], cam_base[2], cam_base[1], cam_base[0],
                     axi_attr, threshold, ctrl[2], ctrl[1], ctrl[0]};
  assign cap_cfg = {ctrl[1], ctrl[0]};
  assign vo_cfg = {v_total, v_active, h_total, h_active, ctrl[2], ctrl[1], ctrl[0]};

endmodule
