Top placement: band utilization and the ADC corner
==================================================

The first placements of the top decided how densely the band below the slices is filled and
where the ADC corner logic may go. All figures come from the flow's own timing after detailed
placement at the slow corner, with ideal clocks and wires estimated from the placement, and
with the placed slice's views unless a row says otherwise. The die was 4,186.56 x 922.32 um,
with the four slices in a row along the north edge and 39.93 um channels between them.

Density of the band
-------------------

At a band utilization of 0.45 the full-rate paths met, but shift missed by almost a nanosecond.
The worst shift path ran from the scan-mode reset at the port to the slices' ``rst_n``, which is
bounded at 8 ns with 1.2 ns of ``clk_scan`` uncertainty; the placer had spread the reset buffers
along the whole band. At 0.38 the same path met with margin, because the reset reached the
slices sooner.

A fence for the peak detector
-----------------------------

A region held the peak detector under the two middle slices, as the plan draws it. Its cells
then pulled the sample-buffer read flops away from the macros, and the 5.6 ns SRAM read plus the
new wire missed by 4.55 ns. The fence was removed. The peak detector sits where its connections
pull it, with a median x of about 935 um, which the floorplan section of the specification
should be read against.

The ADC corner
--------------

With the routed slice's views, the clock muxes, the capture flops and the sample-side reset
synchronizers were first free to move, and shift missed by 0.87 ns. Holding them in a region at
the southwest corner, next to the clock and ADC pins, gave +0.51 ns in shift.

.. list-table::
   :header-rows: 1

   * - Run
     - Full WNS (ns)
     - Shift WNS (ns)
   * - band utilization 0.45
     - +0.171
     - -0.985
   * - band utilization 0.38
     - +0.392
     - +0.669
   * - peak-detector fence, removed after this run
     - -4.554
     - -2.611
   * - routed-slice views, corner logic free
     - +0.198
     - -0.868
   * - routed-slice views, corner region
     - +0.441
     - +0.511
   * - kept: 0.38 and the corner region, placed-slice views
     - +0.286
     - -0.022

The kept run's worst full-rate path is the sample-buffer read (``B_DOUT`` to the read flop of
``sram_2p_256x32``), whose flop is pulled toward the RAKE at the east end. Its worst shift path
is the slice reset again, which with the routed slice's views passes.

Not checked
-----------

No clock tree had been built at the top, so hold, the fast corner and the clock targets were not
judged in these runs.
