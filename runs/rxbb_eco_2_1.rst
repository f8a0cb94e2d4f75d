Release 2.1: the rate mux's narrow-rate enable, an ECO in metal alone
=====================================================================

Cause
-----

In release 2.0 both stages of the rate mux's narrow-rate enable (``fs2_stage1`` and ``fs2_stage2`` in
``rate_clock_mux``) are cleared asynchronously by the joint reset, at any phase of ``clk_fs2``. The second stage drives
the ``GATE`` pin of ``u_gate_fs2``'s latch (``sg13g2_lgcp_1``), which is checked against the rising edge of its clock.
In narrow rate a clear inside that window can leave a runt pulse on the whole sample tree, and two port resets that do
not overlap at the ports can overlap inside the block by up to 0.9 ns and do the same (R20-3). The interface manual
allows no high or low pulse of the sample clock under 4.0 ns, resets included (Rate switching).

Fix
---

``eco/rtl.patch`` (renamed ``eco/1_rate_mux_reset.patch`` with release 2.2) leaves the asynchronous clear on
``fs2_stage1`` alone. ``fs2_stage2`` has no reset and follows
``fs2_stage1`` at each falling edge of ``clk_fs2``, while the latch is open. The cone comparison of the patched
netlist with release 2.0's (``build/rxbb_eco/edits.rpt``) finds one pin::

    Changed pins of existing registers: 1 on 1 registers
      u_rate_mux.fs2_stage2: RESET_B
    Cells to be added: 1 (0 registers, 1 gates and tie cells)
      sg13g2_tiehi: 1

In the routed netlist ``u_rate_mux.fs2_stage2$_DFF_NN0_`` (``sg13g2_dfrbpq_2``) has ``RESET_B`` on ``net16198``,
which ``load_slew16854`` drives on Metal5, and takes a constant 1 instead.

The ECO in metal alone
----------------------

The ECO stage now works in metal alone unless ``ECO_FORM=cells`` is given. Its edit moves, adds, removes and resizes
no cell. A new constant is joined to the nearest tie cell of its value with room under the fan-out limit of 8, a
spare cluster's tie among them, and a new gate to the nearest free spare of its function within ``SPARE_REACH``
(150 um). A new register or a removal stops the stage. The nearest tie here, ``u_rate_mux.u_out_buf.u_nand_3451``,
holds an input of a fixed clock cell of the rate mux and is passed over, so the pin joins the tie of ``fs_stage1``
and ``fs_stage2``::

    ECO: eco_1 (sg13g2_tiehi) is the tie u_rate_mux.fs_stage2$_DFF_N__13918 on net13918, 31.6 um from its loads
    ECO: u_rate_mux.fs2_stage2$_DFF_NN0_/RESET_B leaves net16198 for net13918
    ECO: 0 cells left driving nothing, still placed:
    ECO: 2 pin changes on 2 nets, all 94199 cells as they were

The router moves other nets' wires to make way, so the wiring is edited in the DEF. The branch of ``net16198`` that
reached the pin is cut where it touches the pin, and what the cut leaves hanging on Metal1 to Metal3 is taken out as
well::

    net16198: 3 of 30 pieces taken out (Metal1 Metal2 Metal3 Via1 Via2), 27 kept
        Metal1 ( 55200 240240 ) Via1_XY
        Metal2 ( 55200 239400 ) ( 55200 240240 )
        Metal2 ( 55200 239400 ) Via2_YX

``net13918`` is then routed again whole on Metal2 and Metal3, in a session read from the DEF in which the wiring of
the other 25,869 nets is held as special wiring. The router left no violation (55 um of wire, 7 vias), and the new
wiring is spliced into the DEF. The database is read back from that DEF, with the start's dont_touch marks (856 cells and 136 nets)
set again from a list that the edit writes, but without the start's global routing guides. The finish places no
fill and removes none, checks the layout and extracts it. The
stage takes under a minute from the patched netlist, and a second build from an empty ECO folder gave the same DEF and
SPEF byte for byte.

The cut leaves ``Via3``, 0.42 um of Metal4 and ``Via4`` hanging from the Metal5 wire of ``net16198``. The router's
wiring check in the finish lists them, and the sign-off routing check accepts them (no open, short or rule
violation)::

    DeadEnd net16198 Metal3 (55.2, 239.4)
    DeadEnd net16198 Metal4 (55.2, 238.98)
    DeadEnd net16198 Metal4 (55.2, 238.98)

Taking them out too (``ECO_PRUNE_LAYERS`` naming every layer) changed Via3, Metal4 and Via4 as well, six masks
against three, so the stub stays. A route on Metal2 alone stops in global routing (``GRT-0228``, no layer runs
horizontally).

Results
-------

Masks, from ``flow/rxbb_eco_masks.py`` on release 2.0's and the ECO's GDS, 38 layers compared:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Pieces of difference
     - Area (um2)
   * - Metal2
     - 10/0
     - 18
     - 0.7734
   * - Via2
     - 29/0
     - 6
     - 0.2166
   * - Metal3
     - 30/0
     - 8
     - 8.0840

Every other layer is unchanged, Metal1 and Via1 among them, since the new ``Via1`` lands where the old one stood.

Slack from sign-off, release 2.0's release run of 4b29774 against the ECO's release run, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - full
     - slow
     - 0.6342
     - 0.6342
     - 0.4702
     - 0.4702
   * - full
     - typical
     - 1.8010
     - 1.8010
     - 0.2684
     - 0.2684
   * - full
     - fast
     - 2.4835
     - 2.4835
     - 0.1329
     - 0.1329
   * - narrow
     - slow
     - 3.2424
     - 3.2399
     - 0.4702
     - 0.4702
   * - narrow
     - typical
     - 3.4401
     - 3.4388
     - 0.2684
     - 0.2684
   * - narrow
     - fast
     - 3.5510
     - 3.5503
     - 0.1329
     - 0.1329
   * - shift
     - slow
     - 3.2424
     - 3.2399
     - 0.4702
     - 0.4702
   * - shift
     - typical
     - 3.4401
     - 3.4388
     - 0.2683
     - 0.2683
   * - shift
     - fast
     - 3.5510
     - 3.5503
     - 0.1329
     - 0.1329

The worst setup path in narrow rate and shift, ``u_rate_mux.fs_stage2$_DFF_N_/Q`` to ``u_rate_mux.u_gate_fs.u_cell/GATE``,
lost 0.7 to 2.5 ps.

The whole sign-off with the release bars (``signoff run signoff/rxbb_eco.toml --release -j 8``) gave SIGNOFF PASS
in 16 minutes, with 32 checks passed, among them::

    PASS  equiv        6 of 6 items passed, 126 s
            note: compared only with scan_en = 0, u_slice*/scan_in* = 0
    PASS  frozen       16 of 16 items passed, 245 s
    PASS  routing      6 of 6 items passed, 475 s
    PASS  lvs          12 of 12 items passed, 777 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 2, with no bound
    SIGNOFF PASS rxbb_eco: 32 passed; not applicable: rebuilt, faults

``frozen`` holds ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and the
layers Metal1, Via1, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, each with 0 changes.
Cells added, removed, moved and resized are 0. ``equiv`` proves 3,592 registers' next states, 3,590 clocks and
3,590 resets equal to the patched netlist. With Metal2 added to the frozen layers, the same check fails::

    FAIL  frozen       16 of 17 items passed
            fail layer/Metal2: 2 changes: net13918 (Via2_YX new at 23.52 236.46), net16198 (Via2_YX gone from 55.2 239.4)

The first whole run failed only ``record``, since ``runs/signoff.csv`` held release 1.4's ECO. With release 2.0's
figures in their place it failed on the excepted endpoints alone (2,595 against 2,597), and the rows now hold the
ECO's own figures, which the second run above matched.

Checks that fail on a bad input
-------------------------------

- The edit stops on a removal (``a metal-only ECO removes no cell, and the change drops the registers ...``) and on a
  gate with no spare in reach (``no free spare of its function within 5 um``).
- The cut stops when it would part a net's pins (``net16198: the wiring left after the cut no longer joins its
  pins``), tried with a made-up pin on the Metal4 wire of ``net16198``.
- The mask comparison fails with Metal2 named as frozen (``FAIL frozen layers changed: 10/0 Metal2``).

A trial change, not kept, joined a nand of ``net16198`` and ``fs_stage1`` to the same pin. It took
``spare_0_1_nand2_2_1`` 83.4 um away, cut 8 pieces of the spare cluster's tie net and routed three nets again
(1,033 um on Metal2 and Metal3), with no router violation and no wiring fault. A net that gains a pin is routed again
whole on the ECO's layers, so its old wiring on upper layers goes.

Release run
-----------

The runs above were made while the stage was written. The release run of 744a4c2 (``make signoff`` on a clean clone
with an empty build folder) rebuilt release 2.0 with the same slice and top DEF as release 2.0's own run, and made
the ECO again with the same DEF and SPEF byte for byte. Its figures on the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 (ECO)
     - Release 2.0
   * - sign-off with ``--release``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 31 checks
   * - kit's extra DRC rules
     - 0 markers, 862 rules
     - 0 markers
   * - switching simulation with the joint-reset sweep, three corners
     - PASS, no latch violation; narrowest pulse 4.0025 ns (tree root, typical), 4.0032 ns (mux output, fast)
     - FAIL as required (``make rate-mux-reset-case``), violations in 6 of 6 runs
   * - flat timing, every mode and corner
     - setup +0.404 ns, hold +0.084 ns
     - setup +0.404 ns, hold +0.084 ns
   * - insertion and skew, full and narrow
     - 3.035 and 3.034 ns, 0.320 ns
     - 3.035 and 3.034 ns, 0.320 ns
   * - strict antenna check
     - 0 nets, worst 199.9 (Metal4)
     - 0 nets, worst 199.9 (Metal4)
   * - scan shift
     - 8 chains of 1,804 to 1,805 flops
     - 8 chains of 1,804 to 1,805 flops
   * - four-state on RTL and netlist, latency
     - PASS, 7 edges
     - PASS, 7 edges
   * - reset-crossing list
     - 6 registers in 4 groups, 0 unexplained
     - 7 registers in 4 groups, 0 unexplained
   * - reset bounds
     - 24 paths, worst +5.251 ns
     - 24 paths, worst +5.251 ns
   * - channels
     - 39.60 um
     - 39.60 um
   * - masks that differ from release 2.0 (``make rxbb-eco-masks``, run on the release run's GDS after it)
     - Metal2 (18 pieces), Via2 (6), Metal3 (8); 10 frozen layers unchanged
     - 

``fs2_stage2`` leaves the reset-crossing list, since it no longer has a reset. The rerouted nets lie in the rate
mux's corner beside its clock cells, and neither the narrowest pulse nor the worst antenna ratio moved.

Not run
-------

The sweep's "sample first" kind (``rst_smp_n`` released before ``rst_sys_n`` falls) found no overlap inside the block
at any corner and ran no point. Metastability is not simulated: a timing-check violation at a latch stands in for
it.
