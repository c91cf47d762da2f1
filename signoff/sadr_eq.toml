include = "signoff/sadr_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/8_final.odb"
gds = "build/flow/results/8_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sadr_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sadr_eq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sadr_eq_bist.sdc"]
