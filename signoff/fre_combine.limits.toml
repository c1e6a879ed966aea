# Antwren-FRE combine partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 19,000 cells; ceiling
cells = 38000

[limits]
# 2% a rail in all, of which 0.5% inside a partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 1.4
fakeram_256x64 = 0.8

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

# outline at RTL freeze: 80.406 x 235.44 um, the combine's 54% utilization
[[goal]]
figure = "die_area_um2"
max = 18931
