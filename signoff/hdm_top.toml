include = "signoff/hdm_top.limits.toml"
design = "designs/hdm_top.json"

[files]
synth = "build/hdm_top/synth.v"
def = "build/hdm_top/final.def"
gds = "build/hdm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_top_shift.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/hdm_top_sleep.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
