Slice sign-off
==============

The whole sign-off of the slice was run on the routed layout (``build/corr_slice/final.def``),
its GDS and the synthesized netlist, with four cores, in about seven and a half minutes. The
layout came from the flow with the 600 um clock tree of the clock tree record, through global
route, detailed route, fill and the GDS merge.

Result
------

Every layout, timing, deck and function check that the slice can pass on its own passed. The
verdict was FAIL on three checks:

.. code-block:: text

   FAIL  coverage     fail branches: 86.047 % (at least 90), 37 of 43 covered
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
                      fail control: 50 % (at least 70), 10 of 20 caught
   ERROR record       runs/signoff.csv has no row for corr_slice

The slice has no bench of its own and is tested where it stands, through the top's testbench
(all four copies, ten runs). Coverage misses the six case items of the accumulator's right
shift for ``ACC_SHIFT`` 1 to 6, which no run sets. The mutant survivors lie in the clock-gate
enable of the slice, in the noise sum's first-block flag and in the resets of two control
registers. Both checks need bench runs, not layout work, and stay open items of the slice. The
record check was answered by a second run with ``--record``, which wrote ``runs/signoff.csv``
and failed on coverage and mutants alone.

Timing
------

Slacks in ns from sign-off, with extracted parasitics (maximum RC at the slow corner, minimum
at the fast one) and 5% derates. The setup columns take in recovery and output setup, the hold
columns removal and output hold. No endpoint fails, so the total negative slack is 0 throughout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - full
     - +0.980
     - +4.100
     - +0.303
     - +0.167
     - +0.087
   * - narrow
     - +8.753
     - +11.873
     - +0.303
     - +0.167
     - +0.087
   * - shift
     - +27.096
     - +28.128
     - +0.303
     - +0.167
     - +0.087

The worst full-rate setup path runs from ``eng_valid`` into the noise sum. The worst hold is
``pass2_buffer`` into ``B_ADDR[7]`` of the accumulator macro at the fast corner.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mean clock arrival, slow / typical / fast
     - 1.010 / 0.641 / 0.426 ns
   * - clock skew between registers
     - 37 ps
   * - port register skew, worst corner
     - 23 ps (limit 500 ps)
   * - clock slew at typical
     - 54.5 ps (limit 150 ps)
   * - static drop, VDD / VSS
     - 0.040% / 0.035% (limit 1.5%)
   * - power, full-rate workload at typical
     - 5.34 mW
   * - router violations, KLayout deck markers, LVS faults, antenna nets
     - 0, 0, 0, 0
   * - cell area without fill, utilization with the macro
     - 241,377 um2, 62.3%

Not checked
-----------

The drop was computed with the supply fed over all 36 TopMetal1 pin shapes of each net, as the
top will feed them. Density rules were not run. The accumulator macro is a black box for the
decks. Equivalence rests on random simulation for 86 of 8,384 compare points (the code weight
register). The slice views were not judged against the layout by sign-off.

Third run
---------

After the slice's own bench was added and ``eng_i`` and ``eng_q`` were given an asynchronous reset,
the slice was rebuilt and its whole sign-off run again with ``--record`` (8 cores, 4 min 52 s).
Every check passed and the verdict was SIGNOFF PASS. Coverage and mutants now pass with both
benches; by the top's bench alone, which is what a release counts, mutants reach 83.3% of all and
50% of control mutants, so the release bar is not met yet. The setup slack rose to +1.242 ns and
the power fell to 4.975 mW with the new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup slack, slow (ns)
     - +0.980
     - +1.242
   * - hold slack, fast (ns)
     - +0.087
     - +0.088
   * - power (mW)
     - 5.34
     - 4.975
   * - cell area without fill (um2)
     - 241,377
     - 240,340
