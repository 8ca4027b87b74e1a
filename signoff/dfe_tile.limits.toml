kind = "block"
kit = "asap7"
cells = 54000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.75

[[goal]]
figure = "die_area_um2"
max = 19450
