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

``signoff.csv`` beside this file is written by ``signoff run --record`` and holds the main figures of
the last recorded sign-off run of each level.
