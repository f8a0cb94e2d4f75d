# gate-level simulation from X with the kit's cell models, timing left out: file list, top, seed
simulate_netlist = poppy sim --timescale 1ns/1ps -nospecify -f $(1) --top $(2) --seed $(3)

# four-state simulation of the sources: file list, top, seed
simulate_four_state = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)
