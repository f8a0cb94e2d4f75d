Release 2.2: majority second stages in the rate mux, a second ECO in metal alone
================================================================================

Cause
-----

Release 2.1 cleared only ``fs2_stage1`` on a joint reset. The rate mux proof (``runs/rxbb_rate_mux_proof.rst``)
shows the sequence of R21-3 on release 2.1's RTL: when the clear lands just after the falling edge of ``clk_fs2`` at
which ``fs2_stage2`` takes a 1, the pair goes from 1,0 through 0,0 to 0,1, and a falling edge of ``clk_fs`` inside
that interval starts the full-rate side while the narrow-rate gate still passes its pulse. The proof also shows that
both releases move a pair from 0,1 to 1,0 at one edge when the select reverses, which is safe there only because the
other side's select term holds it off, and that with a free select both first stages can start at once.

Fix
---

``eco/2_rate_mux_majority.patch``, applied after ``eco/1_rate_mux_reset.patch``, takes the clear off
``fs2_stage1``, so no enable flop of the mux resets, and makes each second stage the majority of its first stage,
itself and its side's want. Each pair then moves one bit an edge, and a second stage rises only at an edge where the
want still holds. The proof passes on it in every class of input, the free select included, and fails on releases
2.0 and 2.1 and on a mux without the break-before-make terms. The patch also bounds the new paths into the second
stages from the select and the other side's stages as it bounds those into the first stages (8.0 ns without clock
latency, no hold check), with the proof as the reason, and leaves the paths from each side's own stages timed.

The patched netlist, synthesized with only the spare cells' gate families, needs twelve gates and three AOI21 cells
for the two majority functions, where the spare clusters beside the mux hold two AOI21. The second ECO stage therefore
takes a hand-written edit list, ``eco/2_rate_mux_majority.tcl``, which builds each majority from the existing want
gate's output as ``a21oi(inv(want), nand2(stage1, stage2), nor2(stage1, stage2))``. The cone comparison checks the
list against the patched netlist by random simulation (8,192 patterns)::

    Changed pins of existing registers: 3 on 3 registers
      u_rate_mux.fs2_stage1: RESET_B
      u_rate_mux.fs2_stage2: D
      u_rate_mux.fs_stage2: D
    Cells to be added: 9 (0 registers, 9 gates and tie cells)

and fails when one AOI21 input is wired to the wrong net (``u_rate_mux.fs_stage2/D`` differs) or the reset pin's
edit is left out.

The ECO in metal alone
----------------------

The stage starts from release 2.1's ECO database as ``make`` writes it. Each new gate takes the nearest free spare of
its function within 150 um of a point between what it reads and what it drives, next to the spares already taken, and
each spare input leaves its cluster's tie cell::

    ECO: fs2_stage1_high (sg13g2_tiehi) is the tie u_rate_mux.fs_stage2$_DFF_N__13918 on net13918, 16.3 um from its loads
    ECO: fs_want_low (sg13g2_inv_1) is the spare spare_0_1_inv_2_0 (sg13g2_inv_2), 86.0 um away
    ECO: fs_both (sg13g2_nand2_1) is the spare spare_0_1_nand2_2_0 (sg13g2_nand2_2), 89.3 um away
    ECO: fs_either (sg13g2_nor2_1) is the spare spare_0_1_nor2_2_0 (sg13g2_nor2_2), 81.5 um away
    ECO: fs_majority (sg13g2_a21oi_1) is the spare spare_0_1_a21oi_1_0 (sg13g2_a21oi_1), 36.8 um away
    ECO: fs2_want_low (sg13g2_inv_1) is the spare spare_0_1_inv_2_1 (sg13g2_inv_2), 68.2 um away
    ECO: fs2_both (sg13g2_nand2_1) is the spare spare_0_1_nand2_2_1 (sg13g2_nand2_2), 56.7 um away
    ECO: fs2_either (sg13g2_nor2_1) is the spare spare_0_1_nor2_2_1 (sg13g2_nor2_2), 57.3 um away
    ECO: fs2_majority (sg13g2_a21oi_1) is the spare spare_0_2_a21oi_1_0 (sg13g2_a21oi_1), 140.7 um away

Seven spares come from cluster ``spare_0_1``, 45 to 81 um in a straight line from the second stage that each one
feeds, and the narrow-rate AOI21 from ``spare_0_2``, 125.5 um from ``fs2_stage2`` in a straight line and 154 um
along the axes, since ``spare_0_1``'s only AOI21 serves the full-rate side, whose latch has half the period. The
distances that the edit prints are from each gate's estimated place. The ties that lose inputs keep their other loads
(``spare_0_1_low_1``, ``spare_0_2_low_0``, ``spare_0_2_low_1``) or are left with none and no wiring
(``spare_0_1_low_0``, ``spare_0_1_high_0``). ``u_fs2_rst_sync`` and nine other cells are left driving nothing and stay
placed.

The metal path had not carried a spare before, and four changes were needed for it:

- A tie that keeps loads is routed again whole, since its old Metal2 left the freed AOI21 input pins without access
  (the router's DRT-0073).
- A net left with its driver alone loses its wiring, which otherwise broke the Metal2 minimum area twice.
- The new net ``fs2_majority`` broke the antenna rule on Metal2 (208 against 200). Antenna repair adds jumpers only,
  with no diode, on the ECO's layers.
- A net that gains pins and has wiring above Metal3 (``u_rate_mux.fs_stage1`` and ``u_rate_mux.fs2_stage1``) keeps
  all of it, and only a branch from its driver to the new pins is routed, about 92 um each, and added to the net in the
  DEF. The first build routed such nets again whole and changed eight masks (Metal2 to Metal5 with their vias).
  Anchoring the branch on the nearest existing pin failed: the router found no access to ``hold19012/A`` under the
  held wiring, and without that pin's via in the held wiring the new via overlapped the old one. Where the cut of a
  lost pin's branch leaves a Metal3 landing under a Via3, it is cut back to the minimum area instead of being taken
  out.

The router's own check of the final layout has no violation, the antenna report is empty, and two builds from an
empty ECO folder gave the same DEF. Release 2.1's DEF is byte for byte what it was before these changes.

Results
-------

Masks, from ``make rxbb-eco-masks-all`` on the three releases' GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Against 2.1: pieces, um2
     - Against 2.0: pieces, um2
   * - Metal2
     - 10/0
     - 576, 261.1542
     - 612, 261.9277
   * - Via1
     - 19/0
     - 47, 0.8664
     - 47, 0.8664
   * - Via2
     - 29/0
     - 132, 2.8823
     - 141, 3.0989
   * - Metal3
     - 30/0
     - 118, 307.7010
     - 128, 315.7850

Every other layer is unchanged against both releases, Metal1 and Via3 to TopMetal2 among them; each frozen list fails
the step when one of its layers differs.

Nets with changed wiring: 22. The eight new nets, ``_12200_``, ``net13918``, ``net15736``, three spare ties and
``u_rate_mux.fs_stage2`` and ``u_rate_mux.fs2_stage2`` are routed whole; ``u_rate_mux.fs_stage1`` and
``u_rate_mux.fs2_stage1`` are extended; ``net16198``, ``net18341`` and two spare ties are only cut at a lost pin.
``net16198`` keeps its upper-layer stub, as in release 2.1.

Slack from sign-off, release 2.1's release run of 744a4c2 against release 2.2's release run, in ns (setup at each corner, hold
at the fast corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow, 2.1
     - Setup slow, 2.2
     - Setup typical, 2.1
     - Setup typical, 2.2
     - Setup fast, 2.1
     - Setup fast, 2.2
     - Hold fast, 2.1
     - Hold fast, 2.2
   * - full
     - 0.6342
     - 0.6342
     - 1.8010
     - 1.8008
     - 2.4835
     - 2.4834
     - 0.1329
     - 0.1329
   * - narrow
     - 3.2399
     - 3.1423
     - 3.4388
     - 3.3825
     - 3.5503
     - 3.5172
     - 0.1329
     - 0.1329
   * - shift
     - 3.2399
     - 3.1423
     - 3.4388
     - 3.3825
     - 3.5503
     - 3.5172
     - 0.1329
     - 0.1329

The worst setup path of narrow rate and shift stays ``u_rate_mux.fs_stage2$_DFF_N_/Q`` to
``u_rate_mux.u_gate_fs.u_cell/GATE``, and lost 98 ps at the slow corner, since that flop now also drives the new NAND2
and NOR2.

The new gates lie in both clock gates' enable paths. At their latches the setup slack is 3.142 ns (slow), 3.383 ns
(typical) and 3.517 ns (fast) at ``u_gate_fs`` (release 2.1: 3.240 ns slow) and 6.905 ns (slow) and 7.274 ns (fast)
at ``u_gate_fs2``, and the hold slack is at least 4.14 ns at both (the figures for ``u_gate_fs2`` and for hold come
from a timing session on the stage's database with the mode constraints, the rest from sign-off). The select reaches
the second stages about 3.5 ns after its clock pin at the slow corner, inside the 8.0 ns bound. The two margins near the change were read again after the route. The
narrowest pulse at the tree root is 4.0029 ns at the typical corner (release 2.1: 4.0025 ns), and 4.0031 ns at the
rate mux output at the fast corner. The worst strict antenna ratio is 199.9 of 200 on Metal4, away from the mux, as in
release 2.1, and the worst on Metal2 is 169.1, near the want gates.

The whole sign-off with the release bars (``signoff run signoff/rxbb_eco2.toml --release -j 8``, in the release run)
gave SIGNOFF PASS in 611 s, with 32 checks passed, among them::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  frozen       14 of 14 items passed, 206 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  lvs          12 of 12 items passed, 469 s
    PASS  drc          3 of 3 items passed, 484 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 22, with no bound
    SIGNOFF PASS rxbb_eco2: 32 passed; not applicable: rebuilt, faults

``equiv`` proves 3,592 registers' next states, 3,590 clocks and 3,590 resets, 34 outputs and 1,826 macro inputs equal
to the patched netlist. ``frozen`` holds ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` and the layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 against release
2.1's DEF, each with 0 changes. Cells added, removed, moved and resized are 0. The excepted endpoints are 2,607
against 2,595 in release 2.1, from the bounds into the second stages, and the exceptions 46 against 34.

Checks that fail on a bad input
-------------------------------

- The cone comparison fails on a miswired AOI21 input and on a missing reset pin edit.
- ``frozen`` fails with Metal2 added to the layers of ``signoff/rxbb_eco2.toml`` (a copy, ``--only frozen``)::

      FAIL  frozen       14 of 15 items passed, 34 s
              fail layer/Metal2: 22 changes: _12200_ (Via1_XY new at 33.68 235.62), fs2_both (Via1_XY new at 96.96 221.85), ...

  and failed with Metal4 among them on the first build, which changed it.
- ``make rxbb-eco2-masks`` fails with Metal2 and Metal3 among the frozen masks.
- The floorplan check fails a spare that an ECO names as taken but that is not found, and fails the taken spares
  when they are not named (22 spare pins not tied).

Not checked
-----------

The branch and cut-back code of the wiring step has no test of its own beyond these builds. The sign-off check
counts the new ``Via1`` cuts on the spare pins as Metal1 changes, so Metal1 is left out of the frozen layers of
``signoff/rxbb_eco2.toml``, although the Metal1 mask is unchanged (``make rxbb-eco-masks-all`` holds it frozen).
