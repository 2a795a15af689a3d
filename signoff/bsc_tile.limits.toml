# Knysna-BSC lane tile: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at 58% utilization, from the routed cell area at RTL freeze:
# 105,228 um2 / 0.58 = 181,428 um2 of core, 750 x 241.92 um on 64 rows,
# 759.6 x 249.5 um with the margins.
[[goal]]
figure = "die_area_um2"
max = 190000
