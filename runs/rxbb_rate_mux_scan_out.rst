Top rate mux and scan outputs
=============================

Two checks of the project's own failed on the placed top before its back end was built: the
switching simulation of the rate mux and the four-state simulation of the placed netlist. Both
were mended in the layout flow, without a change to the RTL.

Rate mux pulse width
--------------------

The half period of ``clk_fs`` is 4.0065 ns and the narrowest pulse at the mux output must be
4.0 ns or more. On the placed top the simulation gave 3.9917 ns at the slow corner. The mux cells
stood in the ADC corner region 446 um east of the clock pins, and the wire there loads the pin's
driver so that its rising edge reaches the clock gate later than its falling edge.

Moving only the mux's clock path (the two clock gates, the OR, the output stage and the sample
scan mux) next to the pins left 3.9937 ns. The ``clk_fs`` net still ran 446 um to the inverter
that clocks the full-rate synchronizer, and the delay file showed the rise 15 ps later than the
fall at the gate's clock pin:

.. code-block:: text

   (INTERCONNECT clk_fs _24052_/A (0.1349::0.1372) (0.1200::0.1215))
   (INTERCONNECT clk_fs u_rate_mux\.u_gate_fs\.u_cell/CLK (0.0995::0.1013) (0.0850::0.0861))

The floorplan now places the clock path in the row of the ``clk_fs`` pin, one site apart from
the core edge, the ``clk_fs2`` gate with every other load of ``clk_fs2`` in the row above, and
every other load of ``clk_fs`` in the row below. All of these cells are fixed and kept from
repair, and the clock tree is built only behind the scan muxes, so that nothing is added to the
two pin nets. ``make rate-mux-switch``, narrowest high and low pulse in ns at the rate mux output:

.. list-table::
   :header-rows: 1

   * - Corner
     - Placed, mux in the corner region
     - Placed, mux path at the pins
     - Placed, every pin load at the pins
     - Routed, extracted
   * - slow
     - 3.9917 / 4.0204
     - 3.9937 / 4.0186
     - 4.0054 / 4.0067
     - 4.0052 / 4.0066
   * - typical
     - 3.9977 / 4.0141
     - 3.9962 / 4.0162
     - 4.0069 / 4.0053
     - 4.0071 / 4.0052
   * - fast
     - 4.0025 / 4.0103
     - 3.9989 / 4.0139
     - 4.0040 / 4.0087
     - 4.0039 / 4.0088

Every run made about 39,000 switches and 12,096 resets with no switch left incomplete. The last
column is the last routed top with ``build/rxbb/final.spef``.

Scan outputs after reset
------------------------

``make rxbb-four-state`` failed on the placed netlist, with seven scan outputs unknown in
functional mode after both resets:

.. code-block:: text

   60.105 ns, clk_fs rising: cmd_ready 0, rx_valid 0, scan_out 0xxxxxxx, rx_data 00000000

Chains 0 to 6 end on the last flop of a slice's chain, which has no reset, and the source ties
every ``scan_out`` to 0. The stitching now gates each chain's end with ``scan_mode`` in an
``sg13g2_and2_1`` (``scan_out_gate_0`` to ``scan_out_gate_7``) ahead of the port's buffer, so that
outside scan the port holds 0 as the source has it. With the gate, the check passed for all five
seeds on the placed and on the routed netlist (8,197 to 8,406 output checks a seed).

The full-rate and narrow-rate constraints kept a false path to the chain ends, which would now
match no path since the ports are constant there; it was removed, and the ports keep their
output delay of 10 ns.

Not checked
-----------

At commit 687a91e the chain tracer (``scripts/scan_shift.py``, as committed in 37cb2e5) follows an
``sg13g2_and2`` from its A pin when its B pin is driven, through buffers, by an input that the
shift holds at 1. ``make rxbb-scan`` holds ``scan_mode`` at 1 (``--set scan_mode=1`` in
``scripts/checks.mk``), so every chain is traced through its ``scan_out_gate_N`` to the port.
On the routed netlists of that commit's layout the trace and the shift simulation of
``make rxbb-scan`` give:

.. code-block:: text

   chain 0: scan_in[0] to scan_out[0] through 1774 flops
   chain 7: scan_in[7] to scan_out[7] through 1775 flops
   14197 of 14197 scan flops in 8 chains
   SCAN SHIFT PASS

Without ``--set scan_mode=1`` the tracer stops at the gate of chain 0, with the error that the tracer
of 5f8335b, which followed buffers, inverters and latches only, gave on the gated chains:

.. code-block:: text

   error: rxbb: the chain from scan_in[0], after 1774 flops, reaches no scan flop or scan output

Two things stay unchecked. The shift simulation runs without cell delays, so hold
along the chains, through the lockup latch of chain 7 too, rests on the shift-mode timing of the
sign-off alone. The tracer never looks at the gates with ``scan_mode`` low; that the ports then
hold 0 is shown only by ``make rxbb-four-state`` above.
