Excepted endpoints of release 2.1's top
=======================================

The sign-off report of the ECO top gives 2,595 excepted endpoints where release 2.0's top gives 2,597. The figure
comes from the ``exceptions`` check, which counts the endpoints that each exception of each mode covers at the slow
corner and adds them up. The ``record`` check then holds it against ``runs/signoff.csv``. The two endpoints that
the ECO loses are one pin, ``RESET_B`` of ``u_rate_mux.fs2_stage2$_DFF_NN0_``, counted once under each of two
exceptions of the shift mode. The difference is right.

Cause
-----

In release 2.0 the pin is driven by ``u_fs2_rst_sync``. In full and narrow rate it takes the synchronizer's second
stage, and the pin is timed for recovery and removal against ``clk_fs2`` with no exception. In shift the
synchronizer's output mux passes the joint reset straight through, so both reset ports reach the pin as an
asynchronous input. There it is covered by the bound on the resets (``set_max_delay 8.0 -from $resets``, line 52
of the shift constraints) and by the hold exclusion that goes with it (``set_false_path -hold -from $resets``, line
59). One pin under two exceptions makes two excepted endpoints.

The ECO joins the pin to the tie net ``net13918``. The timer sees a constant 1 there, so no path ends at the pin in
any mode. Shift loses it under both exceptions, and full and narrow only lose it as a timed pin. Nothing else
changes. The audit files of the two runs differ only in that pin and in the order of some lines.

.. list-table::
   :header-rows: 1

   * - Mode
     - Excepted endpoints, 2.0
     - Excepted endpoints, 2.1
     - Timed pins, 2.0
     - Timed pins, 2.1
   * - full
     - 365
     - 365
     - 8,757
     - 8,756
   * - narrow
     - 365
     - 365
     - 8,757
     - 8,756
   * - shift
     - 1,867
     - 1,865
     - 8,724
     - 8,723
   * - all
     - 2,597
     - 2,595
     - 
     - 

The timed pins come from the audit file and are not the report's ``timed_endpoints`` figure, which this run did
not produce. That figure in ``runs/signoff.csv`` is three lower for the ECO (26,151 against 26,154), one pin in
each mode, which fits.

The patched synthesis netlist, which sign-off uses for its size and equivalence checks, is not read by
``exceptions``. Its inputs are the layout's DEF, the mode constraints, the design description and the slice views.
In that netlist the flop is named ``u_rate_mux.fs2_stage2$_DFF_N_`` and its ``RESET_B`` is tied high as well, so
the two ECO netlists agree about the pin. The layout keeps release 2.0's instance name.

Report lines
------------

.. code-block:: text

   release 2.0
   PASS  exceptions   3 of 3 items passed, 131 s
   figures: exceptions=34 excepted_endpoints=2597 max_delays_ns=8
   covers  set_max_delay   /work/wt-misc/constraints/rxbb_shift.sdc:52  930
   covers  set_false_path  /work/wt-misc/constraints/rxbb_shift.sdc:59  930

   release 2.1
   PASS  exceptions   3 of 3 items passed, 128 s
   figures: exceptions=34 excepted_endpoints=2595 max_delays_ns=8
   covers  set_max_delay   /work/wt-misc/constraints/rxbb_shift.sdc:52  929
   covers  set_false_path  /work/wt-misc/constraints/rxbb_shift.sdc:59  929

   diff of the shift audit, 2.0 against 2.1
   < data_pin  u_rate_mux.fs2_stage2$_DFF_NN0_/RESET_B
   < timed     u_rate_mux.fs2_stage2$_DFF_NN0_/RESET_B

The path on release 2.0's layout in shift, at the slow corner with the sign-off run's SPEF:

.. code-block:: text

   Startpoint: rst_sys_n (input port)
   Endpoint: u_rate_mux.fs2_stage2$_DFF_NN0_
      1.939 ^ _23462_/B (sg13g2_nor2_1)
      2.835 ^ _23487_/X (sg13g2_mux2_1)          u_fs2_rst_sync.rst_out_n
      3.202 ^ u_rate_mux.fs2_stage2$_DFF_NN0_/RESET_B (sg13g2_dfrbpq_2)
      8.000   max_delay
      7.402   data required time
      4.200   slack (MET)
   min: No paths found.

In full rate the same pin starts at ``u_fs2_rst_sync.stage2$_DFF_PN0_`` (recovery against ``clk_fs2``, slack
6.002 ns). On the ECO's layout the pin reads ``logic value 1`` on ``net13918``, and no path is found to it in either
mode.

Commands
--------

.. code-block:: text

   make -j 5 rxbb-eco-gds corr_slice-views
   signoff run signoff/rxbb.toml --only exceptions -j 5 --out build/so_rxbb_x
   signoff run signoff/rxbb_eco.toml --only exceptions -j 5 --out build/so_rxbb_eco_x
   diff build/so_rxbb_x/timing/MODE/slow_1p08V_125C/audit.tsv build/so_rxbb_eco_x/timing/MODE/slow_1p08V_125C/audit.tsv

The paths came from an OpenROAD session on each run's ``layout/final.odb`` with its slow SPEF and the mode's
constraints, with ``report_checks -to`` the pin for the maximum and minimum delays. That script was a scratch file
and is not kept.

Rate mux window bench
---------------------

``make rate-mux-window`` was run again now that the timed simulation turns on the timing checks at the two
gates' latches, with negative limits, and writes their report beside each log. It passes. The bench applies joint
resets to release 2.0's routed netlist, with ``RESET_B`` of the narrow-rate second stage tied off in a copy. The
resets are swept across a ``clk_fs2`` period in narrow rate (321 a run) and across the last step of a switch to
narrow rate (500 a run). It runs at three corners, with minimum and maximum delays and two phases of ``clk_fs2``.
All 24 runs passed, 9,852 joint resets in all. No run reported a timing-check violation, and no run showed a pulse
under 4.0 ns, an unknown level, both gates open together or an enable change within 0.2 ns of a rising edge at
its gate. The same sweeps on release 2.0's own netlist (``make rate-mux-window-frozen``) gave a setup violation at
``u_rate_mux.u_gate_fs2.u_cell`` in 10 of the 12 narrow-rate runs, so the checks do act. The two fast-corner runs
with minimum delays had no violation. Their nearest changes (0.040 ns before and 0.010 ns after the edge) lie
just outside that corner's window.

.. list-table::
   :header-rows: 1

   * - Corner, delays
     - Narrowest pulse (ns)
     - Nearest enable change before and after a rising edge (ns)
     - Narrow gate passed a pulse after the fall, narrow / switch
     - Latch violations, patched / release 2.0
   * - slow, min
     - 4.0049
     - 7.6358, 8.3881
     - 249 / 313
     - 0 / 2
   * - slow, max
     - 4.0048
     - 7.6278, 8.3957
     - 252 / 319
     - 0 / 2
   * - typical, min
     - 4.0061
     - 7.7749, 8.2485
     - 217 / 235
     - 0 / 2
   * - typical, max
     - 4.0062
     - 7.7694, 8.2534
     - 219 / 239
     - 0 / 2
   * - fast, min
     - 4.0032
     - 7.8566, 8.1691
     - 198 / 189
     - 0 / 0
   * - fast, max
     - 4.0047
     - 7.8526, 8.1728
     - 199 / 192
     - 0 / 2

The figures are the same for both phases. The violations on release 2.0 came from the narrow-rate sweeps alone,
one in each run, and all were setup checks. At the slow corner with maximum delays, for example, the enable fell
0.0624 ns before a rising edge against a setup limit of 0.0872 ns.

.. code-block:: text

   [tchk] timing checks (report-only, unit 1fs): 0 violation(s) on 0 instance(s)
   slow_max, mode narrow, clk_fs2 phase 0.0000 ns: 321 joint resets, 252 let the narrow gate pass a pulse after the fall, 0 opened both gates
   pulses under 4.0 ns: 0 at the rate mux output, 0 at the tree root; narrowest 4.0048 ns
   narrow-rate enable at its gate: nearest change 7.6278 ns before a rising clock edge and 8.3957 ns after one, 0 changes within 0.2 ns of one

The delay files and netlist came from the layout and delay-file steps of ``make rate-mux-switch`` on release 2.0's
database, run by hand. Its simulation lanes were not run. Then ``make -j 5 rate-mux-window`` took 4 min 9 s, and
``make -j 5 rate-mux-window-frozen`` took 4 min 6 s.

Not checked
-----------

- The rest of sign-off was not run again on either top, so ``timed_endpoints`` and ``record`` are as the release
  run left them.
- The bench's verdict comes from its own margins and pulse counts. A latch violation is printed in the log but
  would not fail the run by itself. On release 2.0 the same runs also failed on the 0.2 ns margin.
- The window bench ran on release 2.0's netlist with the pin tied in a copy, not on the ECO's database.
