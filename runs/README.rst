Runs
====

Each row is one run of the layout flow or of the sign-off command. Slacks are in ns, at the slow
corner for setup and at the fast corner for hold, and come from sign-off where the run reached
it, otherwise from the flow's own timing on estimated wires. Area is that of the standard cells
without fill, in um2, with the utilization of the core by cells and macro. A run that decided
something has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``corr_slice`` trial netlist, placed
     - detailed placement, ideal clocks
     - +1.001
     - 0
     - -0.608 (slow)
     - not routed
     - not routed
     - 61% with the macro
     - `Slice trial netlist and placement <corr_slice_placement.rst>`_
   * - ``rxbb`` band at 0.45
     - detailed placement, ideal clocks
     - +0.171
     - 0
     - not judged
     - not routed
     - not routed
     - not recorded
     - `Top placement <rxbb_placement.rst>`_
   * - ``rxbb`` band at 0.38, ADC corner region
     - detailed placement, ideal clocks
     - +0.286
     - 0
     - not judged
     - not routed
     - not routed
     - 57.2% of the band rows
     - `Top placement <rxbb_placement.rst>`_
   * - ``corr_slice`` tree at 160 um
     - clock tree, repaired
     - +0.977
     - 0
     - +0.100
     - not routed
     - not routed
     - 241,794 (62.8%)
     - `Slice clock tree <corr_slice_clock_tree.rst>`_
   * - ``corr_slice`` tree at 600 um
     - final layout, GDS and views
     - +0.960
     - 0
     - +0.098
     - 0
     - 0
     - 241,377 (62.3%)
     - `Slice clock tree <corr_slice_clock_tree.rst>`_
   * - ``corr_slice`` first sign-off
     - sign-off, FAIL
     - +0.980
     - 0
     - +0.087
     - 0
     - 0
     - 241,377 (62.3%)
     - `Slice sign-off <corr_slice_signoff.rst>`_
   * - ``corr_slice`` second sign-off, recorded
     - sign-off, FAIL
     - +0.980
     - 0
     - +0.087
     - 0
     - 0
     - 241,377 (62.3%)
     - `Slice sign-off <corr_slice_signoff.rst>`_
   * - ``rxbb`` band 268 um, tree in two passes
     - global route
     - +0.715
     - 0
     - +0.095
     - 6,679
     - not routed
     - 437,668 (86.3%)
     - `Top clock tree and routing <rxbb_back_end.rst>`_
   * - ``rxbb`` band 397 um, first routed top
     - final layout, slack and electrical FAIL
     - +1.289
     - 0
     - -0.285
     - 0
     - 0
     - 426,342 (75.0%)
     - `Top clock tree and routing <rxbb_back_end.rst>`_
   * - ``rxbb`` port buffers kept, shift port delays in the flow
     - final layout, slack FAIL
     - +0.618
     - 0
     - -0.037
     - 0
     - 0
     - not kept
     - `Top clock tree and routing <rxbb_back_end.rst>`_
   * - ``rxbb`` hold repaired after detailed routing
     - final layout, slack and electrical PASS
     - +0.616
     - 0
     - +0.014
     - 0
     - 0
     - 432,831 (75.2%)
     - `Top clock tree and routing <rxbb_back_end.rst>`_
   * - ``rxbb`` new slice views, placement density 0.40
     - final layout, slack and electrical PASS
     - +1.217
     - 0
     - +0.054
     - 0
     - 0
     - 439,444 (75.0%)
     - `Top clock tree and routing <rxbb_back_end.rst>`_
   * - ``rxbb`` second whole sign-off
     - sign-off, FAIL (equiv, rtl, clocks, levels)
     - +1.217
     - 0
     - +0.054
     - 0
     - 0
     - 439,444 (75.0%)
     - `Top sign-off <rxbb_signoff.rst>`_
   * - ``rxbb`` third whole sign-off, recorded
     - sign-off, FAIL (levels)
     - +1.278
     - 0
     - +0.064
     - 0
     - 0
     - 433,455 (74.9%)
     - `Top sign-off <rxbb_signoff.rst>`_
   * - ``corr_slice`` third sign-off, recorded
     - sign-off, PASS
     - +1.242
     - 0
     - +0.088
     - 0
     - 0
     - 240,340
     - `Slice sign-off <corr_slice_signoff.rst>`_
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean checkout of 687a91e
     - sign-off, PASS at both levels
     - +1.242 and +1.278
     - 0
     - +0.088 and +0.064
     - 0
     - 0
     - 240,340 and 433,455
     - `Top sign-off <rxbb_signoff.rst>`_

   * - ``rxbb`` root buffer and balance pair beside the scan mux, hold margin 0.1
     - sign-off timing, PASS
     - +1.220
     - 0
     - +0.029
     - 0
     - not run
     - not recorded
     - `Sample clock at the tree root <rxbb_tree_root_pulse.rst>`_
   * - ``rxbb`` the same, hold margin 0.15 after routing, recorded
     - sign-off, PASS
     - +1.220
     - 0
     - +0.077
     - 0
     - 0
     - 450,150
     - `Sample clock at the tree root <rxbb_tree_root_pulse.rst>`_
   * - ``corr_slice`` own bench as design bench, release bars
     - sign-off, PASS with ``--release``
     - +1.242
     - 0
     - +0.088
     - 0
     - 0
     - 240,340
     - no record; the bench change is in the commit that made it
   * - ``corr_slice`` and ``rxbb`` with diodes at global route, recorded
     - sign-off, PASS at both levels; strict antenna check of the top FAIL (86 nets)
     - +1.244 and +1.103
     - 0
     - +0.090 and +0.099
     - 0
     - 0
     - 241,332 and 466,970
     - `Antennas under the kit's strict rule <rxbb_antenna.rst>`_
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean checkout of d2a0ead (release 1.0)
     - sign-off with ``--release``, PASS at both levels; 16 of 17 own checks, strict antenna check of the top FAIL (86 nets)
     - +1.244 and +1.103
     - 0
     - +0.090 and +0.099
     - 0
     - 0
     - 241,332 and 466,970
     - this table and ``README.rst``
   * - ``corr_slice`` and ``rxbb`` of release 1.0, strict antenna check judged in layer order
     - own check only, PASS at both levels (0 nets; worst Ant.b 197.9 at the top)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 241,332 and 466,970
     - `Antennas in the order the layers are made <rxbb_antenna_layers.rst>`_
   * - ``rxbb`` without the diode stages, hold margin 0.10 after routing
     - detailed route
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 434,538
     - `Antennas in the order the layers are made <rxbb_antenna_layers.rst>`_
   * - ``rxbb`` without the diode stages, hold margin 0.15 after routing, recorded
     - sign-off, FAIL in electrical (``rebuffer9981/X`` 301.6 fF against 300 fF, slow corner)
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - 446,283
     - `Antennas in the order the layers are made <rxbb_antenna_layers.rst>`_
   * - ``rxbb`` the same, 12% of each capacitance limit kept at global route, recorded
     - sign-off, PASS
     - +1.336
     - 0
     - +0.077
     - 0
     - 0
     - 446,428
     - `Antennas in the order the layers are made <rxbb_antenna_layers.rst>`_
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean checkout of 1eb006a (release 1.1)
     - sign-off with ``--release``, PASS at both levels; 17 of 17 own checks
     - +1.242 and +1.336
     - 0
     - +0.088 and +0.077
     - 0
     - 0
     - 240,341 and 446,428
     - this table and ``README.rst``
   * - ``corr_slice`` delay-line rows on the input register's data bus
     - final layout, power only (21.69 mW)
     - +1.339
     - 0
     - +0.100
     - 0
     - 0
     - 367,632 with the macro (68%)
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` rows with a bank input register each (``rows``, 7e02603)
     - sign-off, FAIL in record only (17.96 mW)
     - +0.737
     - 0
     - +0.079
     - 0
     - 0
     - 273,657
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` tree skew limit 0.15 ns
     - final layout, power only (18.29 mW, tree 2.02 mW)
     - +1.117
     - 0
     - +0.101
     - 0
     - 0
     - not recorded
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``rxbb`` tree of cells of sizes 2 to 8, twice
     - final layout, power only (top's own 25.19 and 26.11 mW)
     - +1.268 and +1.212
     - 0
     - +0.158 and +0.165
     - 0
     - 0
     - not recorded
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` and ``rxbb`` with read registers after a read (``reads``, 5b75afb)
     - sign-off, FAIL in record and levels only (block 97.04 mW)
     - +0.795 and +1.172
     - 0
     - +0.076 and +0.087
     - 0
     - 0
     - 273,474 and 442,712
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` and ``rxbb`` of d284b70, ``make signoff`` in a worktree
     - sign-off FAIL in antenna (``adc_data[29]``, 353 on TopMetal1), record and levels; ``make latency`` FAIL
     - +0.795 and +1.027
     - 0
     - +0.076 and +0.093
     - 0
     - 0
     - 273,470 and 447,640
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` and ``rxbb`` of fe0868a, ``make signoff`` in a worktree, then recorded
     - sign-off with ``--record``, PASS at both levels (block 96.81 mW)
     - +1.032 and +0.741
     - 0
     - +0.097 and +0.114
     - 0
     - 0
     - 277,973 and 442,908
     - `Power recovery for release 1.2 <power_recovery.rst>`_
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean checkout of 8bfd30a (release 1.2)
     - sign-off with ``--release``, PASS at both levels; 18 of 18 steps of ``make signoff``
     - +1.032 and +0.741
     - 0
     - +0.097 and +0.114
     - 0
     - 0
     - 277,973 and 442,908
     - this table and ``README.rst``
   * - ``corr_slice`` at 952.56 x 635.04 um, the placer's own placement (671110c)
     - sign-off, FAIL in record only
     - +1.058
     - 0
     - +0.076
     - 32
     - 0
     - 275,863 (63.0%)
     - `Slice delay line placement <corr_slice_line_placement.rst>`_
   * - ``corr_slice``, a region for each tap's rows and select
     - sign-off, FAIL in record only
     - +1.042
     - 0
     - +0.092
     - not recorded
     - 0
     - 275,740 (63.0%)
     - `Slice delay line placement <corr_slice_line_placement.rst>`_
   * - ``corr_slice``, the bank registers' region alone
     - sign-off, FAIL in record only
     - +1.000
     - 0
     - +0.082
     - not recorded
     - 0
     - 275,649 (63.0%)
     - `Slice delay line placement <corr_slice_line_placement.rst>`_
   * - ``corr_slice``, a region for each tree group at 78%
     - sign-off, FAIL in record only
     - +0.995
     - 0
     - +0.091
     - 2
     - 0
     - 281,212 (63.9%)
     - `Slice delay line placement <corr_slice_line_placement.rst>`_
   * - ``corr_slice``, a region for each tree group at 70%
     - sign-off, FAIL in record only
     - +0.871
     - 0
     - +0.080
     - 1
     - 0
     - 278,244 (63.4%)
     - `Slice delay line placement <corr_slice_line_placement.rst>`_
   * - ``rxbb`` on the 1.3 slice, band at 0.35 (671110c)
     - sign-off, FAIL in record and levels only (block 96.87 mW)
     - +0.920
     - 0
     - +0.124
     - 1
     - 0
     - 439,618 (77.7%)
     - `Top's worst setup path <rxbb_worst_path.rst>`_
   * - ``rxbb``, no downsizing at the tree stage
     - sign-off, stopped after slack and power
     - +1.081
     - 0
     - +0.072
     - 2
     - not judged
     - not recorded
     - `Top's worst setup path <rxbb_worst_path.rst>`_
   * - ``rxbb``, band at 0.45
     - sign-off, stopped after slack and power
     - +1.141
     - 0
     - +0.112
     - 2
     - not judged
     - not recorded
     - `Top's worst setup path <rxbb_worst_path.rst>`_
   * - ``rxbb``, band at 0.45, no downsizing at the tree stage
     - sign-off, slack and power only
     - +1.176
     - 0
     - +0.108
     - 1
     - not judged
     - not recorded
     - `Top's worst setup path <rxbb_worst_path.rst>`_
   * - ``rxbb``, band at 0.45, hold repaired on global routes only
     - sign-off, slack, power and electrical only
     - +1.220
     - 0
     - +0.107
     - 1
     - not judged
     - not recorded
     - `Top's worst setup path <rxbb_worst_path.rst>`_
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean clone of 7782436 (the release's design files)
     - sign-off FAIL in record (and levels at the top) only; 16 of 18 steps of ``make signoff`` passed
     - +1.058 and +1.220
     - 0
     - +0.076 and +0.107
     - 32 and 1
     - 0
     - 275,863 and 437,648
     - this table and ``README.rst``
   * - ``corr_slice`` and ``rxbb``, ``make signoff`` on a clean checkout of ed356e0 (release 1.3)
     - sign-off with ``--release``, PASS at both levels; 18 of 18 steps of ``make signoff``
     - +1.058 and +1.220
     - 0
     - +0.076 and +0.107
     - 32 and 1
     - 0
     - 275,863 and 437,648
     - this table and ``README.rst``
   * - ``rxbb_eco``, hand-written edits of the first patch
     - final layout, flow timing only
     - +1.428
     - 0
     - +0.096 (flow)
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, generated edits, new flops on their neighbour's leaf
     - sign-off, electrical FAIL (leaf fan-out 9)
     - met, not recorded
     - 0
     - not recorded
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, the nearest leaf with room
     - final layout, flow timing
     - +1.427
     - 0
     - -0.067 (flow, removal)
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, sibling leaf and hold repair
     - sign-off, slack, electrical and frozen PASS
     - met, not recorded
     - 0
     - +0.124 (flow)
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, second patch, 256 patterns
     - sign-off, equiv and rtl FAIL (174 and 401 registers)
     - met, not recorded
     - 0
     - +0.119 (flow)
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, third patch, 8192 patterns
     - sign-off, parasitics FAIL (names without escapes)
     - not judged
     - 0
     - +0.128 (flow)
     - not judged
     - 0
     - not recorded
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``rxbb_eco``, names escaped (d372f83, recorded)
     - sign-off, every check PASS but drc, not run (two runs on these files)
     - +1.220
     - 0
     - +0.107
     - not judged
     - 0
     - 439,620
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``corr_slice``, ``rxbb`` and ``rxbb_eco``, release run of 5f812a9 (clean clone, empty build folder)
     - SIGNOFF PASS with ``--release`` at all three; 31 of 31 steps of ``make signoff`` passed in 158 minutes
     - +1.220
     - 0
     - +0.107
     - not judged
     - 0
     - 439,620
     - `Release 1.4 reset ECO <rxbb_eco_reset.rst>`_
   * - ``corr_slice`` and ``rxbb`` of 38fd444, pins from the pin placer
     - final layout and GDS, sign-off slack only
     - +0.930
     - 0
     - +0.076
     - not recorded
     - 0 (router)
     - not recorded
     - `Pins from a committed table <pin_table.rst>`_
   * - ``corr_slice`` and ``rxbb`` of 38fd444, pins from the pin tables
     - final layout and GDS, sign-off slack only
     - +0.447
     - 0
     - +0.079
     - not recorded
     - 0 (router)
     - not recorded
     - `Pins from a committed table <pin_table.rst>`_
   * - ``corr_slice`` and ``rxbb`` of 490264f, without spares
     - final layout and GDS; sign-off placement, slack, electrical, equiv, power, constrained, structure PASS
     - slice +1.058, top +1.367
     - 0
     - slice +0.076, top +0.099
     - not judged
     - 0 (router's check)
     - slice 275,860 (63.0%), top 443,950 (77.8%)
     - `Spare cells <spare_cells.rst>`_
   * - ``corr_slice`` and ``rxbb`` with spare cells, the top synthesized again
     - final layout and GDS; the same checks PASS
     - slice +1.080, top +0.791
     - 0
     - slice +0.071, top +0.128
     - not judged
     - 0 (router's check)
     - slice 280,210 (63.7%), top 466,040 (78.3%)
     - `Spare cells <spare_cells.rst>`_
   * - ``rxbb`` of 490264f with spare cells added at detailed placement
     - final layout and GDS; sign-off placement, slack, electrical, equiv, power PASS
     - +1.365
     - 0
     - +0.132
     - not judged
     - 0 (router's check)
     - 456,910 (78.1%)
     - `Spare cells <spare_cells.rst>`_
   * - ``corr_slice`` and ``rxbb`` with a coarse spare grid (3 x 2, 14 x 6)
     - detailed placement; floorplan checks FAIL on the spares' reach (309.0 and 247.0 um)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not recorded
     - `Spare cells <spare_cells.rst>`_
   * - ``corr_slice`` and ``rxbb``, release run of 4b29774 (release 2.0, clean clone, empty build folder)
     - SIGNOFF PASS with ``--release`` at both levels; 22 of 22 steps of ``make signoff`` passed in 78 minutes
     - slice +1.011, top +0.634
     - 0
     - slice +0.086, top +0.133
     - slice 1, top 5
     - 0 and 0 (main rules), 0 and 0 (extra rules)
     - slice 280,454 (63.8%), top 451,982 (78.0%)
     - `Release 2.0: rebuild and closure <rxbb_release_2_0.rst>`_
   * - ``rxbb`` of 4b29774 (release 2.0), switching simulation with the joint-reset sweep
     - ``make rate-mux-switch`` FAIL as expected: setup violations at ``u_gate_fs2``'s latch in 6 of 6 corner and delay runs
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `Joint reset sweep of the rate mux <rxbb_rate_mux_reset_sweep.rst>`_
   * - ``rxbb`` of 4b29774 with ``fs2_stage2``'s clear tied high in the netlist text, and the ECO's database
     - ``make rate-mux-switch`` PASS on both, no latch violation, narrowest pulse 4.0025 ns (tree root, typical)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `Joint reset sweep of the rate mux <rxbb_rate_mux_reset_sweep.rst>`_
   * - ``rxbb`` synthesized again from the merged sources with release 1.4's flow constraints, and each release's own
     - synthesis and timing with ideal clocks; ``despread_i[0]`` to ``done`` +2.942 ns against +1.711 ns
     - not judged
     - not judged
     - not judged
     - not placed
     - not placed
     - not recorded
     - `Top's worst setup path in release 2.0 <rxbb_worst_path_2_0.rst>`_
   * - ``rxbb_eco`` in metal alone on 4b29774's top, first whole sign-off
     - ``--release``: FAIL on ``record`` alone (figures of release 1.4's ECO)
     - +0.634
     - 0
     - +0.133
     - not judged
     - 0 (main rules)
     - 451,982 (78.0%)
     - `Release 2.1: the rate mux's narrow-rate enable, an ECO in metal alone <rxbb_eco_2_1.rst>`_
   * - ``rxbb_eco`` in metal alone, second whole sign-off with its own recorded figures
     - SIGNOFF PASS with ``--release``, 32 checks; frozen 16 of 16, 2 nets routed again, Metal2, Via2 and Metal3 changed
     - +0.634
     - 0
     - +0.133
     - not judged
     - 0 (main rules)
     - 451,982 (78.0%)
     - `Release 2.1: the rate mux's narrow-rate enable, an ECO in metal alone <rxbb_eco_2_1.rst>`_
   * - ``corr_slice``, ``rxbb`` and ``rxbb_eco``, release run of 744a4c2 (release 2.1, clean clone, empty build folder)
     - SIGNOFF PASS with ``--release`` at all three; 38 of 38 steps of ``make signoff`` passed in 113 minutes
     - slice +1.011, top and ECO +0.634
     - 0
     - slice +0.086, top and ECO +0.133
     - slice 1, top 5
     - 0 (main rules), 0, 0 and 0 (extra rules)
     - slice 280,454 (63.8%), top 451,982 (78.0%)
     - `Release 2.1: the rate mux's narrow-rate enable, an ECO in metal alone <rxbb_eco_2_1.rst>`_
   * - Rate mux proof on releases 2.0, 2.1 and 2.2 and on two broken muxes (``make rate-mux-proof``)
     - every order of events in four classes of input; 2.2 passes, 2.0 and 2.1 fail (2.1 with R21-3's sequence)
     - not judged
     - not judged
     - not judged
     - not placed
     - not placed
     - not recorded
     - `Rate mux proof <rxbb_rate_mux_proof.rst>`_
   * - ``rxbb_eco`` (release 2.1) switching simulation with the R21-3 case aimed at three corners
     - the case passes at every corner (the select clears 0.63 to 2.02 ns after the interval), so
       ``make rate-mux-r21-case`` fails
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not recorded
     - `Joint reset at the start of narrow rate (R21-3) <rxbb_rate_mux_r21_case.rst>`_
   * - ``rxbb_eco2`` in metal alone on release 2.1's top, first build (nets that gain pins routed again whole)
     - ``--release``: FAIL on ``record`` alone; 8 masks changed (Via1, Metal2 to Metal5 and their vias)
     - +0.634
     - 0
     - +0.133
     - not judged
     - 0 (main rules)
     - 451,982 (78.0%)
     - `Release 2.2: majority second stages in the rate mux, a second ECO in metal alone <rxbb_eco_2_2.rst>`_
   * - ``rxbb_eco2`` with the two nets that gain pins extended, recorded run (every check but drc)
     - SIGNOFF PARTIAL, 30 passed; frozen 14 of 14, 22 nets routed again, Via1, Metal2, Via2 and Metal3 changed
     - +0.634
     - 0
     - +0.133
     - not judged
     - not run
     - 451,982 (78.0%)
     - `Release 2.2: majority second stages in the rate mux, a second ECO in metal alone <rxbb_eco_2_2.rst>`_
   * - ``corr_slice`` release 2.3, the noise sum's restart, laid out again with release 2.0's flow
     - sign-off PASS (recorded run), 29 passed
     - +0.941
     - 0
     - +0.091
     - 1 track
     - 0
     - 280,162 (64%)
     - `Release 2.3: two receiver faults mended in the RTL, both levels laid out again <rxbb_release_2_3.rst>`_
   * - ``rxbb`` release 2.3, first sign-off run of the new layout
     - sign-off ERROR on ``lvs`` (the slice's run was being recorded again beside it); extra-rule DRC stopped
     - +0.929
     - 0
     - +0.102
     - 2 tracks
     - not complete
     - 452,867 (78.0%)
     - `Release 2.3: two receiver faults mended in the RTL, both levels laid out again <rxbb_release_2_3.rst>`_
   * - ``rxbb`` release 2.3, recorded run (every check but drc)
     - SIGNOFF PARTIAL, 29 passed
     - +0.929
     - 0
     - +0.102
     - 2 tracks
     - not run
     - 452,867 (78.0%)
     - `Release 2.3: two receiver faults mended in the RTL, both levels laid out again <rxbb_release_2_3.rst>`_
   * - ``make signoff`` of a328e8f, release 2.3
     - SIGNOFF PASS at both levels with ``--release``, 29 of 29 steps
     - +0.929
     - 0
     - +0.102
     - 2 tracks
     - 0, extra rules included
     - 452,867 (78.0%)
     - `Release 2.3: two receiver faults mended in the RTL, both levels laid out again <rxbb_release_2_3.rst>`_
   * - ``rxbb`` release 2.4, first sign-off run of the new top
     - SIGNOFF FAIL on ``record`` alone (2,604 excepted endpoints against 2,602 recorded), 30 passed
     - +0.909
     - 0
     - +0.123
     - 1 track
     - 0
     - 453,720 (78.0%)
     - `Release 2.4: the tap memory's write pair from one side of a sample reset, the top laid out again <rxbb_release_2_4.rst>`_
   * - ``rxbb`` release 2.4, recorded run (every check but drc)
     - SIGNOFF PARTIAL, 29 passed
     - +0.909
     - 0
     - +0.123
     - 1 track
     - not run
     - 453,720 (78.0%)
     - `Release 2.4: the tap memory's write pair from one side of a sample reset, the top laid out again <rxbb_release_2_4.rst>`_
   * - ``make signoff`` of ceb4631, release 2.4
     - SIGNOFF PASS at both levels with ``--release``, 30 of 30 steps
     - +0.909
     - 0
     - +0.123
     - 1 track
     - 0, extra rules included
     - 453,720 (78.0%)
     - `Release 2.4: the tap memory's write pair from one side of a sample reset, the top laid out again <rxbb_release_2_4.rst>`_

``signoff.csv`` beside this file is written by ``signoff run --record`` and holds the main figures of
the last recorded sign-off run of each level.
