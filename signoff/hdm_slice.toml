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

# the power window is the transform of a dense random frame, as at the top
[power]
from_ns = "transform_from_ns"
to_ns = "transform_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after the first global placement"

# the kit's SRAM view gives A_DOUT a capacitance limit of 6.4e-14 pF, which no
# wire meets. Its delay tables end at 0.064 pF, the limit that was meant.
[[timing.macro_pin]]
name = ["g_bank*.u_sram.u_macro/A_DOUT*"]
reason = "The SRAM view gives A_DOUT a capacitance limit of 6.4e-14 pF, below any wire, while its delay tables end at 0.064 pF. Each read pin drives one capture flop beside it, at most 7 fF in all."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The reset bypass for scan lies in the top's test access, so the slice reads nothing from its own test_mode port. The port is kept because the interface lists it."

# committed hand-off views, against those that make handoff-slice-views writes from this layout
[[rebuilt]]
committed = "views/hdm_slice.lef"
built = "build/handoff/views/hdm_slice.lef"

[[rebuilt]]
committed = "views/hdm_slice_*.lib"
built = "build/handoff/views/hdm_slice_*.lib"

[[rebuilt]]
committed = "views/hdm_slice_*.sdc"
built = "build/handoff/views/hdm_slice_*.sdc"

# the fault bench writes stuck-at and coupling faults into single SRAMs, which
# no run of the main bench may do, and expects BIST to fail on exactly those
[[fault]]
patch = "tests/faults/bist_compare_off.patch"
command = "make -f tb/bench.mk bist-fault"
says = "FAIL stuck-at 0 in slice 0 bank 1"
