Release 2.0: the reset scheme merged and its order tied to clock edges
======================================================================

Merge
-----

Release 1.4 carried its reset scheme as two patches on release 1.3's sources. Both were applied to ``rtl/``,
``tb/`` and ``design.json`` in one commit (24b3ee6), after which ``tb/rxbb_tb.sv`` equals the locked bench and the
lock check passes again::

    pass files: 0 of 56 locked files are missing or changed
    LOCK PASS

The merged sources synthesize to the same top netlist as release 1.4's patched copy. The first layout of the
merged sources stopped at global placement::

    Error: rxbb_global_place.tcl, 257 unconstrained endpoints, see build/rxbb/4_global_place.unconstrained.rpt
      u_smp_cross_rst_sync.stage1$_DFF_PN0_/D
      u_sys_cross_rst_sync.stage1$_DFF_PN0_/D

Each port reset is data at the other domain's synchronizer. The maximum delay from the ports times that path, but
the timer counts an endpoint as constrained only with a clock at the start. The flow's constraints now give each
reset port an input delay of 0 on a clock and keep the 8 ns bound with clock latency ignored, which times the path
as before.

Cause
-----

Release 1.4 left the FIFO's reset order to the speed of a reset across the die. Its write side followed the read
side's reset through ``u_fifo_wr_rst_sync``, which sampled the read side's reset net, the output of an asynchronous
clear that no constraint bounds (R14-13, 2.09 ns on its layout). Its third pointer stage kept a word that
``rst_smp_n`` cut from the read side only while that reset reached the system side's synchronizer within a
``clk_sys`` period (R14-5).

Three versions
--------------

The first version (490264f) cleared the FIFO's write side at once with ``rst_smp_n``, together with the receiver
that writes it, and added a third stage on the read pointer. The bench passed its 18 runs. A review of the change
found R20-1: the write pointer then clears while the receiver, cleared through another reset tree, may still be
writing, so the word enables move to word 0 and a cut word overwrites one that the read side still sends. In the
reviewer's RTL with the receiver's clear 0.6 to 1.0 ns late, the MAC got ``DETECT`` and ``SFD`` with the
``ESTIMATE`` between them lost. On the routed layout the decode reached the word gates 4.93 to 5.80 ns after the
fall and the receiver's cut 5.84 to 6.95 ns after it.

The scheme that stands (03b15df) samples both reset ports in ``u_fifo_wr_rst_sync``, which has no clear, so the
write side and the estimate read's sample side take either reset at a sample edge. The write pointer and the word
that it addresses then change only at edges, and a cut word can only go beyond the pointer. Both pointers keep their
third stage, so a pointer launched after a fall reaches the other side's compare at the fourth edge of that side's
clock, and the other side has taken the reset by the third. That order needs nothing but clock edges and the 8 ns
bounds from each reset port to the synchronizers that sample it, which sign-off times in every mode at both corners.

Synthesis of the merged sources also merged the scan-mode bypass of the system reset synchronizer into the enables
of seven clock gates, so sign-off's crossing check failed::

    FAIL  crossings    7 of 8 items passed
          fail reset/rst_smp_n: rst_sys_n reaches u_est_transfer.u_address_gate.u_cell.GATE, which is no flip-flop,
          rst_sys_n reaches u_reg_file.u_block_n_gate.u_cell.GATE, which is no flip-flop, ... and 4 more

An instantiated mux in each synchronizer (d032186) cured it, but its cell pin drew a mutant at the bypass's test
input, which the bench cannot reach since it holds ``scan_mode`` low, and the top's draw fell to 25 of 30 caught,
under the bar of 26. The synthesis script now keeps each reset synchronizer whole instead (a27b7e9), the RTL of the
synchronizers is release 1.4's again, the crossing check passes (8 of 8) and the draw is 26 of 30 and 19 of 20, with
release 1.4's survivors.

Bounds
------

``make reset-bounds`` reads the top's sign-off run and reports the four paths that the order relies on. On the
release run, at full rate::

    bound full slow_1p08V_125C rst_smp_n u_sys_cross_rst_sync.stage1$_DFF_PN0_/D arrival 1.944 required 7.800 slack 5.855
    bound full slow_1p08V_125C rst_sys_n u_smp_cross_rst_sync.stage1$_DFF_PN0_/D arrival 1.990 required 7.794 slack 5.804
    bound full slow_1p08V_125C rst_smp_n u_fifo_wr_rst_sync.stage1$_DFF_P_/D arrival 2.514 required 7.765 slack 5.251
    bound full slow_1p08V_125C rst_sys_n u_fifo_wr_rst_sync.stage1$_DFF_P_/D arrival 0.847 required 7.765 slack 6.917
    bound full fast_1p32V_m40C rst_smp_n u_sys_cross_rst_sync.stage1$_DFF_PN0_/D arrival 0.813 required 7.923 slack 7.110
    bound full fast_1p32V_m40C rst_sys_n u_smp_cross_rst_sync.stage1$_DFF_PN0_/D arrival 0.815 required 7.922 slack 7.107
    bound full fast_1p32V_m40C rst_smp_n u_fifo_wr_rst_sync.stage1$_DFF_P_/D arrival 1.042 required 7.915 slack 6.874
    bound full fast_1p32V_m40C rst_sys_n u_fifo_wr_rst_sync.stage1$_DFF_P_/D arrival 0.351 required 7.915 slack 7.565

The worst of each path over the three modes and both corners:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack
     - Mode and corner
   * - ``rst_smp_n``
     - ``u_fifo_wr_rst_sync.stage1``
     - +5.251 ns
     - full, slow
   * - ``rst_smp_n``
     - ``u_sys_cross_rst_sync.stage1``
     - +5.855 ns
     - full, slow
   * - ``rst_sys_n``
     - ``u_fifo_wr_rst_sync.stage1``
     - +6.917 ns
     - full, slow
   * - ``rst_sys_n``
     - ``u_smp_cross_rst_sync.stage1``
     - +5.804 ns
     - full, slow


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - Reset paths that the order relies on and no constraint bounds
     - 1 (``rst_sys_n`` through the clear of ``u_sys_cross_rst_sync`` to ``u_fifo_wr_rst_sync``, 2.09 ns)
     - none
   * - Worst slack of the timed reset bounds, every mode and corner
     - not reported
     - +5.251 ns (``rst_smp_n`` to ``u_fifo_wr_rst_sync``, slow corner)
   * - Registers in the reset-crossing list, unexplained
     - 7, 0
     - 7, 0
   * - Minimum reset needed, kept
     - 166 ns as derived then, 210 ns
     - about 69 ns, 210 ns
   * - Bench, mutants
     - 18 runs, 26/30 and 19/20 (patched copy)
     - 18 runs, 26/30 and 19/20

Not run: a simulation with annotated gate delays and synchronizer metastability. The locked bench checks the reset
edges only at zero delay (R20-4), so the order is shown by the reviewers' RTL simulations with delays on the reset
paths, by the edge argument in the specification and by the timed bounds.
