include = "signoff/shp.limits.toml"
design = "design.json"

[files]
synth = "build/shp/synth.v"
odb = "build/shp/final.odb"
gds = "build/shp/final.gds"

[[mode]]
name = "func"
sdc = ["flow/shp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
