Joint reset at the start of narrow rate (R21-3)
===============================================

In a switch to narrow rate the rate mux first closes the full-rate gate, and ``fs2_stage1`` then rises at a falling
edge of ``clk_fs2``. For one ``clk_fs2`` period ``fs2_stage1`` is 1 and ``fs2_stage2`` is 0, both gates are closed and
the sample clock is stopped. In release 2.1 a joint reset clears ``fs2_stage1`` at once through ``u_fs2_rst_sync`` and
the rate select (``u_cfg_transfer.copy_rate``) through ``u_rate_rst_sync``, while ``fs2_stage2`` takes ``fs2_stage1``
at the next falling edge. R21-3 is a clear that reaches ``fs2_stage1`` just after the edge at which ``fs2_stage2``
takes the 1. The D of ``fs_stage1``, the NOR of the select and both narrow-rate stages (``_23490_``,
``sg13g2_nor3_1``), could then rise between the fall of ``fs2_stage1`` and the rise of ``fs2_stage2``, a falling edge
of ``clk_fs`` could take it, and both gates would pass pulses one ``clk_fs`` period later.

The case
--------

Each lane of the switching simulation (``make rate-mux-switch``) now ends with one point of this case, and ``make
rate-mux-start`` runs the case alone with all 24 points in one run for each corner and delay value. The step that
prepares each corner's delay file reads the figures below from it. Times are in ns, from the clock edge of
``fs2_stage2`` unless a path is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, max
     - Typical, max
     - Fast, min
   * - ``fs2_stage1`` clear, ``RESET_B`` to ``Q``
     - 0.5087
     - 0.3183
     - 0.2087
   * - Earliest fall of ``fs2_stage1`` after which ``fs2_stage2`` still takes the 1 (hold less the buffer on its D)
     - -0.1939
     - -0.1226
     - -0.0756
   * - ``fs_stage1`` D rises, from the fall of ``fs2_stage1``
     - 0.8323
     - 0.5301
     - 0.3352
   * - ``fs_stage1`` D falls, from the edge of ``fs2_stage2``
     - 1.1014
     - 0.6912
     - 0.4434
   * - ``fs_stage1`` D rises, from the fall of the select
     - 2.4556
     - 1.5023
     - 0.9636
   * - ``fs_stage1`` setup and hold for a rising D
     - 0.4891, -0.3486
     - 0.2856, -0.2029
     - 0.1641, -0.1170

Each point switches from full to narrow rate through the command stream and waits for the rise of ``fs2_stage1``. The
joint reset is then placed so that ``fs2_stage1`` falls at the point's offset from the next clock edge of
``fs2_stage2``, with the delay from the ports to the clear measured in the run. The 24 offsets run in even steps from
a third of the widest pulse that the two stages can leave at ``fs_stage1``'s D before the earliest clear after which
``fs2_stage2`` still takes the 1, to the end of that pulse. The interface gives no phase between the two ADC clocks,
so ``clk_fs2`` is moved while its gate is closed, and a rising edge at ``fs_stage1``'s clock pin falls on the middle
of that pulse with the flop's window and the simulator's sampling instant inside it. Every edge came where it was
aimed, to the 0.1 ps that the report prints.

The case fails when both enables (``fs_stage2`` and ``fs2_stage2``) are high at once, when both gated clocks are high
at once, on a pulse under 4.0 ns at the rate mux output or the tree root, or when full rate is not back within 2 us.
The first two checks act for the whole run of every lane. Each point reports the times of the clear, of the rise and
fall of ``fs2_stage2``, of the select's arrival at ``fs_stage1``'s D, of the first rise of that D and of
``fs_stage1``.

Release 2.1
-----------

``make rate-mux-start SWITCH_DB=build/rxbb_eco/final.odb SWITCH_BUILD=build/eco_start SWITCH_JOBS=3`` on the first
ECO stage's database (release 2.1) passed at every corner and delay value. ``make rate-mux-r21-case SWITCH_JOBS=3``,
which runs the same on that database and requires the case to fail in all six runs, therefore fails (12 s).

.. code-block:: text

   corner  delays  points  second took the 1  pair 10 to 01  pulse left  widest pulse  select after the pulse  ...
     slow     max      24                 16             16          16        0.4116        1.6343 to 2.0202  ...
     fast     min      24                 16             16          15        0.1616        0.6321 to 0.7988  ...
   narrow start case failures in 0 of 6 runs
   NARROW START CASE PASS
   grep -x 'exit status: [1-9][0-9]*' build/switch/r21_case.log
   make: *** [scripts/switch.mk:128: rate-mux-r21-case] Error 1

.. list-table::
   :header-rows: 1

   * - Corner, delays
     - Points where ``fs2_stage2`` took the 1
     - Widest pulse the stages can leave at the D
     - Select at the D after that pulse ends
     - D rose inside it
     - Both enables high, both gates high, pulses under 4.0 ns
     - Narrowest pulse at the mux output, high / low
   * - slow, min
     - 16 of 24
     - 0.3997
     - 1.62 to 2.00
     - 0
     - 0, 0, 0
     - 4.0049 / 4.0081
   * - slow, max
     - 16 of 24
     - 0.4116
     - 1.63 to 2.02
     - 0
     - 0, 0, 0
     - 4.0048 / 4.0082
   * - typical, min
     - 16 of 24
     - 0.2440
     - 0.96 to 1.19
     - 0
     - 0, 0, 0
     - 4.0069 / 4.0061
   * - typical, max
     - 16 of 24
     - 0.2522
     - 0.97 to 1.21
     - 0
     - 0, 0, 0
     - 4.0068 / 4.0062
   * - fast, min
     - 16 of 24
     - 0.1616
     - 0.63 to 0.80
     - 0
     - 0, 0, 0
     - 4.0032 / 4.0098
   * - fast, max
     - 16 of 24
     - 0.1683
     - 0.63 to 0.80
     - 0
     - 0, 0, 0
     - 4.0047 / 4.0083

Every clear from that earliest one on let ``fs2_stage2`` take the 1, as aimed, and the clears before it left
``fs2_stage2`` at 0. In no point did ``fs_stage1``'s D rise before ``fs2_stage2`` fell one ``clk_fs2`` period later,
so no phase of ``clk_fs`` could have taken a 1 there. The full-rate side then opened as after any joint reset, about
25.7 ns after the edge at the slow corner. A point at the slow corner with maximum delays reads:

.. code-block:: text

   narrow start point 8: aimed -0.1425 ns, clock 1.1402 ns, clear -0.1425 ns, second rose 0.3102 ns,
   second fell 16.3337 ns, stages leave data from 0.6898 ns to 1.1014 ns, select reaches data 2.7357 ns,
   data rose 17.5284 ns, data fell none, sampled rose 25.6945 ns, enables together 0, gates together 0, ...

The select holds the NOR low. Both clears start at the inverter ``_23483_`` that drives the joint reset inside the
block. From there the clear of ``fs2_stage1`` reaches ``_23490_`` in 1.91 ns at the slow corner with maximum delays,
through ``u_fs2_rst_sync.stage2``, a buffer, the scan mux, two buffers and the flop's clear arc. The select's clear
takes 3.91 ns, through ``u_rate_rst_sync.stage2``, a buffer, the scan mux, four buffers, the copy register and three
more buffers. Both narrow-rate stages read 0 at the NOR's inputs for at most 0.82 ns at that corner and 0.33 ns at the
fast one, so the select arrives 1.18 and 0.45 ns after the last such interval closes. The sample clock is stopped
throughout that period, so a rate write cannot move the select either. R21-3 therefore does not arise on release 2.1's
routed top with the simulation's delays.

Attempts
--------

Three attempts were made to fail the case on release 2.1's database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - The case as above, at the three corners with minimum and maximum delays (144 points)
     - No failure. The select reached the D 0.63 to 2.02 ns after the pulse ended.
   * - The widest pulse at the corner with the least margin: fast corner, minimum delays, offsets in 5 ps steps from
       -0.0645 ns, in a scratch copy of the testbench
     - No failure. ``fs2_stage2`` took the 1 from an offset between -0.0595 and -0.0545 ns on, the widest pulse was
       0.163 ns, and the select arrived 0.631 ns after it ended.
   * - A late resolution of ``fs2_stage2``, which the cell models cannot produce: its clock-to-output rise lengthened
       in a scratch copy of the delay file, and the aim moved with it
     - Fails from a lengthening of 1.4 ns at the fast corner with minimum delays (1.3 ns: no failure), 2.5 ns at the
       typical corner with maximum delays (2.0 ns: none) and 3.5 ns at the slow corner with maximum delays (3.0 ns:
       none)

With 2.0 ns more at the fast corner with minimum delays, 6 of the 24 points failed with both enables and both gated
clocks high, the first at 6234.2742 ns, and ``fs_stage1`` rose 1.70 ns after the edge. No pulse under 4.0 ns came
with them, because the OR of the two gated clocks joined the overlapping pulses. This run also shows that the two new
checks fail when the interval is open. Given one such run for each corner and delay value (slow +4.0 ns, typical
+3.0 ns, fast +1.5 and +2.0 ns), the report printed ``narrow start case failures in 6 of 6 runs`` and ``NARROW START
CASE FAIL``, the two lines that ``make rate-mux-r21-case`` requires. With 1.0 ns more at the fast corner, the select
reached the D 0.13 ns before the stages' pulse ended. That pulse of the NOR's output was shorter than its 0.33 ns rise
from the select input, and the simulator's inertial delay removed it.

The case therefore stays a listed miss. On this layout R21-3 needs ``fs2_stage2`` to resolve at least 1.4 ns late,
which only metastability could cause, and the simulation does not model metastability.

Simulation time
---------------

The case adds one switch and one joint reset to each lane, about 0.5 us of simulated time after the lane's other
173 us. ``make rate-mux-switch SWITCH_DB=build/rxbb_eco/final.odb SWITCH_JOBS=2`` took 1,310 s with the case and
1,267 s without it (the same target at the commit before), run side by side while other work loaded the machine, so
the case added about 43 s (3%). ``make rate-mux-start`` takes under 20 s, the layout step included. With the case, the
switching simulation on release 2.1 passed at every corner and delay value, with the same 144 points as above and the
reset sweep's figures unchanged.

Release 2.2
-----------

The second ECO stage's database (release 2.2, ``final.odb`` and ``final.spef`` copied from its build into
``build/rxbb_eco2`` before the runs) keeps both narrow-rate stages' ``RESET_B`` on the tie, so the joint reset clears
only the select. Where the calibration reset finds no clear of ``fs2_stage1``, the case aims the select's clear at
``fs2_stage1``'s D instead, at the same offsets from the edge. ``make rate-mux-start
SWITCH_DB=build/rxbb_eco2/final.odb SWITCH_BUILD=build/eco22_start SWITCH_JOBS=3`` passed at every corner and delay
value.

.. code-block:: text

   corner  delays  points  second took the 1  pair 10 to 01  pulse left  widest pulse  ...  result
     slow     max      24                 16             10           0       -0.1596  ...    PASS
     fast     min      24                 16              9           0       -0.0667  ...    PASS
   NARROW START CASE PASS

In 9 or 10 of the 24 points of each run the select's clear reached ``fs2_stage1``'s D before the edge and
``fs2_stage2``'s majority after it, so the pair went from 10 to 01 at one edge, which the patch's comment rules out.
From the delay files, all three inputs of ``_23490_`` are then low for 0.12 ns (fast corner, minimum delays) to
0.32 ns (slow corner, maximum delays) after the edge, until the rise of ``fs2_stage2`` arrives. The NOR's rise from
the input of ``fs2_stage1`` takes 0.35 to 0.90 ns, longer than that interval, so the simulator's inertial delay
removes the pulse at ``fs_stage1``'s D and no check fires ("widest pulse" is negative). This is R21-3's pulse in
release 2.2, narrower, and it is too narrow to be sampled in the simulation. A real NOR would start to rise in that
interval.

The switching simulation now counts these moves directly. At every clock edge of a side's enable flops it reads
the pair before the flops change, and a pair read as 10 and then as 01 moved so at one edge. The count is reported
for the case, the reset sweep and the whole run, and it never fails a run. On release 2.2 the move is a known outcome
of the wire skew between the select and the two stages' D pins. The full-rate want stays low while ``fs2_stage2`` is
1, and in no such point did both enables or both gated clocks go high together or a pulse come under 4.0 ns.
``make rate-mux-start SWITCH_DB=build/rxbb_eco2/final.odb SWITCH_BUILD=build/eco22_start SWITCH_JOBS=4`` counted
10, 10, 10, 10, 9 and 10 moves of the narrow-rate pair (slow, typical and fast corner, minimum and maximum delays),
the same 59 of 144 points as above, and none of the full-rate pair. On release 2.1 the same count gives 10 or 11 of
24 a run (62 of 144) in the case. The 34 other points in which ``fs2_stage2`` took the 1 after the clear had their
clear reach ``fs2_stage1`` just ahead of the edge, so the pair read 00 at the edge and moved to 01 through it.

``make rate-mux-switch SWITCH_DB=build/rxbb_eco2/final.odb SWITCH_BUILD=build/eco22_switch SWITCH_JOBS=4`` first took
681 s and failed, because the reset sweep of R20-3 aimed at a clear of the narrow-rate enable flops, and release 2.2
has none. The sweep now aims the select's clear at the narrow-rate stages' D on such a database (the run record
"Joint reset sweep of the rate mux", section "Aim by the select"), and the target passes in 698 s. The case passed
in every lane with the figures above, no pulse came under 4.0 ns (narrowest 4.0029 ns at the tree root, typical
corner), and neither new check fired in any step.

.. code-block:: text

   narrow start case failures in 0 of 6 runs
   NARROW START CASE PASS
   pair 10 to 01 at one edge in the whole run, narrow-rate / full-rate side, counted and not failed: slow min 11 / 0,
   slow max 10 / 0, typ min 10 / 0, typ max 11 / 0, fast min 9 / 0, fast max 10 / 0
   corner  delays     aim              window  points  joint aimed inside  crossed  ...  pair 10 to 01  result
     slow     min  select  -0.5704 to -0.1740     240                  74      yes  ...          0 / 0    PASS
   RESET SWEEP PASS
   RATE MUX SWITCH PASS

On release 2.0's database the joint reset clears both stages together, and the case passed at every corner with
``fs2_stage2`` taking the 1 in none of the points.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Database
     - Pair 10 to 01 at the edge, points of 144
     - Widest pulse at ``fs_stage1``'s D, slow max / fast min
     - Both enables or both gates high
     - Case
   * - release 2.0
     - 0
     - none
     - 0
     - PASS
   * - release 2.1
     - 96, by the clear of ``fs2_stage1``
     - 0.4116 / 0.1616, with the select still high
     - 0
     - PASS (``make rate-mux-r21-case`` fails)
   * - release 2.1, rise of ``fs2_stage2`` 1.5 ns late (fast min only)
     - 17 of 24
     - 1.5903
     - 2 points of 24
     - FAIL
   * - release 2.2
     - 59, by the select at the two stages' D
     - -0.1596 / -0.0667 (inputs all low 0.32 / 0.12 ns)
     - 0
     - PASS

Not simulated
-------------

- Metastability of ``fs2_stage2`` and ``fs_stage1``, except as the lengthened delay of the third attempt.
- A select reversed by a rate write at that edge, which the review names. The sample clock that would load it is
  stopped while ``fs2_stage1`` is 1 and ``fs2_stage2`` 0.
- Port resets that overlap only inside the block (the sweep's system-first kind). Their joint reset starts at the
  same inverter, so the two clears come in the same order.
