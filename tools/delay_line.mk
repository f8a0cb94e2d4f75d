# simulation of the sources with one module's instances in two states from a random start (the simulator's
# trial option), that module's delays and specify blocks dropped so that a bench can draw its state again
# with the draw_new_state macro of delay_line_state.svh; one thread a run, also for the build: file list, top, seed (of the bench and of the
# start state), module
simulate_two_state = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) \
    --two-state=random:$(3) --two-state-module $(4) --two-state-untimed
