ECO stage for any change
========================

The ECO stage of release 1.4 was written around that release's patches. It now takes any patch in
``eco/`` onto the routed top, writes the cells that it removes as the sign-off's ``[frozen]``
except list, removes registers that a change drops, and can make new gates from spare cells. It
was tried on three throwaway changes, none of which was committed.

Start database
--------------

``make corr_slice-gds corr_slice-views rxbb-gds`` stopped at the top's global placement, on two
endpoints that the flow's SDC leaves unconstrained::

    Error: rxbb_global_place.tcl, 257 unconstrained endpoints, see build/rxbb/4_global_place.unconstrained.rpt
      u_smp_cross_rst_sync.stage1$_DFF_PN0_/D
      u_sys_cross_rst_sync.stage1$_DFF_PN0_/D

Both are the first stage of a reset synchronizer that release 1.4 added, fed straight from the
other domain's reset port. The trials therefore started from release 1.4's routed ECO database
(``final.odb``, ``final.def``, ``final.v``), copied into ``build/rxbb/``. The top's netlist
synthesized from this commit's sources equals release 1.4's patched netlist byte for byte, and the
slice's layout and views are the same, so the start implements the current sources. It is itself
an ECO, with cells of two syntheses.

Cause and fix
-------------

The first trial changed ``ID`` in ``reg_file`` from ``15'h5231`` to ``15'h5232``, which changes
the read data of two bits. The cone comparison looked for existing signals by the gate names of
the old netlist, which the routed netlist of an earlier ECO does not share, so it passed over 65
routed drivers and copied 113 cells. It now reuses the routed netlist's own signals by value,
with buffers and hold delay cells last, and copied 62::

    Changed pins of existing registers: 2 on 2 registers
      u_rx_output.rx_data[*] (2): D
    Cells to be added: 62 (0 registers, 62 gates and tie cells)
    Existing drivers and ports used: 30

A second trial also narrowed ``scratch`` to 14 bits, so that the new netlist drops
``u_reg_file.scratch[14]``. The edit stage first took the dropped flop's scan output with it when
the sweep removed a hold delay cell on its chain input::

    Error: rxbb_eco_edit.tcl, 467 dbITerm_connect: the object was destroyed.

The chain readers (scan inputs, lockup latches, slice chain inputs, and buffers or delay cells
leading only to them) are now moved to the dropped flop's chain input before the sweep, and
anything else left on its output stops the stage. With a removal added by hand to the edit list of
a register that is still read, the stage failed as intended::

    Error: rxbb_eco_edit.tcl, 487 rebuffer4079/A still reads the removed register u_cmd_decoder.read_pending$_DFFE_PP0P_

A patch that was refused for touching the slice's sources left the copy's design file behind,
still pointing at the unpatched ``rtl/``, and the next run synthesized that without a change. The
copy is now made aside and moved in whole, and the list of patches is a prerequisite.

For the third trial, 180 spare cells (nine gate types at 20 sites in the east end of the band,
each with its own tie cell) were put into a copy of the start by a scratch script and routed, and
the ID change was built with ``SPARE_REACH=100``. 31 of the 62 new gates were made from spares.

Results
-------

Each trial was built with ``make rxbb-eco-gds`` (under a minute with synthesis) and judged by
``signoff run signoff/rxbb_eco.toml --only frozen,slack,equiv -j 4``, with the stage's
``removed.txt`` pasted under ``except``. With an empty except list the frozen check failed on
exactly those cells (``49 changes: _12820_ (removed), ...``). Every run below passed frozen (5 of
5), equiv (6 of 6) and slack (69 of 69). The detailed route and the finished layout had no DRC or
antenna marker in any trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - ID change
     - ID change, spares
     - ID change, ``scratch[14]`` dropped
   * - setup, slow corner
     - +1.2195 ns
     - +1.2195 ns
     - +1.2195 ns
     - +1.2195 ns
   * - hold, fast corner (shift)
     - +0.1068 ns
     - +0.1059 ns
     - +0.1060 ns
     - +0.1062 ns
   * - cells added (of them repair buffers)
     -
     - 63 (1)
     - 36 (5)
     - 75 (4)
   * - cells removed
     -
     - 49
     - 49
     - 70 (1 register)
   * - spares taken, cells moved, cells resized
     -
     - 0, 0, 0
     - 31, 0, 0
     - 0, 0, 0
   * - nets routed again
     -
     - 269
     - 297
     - 348

For the dropped register, ``u_reg_file.scratch[12]`` took the chain past it, and ``make
rxbb-scan`` on the ECO's database shifted every chain (chain 7 has 1,808 flops, one fewer). In
the spare trial the spares lie up to 100 um from where the new gates would have gone, and the
repair buffered 5 nets against 1, so with 31 gates still placed it was not a metal-only change.

Not run
-------

Only the frozen, slack and equiv checks were run, and scan shift on the third trial. The bench
was not run on the patched sources (the ID change breaks its read-back of ``ID``, and no bench
patch was written). The spare cells came from a scratch script, not from the flow's own spare
cells, and ``base_layers`` was not tried. The flow's global placement of the top fails as shown
above, so this commit's own routed top was not built.
