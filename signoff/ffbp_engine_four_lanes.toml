# The four-lane derivative: release 1.1's function (release 1.0's RTL with ECO 1) at LANES = 4 on its own outline,
# with release 1.1's modes, constraints, crossings and allowances
include = "signoff/ffbp_engine_four_lanes.limits.toml"
name = "ffbp_engine_four_lanes"
design = "build/four_lanes/design.json"

[vars]
build = "build/four_lanes/flow"

[files]
synth = "$build/synth/synth.v"
def = "$build/finish.def"
gds = "$build/ffbp_engine_four_lanes.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffbp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffbp_engine_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "+test=workload +cases=build/four_lanes/src/tests/cases/"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.flush_request"]
reason = "CTRL.ENABLE, and CTRL.FLUSH qualified by ENABLE clear, enter the core domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.r0", "u_regs.n", "u_regs.p", "u_regs.d_a", "u_regs.d_b", "u_regs.scale"]
reason = "stage registers are held while ENABLE is 1 and copied at the synchronized rising edge of ENABLE"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.flags", "u_sequencer.running", "u_sequencer.flushing", "u_sequencer.beams_done_gray"]
reason = "status levels and the Gray-coded beam count enter the register domain through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.saturated_seen"]
reason = "STATUS.SATURATED, a status level like the other flags, enters the register domain through its own two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "dsc_data[63]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite burst and protection are ignored, SEQ and NONSEQ are taken alike, no register has bits above 23, and descriptor bit 63 is reserved"

# the clock and scan ports in functional mode have the same driver and load as the other ports
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has bits above 23, and unused bits read 0"

# planted faults at the lane count, which the bench at four lanes must catch
[[fault]]
patch = "tests/cases/four_lanes_lane_deal.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/four_lanes_group_width.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/four_lanes_packer_order.patch"
fails = "bench"
