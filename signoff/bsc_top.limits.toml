# Knysna-BSC top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = "refresh_strobe"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "code_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_refresh_cycles"
max = 280

[[goal]]
figure = "bench_first_code_cycles"
max = 14

# Outline at 52% utilization of the core less the tile and SRAM outlines,
# from the routed cell area at RTL freeze: 400,220 um2 / 0.52 + 1,969,617 um2
# of outlines with the tile as built
# = 2,739,271 um2 of core, 2,626 x 1,043 um, 2,645 x 1,058 um (2.5:1) with
# the margins.
[[goal]]
figure = "die_area_um2"
max = 2800000
