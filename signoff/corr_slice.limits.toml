kind = "block"
kit = "ihp-sg13g2"

# ceiling on the synthesized size: twice the first estimate of 15,000 cells
cells = 30000

# 3% static drop per rail, shared 1.5% slice and 1.5% top
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 124.8 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_fs"
modes = ["full"]
period_ns = 8.013
uncertainty_ns = [0.05, 0.241]

# 62.4 MHz
[[timing.clock]]
name = "clk_fs2"
modes = ["narrow"]
period_ns = 16.026
uncertainty_ns = [0.05, 0.481]

# 25 MHz scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline: the 3:2 rectangle at 52% starting utilization of the release 1.2 netlist (307,701 um2 of
# cells and macro) is a die of 952.56 x 635.04 um (604,914 um2); the ceiling admits one row more,
# 958.23 x 638.82 um, for a netlist up to about 1% larger
[[goal]]
figure = "die_area_um2"
max = 612200
