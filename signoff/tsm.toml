include = "signoff/tsm.limits.toml"
design = "design.json"

[files]
synth = "build/tsm/1_synth.v"
odb = "build/tsm/6_final.odb"
gds = "build/tsm/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsm_shift.sdc"]
