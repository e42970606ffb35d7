// Guntur-FRC shared constants

package guntur_pkg;

  // Segment width in pixels (4, 8 or 16)
  localparam int SEG_W = 8;

  // Cameras, staging slots and output queue depth
  localparam int CAMS = 4;
  localparam int CAM_SLOTS = 64;
  localparam int OQ_DEPTH = 48;

  // Capture queue marker words: Y0 byte is 0xFF, kind in bits 15:8, line in bits 31:16
  localparam logic [7:0] MARK_Y = 8'hFF;
  localparam logic [7:0] MARK_PIC_START = 8'h01;
  localparam logic [7:0] MARK_LINE_START = 8'h02;
  localparam logic [7:0] MARK_PIC_END = 8'h03;
  localparam logic [7:0] MARK_PIC_ABORT = 8'h04;

  // Ring layout in DRAM
  localparam logic [31:0] LINE_STRIDE = 32'h0000_1000;
  localparam logic [31:0] PIC_STRIDE = 32'h0044_0000;

  // Blanking levels
  localparam logic [7:0] BLACK_Y = 8'h10;
  localparam logic [7:0] BLACK_C = 8'h80;

  // Scheduler margins in output lines
  localparam int OVERTAKE_MARGIN_LINES = 16;
  localparam int TRAIL_SHORTEN_LINES = 32;
  localparam int TRAIL_LEAD_LINES = 19;

endpackage
