Top sign-off
============

The whole sign-off of the top was run on the routed layout (``build/rxbb/final.def``), its GDS
with the four slices merged and the synthesized netlist, with four cores and ``patience = 3``.
Each whole run took about 23 minutes, most of it in the decks, mutants and gate simulation. The
slice's own whole run was made first, on the slice's rebuilt layout, GDS and views.

First runs
----------

A first whole run was stopped after a few minutes, because the slice's layout and views were
rebuilt while it ran and the top's database no longer matched its GDS. Its early checks had
shown that the configuration listed no crossings, and the entries were then written from the
specification's crossing table (synchronizers, resets, held data and the rate mux's enables); a
run of the crossings check alone passed with them.

The second whole run failed four checks:

.. code-block:: text

   FAIL  equiv        fail macros: 8 of 1826 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  rtl          error registers: 122 of 3575 registers' next states are undecided, with differences elsewhere
   FAIL  clocks       fail tree/full: clk_fs2: drives 2 registers with no tree between
                      fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.451 ns (at most 1.2)
   FAIL  levels       fail corr_slice: build/signoff/corr_slice/report.json says FAIL

The slices' chain inputs are tied to 0 in the source and carry the top's chains in the layout.
The inserted scan now holds them at 0 for the comparison, as it holds ``scan_en``; with that,
equivalence passed and the comparison with the RTL proved all but 47 of 12,581 points, which
rest on random cycles. The two clock items were mended in the flow, as the clock tree record
gives. The slice's run failed only its record check, so the top's levels check reads FAIL.

Last run
--------

The third whole run, on the layout with the clock fixes and a placement density of 0.35, passed
29 checks and failed levels alone, for the slice's record check. With ``--record`` it wrote the
top's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - full
     - +1.278
     - +3.368
     - +0.327
     - +0.189
     - +0.064
   * - narrow
     - +1.380
     - +3.550
     - +0.327
     - +0.189
     - +0.064
   * - shift
     - +3.239
     - +3.550
     - +0.166
     - +0.140
     - +0.064

Slacks are in ns and include recovery, removal and the port checks; no endpoint fails, so the
total negative slack is 0 throughout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells of the top, and of both levels (four slices of 9,804)
     - 24,584 and 63,800
   * - logic cells of both levels, as sign-off counts them
     - 45,879
   * - cell area without fill, utilization of the core
     - 433,455 um2, 74.9%
   * - die
     - 4,186.56 x 1,054.62 um
   * - mean clock arrival, ``clk_fs`` in full rate, slow / typical / fast
     - 3.216 / 2.018 / 1.346 ns
   * - worst port register skew (``clk_scan`` in shift, slow)
     - 0.340 ns (limit 1.2 ns)
   * - clock slew at typical
     - 66.0 ps (limit 150 ps)
   * - power, full-rate workload at typical
     - 45.38 mW
   * - static drop, VDD / VSS
     - 0.082% / 0.067% (limit 1.5%)
   * - router violations, KLayout deck markers, LVS opens and shorts, antenna nets
     - 0, 0, 0, 0
   * - wire length, vias
     - 2,402,324 um, 190,389
   * - mutants caught, all / control
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 99.1%, 98.0%

Not checked
-----------

The top is timed by the slice's Liberty views, not flat; the flat check of the project's own
(``make flat-timing``, ``make clock-insertion``) passed on the same layout. The drop was computed
with the supplies fed over all 39 TopMetal2 pin shapes of each net, and the slices count with the
power of their own run. The memories are black boxes for the decks, and the slice is taken as
clean from its own run. Density rules were not run.

Clean rebuild
-------------

``make signoff`` was then run on clean checkouts, with empty build folders. Both levels were
rebuilt from the sources to byte-identical DEFs, and the sign-off command gave SIGNOFF PASS for
the slice (29 checks, the record check included) and for the top (31 checks, levels included),
since the slice's recorded figures now matched its layout. The first such run, at commit
c4383b1, passed every sign-off check and 13 of its 14 own checks: the rate mux switching
simulation stopped because the typical-corner slice view, which only it reads, was not built
in a clean checkout. The make target was corrected, and the run at commit 687a91e passed
every check, in about 28 minutes on 8 cores.

.. code-block:: text

   SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, rebuilt, faults
