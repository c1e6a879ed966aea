# Antwren-FRE top: the specification's limits
kind = "block"
kit = "asap7"

# planned 10,000 cells of the top's own; ceiling
cells = 20000

[limits]
# 2% a rail in all, of which 1.5% in the top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west stream
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.356]

# east stream
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# AXI4-Lite, on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

# one tile per 16,384 cycles, from the workload run's FIGURE tile_cycles
[[goal]]
figure = "bench_tile_cycles"
max = 16384

# outline at RTL freeze: 420.39 x 560.52 um, the partitions' outlines with
# channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 235637
