Top's worst setup path in release 2.0
=====================================

The top's full-rate setup slack at the slow corner is +0.634 ns in release 2.0 against +1.220 ns in
release 1.4. This record traces sign-off's worst path of each release, compares them stage by stage
and names what moved. No change was made, since every target holds.

Slacks are sign-off's, read from the timing reports of the release runs (5f812a9 for release 1.4,
whose top is the ECO, and 4b29774 for release 2.0), mode ``full``, corner ``slow_1p08V_125C``, with
extracted parasitics and 5% derates. Each sign-off layout was timed again in a session of its own
with the same parasitics, Liberty files and mode constraints, which gave both slacks to 0.1 ps
(+0.6342 and +1.2195 ns). ``runs/rxbb_worst_path_2_0.path`` lists every stage of three paths from
those sessions, with its wire and cell delay, load and place.

The two paths
-------------

Sign-off's worst path of release 2.0 runs inside the RAKE, from ``despread_i[0]`` to ``done``::

    Startpoint: u_core.u_rake.despread_i[0]$_DFF_P_
    Endpoint: u_core.u_rake.done$_DFF_PN0_
         1   17.8151    0.1280    0.2124    2.3089 ^ u_core.u_rake.u_gate_run.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0533    0.0018    3.0268 ^ u_core.u_rake.despread_i[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         6   40.1672    0.1701    0.4722    3.4990 ^ u_core.u_rake.despread_i[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         3   47.7302    0.4553    0.4688    3.9678 v _13429_/Y (sg13g2_nand2_1)
         2   31.6060    0.2852    0.3994    4.3672 ^ _13430_/Y (sg13g2_nand2_1)
    ...
         1    3.2660    0.0437    0.0652    9.6605 ^ remap16716/Y (sg13g2_inv_1)
                        0.0672    0.0018   10.6958 ^ u_core.u_rake.done$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2410   10.4548   clock uncertainty
                                  0.1571   10.6119   clock reconvergence pessimism
                                 -0.3171   10.2948   library setup time
                                            0.6342   slack (MET)

It is the multiply and 24-bit sum of the combiner, the sign of that sum against the SFD pattern and
the ``done_next`` term, which also feeds ``delay_1``, ``delay_2``, ``buf_rd_en`` and
``fetch_active`` (+0.693 to +0.709 ns). Release 1.4's worst path also lay in the RAKE, from a
finger's ``phase[2]`` through an inverter and six buffers of the layout's repair to ``despread_q[4]``
(+1.2195 ns). That endpoint has +1.343 ns in release 2.0. The ``done`` endpoint had +1.520 ns in
release 1.4, and the pair ``despread_i[0]`` to ``done`` +1.914 ns.

``rtl/rake.v`` and ``rtl/rake_finger.v`` are the same in both releases, so the same pair is
compared below. Times in ns.

.. list-table::
   :header-rows: 1

   * - ``despread_i[0]`` to ``done``
     - Release 1.4
     - Release 2.0
     - Change of slack
   * - Launch clock latency, through the RAKE's run gate
     - 3.086
     - 3.027
     - +0.059
   * - Clock to output of ``despread_i[0]``
     - 0.352 (``sdfrbpq_1``, 9.6 fF)
     - 0.472 (``sdfrbpq_2``, 40.2 fF)
     - -0.121
   * - Logic cells, their delays
     - 30 cells, 5.081
     - 37 cells, 6.132
     - -1.051
   * - Wires, summed
     - 0.034
     - 0.030
     - +0.004
   * - Data arrival
     - 8.553
     - 9.661
     -
   * - Capture clock latency at ``done``, free-running clock
     - 2.849
     - 2.683
     - -0.166
   * - Reconvergence credit
     - 0.164
     - 0.157
     - -0.006
   * - Uncertainty, setup
     - 0.241, 0.318
     - 0.241, 0.317
     - +0.001
   * - Slack
     - +1.914
     - +0.634
     - -1.279

Cause
-----

Logic depth. Of the 1.279 ns lost, 1.051 ns is in the logic cells, 37 against 30, and the depth comes from
synthesis. Timed with ideal clocks, no wires and the mode constraints, the synthesized netlist of release
2.0 takes 39 cells and 5.862 ns from ``despread_i[0]`` to ``done``, the one of release 1.4 takes 30 cells
and 4.919 ns. Layout then adds 0.77 and 0.55 ns. Of the 0.77 ns, 0.62 ns is in the first two gates,
``_13429_`` and ``_13430_``, two ``nand2_1`` that drive 47.7 and 31.6 fF to loads up to 217 and 136 um away
and were not sized up, since the path met.

Synthesis was run again by hand in a scratch folder with the project's synthesis script, taking the sources,
the flow constraints (``constraints/rxbb.sdc``) and the slice view each from one release or the other.
Release 1.4's top was synthesized from release 1.3's sources, which its ECO then patched outside the RAKE.
With its own inputs each release gave its netlist byte for byte. Each netlist was then timed with ideal
clocks and no wires, at the slow corner, with the mode constraints of ``full``:

.. list-table::
   :header-rows: 1

   * - Sources, flow constraints, slice view
     - ``despread_i[0]`` to ``done``
     - Worst into ``done``
     - ``sum_q[18]``
     - ``entry_u[3][5]``
     - Endpoints under 2.0 ns
   * - 1.3, 1.4, 1.4 (release 1.4's netlist)
     - 30 cells, +2.652
     - +2.176
     - +2.406
     - +3.022
     - 1
   * - merged, 2.0, 2.0 (release 2.0's netlist)
     - 39 cells, +1.711
     - +1.414
     - +1.946
     - +2.718
     - 28
   * - merged, 1.4, 2.0
     - 28 cells, +2.942
     - +2.372
     - +2.473
     - +3.165
     - 2
   * - merged, 2.0, 1.4
     - 37 cells, +1.808
     - +1.482
     - +2.140
     - +2.676
     - 29
   * - 1.3, 2.0, 1.4
     - 30 cells, +2.411
     - +1.880
     - +2.241
     - +2.839
     - 11
   * - 1.3, 1.4, 2.0
     - 29 cells, +2.363
     - +2.171
     - +2.456
     - +2.779
     - 2

The endpoints counted are those of ``clk_fs``, leaving out the slice pins, whose reset pins show -6.5 ns
with ideal clocks. The two flow constraints differ only for the reset ports. Release 2.0 gives them an input
delay of 0 ns on ``clk_sys`` and ``clk_fs`` and bounds them with the clock latency ignored, which the merge
added so that global placement's check of unconstrained endpoints counts the cross-reset synchronizers' data
pins as constrained (``runs/rxbb_reset_2_0.rst``). With those lines synthesis puts the paths from
``rst_sys_n`` into the FIFO's write side at the head of its own estimate, 0.90 ns short, while in this mode
and corner every path from ``rst_sys_n`` has +4.68 ns or more at sign-off. The sample domain then comes out
slower in the RAKE, the front end and the peak detector alike. Without those lines the merged sources
synthesize as fast as release 1.3's. Why synthesis reacts so was not traced inside it.

Placement and buffering. Release 2.0 places this path more tightly. Its cells lie within x = 2,450 to 2,799
um and y = 270 to 342 um, with 554 um of hops, against x = 2,560 to 3,180 um and 854 um of hops in release
1.4, where ``despread_i[0]`` sat about 460 um from its first gate, with two ``inv_2`` of the repair between.
The path of release 2.0 has no buffer, and no spare cell lies in its box. The nearest clusters,
``spare_16_1`` to ``spare_18_2``, stand in rows at y = 217 to 233 um and 357 to 369 um, below and above it.

Clock. Launch and capture part at ``clkbuf_leaf_0_u_smp_rst_sync_clk``. The launch branch passes
``u_core.u_rake.u_gate_run`` (clock pin at 2.097 ns) and five stages of its gated tree, so it
arrives 0.344 ns after the capture branch, which reaches ``done`` through ``clkbuf_leaf_57``
without a gate. Less the reconvergence credit, the clock costs 0.187 ns against 0.073 ns in release
1.4, 0.114 ns of the loss. Insertion and skew still meet their targets (release 2.0: 3.035 ns and
0.320 ns).

Endpoints next to the worst
---------------------------

The worst path is one of several within 0.17 ns, with three causes, so the RAKE alone would not give
back release 1.4's figure. Sign-off slack of each endpoint, with its worst start:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.4
     - Release 2.0
     - What changed
   * - ``u_core.u_rake.done``
     - +1.520
     - +0.634
     - 37 cells against 30 from ``despread_i[0]``
   * - ``scan_lockup_7``, from ``u_slice3/scan_out[1]``
     - +1.974
     - +0.640
     - The slice's view gives ``clk`` to ``scan_out[1]`` 3.975 ns against 2.096 ns. Chain 1 of the
       rebuilt slice ends at ``u_delay_line.bank_sample[0].value[4]``, whose output reaches the
       scan-out buffer through five ``buf_1`` of the slice's repair (``rebuffer3031`` to
       ``rebuffer3035``).
   * - ``u_core.u_frontend.sum_q[18]``
     - +1.392
     - +0.689
     - 35 cells against 30
   * - ``u_core.u_sample_buffer.u_bank0_lower.rd_data[7]``
     - +1.654
     - +0.695
     - The read register stands at x = 1,768 um, 595 um east of its macro (x = 470 to 1,173 um).
       ``B_DOUT[7]`` reaches it through one ``buf_2`` that drives 309 fF (0.747 ns, 1.01 ns slew at
       the flop), where release 1.4 had a ``buf_8`` on 36 fF and the register at x = 796 um. All 37
       ``rd_data`` registers of this bank and all 37 of ``u_bank1_upper`` lie more than 100 um
       beyond their macro's span, against 15 of 35 and 21 of 36 in release 1.4.
   * - ``u_core.u_peak_detector.entry_u[3][5]``
     - +2.070
     - +0.802
     - 40 cells against 29
   * - ``u_core.u_rake.despread_q[4]``, release 1.4's worst
     - +1.220
     - +1.343
     -
   * - Endpoints under +1.0 ns, under +1.5 ns
     - 0, 64
     - 67, 353
     -

Not run or unchecked
--------------------

No layout was built from the netlists of the scratch synthesis runs, so the sign-off slack that the merged
sources would reach with release 1.4's reset lines in the flow constraints is not known, and those lines
cannot simply be dropped from the flow, because global placement's check of unconstrained endpoints needs
them. The placement of the sample buffer's read registers and the order of the slice's chain 1 were not
traced to their cause. Only mode ``full`` at the slow corner was compared. The flat setup figure (+0.404 ns
against +0.983 ns) was not traced, nor the narrow-rate and shift figures.

The stage lists were written with ``scripts/path_stages.tcl`` in OpenROAD, once on each release's
sign-off layout (``build/signoff/NAME/layout/final.odb`` and ``parasitics/slow_1p08V_125C.spef``,
``NAME`` being ``rxbb_eco`` for release 1.4 and ``rxbb`` for release 2.0), with the slow Liberty
files of the cells, both memories and the slice's view of the same build, and that release's
``constraints/rxbb_full.sdc``. For release 2.0, from the root of its checkout::

    STAGES_LABEL=2.0 STAGES_OUTPUT=runs/rxbb_worst_path_2_0.path \
    STAGES_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
        build/corr_slice/views/corr_slice_slow.lib" \
    STAGES_ODB=build/signoff/rxbb/layout/final.odb STAGES_SPEF=build/signoff/rxbb/parasitics/slow_1p08V_125C.spef \
    STAGES_SDC=constraints/rxbb_full.sdc STAGES_PATHS='worst {-path_group clk_fs}' \
    openroad -no_init -exit scripts/path_stages.tcl

Release 1.4 was run the same way with ``STAGES_PATHS='worst {-path_group clk_fs} done {-from
u_core.u_rake.despread_i[0]$_DFF_P_ -to u_core.u_rake.done$_DFF_PP0_/D}'``. Given an endpoint that
does not exist, the script stops with exit code 1.
