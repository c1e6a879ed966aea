include = ["signoff/fre_combine.limits.toml", "signoff/fre_combine.power.toml"]
design = "designs/fre_combine.json"

[files]
synth = "build/fre_combine/1_synth.v"
def = "build/fre_combine/6_final.def"
gds = "build/fre_combine/6_final.gds"

# the project's own deck: metal spacing over the whole die, short edges
# included, which the flow's deck passes over (rules/metal_spacing.drc)
[decks]
own = ["rules/metal_spacing.drc"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fre_combine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_combine.shift.sdc"]

# port budgets, derived in the combine's port constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "seq_ready"
output_ns = [0.0, 0.533]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.533]

[[timing.port]]
name = "out_ready"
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
  "rtl/fre_lane.sv",
  "rtl/fre_lane_accumulator.sv",
  "rtl/fre_lane_corner_turn.sv",
  "rtl/fre_lane_rotator.sv",
  "rtl/fre_lane_schedule.sv",
  "rtl/fre_lane_tile_banks.sv",
  "rtl/fre_lane_transform.sv",
  "rtl/fre_output.sv",
  "rtl/fre_receiver.sv",
  "rtl/fre_registers.sv",
  "rtl/fre_sequencer.sv",
  "rtl/fre_status.sv",
  "rtl/fre_sync.sv",
  "rtl/fre_tile_params.sv",
  "rtl/fre_top.sv",
  "rtl/fre_weight_commit.sv",
  "tb/fre_tb.sv",
  "tests/fre_checked_tb.sv",
]
plusargs = ["+test=shift_mode"]

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after global placement, so the netlist's scan muxes are compared with scan_en low"

# supply
# The combine has no sources of its own: its grid is fed over its block pins on M6.
[power]
mode = "func"
