# xtc_lane: the lane partition's part of the specification

kind = "block"
kit = "asap7"
cells = 54000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["core_clk", "lane_clk"]
modes = ["func"]
period_ns = 0.9033

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Outline frozen with the RTL: 85.968 x 92.880 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 7985
