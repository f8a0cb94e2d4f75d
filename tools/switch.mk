# delay-annotated simulation of a netlist: file list, top, plusargs, SDF value (min or max).
# the kit's cell models keep 10 ps, too coarse for the 4.0065 ns half period of clk_fs, so every
# module runs at 1 fs; timing checks stay off, because the synchronizers sample on purpose
# inputs that change at any time, and a notifier would turn them unknown. one thread a run, also
# for the build, since the runs go side by side
simulate_timed = poppy sim --threads 1 --build-threads 1 --timescale-override 1ns/1fs -sdf_mtm $(4) -notimingchecks \
    -f $(1) --top $(2) $(3)

# delays also for the set and reset arcs, which timing leaves out and the simulation needs
switch_sdf_options = -compute_unused_arcs
