# Blueberry-FC bank partition, 1.45 GHz grade: the specification's limits with the core clock at 1.45 GHz
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6897
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.022]

# outline fixed at RTL freeze: 160.704 x 155.520 um
[[goal]]
figure = "die_area_um2"
min = 24990
max = 24995
