Slice clock tree: buffer distance
=================================

The slice clock enters on the south edge and feeds 2,662 sinks: the flops, the accumulator
macro's two clock pins and the clock gate of the delay line, trees and accumulator. The tree is
built once for ``clk_fs``, ``clk_fs2`` and ``clk_scan``, with leaf clusters of 8 because the
Liberty fanout limit of 8 holds on clock nets too. Its latency matters beyond the slice, since
the top balances its trunk against the latency that the slice views report and must stay within
4.6 ns of insertion from the corner pins.

First tree
----------

The first tree had a buffer distance of 160 um and a skew bound of 100 ps. It met its own skew
of 44 ps, but it was 12 levels deep, with a latency of 1.71 to 1.75 ns, and the timer put the
registers 231 ps apart with derates. The tree builder also warned that its cell families added a
third to the latency.

The clock path to a delay-line flop passed ten buffers before its leaf driver, several of them
with a fanout of one. A distance well under the die's width of 913 um makes the tree builder
split every branch into short segments. Larger buffers (``-buf_list`` up to ``sg13g2_buf_16``)
gave the same depth and latency, so the cell choice was not the cause.

Fix
---

The buffer distance was raised to 600 um, which still bounds the root wire from the south edge
and no longer splits the tree, and the skew bound was tightened to 50 ps. All runs below were
judged after timing repair with estimated wires at the slow corner.

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - Skew bound (ps)
     - Cells
     - Levels
     - Clock buffers
     - Latency (ns)
     - Timer skew (ps)
     - Hold buffers
     - Setup WNS (ns)
   * - 160
     - 100
     - tree builder's choice
     - 12
     - 449
     - 1.71 to 1.75
     - 231
     - 147
     - +0.977
   * - 160
     - 100
     - ``sg13g2_buf_1`` to ``_8``, root ``_16``
     - 12
     - 501
     - 1.76 to 1.80
     - 219
     - 151
     - +0.930
   * - 600
     - 100
     - tree builder's choice
     - 6
     - 443
     - 0.98 to 1.02
     - 148
     - 134
     - +0.947
   * - 600
     - 50
     - tree builder's choice
     - 6
     - 401
     - 1.00 to 1.03
     - 133
     - 129
     - +0.959

With the last setting, sign-off measured a mean clock arrival of 1.010 ns at the slow corner,
0.641 ns at typical and 0.426 ns at fast, and 37 ps of skew between registers.

Hold into the accumulator macro
-------------------------------

Before the tree, with ideal clocks, 40 endpoints missed hold, all of them data pins of the macro
(``A_DIN[10]`` needs 0.93 ns at the slow corner and had 0.33 ns). Hold is repaired at the slow
and the fast corner together with a margin of 0.1 ns, which took 129 delay cells and buffers.
After routing, the macro's pins keep 0.31 to 0.47 ns of hold slack at the slow corner and 0.10
to 0.17 ns at the fast corner.

Not checked
-----------

The latency that the top sees is taken from the slice views. The top's own flat timing, with
the slice's SPEF, was not run here.
