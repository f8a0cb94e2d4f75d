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
