Slice trial netlist and placement
=================================

The first synthesis of the complete slice gave 7,937 cells and 2,660 registers, 280,750 um2 with
the accumulator macro, about half the planned 15,000 cells. The outline was sized from it: a 3:2
die of 912.87 x 608.58 um at 51.8% starting utilization of the synthesized cells and macro, the
macro on the north edge in R0 with its pins facing south and a 20 um halo, and all 176 signal
pins and the clock pin on the south edge. The specification's planned size was corrected to
match.

After the scan swap, stitching into two chains of 1,330 flops, port buffers and repair, the
slice held 9,274 instances at 61% utilization. The full-rate slack at the slow corner with ideal
clocks was +1.00 ns, narrow +8.77 ns and shift +26.6 ns, with no negative slack anywhere.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``eng_valid`` into the 38-bit noise sum
     - +1.00
   * - four-term 32-bit energy sum
     - +1.05
   * - ``cfg_shift`` through the shift, add, saturation and select
     - +1.66
   * - accumulator read data into its flop
     - +1.79

Hold at the slow corner with ideal clocks failed on the macro's write-data pins, by up to
0.61 ns (total -18.5 ns): those pins need about 0.93 ns of hold. This is the delay-cell budget
that the specification plans, and it was left to the repair after the clock tree, which closed
it (see the slice clock tree record).
