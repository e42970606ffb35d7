// Clock trees and reset synchronizers

module clock_reset (
  input  logic core_clk,
  input  logic cap_hd_clk,
  input  logic cap_sd_clk,
  input  logic vo_hd_clk,
  input  logic vo_sd_clk,
  input  logic hclk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cap_rst_n,
  input  logic vo_rst_n,
  input  logic hresetn,
  input  logic sel_sd,
  output logic clk_core,
  output logic clk_cap,
  output logic clk_vo,
  output logic clk_reg,
  output logic rst_core_n,
  output logic rst_core_edge_n,
  output logic core_run,
  output logic rst_cap_n,
  output logic rst_vo_n,
  output logic rst_reg_n,
  output logic rst_axi_n
);

  // Test clock ahead of every tree
  logic cap_hd_tree;
  logic vo_hd_tree;

  clock_mux_test u_core_test_mux (
    .clk       (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  clock_mux_test u_reg_test_mux (
    .clk       (hclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_reg)
  );

  clock_mux_test u_cap_test_mux (
    .clk       (cap_hd_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (cap_hd_tree)
  );

  clock_mux_test u_vo_test_mux (
    .clk       (vo_hd_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (vo_hd_tree)
  );

  // HD or SD behind each glitch-free mux
  clock_mux_glitchfree u_cap_mux (
    .clk0      (cap_hd_tree),
    .clk1      (cap_sd_clk),
    .rst_n     (cap_rst_n),
    .test_mode (test_mode),
    .sel       (sel_sd),
    .clk_out   (clk_cap)
  );

  clock_mux_glitchfree u_vo_mux (
    .clk0      (vo_hd_tree),
    .clk1      (vo_sd_clk),
    .rst_n     (vo_rst_n),
    .test_mode (test_mode),
    .sel       (sel_sd),
    .clk_out   (clk_vo)
  );

  // Synchronize each reset in its own tree
  logic core_sync_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  // Take the core reset on a clock edge as well, for the flops that the AXI4 protocol state reads.
  // Those flops change only on an edge, so the protocol flops never load a half-cleared request.
  // Sample the synchronizer's output rather than the pin, so that a pulse shorter than a cycle,
  // which clears the synchronizer at once, still reaches the copy.
  sync_bit u_core_run (
    .clk   (clk_core),
    .rst_n (rst_axi_n),
    .d     (core_sync_n),
    .q     (core_run)
  );

  assign rst_core_edge_n = test_mode ? core_sync_n : core_run;

  // Release the core tree at the same edge as that copy, so that no flop on the copy is still held
  // while the logic that drives it runs. The tree still enters reset as soon as the pin falls.
  reset_sync u_core_release (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (core_sync_n),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_cap_reset (
    .clk       (clk_cap),
    .test_mode (test_mode),
    .rst_in_n  (cap_rst_n),
    .rst_out_n (rst_cap_n)
  );

  reset_sync u_vo_reset (
    .clk       (clk_vo),
    .test_mode (test_mode),
    .rst_in_n  (vo_rst_n),
    .rst_out_n (rst_vo_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .test_mode (test_mode),
    .rst_in_n  (hresetn),
    .rst_out_n (rst_reg_n)
  );

  // Reset the AXI4 protocol state only while both resets are asserted
  logic axi_rst_in_n;

  assign axi_rst_in_n = core_rst_n || hresetn;

  reset_sync u_axi_reset (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (axi_rst_in_n),
    .rst_out_n (rst_axi_n)
  );

endmodule
