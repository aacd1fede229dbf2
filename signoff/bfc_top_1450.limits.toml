# Blueberry-FC top level, 1.45 GHz grade: the specification's limits with the core clock at 1.45 GHz
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6897
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# port budgets by interface and mode
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 5.0

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
load_ff = 15.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: records merged or inserted per clock, and the fixed latency
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# outline fixed at RTL freeze: 723.456 x 327.000 um, 2.21:1 west to east
[[goal]]
figure = "die_area_um2"
min = 236560
max = 236580
