# Sumbing-MC metal-only ECO revision sign-off limits: the same targets as the base revision.
# Setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV: the kit's default corners and derate bar.

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the specification's 50,000 cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static drop at the slow corner, where the targets stand
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# Clocks, by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in the functional mode, from the mean clock arrival at the registers
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# Throughput: 16x16 compound luma blocks with fractional vectors, on cache hits
[[goal]]
figure = "bench_compound16_cycles"
max = 184

# Outline at RTL freeze: 236.79 x 178.74 um die, 232.47 x 174.42 um core at
# 50% starting utilization and 4:3
[[goal]]
figure = "die_area_um2"
max = 42330
