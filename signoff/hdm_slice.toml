include = "signoff/hdm_slice.limits.toml"
design = "designs/hdm_slice.json"

[files]
synth = "build/hdm_slice/synth.v"
def = "build/hdm_slice/final.def"
gds = "build/hdm_slice/final.gds"

# the slice is laid out on the kit's own LEF, as the top is
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the kit's own release of the cell and SRAM Liberty, which every stage of the
# layout flows reads too
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after the first global placement"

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
