include = "signoff/palila_rdm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/palila_rdm/base/1_2_yosys.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/palila_rdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palila_rdm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds test_mode and scan_en at 0"
