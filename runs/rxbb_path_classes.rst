Worst path of each timing class
===============================

``make path-classes`` times both routed levels flat, the slices with their own netlist and
parasitics, one mode and one corner a session, with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one as flat timing does. For each class it gives the worst setup and
hold slack in ns, with start and end point in ``build/flat/final/path_classes.rpt`` and the full
paths in the per-session reports. The classes together cover every endpoint: at each side the
worst over the classes equals the timer's own worst slack, and the run stops where it does not.

The figures below come from the routed layout of release 1.3, built by ``make`` from the design
files of commit ed356e0 and read with ``make path-classes``. The worst setup and hold of each mode
and corner equal those of ``make flat-timing`` in the release's ``make signoff`` run. The tables
are written from ``path_classes.rpt`` by ``scripts/path_classes_table.py``, which stops on a line
that it cannot read or a class missing from a mode.

.. include:: rxbb_path_classes_tables.rst

"No path" means that the class is empty in that mode. ``clk_scan`` reaches the registers in
shift only, and the shift constraints hold ``clk_sys`` at 0. Hold between clocks is cut by the crossings'
constraints in every mode. In shift the resets reach every flop straight from their ports with
their hold cut, so that mode has no removal check. "Ends without a check" are pins where the
reset ports' 8 ns delay limit ends on a scan bypass mux input, with no setup or hold check of
their own.

The tightest figures:

- Setup, ``full`` at the slow corner, 0.983 ns inside a slice (``u_slice1/u_delay_line.bank[0]``,
  the write bank, through the read select to ``u_tree_q.group_3[9]``). Into the slices 1.246 ns
  (``slice_code[23]`` to ``u_slice0/code[23]``), the ADC capture 1.625 ns, recovery 1.532 ns (the
  sample reset synchronizer to ``u_slice3/result_end[6]``), clock gating 2.198 ns (``rake_start``
  to the RAKE's run gate).
- Hold, 0.076 ns at the fast corner in ``full`` and ``narrow`` and 0.077 ns in ``shift``, at the
  read address of a slice's accumulator macro (``u_slice0/pass2_lag[0]`` to ``B_ADDR[0]``). The
  ADC capture keeps 0.448 ns in ``full``.
- Both sample clocks run at the rate mux in every mode, so ``clk_fs2`` paths appear in
  ``full`` and ``clk_fs`` paths in ``narrow`` and ``shift``, inside the mux and its reset
  synchronizer.

Not checked
-----------

The slice classes are taken over the four slices together. The fast corner's parasitics are the
nominal extraction scaled by 0.88, as in sign-off, not a separate extraction.
