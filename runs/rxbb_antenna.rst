Antennas under the kit's strict rule
====================================

The router checks antennas with the technology LEF, in which any output diffusion on a net
protects its gates: a driver of 0.16 um2 or more raises the cumulative limit from 200 to 3,200
and more, about 12,600 for a ``sg13g2_buf_1`` output. The kit's KLayout antenna runset does the
same, since it takes any source or drain diffusion on the whole net, joined through any layer up
to TopMetal2, as a protection diode. Sign-off runs the router's check only. ``make rxbb-antenna``
and ``make corr_slice-antenna`` run a strict copy of the kit's runset, derived from it at each run
by ``scripts/antenna_strict.py``. In the copy a gate is protected on a layer only by a diode
(diffusion under the diode recognition layer) that is joined to it through that layer or the
ones below, so a driver never counts and a diode joined only through upper metal does not count
for the lower layers. The limits are the kit's: 200 without a diode and 20,000 with one for the
cumulative metal rules (Ant.b, Ant.e), 20 and 500 for the cumulative via rules (Ant.d, Ant.f).
Both checks fail on any violation. ``make antenna-cases`` holds the check to three small
layouts that ``tests/antenna/antenna_cases.py`` writes (an inverter whose gate sees 500 um of
Metal2 and 218 um of Metal3, bare, with a diode beside it, and with a diode joined only on
Metal3): the bare and the late-diode cases fail, the protected case passes, the kit's own runset
passes the bare case, and a cut report and a deck that is already strict are refused.

First run
---------

Run on 2026-12-23, with KLayout 0.30.8 on four threads, on ``build/rxbb/final.gds`` (top cell
``rxbb``, streamed from the routed database of 06:26 that day) and on
``build/corr_slice/final.gds`` (top cell ``corr_slice``). The top took 10.5 minutes and 4.8 GB, the
slice 2 minutes. The kit's own runset passes both. The strict copy fails both::

    Ant.b_Metal5            200     1316.2  (2862.45, 393.92)
    Ant.b_Metal3            200      769.9  (47.89, 262.23)
    ANTENNA FAIL: 1485 nets break the rules

``make rxbb-antenna-nets`` finds the cell, pin, net and driver behind each violation in the
routed database. It picks, among the inputs of the cell or macro that holds the gate, the net
whose metal over its loads' gate area comes nearest to the reported ratio. The 1,485 violations
at the top are 1,252 nets, since a net whose gates join it at different layers is reported once
for each of them. They fall into these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Worst ratio
     - Layers
   * - Nets inside the slice, reported once and present in each of the four placements
     - 22
     - 392.6
     - Metal3 to Metal5
   * - Top nets between standard cells
     - 1,162
     - 1095.6
     - Metal3 to TopMetal1, mostly Metal5
   * - Top nets into the inputs of the sample buffer and the tap memory, with the gate inside
       the macro or at the top
     - 74, and 11 gates inside the macros far from any pin
     - 701.0
     - Metal3 and Metal5
   * - Clock tree nets of the sample, system and scan trees
     - 14
     - 1316.2
     - Metal5 and TopMetal1
   * - Top net to a slice input, with the gate at the top
     - 1
     - 304.1
     - Metal3

Every one of these nets has a driver on it, and every one of them is protected by that driver in
the router's model, so ``repair_antennas`` never saw them: at global routing it found 6
violations, and every later check found none. No gate inside a slice fails at the top. The slice's
abstract in the top's database carries no antenna values, so the router does not see the gates
behind the 312 slice inputs (ANT-9312), but the 704 diodes that the global route stage puts at
the slice edges reach all of them. The one net across a slice edge that fails is
``u_core.u_sequencer.slice_code[25]``: its top load ``rebuffer5756`` lies 380 um from the
diode beside ``u_slice3/cfg_code[25]``, which joins the net only through Metal4, so the gate
sees 76.8 um2 of Metal3 alone (ratio 304.1). The slice's own nets are ordinary nets of 200 to 460
um on Metal4 and Metal5, driven by single-strength cells, many of them into flops whose scan
input joins the net only through the upper layers.

Fix
---

The cause is the same in every group, the driver's credit, so the fix goes where the diodes are
placed: after ``repair_antennas`` in the global route stage of both levels, a diode
(``sg13g2_antennanp``) is put beside every load of a net whose global route breaks the
cumulative ratio with the drivers left out. Wires are taken at their layer's width, the flow's
antenna margin of 10% applies, and each load is judged with the gate area within 100 um of it
alone, because a distant load often joins the net only through upper metal (judged with the
whole net, three of the slice's 22 nets were missed). Clock nets, nets under dont_touch and loads
that already have a diode of the net within 30 um are left out, and no net is given more loads
than the fanout limit of 8 (diodes on the clock tree broke that limit at seven clock buffers of
the slice).

The change was run on copies of ``build/corr_slice/7_global_route.odb`` and
``build/rxbb/7_global_route.odb`` as an extra stage, followed by the flow's own detailed route and
finish stages and the GDS merge, the top merged with the new slice layout. It added 182 diodes on
144 nets in the slice and 3,393 diodes on 2,695 nets at the top. Worst ratio of each cumulative
metal rule, Ant.b without a diode (limit 200) and Ant.e with one (limit 20,000):

.. list-table::
   :header-rows: 1

   * - Rule, layer
     - Top before
     - Top after
     - Slice before
     - Slice after
   * - Ant.b, Metal1
     - 47.4
     - 47.4
     - 47.4
     - 47.4
   * - Ant.b, Metal2
     - 193.3
     - 178.9
     - 167.1
     - 178.9
   * - Ant.b, Metal3
     - 769.9
     - 228.0
     - 311.9
     - 182.6
   * - Ant.b, Metal4
     - 769.9
     - 228.0
     - 354.6
     - 182.6
   * - Ant.b, Metal5 to TopMetal2
     - 1316.2
     - 1318.9
     - 392.6
     - 182.6
   * - Ant.e, Metal5 to TopMetal2
     - 1574.6
     - 1656.3
     - 106.5
     - 564.1
   * - Nets over a limit
     - 1485
     - 54 (30 nets)
     - 22
     - 0

The via rules stay far below their limits (Ant.d at most 2.9 of 20, Ant.f at most 2.3 of 500), and
so does Metal1 (47.4 in a sample buffer macro). The slice passes. At the top 30 nets remain: 15
clock nets, the sample clock behind the scan mux among them (the worst, ``clknet_leaf_1_clk_scan``
into ``scan_branch_delay16097``, at 1318.9), 8 nets that the repair after detailed routing rebuilt so
that the diode given to them now sits on another net, 4 nets whose global route came in under the
margin and whose routed metal did not (209 to 228), one load on a net with four loads whose
diode joins only above Metal3 (209.1), ``scan_mode``, which is under dont_touch, and one gate inside a
sample buffer macro that was not matched to a pin. The flow's own timing of the new top stays met (slow setup +1.500 ns,
fast hold +0.157 ns), but the hold repair after detailed routing inserted 2,387 buffers where it
had inserted 838, and the design area grew by 31,359 um2, of which 18,469 um2 are diodes. The
slice's timing did not move (+1.244 ns and +0.097 ns) and its area grew by 991 um2.

Open and not checked
--------------------

- The clock tree nets need diodes placed with the tree, or trunks kept off the upper layers,
  within the fanout limit and the skew targets. Neither was tried.
- The nets rebuilt by the repair after detailed routing need the same diodes after that repair,
  with an incremental route.
- Two diodes at the top, on the data inputs of the rate mux's first synchronizer stages, were put
  more than 360 um from their loads by legalization and protect nothing there. They load the mux
  path, which the switching simulation depends on. Diodes that land that far should be removed.
- The rise in hold buffers was not diagnosed, and sign-off, the switching simulation, the clock
  insertion check and the slice's views were not rerun on the trial layouts.
- The strict runset takes a diode on the whole net for the via and metal rules of each layer as
  the kit does, but measures gate area from the layout, not from the LEF. The router's check and
  the diode stage use the LEF's gate areas and global route lengths, which came out up to 15%
  under the routed figures.
- The rules Ant.a, Ant.c, Ant.g, Ant.h and Ant.i are the kit's, unchanged, and found nothing.

In the flow
-----------

The diode stage went into the global-route stage of both levels (``flow/strict_antennas.tcl``)
and both levels were rebuilt from their sources. The slice then passes the strict check, with
182 diodes. The top took 3,393 diodes and still breaks the strict rules on 86 nets (worst
Ant.b_Metal5 1505.2), for the causes listed above, and ``make rxbb-antenna`` fails on it; the
miss stands in ``signoff/pending`` with that figure. Sign-off of both levels passed on these
layouts.

The runset itself was later corrected to count a driver's diffusion where it is joined through
the layer judged or those below, as the kit's deck and layout rules do, and the diode stage of
this record was taken out (`Antennas in the order the layers are made <rxbb_antenna_layers.rst>`_).
