include = ["signoff/fre_top.limits.toml", "signoff/fre_top.power.toml"]
design = "designs/fre_top.json"

# the build folder, for a run on a build of its own (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/fre_top/1_synth.v"
def = "$build/fre_top/6_final.def"
gds = "$build/fre_top/6_final.gds"

# the project's own deck: metal spacing over the whole die, short edges
# included, which the flow's deck passes over (rules/metal_spacing.drc)
[decks]
own = ["rules/metal_spacing.drc"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top.shift.sdc"]

# ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ctrl_phase is read by the fabric in the same core cycle, like the east stream
[[timing.port]]
name = "ctrl_phase"
output_ns = [0.0, 0.400]

# In functional mode the scan ports get a tenth of the core cycle.
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.089]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.089]

# In shift mode the functional ports keep their budgets on the shift clock, and the
# scan ports get 40% of the shift period each way.
[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "m_axis_tready"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

# hardened partitions, by their routed views
[[macro]]
name = "fre_lane"
lef = "$build/fre_lane/views/routed/fre_lane.lef"
gds = "$build/fre_lane/6_final.gds"
lib = { slow = "$build/fre_lane/views/final/fre_lane_slow.lib", typical = "$build/fre_lane/views/final/fre_lane_typical.lib", fast = "$build/fre_lane/views/final/fre_lane_fast.lib" }

[[macro]]
name = "fre_combine"
lef = "$build/fre_combine/views/routed/fre_combine.lef"
gds = "$build/fre_combine/6_final.gds"
lib = { slow = "$build/fre_combine/views/final/fre_combine_slow.lib", typical = "$build/fre_combine/views/final/fre_combine_typical.lib", fast = "$build/fre_combine/views/final/fre_combine_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronised by two flops, core_rst_n to clk and ctrl_rst_n to the control clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "while the chains shift, the synchroniser flops are chain members behind scan muxes and the resets are held inactive"

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words on a byte address, and the interface specification ignores address bits 1:0"

# the top-level testbench with checks bound to the macros and clock gates, in
# shift mode and idle windows
[[extra_bench]]
top = "fre_checked_tb"
files = ["tb/fre_tb.sv", "tests/fre_checked_tb.sv"]
plusargs = ["+test=shift_mode"]

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after global placement, so the netlist's scan muxes are compared with scan_en low"

# supply
# The top is fed at points every 50 um along each M9 strap, which
# scripts/power_sources.py writes to signoff/fre_top.power.toml from the
# top's DEF.
[power]
mode = "func"
