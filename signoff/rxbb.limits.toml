kind = "block"
kit = "ihp-sg13g2"

# ceiling on the synthesized size of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

# 3% static drop per rail, shared 1.5% slice and 1.5% top
[limits]
ir_drop_pct = 1.5

# signals up to TopMetal1, TopMetal2 for power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# bound on every crossing between clock domains and on asynchronous inputs
[timing]
max_delay_ns = 8.0

# 124.8 MHz ADC word clock, full rate
[[timing.clock]]
name = "clk_fs"
modes = ["full"]
period_ns = 8.013
uncertainty_ns = [0.05, 0.241]

# 62.4 MHz, narrow rate
[[timing.clock]]
name = "clk_fs2"
modes = ["narrow"]
period_ns = 16.026
uncertainty_ns = [0.05, 0.481]

# 38.4 MHz from the MAC
[[timing.clock]]
name = "clk_sys"
modes = ["full", "narrow"]
period_ns = 26.042
uncertainty_ns = [0.05, 0.782]

# 25 MHz from the test pad
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC, source-synchronous to the selected word clock, timed at the clock pin
[[timing.port]]
name = "adc_*"
modes = ["full"]
input_ns = [0.3, 2.8]
against = "pin"

[[timing.port]]
name = "adc_*"
modes = ["narrow"]
input_ns = [0.3, 5.6]
against = "pin"

# MAC command and receive streams, across the die
[[timing.port]]
name = "cmd_*"
modes = ["full", "narrow"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 11.7]

[[timing.port]]
name = "rx_*"
modes = ["full", "narrow"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 11.7]

# scan chains from and to the test pads
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one preamble symbol per 124 cycles: the workload's clock cycles per soft symbol
[[goal]]
figure = "bench_symbol_cycles"
min = 123.5
max = 124.5

# outline: width set by the south row of the ADC corner and the macros, 4,186.56 um; height the
# band of 400.68 um below the slice row and the margins, with the slice at the ceiling above
# (638.82 um), 1,084.86 um
[[goal]]
figure = "die_area_um2"
max = 4541900
