Top clock tree and routing
==========================

The top was taken from its placed database through the clock tree, global and detailed routing,
fill, extraction and the GDS merge with the four slices. The slice is timed from the views of its
finished layout (``build/corr_slice/views``), whose clock pin carries the slice's own tree as
clock tree path delays of about 0.9 ns at the slow corner and 0.4 ns at the fast one. The whole
flow from synthesis to GDS runs in about 45 s on four threads.

Clock tree
----------

The first tree was built on every clock from its port. It balanced the rate mux's synchronizers,
which sit on ``clk_fs`` and ``clk_fs2`` ahead of the mux, against the sample domain, and hung 24
levels of buffers on five ``clk_fs2`` sinks. The band's registers spread widely: the tree builder
reported latencies of 2.06 to 3.11 ns (1.05 ns of skew) on one tree and 0.26 to 3.60 ns on
another. Its log lines are kept in ``tools/rxbb_clock_tree.log``.

The trees are now built only on the nets behind the two scan muxes, the gated nets behind them
and the ``clk_scan`` net. Built on all of these in one pass, the gated branches were not balanced
against the root, and the sample domain spread from 2.32 to 3.77 ns. Built in two passes, the
gated nets first and the root nets after them, each clock gate is balanced by the tree that it
already drives. Late arrivals at the slow corner in full rate, on estimated wires before repair,
in ns, with the slices' registers counted through their models:

.. list-table::
   :header-rows: 1

   * - Tree
     - Band registers
     - Memories
     - Slice registers
   * - scan mux nets, one pass
     - 2.51 to 3.77
     - 2.32 to 2.44
     - 2.6 to 2.7
   * - scan mux nets, gated nets first
     - 2.79 to 3.17
     - 2.77 to 3.09
     - 2.87 to 2.90

On the routed top, with extracted wires and the 5% derates, ``make rxbb-clocks`` gives the
following, the slices' registers counted through their models. The flat check across both levels
(``make clock-insertion``, with the slices' own netlists and parasitics and the capacitance
scaled by 1.12 and 0.88) is given beside it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion (ns)
     - Skew, late to late (ns)
     - Skew, late to early (ns)
     - Flat insertion and skew (ns)
   * - full
     - slow
     - 3.271
     - 0.189
     - 0.496
     - 3.438, 0.215
   * - full
     - fast
     - 1.458
     - 0.121
     - 0.270
     - 1.384, 0.142
   * - narrow
     - slow
     - 3.272
     - 0.189
     - 0.496
     - 3.440, 0.215
   * - narrow
     - fast
     - 1.459
     - 0.121
     - 0.270
     - 1.385, 0.142

The limits are 4.6 ns of insertion and 0.6 ns of skew.

Global route and the band
-------------------------

With the committed floorplan (band 268 um high, die 4,187 x 922 um) the first global route
overflowed badly in the middle of the band, where the sample-buffer macros, the peak detector
and the distribution registers meet below the slices. Horizontal wires had only Metal3 and
Metal5, and the edges over capacity lay between x = 1,000 and 3,500 um:

.. code-block:: text

   Total           979803        365301           37.28%             8 / 12 / 6679

Lower layer adjustments and routability-driven placement did not cure it, so the band was made
taller, with room that the plan's die height of about 1.1 mm leaves. Each row is one full
global route after the two-pass tree:

.. list-table::
   :header-rows: 1

   * - Band utilization
     - Band height (um)
     - Die (um)
     - Adjustments, Metal2 / Metal3 / above
     - Overflow (tracks)
   * - 0.38
     - 268
     - 4,187 x 922
     - 0.65 / 0.5 / 0.15
     - 6,679
   * - 0.38
     - 268
     - 4,187 x 922
     - 0.3 / 0.3 / 0.1
     - 562
   * - 0.38, routability-driven placement
     - 268
     - 4,187 x 922
     - 0.3 / 0.3 / 0.1
     - 711
   * - 0.30
     - 314
     - 4,187 x 968
     - 0.3 / 0.3 / 0.1
     - 69
   * - 0.25
     - 359
     - 4,187 x 1,013
     - 0.3 / 0.3 / 0.1
     - 0
   * - 0.22
     - 397
     - 4,187 x 1,051
     - 0.4 / 0.3 / 0.1
     - 0

The flow keeps 0.22 and 0.4 / 0.3 / 0.1. The tightest gcells lay in the peak detector at
(1,656, 360) um, at 105% of what detailed routing can fill, and detailed routing ended with no
violation. The channels between the slices stay 40 um wide.

After the slice's RTL and layout changed, the same settings left 13 to 17 tracks of overflow in
the peak detector. The placement density of the band was then lowered, each row again one full
global route on the new slice views:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Overflow (tracks)
     - Tightest gcells
     - Setup after the tree, slow (ns)
   * - 0.55
     - 17
     - 103%
     - +1.486
   * - 0.45
     - 3
     - 102%
     - +1.189
   * - 0.40
     - 0
     - 99%
     - +1.511

After the clock changes of the next section, 0.40 left 4 tracks on Metal3 and 0.35 none (tightest
gcells at 100%, setup +1.49 ns after detailed routing), so the flow keeps 0.35.

Clock checks of the whole sign-off
----------------------------------

The second whole sign-off (Top sign-off) failed two clock items:

.. code-block:: text

   fail tree/full: clk_fs2: drives 2 registers with no tree between
   fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.451 ns (at most 1.2), u_reg_file.sfd_timeout[0]$_DFF_PP0_/CLK at 2.219, mean 3.67; 176 of 247 port registers over

The reset synchronizer of the narrow-rate side sits on the ``clk_fs2`` pin net, which gets no
tree. The floorplan now puts one buffer between that net and the two flops, at the pins and kept
from repair like the rest of the rate mux's clock cells.

In shift ``clk_scan`` reaches the system tree at the east end 1.45 ns before the mean arrival of
all its registers, nearly all of which lie on the sample tree. Building the ``clk_scan`` net in a
third pass, after the roots, was tried: the tree builder then traced through both scan muxes and
built a new tree over all 3,581 sinks with 1.15 ns of skew, so that was dropped. Two delay cells
(``sg13g2_dlygate4sd3_1``) now stand on the ``clk_scan`` branch into the system tree's scan mux,
which no functional mode uses. The worst port register in shift then lies 0.340 ns from the mean
at the slow corner, 0.205 ns at typical and 0.118 ns at the fast corner.

Ports and hold
--------------

The first sign-off of slack and electrical rules on the routed top failed twice:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_data[3]
   fail output_hold/shift/slow_1p08V_125C: -0.47447 ns (at least 0), u_rx_output.rx_data[0]$_DFF_PP0_/Q to rx_data[0]; 34 of 42 endpoints miss, by 13.37 ns in all

Setup repair after placement had moved two gates of ``cmd_data[3]`` onto the port net. The port
nets now keep their buffers, since every port net but the clocks is kept from repair once the
buffers are in. In shift the tester reads the receive stream on ``clk_scan``, against the mean
arrival of all its registers, while the system tree is 1.3 ns shorter than the sample tree; the
flow's constraints had timed these ports on ``clk_sys`` only. They now carry the shift mode's
port delays on ``clk_scan`` as well, so hold repair covers them.

The second check passed both of these and failed on hold at the fast corner, on 14 scan paths
between gated branches (``u_core.u_sequencer.g_slice[1].sample[3]`` to the peak detector's
``noise_total[34]`` scan input, -0.037 ns). The flow had read +0.045 ns there on its nominal
extraction, since sign-off reads the minimum RC at the fast corner. Hold is now repaired once more
after detailed routing, on extracted wires with a margin of 0.1 ns, and the changed nets are
routed again; the third check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Output hold, shift (ns)
     - Port buffers
   * - first
     - +1.289
     - +0.067 (flow)
     - -0.474
     - 1 missing
   * - second
     - +0.618
     - -0.037
     - met
     - all
   * - third
     - +0.616
     - +0.014
     - +0.411 (fast)
     - all
   * - on the new slice views, density 0.40
     - +1.217
     - +0.054
     - +0.441 (fast)
     - all
   * - last layout, density 0.35, whole sign-off
     - +1.278
     - +0.064
     - +0.325 (fast)
     - all

The worst setup path of the last layout lies in the RAKE (``g_finger[5].u_finger.phase[6]`` to
``despread_q[0]``, full rate, slow corner). Flat timing across both levels (``make flat-timing``)
passed in every mode at both corners, with +1.188 ns of setup and +0.083 ns of hold at worst,
both inside the slices. On the flow's extraction at the fast corner the ADC capture keeps
+0.63 ns of hold in both modes, the slice inputs +0.26 ns and the slice outputs +0.23 ns, and the
ADC inputs keep +2.79 ns of setup at the slow corner in full rate.

Not checked
-----------

The tree builder balances against the slice views, not against the slices' own netlists and
parasitics; the flat check read about 0.17 ns more insertion and 0.03 ns more skew at the slow
corner than the views did. The repair after detailed routing added 838 hold buffers to the last
layout, with its margin of 0.1 ns at both corners, and was not tuned further. The slice views
were rebuilt while this work went on, so the top must be rebuilt after any later change to them.
