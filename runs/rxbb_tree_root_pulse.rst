Sample clock at the tree root
=============================

The switching simulation of commit 687a91e judged the pulse width at the rate mux output only.
Every functional clock then passes the sample scan mux, whose output starts the sample tree, and
there the low pulse was 3.992 ns at the slow corner. The half period of ``clk_fs`` is 4.0065 ns,
so the whole chain from the clock pins to the tree root has 6.5 ps for the difference between its
rise and fall delays.

Cause
-----

The delay calculation on the routed top (one corner at a time, derates taken off) gave the rise
and fall delay of each stage of the ``clk_fs`` path, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow rise / fall
     - Typical rise / fall
     - Fast rise / fall
   * - ``sg13g2_lgcp_1`` (gate)
     - 133.8 / 108.3
     - 85.3 / 68.7
     - 57.7 / 45.9
   * - ``sg13g2_or2_1``
     - 122.1 / 173.2
     - 77.0 / 111.4
     - 52.1 / 74.4
   * - ``sg13g2_nand2_2``
     - 55.5 / 74.4
     - 34.9 / 47.0
     - 23.2 / 33.1
   * - ``sg13g2_inv_2`` (rate mux output)
     - 41.6 / 35.8
     - 25.8 / 22.6
     - 17.2 / 15.5
   * - ``sg13g2_mux2_1`` (scan mux)
     - 407.0 / 420.0
     - 257.8 / 259.6
     - 167.4 / 170.8

The gate, the or and the output stage of the rate mux cancel to within 3 ps at every corner, as
they were sized to. The scan mux was left out of that balance. It drove the tree's first buffer
420 um away over 64 fF of wire, and its fall came 13 ps after its rise at the slow corner. On a
short wire the difference is larger still: 29 ps at the slow corner, 19 ps at the typical and 12
ps at the fast one.

Fix
---

The floorplan script now puts a nand with its second input tied high and an inverter between
the rate mux output and the scan mux, and a fixed buffer beside the mux that starts the tree. The
nand's fall is slower than its rise, which at the pair's input polarity shortens the fall of the
clock by about what the mux adds to it, and it scales with the corner in the same way. The root
buffer keeps the mux's load at the small value that the pair was sized for, so that the tree
builder's placement of its buffers no longer moves the balance. The rate mux output ahead of the
pair is unchanged. The node between the pair and the mux is 25 to 30 ps off balance on purpose,
like the inner nodes of the mux cell itself, and is not a clock of any register.

Four sizings were each run through the whole top flow and the switching simulation on the
routed, extracted layout (narrowest high / low pulse in ns at the tree root, over min and max
delays, both rates):

.. list-table::
   :header-rows: 1

   * - Nand, inverter, root buffer
     - Slow
     - Typical
     - Fast
   * - ``nand2_2``, ``inv_1``, ``buf_16``
     - 4.0074 / 4.0030
     - 4.0095 / 4.0013
     - 4.0056 / 4.0068
   * - ``nand2_1``, ``inv_1``, ``buf_16``
     - 4.0041 / 4.0050
     - 4.0081 / 4.0019
     - 4.0044 / 4.0080
   * - ``nand2_2``, ``inv_1``, ``buf_8`` (chosen)
     - 4.0042 / 4.0060
     - 4.0082 / 4.0029
     - 4.0056 / 4.0071
   * - ``nand2_1``, ``inv_1``, ``buf_8``
     - 4.0009 / 4.0086
     - 4.0068 / 4.0031
     - 4.0037 / 4.0082
   * - ``nand2_2``, ``inv_2``, ``buf_16``
     - 4.0059 / 4.0037
     - 4.0089 / 4.0016
     - 4.0046 / 4.0082

The typical corner stays the narrowest in every sizing: each cell's fall and rise differ there by
a larger share of its delay than at the other two corners, so a pair sized for slow and fast leaves
about 2 ps at the typical one.

Before and after
----------------

Narrowest pulse in ns, routed and extracted top, from ``make rate-mux-switch``. The later figures
come from the layout of commit 950568f, which added the pair and the root buffer.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rate mux output, 687a91e
     - Tree root, 687a91e
     - Rate mux output, 950568f
     - Tree root, 950568f
   * - slow
     - 4.0052
     - 3.9921
     - 4.0046
     - 4.0042
   * - typical
     - 4.0052
     - 4.0022
     - 4.0062
     - 4.0029
   * - fast
     - 4.0039
     - 4.0052
     - 4.0033
     - 4.0056

The margin at the tree root is therefore 4.2 ps at the slow corner, 2.9 ps at the typical and
5.6 ps at the fast one. Insertion from the clock pins fell from 3.438 to 3.283 ns at the slow
corner, and the skew of the sample domain rose from 0.215 to 0.339 ns (``make clock-insertion``),
both within their limits.

Not checked
-----------

These figures come from the simulation that drove the rate copy flop directly. The simulation
that drives each switch through the command stream and judges the tree root gave the same
narrowest pulses on this layout (`Rate mux switching through the register path
<rxbb_rate_mux_switch.rst>`_). The pulse after the root buffer and inside the tree is not judged;
a register's own minimum pulse width is timed by sign-off.
