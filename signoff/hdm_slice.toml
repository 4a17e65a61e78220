include = "signoff/hdm_slice.limits.toml"
design = "designs/hdm_slice.json"

[files]
synth = "build/hdm_slice/synth.v"
def = "build/hdm_slice/final.def"
gds = "build/hdm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_slice_shift.sdc"]

# both sides of every slice port are registered, so each side gets half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
