# the simulator from a random two-state start of every register and latch in the top: file list, bench top, seed
simulate_random_start = poppy sim --timescale 1ns/1ps --two-state=random:$(3) --two-state-module rxbb -f $(1) --top $(2) \
    --seed $(3)
