# ECO 3 (release 2.3): the group queue's admission, the refusals that count toward STALL_ERROR and the ENABLE
# edge at a core reset's release, mended in metal only on release 2.2's final layout with the derivative's
# spare cells; the derivative's limits, modes, constraints and crossings
include = "signoff/ffbp_engine_four_lanes.limits.toml"
design = "build/eco3/design.json"

[vars]
build = "build/eco3/flow"
release = "build/eco2/flow"

[files]
synth = "build/eco3/synth/synth.v"
def = "$build/finish.def"
gds = "$build/ffbp_engine_four_lanes_eco3.gds"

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
workload = "+test=workload +cases=build/eco3/src/tests/cases/"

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

[[crossing]]
scheme = "synchroniser"
from = ["spare_111_flop_0"]
reason = "STATUS.CHILD_HELD (u_sequencer.child_held, which ECO 2 put on the spare flop spare_111_flop_0), a status level like the other flags, enters the register domain through its own two-flop synchronizer"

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

# the change on release 2.2's final layout: spares reconnected in M1 to M4 and their vias, nothing else
[frozen]
start = "$release/finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: the spare cells keep their places and the base layers, ports, clock tree and every layer from V4 up stay as released in 2.2"

# bounds derived from the change before the first sign-off run (doc/spec.rst, ECO 3)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42

# planted faults in the mended logic of the patched copy, which the patched bench must catch
[[fault]]
patch = "tests/cases/eco3_last_group_push.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_stall_unknown_group.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3_enable_in_tree_reset.patch"
fails = "bench"
