// Staging banks

module staging
  import guntur_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  output logic [255:0] rd_data
);

  // Give reads priority over fills
  assign fill_ready = !rd_req;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_fill;
    logic       bank_en;
    logic [7:0] bank_addr;

    assign bank_fill = fill_valid && !rd_req && (fill_half == (b >= 2));
    assign bank_en = rd_req || bank_fill;
    assign bank_addr = rd_req ? rd_addr : fill_addr;

    staging_ram u_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (bank_en),
      .wr      (!rd_req),
      .addr    (bank_addr),
      .wr_data (fill_data[(b % 2)*64 +: 64]),
      .rd_data (rd_data[b*64 +: 64])
    );
  end

endmodule
