Release 2.0: rebuild and closure
================================

Release 2.0 rebuilds both levels from the merged RTL with release 1.3's flow, the pin tables and the spare cells.
Its release run is one ``make signoff`` on a clean clone of 4b29774, beside the lock folder and with an empty build
folder. Both levels' layouts are byte for byte those of the trial builds that the figures below were read on during
the work (same ``final.def`` checksums).

Before detailed routing
-----------------------

Each level was judged at placement and global route before it was routed. The top's worst setup slack on estimated
wires was +0.553 ns after the clock tree and +0.569 ns after global route, at the slow corner with no failing
endpoint. Global route began with 6,652 tracks of overflow on 2,652 edges, 376 short of tracks, and ended with 5
tracks on 5 edges. The slice ended with 1 track.
Detailed routing of both levels ended with 0 violations and 0 antenna faults. The routed picture with the spare
clusters is the README's (``make rxbb-layout-picture``).

The top's worst paths moved when the merged RTL was synthesized again. On the trial layouts the worst full-rate
endpoints read with propagated clocks were a lockup latch of chain 7 (+0.72 ns), the sample buffer's read registers
(+0.86 ns) and the peak detector's compare (+0.96 ns). Sign-off's worst is the RAKE's ``despread_i[0]`` to ``done``
(+0.634 ns). Release 1.4's +1.220 ns came from release 1.3's netlist and placement. The spare cells cost about 3 ps
on one netlist (``runs/spare_cells.rst``). The trial layouts of the merged sources read from +0.447 to +1.367 ns
at sign-off as the netlist, the pins and the slice's view changed, and the loss against release 1.4 was not traced
further, since every target holds with margin.

Release run
-----------

::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, rebuilt, faults
    drc (extra rules)  corr_slice: ran 862 KLayout rules, 0 markers, 968 s
    drc (extra rules)  rxbb: ran 862 KLayout rules, 0 markers, 2894 s
    22 passed, 0 failed (make signoff, 4,673 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - Top setup, full rate, slow
     - +1.220 ns
     - +0.634 ns
   * - Top hold, fast
     - +0.107 ns
     - +0.133 ns
   * - Slice setup and hold
     - +1.058, +0.076 ns
     - +1.011, +0.086 ns
   * - Flat setup and hold
     - +0.983, +0.076 ns
     - +0.404, +0.084 ns
   * - Insertion and skew, full rate, slow
     - 3.135 ns, 0.289 ns
     - 3.035 ns, 0.320 ns
   * - Narrowest pulse, tree root and mux output
     - 4.0031, 4.0032 ns
     - 4.0025, 4.0032 ns
   * - Block and slice power
     - 97.02, 18.19 mW
     - 96.38, 18.11 mW
   * - Placed cells (spares apart)
     - 76,917
     - 77,309, and 2,262 spare and tie cells
   * - Top cell area, wire length
     - 439,620 um2, 2,385,190 um
     - 451,982 um2, 2,315,907 um
   * - Static drop, top and slice
     - 0.10%, 0.05%
     - 0.09%, 0.06%
   * - Strict antenna, worst metal ratio at the top
     - 199.8 (Metal3)
     - 199.9 (Metal4)
   * - Extra DRC rules
     - not run (0 markers on release 1.4's layouts when run at this release)
     - 0 markers at both levels

The kit's extra rules were also run once on release 1.4's layouts (its slice and its ECO top) before the rebuild:
862 rules, 0 markers on the slice in 620 s, and 0 markers on the top in 3,235 s. Fill and density were not run at
block level; they are the chip's.

Not run or weak: simulation with annotated gate delays; the spare cells in an actual metal-only change; R20-2 to
R20-4 stay open as the design review gives them.
