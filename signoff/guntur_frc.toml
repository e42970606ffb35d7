include = "signoff/guntur_frc.limits.toml"
design = "design.json"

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
