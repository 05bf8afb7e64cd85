include = "signoff/ffbp_engine.limits.toml"
design = "build/eco1/design.json"

[vars]
build = "build/eco1/flow"
release = "build/flow"

[files]
synth = "build/eco1/synth/synth.v"
def = "$build/finish.def"
gds = "$build/ffbp_engine.gds"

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
workload = "+test=workload +cases=build/eco1/src/tests/cases/"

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

# the ECO on release 1.0's final layout: what it adds and removes, and what it must leave alone
[frozen]
start = "$release/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_lane[0].u_lane.saturated$_DFF_P_",
  "g_lane[1].u_lane.saturated$_DFF_P_",
  "g_lane[2].u_lane.saturated$_DFF_P_",
  "u_sequencer.saturated_seen$_DFFE_PP_",
  "u_regs.g_status_sync[7].u_sync.stage1_q$_DFF_P_",
  "u_regs.g_status_sync[7].u_sync.stage2_q$_DFF_P_",
  "_083886_",
  "_083887_",
  "_083888_",
  "_083889_",
]
reason = "the six flip-flops are the new registers of STATUS.SATURATED (three lane events, the sticky flag and its two synchronizer stages), added on clock leaves of their own clock; the four gates are the old fan-in of ahb_hrdata[7], which the new read multiplexer bit replaces"

# bounds derived from the patch before the layout run (runs/eco1.rst)
[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# planted faults in the new logic of the patched copy, which the patched bench must catch
[[fault]]
patch = "tests/cases/eco1_saturation_constant.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_flag_not_cleared.patch"
fails = "bench"
