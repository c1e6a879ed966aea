include = ["signoff/fre_lane.limits.toml", "signoff/fre_lane.power.toml"]
design = "designs/fre_lane.json"

[files]
synth = "build/fre_lane/1_synth.v"
def = "build/fre_lane/6_final.def"
gds = "build/fre_lane/6_final.gds"

# the project's own deck: metal spacing over the whole die, short edges
# included, which the flow's deck passes over (rules/metal_spacing.drc)
[decks]
own = ["rules/metal_spacing.drc"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fre_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_lane.shift.sdc"]

# port budgets, derived in the lane's port constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "seq_headroom*"
output_ns = [0.0, 0.533]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "wt_*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.533]

# Scan ports: the top keeps 40% of the shift period outside its pins and 20% for
# its scan wiring, and in functional mode the data ports' split
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.533]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the combine's memory, for the top's testbench that tests the lane in place
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the top-level testbench with checks bound to the macros and clock gates, in
# shift mode and idle windows
[[extra_bench]]
top = "fre_checked_tb"
files = [
  "rtl/fre_channel.sv",
  "rtl/fre_clock_mux.sv",
  "rtl/fre_clock_reset.sv",
  "rtl/fre_combine.sv",
  "rtl/fre_combine_accumulate.sv",
  "rtl/fre_combine_inverse.sv",
  "rtl/fre_combine_output.sv",
  "rtl/fre_output.sv",
  "rtl/fre_receiver.sv",
  "rtl/fre_registers.sv",
  "rtl/fre_sequencer.sv",
  "rtl/fre_sram_256x64.sv",
  "rtl/fre_status.sv",
  "rtl/fre_sync.sv",
  "rtl/fre_tile_params.sv",
  "rtl/fre_top.sv",
  "rtl/fre_weight_commit.sv",
  "tb/fre_tb.sv",
  "tests/fre_checked_tb.sv",
]
plusargs = ["+test=shift_mode"]

# the lane alone, with a start held from the last column pass of a period
[[extra_bench]]
top = "fre_lane_start_tb"
files = ["tests/fre_lane_start_tb.sv"]
plusargs = ["+test=start"]

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after global placement, so the netlist's scan muxes are compared with scan_en low"

# supply
# The lane has no sources of its own: its grid is fed over its block pins on M6.
[power]
mode = "func"
