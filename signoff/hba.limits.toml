# Martos-HBA slice, limits of the specification
kind = "block"
kit = "asap7"

# about 46,000 planned cells
cells = 46000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0 }

# signals on M1 to M7, grid alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# flow-update port, west edge
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# report port, east edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one update per cycle on the sustained workload
[[goal]]
figure = "bench_updates_per_us"
min = 1000

# outline fixed at RTL freeze: core 327.456 x 204.660 um (1.6:1, 54% of the frozen netlist's
# cells and macros) inside a 2.16 um margin, so the die is 331.776 x 208.980 um
[[goal]]
figure = "die_area_um2"
max = 69335
