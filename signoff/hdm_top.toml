include = ["signoff/hdm_top.limits.toml", "signoff/hdm_top.power.toml"]
design = "designs/hdm_top.json"
patience = 3

[files]
synth = "build/hdm_top/synth.v"
def = "build/hdm_top/final.def"
gds = "build/hdm_top/final.gds"

# the top is laid out on the kit's own LEF, whose TopMetal1 pitch and
# TopMetal2 spacing table the stock flow's copy lacks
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
sdc = ["constraints/hdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdm_top_shift.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/hdm_top_sleep.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# An early run before the slice is routed takes the top flow's interim
# abstract with -D slice_views=build/hdm_top/abstract.
[vars]
slice_views = "build/hdm_slice/views"

[[macro]]
name = "hdm_slice"
lef = "$slice_views/hdm_slice.lef"
gds = "build/hdm_slice/final.gds"
lib = { slow_1p08V_125C = "$slice_views/hdm_slice_slow_1p08V_125C.lib", typ_1p20V_25C = "$slice_views/hdm_slice_typ_1p20V_25C.lib", fast_1p32V_m40C = "$slice_views/hdm_slice_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, so the functional logic is compared with scan_en low"

# the two-lane speed grade: two butterfly lanes a slice, and every frame
# transformed and streamed out within the two-lane bound
[[goal]]
figure = "release_lanes"
value = "bench_butterfly_lanes"
min = 2

[[goal]]
figure = "release_frame_cycles"
value = "bench_frame_cycles"
max = 25000

# the power window is the transform of a dense random frame in all four slices
[power]
from_ns = "transform_from_ns"
to_ns = "transform_to_ns"

# over 10,000 cells a release leaves the extra rules out too
[decks]
extra_rules = false

# host port: only NONSEQ and SEQ against IDLE and BUSY matter, and no register holds a field above bit 15
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "HTRANS[1] alone tells a transfer from none, and every register field lies in bits 15:0, so the slave reads neither HTRANS[0] nor HWDATA[31:16]"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_power.u_good_sync.meta"]
reason = "the board's rail monitor, sampled by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["pwr_good"]
to = ["u_power.u_fail_flag.meta", "u_power.u_fail_flag.delay", "u_power.u_fail_flag.flag_n"]
reason = "an unrequested fall sets the fail flag at once, and its release passes the flag's own five stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sync.request", "u_cmd_sync.ack"]
stages = 3
reason = "toggle request from hclk and toggle acknowledge from clk of the command handshake, one stage longer than the live flags so that a reset of the far half is seen no later than the toggle it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sync.live", "u_cmd_sync.core_ready"]
reason = "each half's live flag, on which the other half clears its own toggle at an edge of its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.held_write", "u_cmd_sync.held_wdata", "u_cmd_sync.held_index"]
to = ["u_cmd_sync.access_write", "u_cmd_sync.access_wdata", "u_cmd_sync.access_index"]
reason = "command payload held stable from the request toggle until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.done_rdata"]
to = ["u_ahb.ahb_rdata"]
reason = "read word held stable by the clk side until the host side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n", "u_power.u_fail_flag.meta", "u_power.u_fail_flag.delay", "u_power.u_fail_flag.flag_n"]
reason = "asserted asynchronously and released through the core reset synchronizer, or through the fail flag's own stages where it sets that flag"

[[crossing]]
scheme = "other"
from = ["u_core_reset.rst_n"]
to = ["u_cmd_sync.held_write", "u_cmd_sync.held_wdata", "u_cmd_sync.held_index"]
reason = "the clk domain's reset clears the command payload together with the clk registers that load it; the payload is loaded only on a launch, which waits until the clk half is seen ready again after its reset, so no load meets the release"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_cmd_sync.done_rdata"]
reason = "hresetn clears the read word together with ahb_rdata, the only register that loads it; the word is loaded only by an access, which waits until the hclk half is seen live again after its reset, so no load meets the release"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.state", "u_ahb.ahb_readyout", "u_ahb.ahb_resp", "u_ahb.ahb_rdata", "u_ahb.launch_index", "u_ahb.launch_write", "u_ahb.settle", "u_cmd_sync.request", "u_cmd_sync.live", "u_cmd_sync.ack_last", "u_cmd_sync.u_ready_sync.meta", "u_cmd_sync.u_ready_sync.q", "u_cmd_sync.u_ack_sync.meta", "u_cmd_sync.u_ack_sync.settle", "u_cmd_sync.u_ack_sync.q"]
reason = "the host releases hresetn synchronously to hclk (integration notes, Clocks and resets), so it is the own reset of these hclk registers, and no clk register loads one of them except through a synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice0.scan_in", "u_slice1.scan_in", "u_slice2.scan_in", "u_slice3.scan_in"]
reason = "with scan_en low every scan flop takes its functional input, so scan data reaches the slice chains only in shift, where scan_in is timed against clk"

# committed hand-off views, against those that make handoff-top-views writes from this layout
[[rebuilt]]
committed = "views/hdm_top.lef"
built = "build/handoff/views/hdm_top.lef"

[[rebuilt]]
committed = "views/hdm_top_*.lib"
built = "build/handoff/views/hdm_top_*.lib"

[[rebuilt]]
committed = "views/hdm_top_*.sdc"
built = "build/handoff/views/hdm_top_*.sdc"

[[rebuilt]]
committed = "views/hdm_top.upf"
built = "build/handoff/views/hdm_top.upf"
