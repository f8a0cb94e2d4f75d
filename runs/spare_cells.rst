Spare cells
===========

Release 2.0 sets out clusters of spare cells at both levels for changes in metal alone (Specification, Spare
cells). Both levels were built to GDS with the spares, and from commit 490264f, their parent, without them, and the
sign-off command judged placement, slack, electrical limits, equivalence, power, constraints and structure on each. The
routed top with the spare clusters of both levels framed in green, drawn by ``make rxbb-layout-picture
LAYOUT_PICTURE=runs/spare_cells.png``:

.. image:: spare_cells.png
   :width: 900px

Cause and fix
-------------

The first clusters stood in one row of 44.64 um at their point. The legalizer pushed their cells up to 29 um from
the cluster's centre, and the centre itself several um off its point. With 27 columns of 153.57 um at the top, whose
tiles reach 143.6 um from their centre, the east edge of the band came out over the bound::

    FAIL spare_reach  150.5 um at most from 23693 placed cells to the nearest cluster (bound 150 um),
         output10074 at (4165.4, 289.2) to cluster spare_26_2; cells at most 28.9 um from their cluster's centre

A cluster is now set in two lines of about 22 um in neighbouring rows, and the top has 28 columns of 148.08 um
(140.8 um at a tile's corner). The cells of a cluster then lie within 21 um of its centre, and the reach is 143.6 um
on the placed top and 143.3 um on the finished one.

The band has rows in a gap of 19.7 um between the last sample-buffer macro and the tap memory, down to the core's
south edge, and the placer puts cells there, a peak-detector flop among them. A line of the cluster did not fit in it, so that tile had
no cluster and the check failed at 190.3 um (``u_core.u_peak_detector.qualify_u[6]`` at 3362.4, 77.5 um). A row piece
that holds the widest cell of the mix now takes the cluster, and the legalizer moves the rest of the line into the
rows beside it.

The first placed slice failed the tie check on the spare flops' clock pins (``26 spare pins not tied or not open:
spare_0_0_dfrbp_1_0/CLK ...``). The insertion skipped pins whose type is clock once the Liberty is read. It now ties
them like the other inputs, and the check counts clock pins too.

The top rebuilt with the spares has 0.791 ns of setup slack in full rate, against 1.367 ns without them. The top's
synthesis reads the slice's view from the placed slice, whose tables changed slightly with the spares, so the top
was synthesized and placed again into a different netlist (23,726 cells at detailed placement against 23,824). Its
worst path is a static configuration bit, ``u_core.u_sequencer.slice_shift[2]`` to ``u_slice0/cfg_shift[2]``, over
about 3 mm through seven buffers that the clock-tree stage's repair shrinks to ``sg13g2_buf_1`` (9.148 ns arrival).
The same endpoint had 4.34 ns in the top without spares. To part the two causes, the spares were also inserted into
the placed top without spares (its own netlist, placement and slice views) and that top was finished and judged: it
has 1.365 ns, 3 ps from the top without spares. The spares cost no setup. The rebuilt netlist does, and its figure
stands for the release until the buffering of that path is looked at.

Counts and reach
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - ``corr_slice``
     - ``rxbb``
     - Block (four slices and the top)
   * - ``sg13g2_inv_2``
     - 52
     - 140
     - 348
   * - ``sg13g2_nand2_2``
     - 52
     - 140
     - 348
   * - ``sg13g2_nor2_2``
     - 52
     - 140
     - 348
   * - ``sg13g2_a21oi_1``
     - 26
     - 70
     - 174
   * - ``sg13g2_mux2_1``
     - 26
     - 70
     - 174
   * - ``sg13g2_buf_2``
     - 26
     - 70
     - 174
   * - ``sg13g2_dfrbp_1``
     - 26
     - 70
     - 174
   * - ``sg13g2_tielo``
     - 52
     - 140
     - 348
   * - ``sg13g2_tiehi``
     - 26
     - 70
     - 174
   * - all, in clusters
     - 338 in 26
     - 910 in 70
     - 2,262 in 174
   * - design cells at detailed placement
     - 12,304
     - 23,726
     -
   * - largest distance from a logic cell to a cluster, placed / finished
     - 141.1 / 141.1 um
     - 143.6 / 143.3 um
     -

From ``make corr_slice-check-floorplan`` and ``make rxbb-check-channels``, and the same checks on ``final.odb`` and
``final.def``::

    PASS spare_count  338 spare cells in 26 clusters (26 a21oi_1, 26 buf_2, 26 dfrbp_1, 52 inv_2, 26 mux2_1,
         52 nand2_2, 52 nor2_2, 26 tiehi, 52 tielo), beside 12304 cells of the design
    PASS spare_ties   0 spare pins not tied or not open, 0 tie cells over 8 loads
    PASS spare_reach  141.1 um at most from 12303 placed cells to the nearest cluster (bound 150 um), _12256_ at
         (472.8, 255.2) to cluster spare_3_1; cells at most 20.6 um from their cluster's centre

    PASS spare_reach  143.6 um at most from 23716 placed cells to the nearest cluster (bound 150 um), rebuffer9745 at
         (4164.7, 689.9) to cluster spare_27_4; cells at most 17.9 um from their cluster's centre

Every spare survives repair with its cell: the finished databases hold 338 and 910 of them, 312 and 840 marked
dont_touch and the 26 and 70 flops unmarked. No stage reported ODB-0370.

The failing check
-----------------

The slice's detailed placement stage was run once more with ``SPARE_PITCH='313.76 313.74'`` (a grid of 3 x 2, six
clusters) into ``build/bad/corr_slice_5``, and the floorplan check's command (``make -n corr_slice-check-floorplan``)
run on that database. It exits 1::

    PASS spare_count  78 spare cells in 6 clusters (6 a21oi_1, 6 buf_2, 6 dfrbp_1, 12 inv_2, 6 mux2_1, 12 nand2_2,
         12 nor2_2, 6 tiehi, 12 tielo), beside 12304 cells of the design
    PASS spare_ties   0 spare pins not tied or not open, 0 tie cells over 8 loads
    FAIL spare_reach  309.0 um at most from 12303 placed cells to the nearest cluster (bound 150 um), _08878_ at
         (317.3, 315.6) to cluster spare_1_1; cells at most 19.4 um from their cluster's centre
    1 item(s) missed

The top's stage with ``SPARE_PITCH='296.16 200.34'`` (32 clusters) and ``make rxbb-check-channels
RXBB_CHECK_DEF=build/bad/rxbb_5.def`` fail in the same way::

    FAIL spare_reach  247.0 um at most from 23716 placed cells to the nearest cluster (bound 150 um), rebuffer9746
         at (4165.2, 621.8) to cluster spare_13_2; cells at most 17.8 um from their cluster's centre
    floorplan check: 1 misses in build/bad/rxbb_5.def

Before and after
----------------

Sign-off figures (``signoff run ... --only placement,slack,electrical,equiv,power,constrained,structure -j 4``):
setup at the slow corner in full rate, hold at the fast corner over the three modes, power on the full-rate workload
at the typical corner, cell area without fill.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Placed cells
     - Cell area (um2)
     - Utilization
   * - ``corr_slice`` without spares
     - +1.058
     - +0.076
     - 18.189
     - 13,023
     - 275,860
     - 63.0%
   * - ``corr_slice`` with spares
     - +1.080
     - +0.071
     - 18.131
     - 13,369
     - 280,210
     - 63.7%
   * - ``rxbb`` without spares
     - +1.367
     - +0.099
     - 24.253
     - 25,011
     - 443,950
     - 77.8%
   * - ``rxbb`` with spares, rebuilt
     - +0.791
     - +0.128
     - 24.264
     - 27,014
     - 466,040
     - 78.3%
   * - ``rxbb`` without spares, spares added at detailed placement
     - +1.365
     - +0.132
     - 24.327
     - 26,206
     - 456,910
     - 78.1%

The slice's synthesized netlist is the same in both, so its changes are the spares': 346 more cells (the 338 spares
and 8 of repair), 4,350 um2 more cell area, 22 ps more setup slack and 4.5 ps less hold slack, and 0.06 mW less power
from a slightly different tree (clock power 2.234 against 2.176 mW). Leakage rose by 0.06 uW. Setup in narrow rate
and shift moved by 50 ps or less, but for shift at the rebuilt top (2.997 to 3.093 ns). The top's power counts each slice only by its Liberty view, since these runs
had no whole sign-off of the slice beside them.

What sign-off says about the spares
-----------------------------------

- equiv compares 2,716 registers in the slice and 3,590 at the top with and without the spares: a spare flop feeds
  no output and is not compared.
- constrained finds no register clock pin without a clock, no unconstrained endpoint and no register clocked in no
  mode, in every mode. The tied clock pins are constants. ``check_setup`` in a layout session on the placed slice
  warns of 26 unclocked register pins, the spare flops.
- structure finds no unread input, constant output or undriven net, and electrical passes with every tie cell at
  eight loads or fewer.
- ``make corr_slice-early`` and ``make rxbb-early`` pass (lock, exceptions, constrained, sdc).
- Scan: ``make corr_slice-scan CORR_SLICE_SCAN_DB=build/corr_slice/final.odb`` shifts 2 chains of 1,358 flops, 2,716
  of 2,716 scan flops, and ``make rxbb-scan`` on the finished top 8 chains of 1,804 and 1,805 flops, 14,436 of 14,436.
  The spare flops are no scan flops and are in no chain.

Not run
-------

No whole sign-off of either level, so drc, lvs, routing, antenna, ir, gatesim, crossings, clocks, levels and goals
were not judged on these layouts, nor flat timing, clock insertion and skew, the rate mux's switching simulation,
the strict antenna checks or the four-state netlist simulation. The router's own check and the antenna check of the
finish stage were clean at both levels. No ECO was made with the spares: connecting a spare, routing it and judging
the leaf of the tree that a spare flop joins were not tried. ``doc/rxbb_layout_routed.png`` is still release 1.4's.
