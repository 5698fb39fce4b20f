kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS

[[timing.port]]
name = "rv_*"                  # ingress, north edge, range-view backbone abuts
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bev_*"                 # egress, south edge, BEV backbone across a channel
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# LAYERS AND POWER

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.6 }

# THROUGHPUT

[[goal]]
figure = "bench_unit_cycles"   # FIGURE unit_cycles from the sustained workload run
max = 2000

# OUTLINE

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: die 352.998 x 92.340 um, core at 53% starting utilization
max = 32596
