Joint reset sweep of the rate mux
=================================

The switching simulation (``make rate-mux-switch``) now ends each lane with a sweep of joint resets in narrow rate,
aimed so that the asynchronous clear of the narrow-rate enable reaches the latch of ``u_rate_mux.u_gate_fs2`` in
even steps through its setup and hold window. Timing checks act at the latches of both clock gates for the whole
run. On release 2.0's routed top the sweep fails at every corner and delay value with setup violations at that
latch, which is R20-3 shown in simulation. On the same netlist with the ECO's one change, and on the ECO's
database, it passes. Release 2.2 has no clear at any enable flop, and there the sweep aims the rate select's clear at
the narrow-rate stages' D instead. It passes with every point judged.

The sweep
---------

Three kinds of reset are swept from narrow rate:

.. list-table::
   :header-rows: 1

   * - Kind
     - Port resets
     - Overlap inside the block
   * - joint
     - ``rst_smp_n`` and ``rst_sys_n`` fall together and rise 210 ns later
     - the whole reset
   * - system first
     - ``rst_sys_n`` is low for 210 ns and is released, and ``rst_smp_n`` falls a gap later and stays low for
       210 ns
     - from 0.9 to 0.1 of the overlap measured with no gap
   * - sample first
     - the same with the two ports exchanged
     - as above

The setup and hold limits of the latch for a falling ``GATE``, and the delay from a clear of
``u_rate_mux.fs2_stage2$_DFF_NN0_`` to that fall, are read from each corner's delay file. At the first reset of
each kind the testbench measures the delay from the ports to the fall of ``RESET_B`` at the enable flops, the
delay from the ``clk_fs2`` pin to the latch's ``CLK``, and, for two ports released and asserted at the same
instant, the low pulse on ``u_rate_rst_sync.rst_in_n``. Every later reset is then placed so that a clear reaching
``GATE`` falls at its offset from the rising edge at the latch. The 24 lanes share 120 offsets a kind, from 40 ps
before the setup limit to 40 ps after the hold limit, in steps of 1.15 ps at the slow corner, 0.97 ps at the
typical one and 0.87 ps at the fast one. Before each reset the rate is switched to narrow through the command
stream, and after it full rate must be seen at the rate mux output and the tree root within 2 us.

Each lane also asserts both resets after each of the four enable stages of a switch in each direction, at
(lane + 0.5) / 24 of a ``clk_fs2`` period after the stage changes, and then waits for full rate. The steps of the
earlier switching simulation are unchanged.

The delay files keep timing checks only at ``u_rate_mux.u_gate_fs.u_cell`` and ``u_rate_mux.u_gate_fs2.u_cell``,
and negative limits act. The checks only report and never drive a notifier, so no synchronizer turns unknown. A
violation at either latch, an unknown level or a pulse under 4.0 ns at the rate mux output or the tree root, or a
rate not reached fails the run. The sweep also fails when its offsets do not span the window, when fewer than 24
joint resets were aimed inside it, or when the enable was already low at a reset.

Aim by the select
-----------------

Release 2.2 ties ``RESET_B`` of every enable flop, so the joint reset reaches the narrow-rate stages only through the
select. ``u_rate_rst_sync`` clears ``u_cfg_transfer.copy_rate``, whose fall reaches ``fs2_stage1``'s D through the
want gate ``_23489_`` and ``fs2_stage2``'s D through the majority gates as well. Where the calibration of the joint
kind finds no clear at the enable flops but a fall of the select within 20 ns, every kind is aimed by the select.
The calibration then also gives the delay from the ports to that fall.

The delays from the select to both D pins, and both flops' setup and hold for a falling D, are read from each
corner's delay file. Each stage's window is expressed as offsets of the select's arrival at ``fs2_stage1``'s D from
the rising edge at the two stages' clock pin, which is a falling edge of ``clk_fs2``. The window of ``fs2_stage2`` is
therefore moved earlier by the difference of the two delays. The 120 offsets of each kind run from 20 ps before the
earlier window to 20 ps after the later one, and each of the two windows must hold at least 24 joint resets. The
margin is half the latch's, because this span is several times wider and the fast corner would otherwise leave
fewer than 24 in the first stage's window.

Each lane also counts, for each side, the edges at which the pair of enable stages moved from 10 to 01. On release
2.2 this is the known outcome of a select's clear that reaches the first stage's D just ahead of an edge and the
second stage's majority just after it. It is reported for the whole run, for the sweep and for the narrow start
case, and never fails a run.

Release 2.0
-----------

``make rate-mux-reset-case SWITCH_JOBS=6`` was run with ``SWITCH_DB``, ``SWITCH_SPEF`` and ``SWITCH_VIEWS`` naming
the database, SPEF and slice views of release 2.0's release run of 4b29774, and passed, which means that the
switching simulation failed as it must. Offsets are those of the enable's fall at the latch from the rising edge of
``clk_fs2`` there, in ns.

.. list-table::
   :header-rows: 1

   * - Corner, delays
     - Window (setup to hold)
     - Resets aimed into the window, joint
     - Enable fell inside the window, all kinds
     - Setup violations at the latch
     - Failing offsets
   * - slow, min
     - -0.0860 to -0.0289
     - 50
     - 90
     - 90
     - -0.0858 to -0.0293
   * - slow, max
     - -0.0872 to -0.0300
     - 50
     - 90
     - 90
     - -0.0869 to -0.0305
   * - typical, min
     - -0.0540 to -0.0189
     - 36
     - 65
     - 65
     - -0.0534 to -0.0195
   * - typical, max
     - -0.0547 to -0.0195
     - 36
     - 65
     - 65
     - -0.0540 to -0.0202
   * - fast, min
     - -0.0338 to -0.0099
     - 28
     - 51
     - 51
     - -0.0337 to -0.0102
   * - fast, max
     - -0.0342 to -0.0102
     - 28
     - 51
     - 51
     - -0.0340 to -0.0104

Every reset whose enable fell inside the window gave a setup violation, and no other did. The enable fell within
0.2 ps of its aimed offset. The simulation itself showed no short pulse and no unknown level, because the latch
model has no metastable state and takes either value cleanly. The violation is the runt of R20-3.

.. code-block:: text

   slow max lane 0: setup at u_rate_mux.u_gate_fs2.u_cell, 164831.3905 ns, short by 0.0429 ns
   fast min lane 0: setup at u_rate_mux.u_gate_fs2.u_cell, 164671.1529 ns, short by 0.0228 ns
   corner  delays              window  points  joint aimed inside  crossed  enable fell inside  violated ...  result
     slow     max  -0.0872 to -0.0300     240                  50      yes                  90        90 ...    FAIL
   reset sweep violations at u_rate_mux.u_gate_fs2.u_cell in 6 of 6 runs
   RESET SWEEP FAIL

The delay from the ports to the clear of the enable flops was 3.70 and 3.82 ns at the slow corner (minimum and
maximum delays), 2.35 and 2.44 ns at the typical corner and 1.57 and 1.63 ns at the fast one for a joint reset.
Released together with ``rst_smp_n`` asserted, ``rst_sys_n`` left a low pulse on the joint reset inside the block
of 1.02 and 1.04 ns at the slow corner, 0.64 and 0.65 ns at the typical and 0.44 and 0.45 ns at the fast corner,
because its path from the east edge is the longer one. Of the 120 system-first resets in each run, 96 cleared the
enable and 24, those with the overlap cut to a tenth, were filtered by the reset path. With ``rst_smp_n`` released
first, no overlap appeared at any corner, so that kind had no reset to sweep.

One reset outside the sweep also hit the window: in lane 1 at the slow corner with maximum delays, a joint reset
staggered by 37.3 ns during a switch to narrow rate cleared the enable 40.6 ps before the rising edge (setup short
by 46.6 ps at 106,577.9 ns). That is one of 192 joint resets during switches in that run.

Fixed netlist
-------------

Until the ECO's database was there, the netlist written from release 2.0's database was edited in a scratch copy
(a layout script of the build folder, passed as ``SWITCH_SCRIPT``, that runs the project's script and then ties
``RESET_B`` of ``u_rate_mux.fs2_stage2$_DFF_NN0_`` to ``1'b1``), and the whole target ran on it with release 2.0's
delays. It passed. The clears came at the same offsets as on release 2.0, and the enable fell 8.396 ns after the
rising edge at the slow corner with maximum delays, at the next falling edge, while the latch was open.

.. code-block:: text

   corner  delays              window  points  joint aimed inside  crossed  enable fell inside  violated ...  result
     slow     max  -0.0872 to -0.0300     240                  50      yes                   0         0 ...    PASS
   RESET SWEEP PASS
   RATE MUX SWITCH PASS

ECO database
------------

The ECO's routed database on release 2.0's top (``build/rxbb_eco/final.odb`` and ``final.spef`` of an ECO build,
copied before the run) has ``RESET_B`` of ``u_rate_mux.fs2_stage2$_DFF_NN0_`` on the tie net ``net13918``. A later
build of the same ECO wrote the same netlist and SPEF. ``make rate-mux-switch`` on it passed at every
corner and delay value, with no violation at either latch, and the narrowest pulses are equal to release 2.0's.

.. code-block:: text

   corner  delays              window  points  joint aimed inside  crossed  enable fell inside  violated ...  result
     slow     max  -0.0872 to -0.0300     240                  50      yes                   0         0 ...    PASS
   RESET SWEEP PASS
   RATE MUX SWITCH PASS

Its delay files give the tied flop's clear arc as 0.369 ns at the slow corner where release 2.0 had 0.395 ns (11 to
26 ps less over the corners), because the tie drives the pin more slowly than the buffer did. The clears therefore
came that much later for the same aimed offset. The offsets swept at the enable flops still cover, at every corner,
all those that failed on release 2.0 (at the slow corner with maximum delays -0.496 to -0.359 ns against the failing
-0.482 to -0.426 ns). The clear itself reached the enable flops 2.2 ps sooner than on release 2.0, with one load
fewer on its net.

Release 2.2
-----------

``make rate-mux-switch SWITCH_DB=build/rxbb_eco2/final.odb SWITCH_BUILD=build/eco22_switch SWITCH_JOBS=4`` on the
second ECO stage's database (``final.odb`` and ``final.spef`` copied from its build into ``build/rxbb_eco2``) passed
at every corner and delay value. Before the change its calibration found no clear for any kind, all points were left
out and the sweep failed. Offsets are those of the select's arrival at ``fs2_stage1``'s D from the stages' clock
edge, in ns.

.. list-table::
   :header-rows: 1

   * - Corner, delays
     - Window of ``fs2_stage1``
     - Window of ``fs2_stage2``
     - Joint resets aimed inside, first / second stage
     - Step
     - Falls at the D inside the first window, all kinds
     - Latch violations
   * - slow, min
     - -0.3151 to -0.1740
     - -0.5704 to -0.4398
     - 38 / 36
     - 0.0037
     - 69
     - 0
   * - slow, max
     - -0.3207 to -0.1790
     - -0.6114 to -0.4776
     - 35 / 33
     - 0.0040
     - 63
     - 0
   * - typical, min
     - -0.1784 to -0.0937
     - -0.3438 to -0.2650
     - 34 / 32
     - 0.0024
     - 61
     - 0
   * - typical, max
     - -0.1814 to -0.0964
     - -0.3654 to -0.2848
     - 33 / 31
     - 0.0026
     - 59
     - 0
   * - fast, min
     - -0.1014 to -0.0510
     - -0.2166 to -0.1697
     - 29 / 27
     - 0.0017
     - 52
     - 0
   * - fast, max
     - -0.1032 to -0.0526
     - -0.2293 to -0.1812
     - 28 / 27
     - 0.0018
     - 51
     - 0

.. code-block:: text

   corner  delays     aim              window  points  joint aimed inside  crossed  fell inside  violated ...  result
     slow     max  select  -0.6114 to -0.1790     240                  68      yes           63         0 ...    PASS
     fast     min  select  -0.2166 to -0.0510     240                  56      yes           52         0 ...    PASS
   RESET SWEEP PASS
   RATE MUX SWITCH PASS

The delay from the ports to the select's fall was 4.61 and 4.75 ns at the slow corner (minimum and maximum delays),
2.91 and 3.00 ns at the typical one and 1.94 and 2.01 ns at the fast one for a joint reset, and the select reached
``fs2_stage1``'s D 2.50 to 2.55, 1.51 to 1.54 and 0.99 to 1.01 ns later. In each run, 216 of the 240 resets cleared
the select, and its fall reached the D within 0.1 ps of the aimed offset. The other 24 are the system-first resets
with the overlap cut to a tenth, which the reset path filtered, as on release 2.0. In those ``fs2_stage1`` fell 305
to 337 ns after the aimed edge, and the mux then closed as in a switch.

In every cleared point ``fs2_stage1`` took the 0 at the aimed edge, and ``fs2_stage2`` fell at the next falling edge
of ``clk_fs2``, 16.17 to 16.39 ns after it. Both flops' hold limits are negative, so the whole window lies ahead of
the edge, where the simulator samples D. The flop model therefore took the new value at every offset, and the other
outcome of a clear inside the window, the 0 taken one edge later, is not produced by the sweep. The D of
``fs2_stage2`` does not change at all while both stages are 1, because the majority then holds its output. No latch
reported a violation in the whole run, no pulse came under 4.0 ns (narrowest 4.0029 ns at the tree root, typical
corner) and both enables or both gated clocks were never high together.

No pair of enable stages moved from 10 to 01 during the sweep, since every sweep reset came with both narrow-rate
stages at 1. Over the whole run the narrow-rate pair did so 11, 10, 10, 11, 9 and 10 times (slow, typical and fast
corner, minimum and maximum delays) and the full-rate pair never. Of these, 59 came in the narrow start case, and one
each in lane 12 at the slow corner with minimum delays (160,508 ns) and lane 16 at the typical corner with maximum
delays (160,913 ns), before the sweep.

Releases 2.0 and 2.1 again
--------------------------

``make rate-mux-switch SWITCH_DB=build/rxbb_eco/final.odb SWITCH_BUILD=build/eco21_switch SWITCH_JOBS=4`` on the
first ECO stage's database (release 2.1) passed again. Each of its 144 lane logs equals that of the run before the
change line for line, apart from the added counts. Its narrow-rate pair moved from 10 to 01 35 to 38 times a run,
none of them in the sweep.

``make rate-mux-reset-case SWITCH_JOBS=4`` on release 2.0's database (``build/rxbb``) passed after the change, with
every figure of the sweep equal to the table above, 91 violations at the slow corner with maximum delays (one of them
outside the sweep) and no pair moving from 10 to 01.

.. code-block:: text

   reset sweep violations at u_rate_mux.u_gate_fs2.u_cell in 6 of 6 runs
   RESET SWEEP FAIL

Before and after
----------------

Narrowest pulse in ns over both delay values, and the judged violations at the two latches.

.. list-table::
   :header-rows: 1

   * - Run
     - Rate mux output, slow / typical / fast
     - Tree root, slow / typical / fast
     - Latch violations
     - Result
   * - release 2.0, earlier simulation (no sweep, no checks)
     - 4.0048 / 4.0061 / 4.0032
     - 4.0048 / 4.0025 / 4.0056
     - not checked
     - PASS
   * - release 2.0, with the sweep
     - 4.0048 / 4.0061 / 4.0032
     - 4.0048 / 4.0025 / 4.0056
     - at ``u_gate_fs2``: 90 and 91 (slow), 65 (typical), 51 (fast) for the minimum and maximum delays
     - FAIL
   * - release 2.0 netlist with ``RESET_B`` tied
     - 4.0048 / 4.0061 / 4.0032
     - 4.0048 / 4.0025 / 4.0056
     - 0
     - PASS
   * - ECO database
     - 4.0048 / 4.0061 / 4.0032
     - 4.0048 / 4.0025 / 4.0056
     - 0
     - PASS
   * - release 2.2, aimed by the select
     - 4.0044 / 4.0063 / 4.0032
     - 4.0043 / 4.0029 / 4.0054
     - 0
     - PASS

Each corner and delay value now makes 2,520 rate writes and 1,632 resets. The target took 13 min 20 s before the
change and 22 min 41 s (release 2.0), 19 min 10 s (fixed netlist) and 24 min 58 s (ECO database) after it, each with
six simulations at once, while other work kept the machine's load average at 10 to 20. Run side by side on one
lane, the timing checks added no measurable time. On release 2.2 the target took 11 min 38 s with four simulations
at once, against 11 min 21 s before the change, when every sweep point was left out, so its 240 points a run added
about 17 s (2.5%). ``make rate-mux-reset-case`` took 11 min 55 s on release 2.0 with four simulations at once.

Not simulated
-------------

- Metastability: the latch model resolves at once, so the runt pulse itself is not produced. The violation at the
  latch stands for it.
- The sample-first kind, which had no overlap inside the block on this layout, nor on release 2.2's.
- On release 2.2, a narrow-rate first stage that takes the old value at the aimed edge, and a full-rate part of the
  sweep. The sweep starts only from narrow rate, so the full-rate stages' D windows at falling edges of ``clk_fs``
  are not aimed at.
- The window of ``u_gate_fs``, whose enable has no reset. Its checks act throughout and reported nothing.
- The SRAM models carry fixed limits of 1.0 ns in their own timing checks, which no delay file replaces. They report
  hold violations at the sample buffer at the typical and fast corners (145,000 to 399,000 a run), which are not
  judged. The SRAM outputs are not read by any judged figure.
- Resets shorter than 210 ns, scan mode, the ``clk_scan`` path, the leaves of the tree and the slices, which run as
  their RTL.
- The fixed netlist kept release 2.0's delays, so the wire to the tied pin kept its old annotation.
