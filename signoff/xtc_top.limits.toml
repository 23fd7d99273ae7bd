# xtc_top: the top level's part of the specification

kind = "block"
kit = "asap7"
cells = 36000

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
name = ["core_clk", "lane*_clk"]
modes = ["func"]
period_ns = 0.9033

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.8066

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["lane*_soft*", "lane*_dec*"]
modes = ["func"]
input_ns = [0.080, 0.380]
against = "pin"

[[timing.port]]
name = ["lane*_det*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 2.0 }

[[goal]]
figure = "bench_throughput_gsps"
min = 425.0

# Outline frozen with the RTL: 772.416 x 137.970 um
[[goal]]
figure = "die_area_um2"
max = 106571
