Release 1.4: reset crossings, an ECO on release 1.3's routed top
=================================================================

Cause
-----

In release 1.3 each domain's crossing logic was cleared by a reset synchronizer whose flops both port resets cleared
at once (``either_rst_n``). A reset of one domain therefore cleared registers of the other domain between two of that
domain's clock edges, while registers that this reset does not clear went on sampling them. ``cmd_ready`` could fall
just before the edge that takes a data word, which the MAC, reading it through its output budget, still counts as
sent (R14-1), and the FIFO's read side and the output stage could split on one edge (R14-2). The list of reset
crossings on release 1.3's synthesized netlist (``make reset-crossings RESET_CROSSINGS_NETLIST=build/rxbb/synth.v``)
shows 275 registers in 21 groups, 268 of them with no reason in the specification, among them::

    u_cmd_decoder.cmd_ready (1)
      system domain, foreign reset rst_smp_n
      feeds port cmd_ready, u_cmd_decoder.*, u_est_transfer.u_address_gate.*, u_reg_file.*
      unexplained
    u_rx_fifo.{rd_binary[*], rd_gray[*]} (10)
      system domain, foreign reset rst_smp_n
      feeds u_rx_output.*, u_rx_output.u_data_gate.*
      unexplained

The failing test
----------------

The patched bench's ``reset_phase_smp`` asserts ``rst_smp_n`` alone at each 1 ns phase of a ``clk_sys`` period with a
``WRITE``, a ``READ``, a held receive word and ``EST_READ`` steps in flight, at 210 and 500 ns, and ``reset_phase_sys``
does the same with ``rst_sys_n`` at each phase of ``clk_fs`` and ``clk_fs2``. Run on release 1.3's sources
(``make rxbb-eco-bench-release13``, and the bench built in Verilator as sign-off builds it), ``reset_phase_smp``
stops at the bench's limit of 20 errors::

    ERROR     838.845 ns: cmd_ready 0, rx_valid 0, rx_data 50005231 changed 0.500 ns after a rising edge of clk_sys
    ERROR     916.970 ns: rst_smp_n in a WRITE, step 0, 0.5 ns after the edge, 210 ns: 0 words of the WRITE stream
                          were taken at the two edges after the fall, 2 expected
    ...
    BENCH FAIL cmd_ready 0, rx_valid 0, rx_data 50005231 changed 0.500 ns after a rising edge of clk_sys (20 errors)

With the error limit raised in a scratch copy, 129 of its 339 errors are read-backs of registers whose write was lost.
``reset_phase_sys`` fails on release 1.3 only through the new ``EST_READ`` rule (``cmd_ready rose before lane 3 of
EST_READ 7c entered the output stage``). Its other steps pass there, since a zero-delay simulation shows the sample
side cleared at the fall and at the second sample edge alike. Those faults (R14-15 to R14-17) are shown by the list of
reset crossings alone. On release 1.4's sources all twelve cases pass, in 16.4 s of simulation in the sign-off run.

Fix
---

``eco/rtl.patch`` adds ``reset_cross_sync``: each side of the crossing logic is cleared at once by its own reset and
samples the other reset through two stages of its own clock. The FIFO's write side follows the read side's reset
through a third such synchronizer. Two reviews of the change found R14-4 to R14-14; the estimate read became a
four-phase handshake whose request is held until the read's fourth word enters the output stage, and the write
pointer passes three stages into the read side. On the ECO's netlist the list of reset crossings shows only the rate
select's 7 registers, which the specification explains.

The ECO
-------

``scripts/eco_cones.py`` compares every register input of release 1.3's and the patched netlist by random patterns,
and writes the changed cones as edits. ``flow/rxbb_eco_edit.tcl`` takes them into release 1.3's routed database with
every start cell locked and untouchable, places each new cell where the cells it joins are, joins each new load to
the nearest buffered copy of its net, puts new flops other than reset synchronizers into a chain of their clock
tree, removes what drives nothing, and buffers and repairs hold on the touched nets alone. ``flow/rxbb_eco_route.tcl``
routes them. The edit and the detailed route each take seconds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
     - Next step
   * - hand-written edits of the first patch (5 cells)
     - routed clean; 23 buffers on the long reset and scan-mode nets
     - edits generated from the netlists
   * - generated edits, new flops on their neighbour's clock leaf
     - sign-off electrical: ``clkbuf_leaf_120__00880_/X`` drives 9 (at most 8)
     - a leaf with room for all new flops
   * - the nearest leaf with room (``clknet_leaf_15``)
     - 4 removal misses of -0.067 ns at the FIFO write side, whose leaves are 0.1 ns later
     - a sibling leaf of the same branch, and hold repair on the touched nets
   * - sibling leaf, hold repair with a 0.1 ns margin
     - sign-off slack, electrical and frozen pass
     - second patch after the first review
   * - second patch, 256 patterns
     - sign-off equiv: 174 registers differ; the estimate address gate's enable was taken for its reset term,
       which differs in one pattern of 128
     - 8192 patterns
   * - 8192 patterns, then the third patch after the second review
     - equiv and rtl pass; 235 cells taken in, among them a copy of the FIFO read mux for the six bits that tell the
       fourth estimate word
     - names with the DEF's escapes
   * - new names without the escapes
     - sign-off parasitics: 14 nets partial, power and drop not run
     - escaped names; every check passes

Figures
-------

From the sign-off run that wrote the record of ``rxbb_eco`` (``signoff run --record``, design files of commit
d372f83, drc and the slow checks left out), against release 1.3's release run (ed356e0). Slacks are sign-off's, with
extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (ECO)
   * - setup, full rate, slow corner
     - +1.220 ns
     - +1.220 ns
   * - setup, narrow rate and shift, slow corner
     - +3.253 ns
     - +3.253 ns
   * - hold, full and narrow rate, fast corner
     - +0.138 ns
     - +0.125 ns
   * - hold, shift, fast corner (the worst)
     - +0.107 ns
     - +0.107 ns
   * - hold, full rate, slow corner
     - +0.466 ns
     - +0.375 ns
   * - power, full-rate workload
     - 96.99 mW
     - 97.02 mW
   * - placed cells, cell area
     - 24,683, 437,648 um2
     - 24,825, 439,620 um2
   * - wire length
     - 2,352,263 um
     - 2,385,190 um
   * - cells added, removed, moved, resized
     -
     - 271, 129, 0, 0
   * - nets rerouted
     -
     - 666
   * - static drop
     - 0.10%
     - 0.10%

Of the 271 cells added, 235 come from the patched netlist (7 registers, 228 gates and tie cells) and 36 from the
repair (35 buffers, one hold buffer). The 33,000 um of added wire include buffered runs of ``rst_smp_n``, of the
scan-mode select and of ``either_rst_n`` across the band, about 3.5 mm each, since the patched netlist reuses those
signals from cells at the far end of the band. The five
flops of the third pointer stage joined a chain of the system tree, which grew from 1,804 to 1,809 flops; the
reset synchronizer's two new flops stay out of the chains, as every reset synchronizer does.

Not checked
-----------

No simulation with annotated gate delays was run, so the order that the third pointer stage keeps (R14-5) rests on
RTL simulations with delays added to the reset paths and on the 8 ns bound of the constraints. The path from
``rst_sys_n`` into ``u_fifo_wr_rst_sync`` through an asynchronous clear is not timed (R14-13). The reset-phase cases
run ``rst_smp_n`` at full rate only. Metastable resolution of the synchronizers is not simulated.
