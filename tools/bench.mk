# the top's testbench on its sources in four states, in the time unit that the sign-off bench takes for files
# without one: file list, top, seed
simulate_bench = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)
