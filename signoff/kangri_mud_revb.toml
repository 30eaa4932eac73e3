include = "signoff/kangri_mud_revb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kangri_mud/synth.v"
def = "build/kangri_mud_revb/final.def"
gds = "build/kangri_mud_revb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["llr_tdata[127:80]", "llr_tuser[14]", "ahb_hreadyout", "ahb_hresp"]
reason = "LLR slots at and above LANES and bits 127 to 120 are always 0; the AHB slave has no wait states and never errs"
