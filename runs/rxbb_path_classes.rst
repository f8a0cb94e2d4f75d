Worst path of each timing class
===============================

``make path-classes`` times both routed levels flat, the slices with their own netlist and
parasitics, one mode and one corner a session, with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one as flat timing does. For each class it gives the worst setup and
hold slack in ns, with start and end point in ``build/flat/final/path_classes.rpt`` and the full
paths in the per-session reports. The classes together cover every endpoint: at each side the
worst over the classes equals the timer's own worst slack, and the run stops where it does not.

The figures below come from the routed layout of release 1.1, built by ``make`` from commit
1eb006a and read with ``make path-classes``. The worst setup and hold of each mode and corner
equal those of ``make flat-timing`` in the release's ``make signoff`` run.

``full``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - registers clk_fs
     - 1.188
     - 0.286
     - 3.263
     - 0.083
   * - registers clk_fs2
     - 14.468
     - 0.520
     - 15.099
     - 0.169
   * - registers clk_scan
     - no path
     - no path
     - no path
     - no path
   * - registers clk_sys
     - 19.098
     - 0.495
     - 22.963
     - 0.173
   * - registers between clocks
     - 2.846
     - no path
     - 6.252
     - no path
   * - inputs to registers
     - 2.696
     - 0.973
     - 4.030
     - 0.355
   * - registers to outputs
     - 12.173
     - 0.861
     - 13.034
     - 0.317
   * - inputs to outputs
     - no path
     - no path
     - no path
     - no path
   * - top to slices
     - 1.708
     - 0.620
     - 5.717
     - 0.231
   * - slices to top
     - 2.481
     - 0.846
     - 3.263
     - 0.233
   * - recovery and removal
     - 1.539
     - 0.686
     - 5.286
     - 0.210
   * - clock gating
     - 1.914
     - 1.129
     - 3.530
     - 0.404
   * - ends without a check
     - 5.319
     - no path
     - 6.899
     - no path

``narrow``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - registers clk_fs
     - 6.983
     - 0.511
     - 7.475
     - 0.167
   * - registers clk_fs2
     - 6.244
     - 0.286
     - 7.027
     - 0.083
   * - registers clk_scan
     - no path
     - no path
     - no path
     - no path
   * - registers clk_sys
     - 19.098
     - 0.495
     - 22.963
     - 0.173
   * - registers between clocks
     - 2.846
     - no path
     - 6.252
     - no path
   * - inputs to registers
     - 7.670
     - 0.971
     - 9.003
     - 0.355
   * - registers to outputs
     - 12.173
     - 0.861
     - 13.034
     - 0.317
   * - inputs to outputs
     - no path
     - no path
     - no path
     - no path
   * - top to slices
     - 9.481
     - 0.620
     - 13.490
     - 0.231
   * - slices to top
     - 6.244
     - 0.846
     - 7.027
     - 0.233
   * - recovery and removal
     - 4.730
     - 0.686
     - 6.384
     - 0.210
   * - clock gating
     - 3.168
     - 1.129
     - 3.530
     - 0.404
   * - ends without a check
     - 5.319
     - no path
     - 6.899
     - no path

``shift``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - registers clk_fs
     - 6.983
     - 0.511
     - 7.475
     - 0.167
   * - registers clk_fs2
     - 14.468
     - 0.520
     - 15.099
     - 0.169
   * - registers clk_scan
     - 17.530
     - 0.286
     - 18.308
     - 0.083
   * - registers clk_sys
     - no path
     - no path
     - no path
     - no path
   * - registers between clocks
     - 5.905
     - no path
     - 7.287
     - no path
   * - inputs to registers
     - 6.353
     - 0.708
     - 6.602
     - 0.220
   * - registers to outputs
     - 22.232
     - 0.771
     - 26.490
     - 0.300
   * - inputs to outputs
     - no path
     - no path
     - no path
     - no path
   * - top to slices
     - 32.736
     - 0.620
     - 36.745
     - 0.231
   * - slices to top
     - 17.530
     - 0.846
     - 18.308
     - 0.233
   * - recovery and removal
     - 4.362
     - no path
     - 5.928
     - no path
   * - clock gating
     - 3.168
     - 0.936
     - 3.530
     - 0.312
   * - ends without a check
     - no path
     - no path
     - no path
     - no path

"No path" means that the class is empty in that mode. ``clk_scan`` reaches the registers in
shift only, and the shift constraints hold ``clk_sys`` at 0. Hold between clocks is cut by the crossings'
constraints in every mode. In shift the resets reach every flop straight from their ports with
their hold cut, so that mode has no removal check. "Ends without a check" are pins where the
reset ports' 8 ns delay limit ends on a scan bypass mux input, with no setup or hold check of
their own.

The tightest figures:

- Setup, ``full`` at the slow corner, 1.188 ns inside a slice (``u_slice3/eng_pass2`` to
  ``u_noise.noise[35]``). Into the slices 1.708 ns (``slice_code[8]`` to ``u_slice0/code[8]``),
  recovery 1.539 ns (the sample reset synchronizer to ``u_slice3/result_end[4]``), clock gating
  1.914 ns (``rake_start`` to the RAKE's base gate).
- Hold, 0.083 ns at the fast corner in every mode, at the enable of a slice's accumulator macro
  (``u_slice0/accumulate_3`` to ``A_MEN``). The ADC capture keeps 0.355 ns.
- Both sample clocks run at the rate mux in every mode, so ``clk_fs2`` paths appear in
  ``full`` and ``clk_fs`` paths in ``narrow`` and ``shift``, inside the mux and its reset
  synchronizer.

Not checked
-----------

The slice classes are taken over the four slices together. The fast corner's parasitics are the
nominal extraction scaled by 0.88, as in sign-off, not a separate extraction.
