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
