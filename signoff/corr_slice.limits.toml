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

# outline at RTL freeze: 912.87 x 608.58 um, the 3:2 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 555600
