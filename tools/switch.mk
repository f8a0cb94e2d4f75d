# delay-annotated simulation of a netlist: file list, top, plusargs, SDF value (min or max), violation report.
# the kit's cell models keep 10 ps, too coarse for the 4.0065 ns half period of clk_fs, so every
# module runs at 1 fs. timing checks only report, with no notifier, and act only where the SDF keeps
# them, negative limits included. one thread a run, also for the build, since the runs go side by side
simulate_timed = poppy sim --threads 1 --build-threads 1 --timescale-override 1ns/1fs -sdf_mtm $(4) +neg_tchk \
    -tchk_report $(5) -f $(1) --top $(2) $(3)

# the simulator's violation report in the run's log, which must say that its times are in fs: one line for each
# violation at the named cells and a count of the others, which come from the fixed limits that the SRAM
# models carry in their own specify blocks: report, log, cells
switch_violations = grep -q '^\[tchk\] timing checks (.*unit 1fs)' $(2) && awk -F '\t' -v cells='$(3)' \
    'BEGIN { split(cells, names, " "); for (name in names) judged[names[name]] = 1 } \
    NR == 1 { if ($$2 != "instance") { bad = 1; exit 1 } next } \
    { sub(/^rate_mux_switch_tb\.dut\./, "", $$2); gsub(/\\/, "", $$2); sub(/^\$$/, "", $$4) } \
    !($$2 in judged) { others++; next } \
    { count++; printf "timing check violation: %.4f ns, %s at %s, short by %.4f ns\n", $$1 / 1e6, $$4, $$2, $$8 / 1e6 } \
    END { if (NR == 0 || bad) exit 1; \
      printf "timing check report read: %d violations, %d elsewhere not judged\n", count, others }' $(1) >> $(2) \
    || echo "timing check report of $(2) not read" >> $(2)

# delays also for the set and reset arcs, which timing leaves out and the simulation needs
switch_sdf_options = -compute_unused_arcs
