include = ["signoff/guntur_frc.limits.toml", "signoff/guntur_frc.power.toml"]
design = "design.json"

# Synthesized netlist and the routed layout from make
[files]
synth = "build/guntur_frc/synth/synth.v"
odb = "build/guntur_frc/finish/guntur_frc.odb"
gds = "build/guntur_frc/finish/guntur_frc.gds"

# Scan chains are stitched in the clock tree stage
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement, so scan_in and scan_out are wired only in the layout"

# Lockup latches between clock trees in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another goes through a lockup latch, so that the shift holds across the tree's skew"

# Constant outputs and unread inputs of the AXI4 and AHB-Lite ports
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst"]
reason = "every transaction uses ID 0 and incrementing bursts of 16-byte beats"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every burst starts on a 16-byte beat boundary"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "a write burst never exceeds 16 beats"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register block never answers with an error, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_rlast"]
reason = "with one ID, responses return in order, and the master counts the beats of each read burst itself"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "only bit 1 tells an error response (SLVERR, DECERR) from OKAY and EXOKAY"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only bit 1, which marks an active transfer, is read"

# Leave out the kit's extra DRC rules, as a release of this size does.
# They run on one core and took most of the 2.9 hours of DRC in the first routed run's sign-off, where they passed.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Sign-off modes, hd first as the main mode
[[mode]]
name = "hd"
sdc = ["constraints/guntur_frc_hd.sdc"]

[[mode]]
name = "sd"
sdc = ["constraints/guntur_frc_sd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guntur_frc_shift.sdc"]

# Clock-domain crossings

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n", "vo_rst_n", "hresetn"]
modes = ["shift"]
reason = "under test_mode each reset synchronizer passes its reset input straight through, so that the tester drives every reset directly; the tester holds the resets released while it shifts and changes them only with the test clock stopped"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["hd", "sd"]
reason = "scan_out follows the last flop of its chain and is read by the tester only in the shift mode, where the test clock drives that flop; in hd and sd the chip leaves it unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "vo_rst_n", "hresetn"]
to = ["u_clock_reset.*"]
reason = "each reset input is asserted asynchronously and reaches only the two-flop reset synchronizers of its domain and of the glitch-free mux inputs"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_registers.*", "hrdata*", "hreadyout*"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, and hresetn sets the hreadyout flop while it is low, so the register port's address phase, data phase, hrdata and hreadyout flops see hresetn as an hclk input"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_release.held*", "u_clock_reset.u_vo_reset.held*"]
to = ["g_output_queue[*].u_queue.u_rd_reset.*", "g_output_queue[*].u_queue.u_wr_reset.*"]
reason = "each output queue is cleared when either side is reset, so the synchronized reset of one side enters a reset synchronizer on the other"

[[crossing]]
scheme = "synchroniser"
from = [
    "g_capture[*].u_queue.close_cross*",
    "g_capture[*].u_queue.end_cross*",
    "g_capture[*].u_queue.pic_cross*",
    "g_capture[*].u_queue.g_pointer_sync[*].u_rd_gray_sync.d*",
    "g_capture[*].u_queue.g_pointer_sync[*].u_wr_gray_sync.d*",
    "g_capture[*].u_queue.rd_ack*",
    "g_capture[*].u_queue.rd_hold*",
    "g_capture[*].u_queue.u_wr_ack_sync.d*",
    "g_capture[*].u_queue.u_wr_hold_sync.d*",
    "g_output_queue[*].u_queue.g_rd_sync[*].u_sync.d*",
    "g_output_queue[*].u_queue.g_wr_sync[*].u_sync.d*",
    "ras_line_toggle*",
    "ras_pic_toggle*",
    "reg_sel_sd*",
    "u_cap_cfg_crossing.acknowledge*",
    "u_cap_cfg_crossing.request*",
    "u_core_cfg_crossing.acknowledge*",
    "u_core_cfg_crossing.request*",
    "u_core_stat_crossing.acknowledge*",
    "u_core_stat_crossing.request*",
    "u_vo_cfg_crossing.acknowledge*",
    "u_vo_cfg_crossing.request*",
    "u_vo_stat_crossing.acknowledge*",
    "u_vo_stat_crossing.request*",
]
reason = "picture and line event toggles, Gray-coded queue pointers, the reset handshake of each capture queue, the SD select, and the request and acknowledge of each word crossing, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cap_cfg_crossing.hold*", "u_core_cfg_crossing.hold*", "u_vo_cfg_crossing.hold*", "u_core_stat_crossing.hold*", "u_vo_stat_crossing.hold*"]
reason = "each word crossing holds its snapshot while the request crosses, and the destination loads it only on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["g_output_queue[*].u_queue.entry*"]
reason = "an output queue entry is read only after the Gray write pointer that covers it has passed the synchronizer, and is not written again until the read pointer has come back"
