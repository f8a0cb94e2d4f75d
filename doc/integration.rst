Integration
===========

Manresa-RXBB (``rxbb``) is a hard block of 4,186.56 x 1,081.08 um in IHP SG13G2. It holds four correlator slices
(``corr_slice``, hardened once) in a row along its north edge, and below them a band of top logic with the four
sample-buffer SRAMs and the tap memory along the south edge. The block is placed with its southwest corner at the
on-die ADC and the clock generator, and its east edge towards the MAC. What is seen at the ports is given in the
interface manual (Interface), and how the block is built in the specification.

.. image:: rxbb_layout.png
   :width: 100%

The hand-off is release 2.0. Both levels are built in full from the merged RTL with release 1.3's flow, and no
part of the layout is carried over from an earlier release. Release 2.0 takes each reset into the other domain at
that domain's clock edges, so the order of the receive FIFO's reset rests on clock edges and timed bounds alone
(Resets). Its pins are release 1.3's, placed from committed pin tables, and both levels hold spare cells for
changes in metal alone.

Each figure below is given with the make target or sign-off check that produced it and the commit of the layout.
Every figure comes from the ``make signoff`` run of the release commit @RELEASE_COMMIT@ on a clean clone with an
empty build folder. A row whose source is ``make signoff`` comes from the sign-off command's run within it, and its
check is named. Metal fill and density were not run on the block (Metal fill and density).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 4,186.56 x 1,081.08 um
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - Core, from the outline
     - 20.16 um west and east, 22.68 um south and north
     - ``make rxbb-final`` (``final.def``), @RELEASE_COMMIT@
   * - Slices, placed R0 from west to east in phase order
     - 952.56 x 635.04 um each, 39.60 um apart
     - ``make rxbb-final`` (``final.def``), @RELEASE_COMMIT@

All signal pins are rectangles of 0.20 x 0.72 um at the outline. Positions are measured along the edge from the
southwest corner (south edge) or from the south edge (west and east edges). The pins are those of release 1.3 in
name, edge, layer, position and size, so a chip built for release 1.3 or 1.4 takes release 2.0 without a change at
the boundary. The floorplan places every signal pin from the pin table ``flow/rxbb_pins.csv``, which ``make
pin-tables`` wrote from release 1.4's abstract, and the floorplan check (``make rxbb-check-channels``) fails on any
pin, die or core that differs from the table. The pins within a range keep the order that release 1.3's pin placer
gave them, and ``rxbb.lef`` gives each one. The table below is written from the abstract by ``python3
scripts/pin_table.py build/rxbb/handoff/rxbb.lef doc/rxbb_pins.rst``, which stops with an error if a port of the
abstract falls in no row, a row matches no port, or a signal pin differs from its row in the pin table.

.. include:: rxbb_pins.rst

The north edge has no pins. The abstract closes Metal1 to TopMetal2 over the whole outline, so no wire of the chip
crosses the block, and the chip's router keeps its own spacing to the outline on every layer. The block needs no
keep-out beyond its outline. It holds no cells between its core and its outline, and its TopMetal2 straps run out to
the west and the east edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Mode
     - Domain behind it
   * - ``clk_fs``
     - 124.8 MHz, 8.013 ns
     - full
     - sample domain, through the rate mux and the sample scan mux
   * - ``clk_fs2``
     - 62.4 MHz, 16.026 ns
     - narrow
     - sample domain, through the rate mux and the sample scan mux
   * - ``clk_sys``
     - 38.4 MHz, 26.042 ns
     - full, narrow
     - system domain, through the system scan mux
   * - ``clk_scan``
     - 25 MHz, 40 ns
     - shift
     - every scan flop, through both scan muxes

Both ADC clocks must run whenever the block is out of reset. Every load of the ``clk_fs`` and ``clk_fs2`` pins
stands beside the pins, so the chip sees a short pin net. Its clock route to these pins must keep the duty cycle.

The sample clock passes from the rate mux output through a balance pair (``smp_clock_balance_nand``, an
``sg13g2_nand2_2`` with its second input tied high, and ``smp_clock_balance_inv``, an ``sg13g2_inv_1``) into the
sample scan mux (``u_smp_scan_mux.u_cell``). The scan mux output is the root of the sample tree, and it drives only
the fixed root buffer ``smp_clock_root`` (``sg13g2_buf_8``) beside it, from which the clock tree starts. The pair
cancels the difference between the scan mux's rise and fall delays, and the root buffer keeps the mux's load at the
value the pair was sized for. The node between the pair and the mux is deliberately off balance and clocks no
register.

The switching simulation runs the whole routed netlist at each corner with its minimum and its maximum delays, and
drives every rate switch through the command stream as the MAC does, in 24 phases of ``clk_fs2`` against
``clk_fs``. Each corner and delay set makes 1,920 rate writes and 960 resets. It judges the pulses at the rate mux
output and at the tree root, with an exact 50% duty cycle at both pins, so any distortion of the duty cycle of
``clk_fs`` at the pin is taken from the margin of the narrowest pulse over 4.0 ns. The pulse after the root buffer is
not simulated, and a register's own minimum pulse width is timed by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
     - Source
   * - narrowest pulse at the rate mux output, switches and resets included
     - @PULSE_MUX_SLOW@
     - @PULSE_MUX_TYP@
     - @PULSE_MUX_FAST@
     - 4.0 ns
     - ``make rate-mux-switch``, @RELEASE_COMMIT@
   * - narrowest pulse at the tree root, switches and resets included
     - @PULSE_ROOT_SLOW@
     - @PULSE_ROOT_TYP@
     - @PULSE_ROOT_FAST@
     - 4.0 ns
     - ``make rate-mux-switch``, @RELEASE_COMMIT@
   * - longest switch, from the edge that takes the write to the first full period of the new rate
     - @SWITCH_LONGEST_SLOW@
     - @SWITCH_LONGEST_TYP@
     - @SWITCH_LONGEST_FAST@
     -
     - ``make rate-mux-switch``, @RELEASE_COMMIT@
   * - clock slew at the register pins
     -
     - @CLOCK_SLEW@
     -
     - 150 ps
     - ``make signoff``, clocks, @RELEASE_COMMIT@

The ADC's data are timed at the block's pins against the edge at its clock pin, while the capture registers see that
edge one insertion delay later. The chip aligns the ADC's word clock with the insertion of the sample tree below.
Insertion is the latest late arrival at a register or memory of the sample domain, slices included, with the
constraints' 5% derate. Skew is the spread of late arrivals across the same sinks.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Source
   * - ``clk_fs``
     - full
     - slow
     - @INS_CLK_FS_SLOW@
     - @SKEW_CLK_FS_SLOW@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_fs``
     - full
     - typical
     - @INS_CLK_FS_TYP@
     - @SKEW_CLK_FS_TYP@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_fs``
     - full
     - fast
     - @INS_CLK_FS_FAST@
     - @SKEW_CLK_FS_FAST@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - slow
     - @INS_CLK_FS2_SLOW@
     - @SKEW_CLK_FS2_SLOW@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - typical
     - @INS_CLK_FS2_TYP@
     - @SKEW_CLK_FS2_TYP@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - fast
     - @INS_CLK_FS2_FAST@
     - @SKEW_CLK_FS2_FAST@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_scan``
     - shift
     - slow
     - @INS_CLK_SCAN_SLOW@
     - @SKEW_CLK_SCAN_SLOW@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_scan``
     - shift
     - typical
     - @INS_CLK_SCAN_TYP@
     - @SKEW_CLK_SCAN_TYP@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@
   * - ``clk_scan``
     - shift
     - fast
     - @INS_CLK_SCAN_FAST@
     - @SKEW_CLK_SCAN_FAST@
     - ``make rxbb-clocks``, @RELEASE_COMMIT@

These figures take each slice's own tree from its timing model. The flat check reads the slices' routed netlists
and parasitics, with 12% more capacitance at the slow corner and 12% less at the fast one, counts registers only,
and is the one held to the specification's 4.6 ns and 0.6 ns:

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Source
   * - ``clk_fs``
     - full
     - slow
     - @FLAT_INS_CLK_FS_SLOW@
     - @FLAT_SKEW_CLK_FS_SLOW@
     - ``make clock-insertion``, @RELEASE_COMMIT@
   * - ``clk_fs``
     - full
     - fast
     - @FLAT_INS_CLK_FS_FAST@
     - @FLAT_SKEW_CLK_FS_FAST@
     - ``make clock-insertion``, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - slow
     - @FLAT_INS_CLK_FS2_SLOW@
     - @FLAT_SKEW_CLK_FS2_SLOW@
     - ``make clock-insertion``, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - fast
     - @FLAT_INS_CLK_FS2_FAST@
     - @FLAT_SKEW_CLK_FS2_FAST@
     - ``make clock-insertion``, @RELEASE_COMMIT@

The MAC and scan port budgets count from the mean clock arrival at the block's registers, which sign-off measures.
The spread is the largest distance of a port register's clock from that mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Spread, slow (ns)
     - Source
   * - ``clk_fs``
     - full
     - @ARR_CLK_FS_SLOW@
     - @ARR_CLK_FS_TYP@
     - @ARR_CLK_FS_FAST@
     - @ARR_CLK_FS_SPREAD@
     - ``make signoff``, clocks, @RELEASE_COMMIT@
   * - ``clk_fs2``
     - narrow
     - @ARR_CLK_FS2_SLOW@
     - @ARR_CLK_FS2_TYP@
     - @ARR_CLK_FS2_FAST@
     - @ARR_CLK_FS2_SPREAD@
     - ``make signoff``, clocks, @RELEASE_COMMIT@
   * - ``clk_sys``
     - full, narrow
     - @ARR_CLK_SYS_SLOW@
     - @ARR_CLK_SYS_TYP@
     - @ARR_CLK_SYS_FAST@
     - @ARR_CLK_SYS_SPREAD@
     - ``make signoff``, clocks, @RELEASE_COMMIT@
   * - ``clk_scan``
     - shift
     - @ARR_CLK_SCAN_SLOW@
     - @ARR_CLK_SCAN_TYP@
     - @ARR_CLK_SCAN_FAST@
     - @ARR_CLK_SCAN_SPREAD@
     - ``make signoff``, clocks, @RELEASE_COMMIT@

Port timing
-----------

The block was signed off with the delays below, one set of constraints a mode, at the slow, typical and fast corners
with 5% derates. Inputs are driven by an ``sg13g2_buf_4`` and outputs load 20 fF. The MAC streams cross the die, so
the chip must buffer that route near the pins or time the outputs again with its own load. Slack is the worst of the
group at the corner named, from the sign-off's timing. Hold was repaired on global routes with a margin of 0.1 ns and
again after routing with 0.15 ns, in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Delay max / min (ns)
     - Counted from
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - Source
   * - ``adc_data``
     - full
     - 2.8 / 0.3
     - rising edge at ``clk_fs`` pin
     - @PORT_ADC_FULL_SETUP@
     - @PORT_ADC_FULL_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``adc_data``
     - narrow
     - 5.6 / 0.3
     - rising edge at ``clk_fs2`` pin
     - @PORT_ADC_NARROW_SETUP@
     - @PORT_ADC_NARROW_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``cmd_data``, ``cmd_valid``, ``rx_ready``
     - full, narrow
     - 13.0 / 0.0
     - mean ``clk_sys`` arrival
     - @PORT_MAC_IN_SETUP@
     - @PORT_MAC_IN_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``cmd_ready``, ``rx_data``, ``rx_valid``
     - full, narrow
     - 11.7 / 0.0
     - mean ``clk_sys`` arrival
     - @PORT_MAC_OUT_SETUP@
     - @PORT_MAC_OUT_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``scan_in``
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - @PORT_SCAN_IN_SETUP@
     - @PORT_SCAN_IN_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``scan_out``
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - @PORT_SCAN_OUT_SETUP@
     - @PORT_SCAN_OUT_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - functional ports
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - @PORT_FUNC_SHIFT_SETUP@
     - @PORT_FUNC_SHIFT_HOLD@
     - ``make signoff``, slack, @RELEASE_COMMIT@
   * - ``rst_smp_n``, ``rst_sys_n``
     - all
     - maximum delay 8.0
     - the pin, asynchronous
     - @PORT_RESET_SETUP@
     - not timed
     - ``make signoff``, slack, @RELEASE_COMMIT@

Sign-off keeps only the worst path into each endpoint, so a port whose paths are never the worst into their
endpoints is bounded by those endpoints' slack rather than listed. @PORTS_UNLISTED_TEXT@ The slacks of such ports
counted over every register that they reach were not measured.

The ADC delays are counted at the pins, so the chip must bring ``adc_data`` and its word clock to the block's pins
with no more skew between them than the slack above. The data may become valid later than the maximum delay by the
setup slack, and may change earlier than the minimum delay by the hold slack.

A delay counted from the mean arrival refers to the clock inside the block. Referred to the edge at the ``clk_sys``
pin, the mean arrival of the corner (Clocks) is added. A MAC input must then arrive within 13.0 ns plus the mean
arrival after that edge, and an output is valid at the pin within the period less 11.7 ns, plus the mean arrival.
The minimum delays of 0.0 mean that the MAC holds its inputs until the mean arrival less the hold slack, and that the
block's outputs change no earlier than the mean arrival.

Supplies
--------

The supply pins are straps on TopMetal2 across the whole width of the block, from the west edge to the east edge. The
chip's grid must reach every strap of both nets, because the drop below was computed with every strap held at the
supply over its whole length. The drop along the straps from the chip's feed points is therefore the chip's.
``VDDARRAY`` of the memories is joined to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Use
   * - top
     - TopMetal2
     - east-west
     - 4.0
     - 75.6
     - supply pins, 13 for ``VDD`` and 14 for ``VSS``; lower edges at y = 88.48 + 75.6 k (``VDD``, k = 0 to 12) and
       50.68 + 75.6 k (``VSS``, k = 0 to 13)
   * - top
     - TopMetal1
     - north-south
     - 2.2
     - 75.6
     - straps over the band and its memories
   * - top
     - Metal5
     - east-west
     - 2.0
     - 37.8
     - straps over the band, crossing the memories' Metal4 supply pins
   * - top, slice
     - Metal1
     - east-west
     - 0.44
     - 7.56
     - cell rails, one on every row edge
   * - slice
     - TopMetal1
     - north-south
     - 2.2
     - 75.6
     - the slice's supply pins, joined by the top's TopMetal2 straps
   * - slice
     - Metal5
     - east-west
     - 2.0
     - 20.0
     - straps over the accumulator memory

The specification allows a static drop of 3% on each rail and shares it as 1.5% for the slice and 1.5% for the top,
since the drops add, so by its limits the block may take the whole 3%. The block's measured drop is far
smaller, and the sum of both levels bounds what it takes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
     - Source
   * - drop in a slice
     - @IR_SLICE_VDD@
     - @IR_SLICE_VSS@
     - ``make signoff``, ir (``corr_slice``), @RELEASE_COMMIT@
   * - drop in the top, with the slices as loads
     - @IR_TOP_VDD@
     - @IR_TOP_VSS@
     - ``make signoff``, ir (``rxbb``), @RELEASE_COMMIT@
   * - drop of the block, both levels
     - @IR_SUM_VDD@
     - @IR_SUM_VSS@
     - sum of the two rows above
   * - left to the chip of 3%
     - @IR_LEFT_VDD@
     - @IR_LEFT_VSS@
     - 3% less the row above
   * - power of the block, full-rate workload, typical corner
     - @POWER_BLOCK@
     -
     - ``make signoff``, power (``rxbb``), @RELEASE_COMMIT@
   * - power of one slice, its own workload, typical corner
     - @POWER_SLICE@
     -
     - ``make signoff``, power (``corr_slice``), @RELEASE_COMMIT@

The top's power counts each slice with the @POWER_SLICE@ of its own workload run. Both figures are within the power
goals of the sign-off configurations, 115 mW for the block and 20 mW for a slice (Specification, Power).

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage synchronizer in its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Pin
   * - ``rst_smp_n``
     - sample
     - 210 ns
     - west
   * - ``rst_sys_n``
     - system
     - 210 ns
     - east

Either reset may be asserted alone, and both may be asserted and released in either order. ``clk_fs``, ``clk_fs2``
and ``clk_sys`` must run during a reset. A reset clears its own domain at once and reaches the other domain only at
that domain's clock edges, at the second rising edge after it, or at the third where it comes less than 8 ns before
the first. No register is cleared between two edges of its clock by a reset that its domain does not share. The
outcome of each reset, its cycle counts and the first command accepted after it are given in the interface manual
(Interface, Resets), and the reset scheme in the specification (Specification, Resets and crossings).

The order in which the two sides of the receive FIFO take a reset rests on clock edges and on the 8 ns bounds from
each reset pin to the synchronizers that sample it. These bounds are maximum delays without clock latency, which
sign-off times in every mode at the slow and fast corners. They are counted from the block's pins, so the chip's
reset route adds nothing to them and needs no timing of its own beyond the minimum low time. The worst slack of
these bounds is @RESET_BOUND_WORST@ ns (``make reset-bounds``, @RELEASE_COMMIT@).

A sample reset alone keeps the rate. A system reset alone returns ``RATE`` to full rate, which the receiver applies
once it is idle. The rate mux itself is reset only while both resets are low together, and then returns to full rate
through the same break-before-make sequence as a switch, which takes about 50 ns.

The rate changes only while the receiver is idle:

#. The MAC clears ``RX_EN``. A receiver that was not idle sends ``ABORT``.
#. The MAC writes ``CTRL`` with the new ``RATE`` and ``RX_EN`` at 0.
#. From then on the ADC's words must be timed to the newly selected clock (Interface, Ports).
#. The MAC sets ``RX_EN``. The receiver applies the new rate while idle and starts no reception until 16 cycles of the
   new clock have passed.

While the mux switches, the sample clock stops for a few cycles of each ADC clock and never shows a pulse shorter than
4.0 ns (Clocks).

Scan
----

The block has eight chains. Chain ``c`` enters at ``scan_in[c]``, passes through the top's own flops of the sample
tree, then through chain ``c mod 2`` of slice ``c / 2`` (1,358 flops), and leaves through an ``sg13g2_and2_1`` with
``scan_mode`` (``scan_out_gate_c``) at ``scan_out[c]``. The top's system-tree flops all lie at the end of chain 7,
after a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Top flops before the slice
     - Slice and its chain
     - Top flops after the slice
     - Length
     - Source
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - @CHAIN0_BEFORE@
     - ``u_slice0``, 0
     - @CHAIN0_AFTER@
     - @CHAIN0_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - @CHAIN1_BEFORE@
     - ``u_slice0``, 1
     - @CHAIN1_AFTER@
     - @CHAIN1_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - @CHAIN2_BEFORE@
     - ``u_slice1``, 0
     - @CHAIN2_AFTER@
     - @CHAIN2_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - @CHAIN3_BEFORE@
     - ``u_slice1``, 1
     - @CHAIN3_AFTER@
     - @CHAIN3_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - @CHAIN4_BEFORE@
     - ``u_slice2``, 0
     - @CHAIN4_AFTER@
     - @CHAIN4_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - @CHAIN5_BEFORE@
     - ``u_slice2``, 1
     - @CHAIN5_AFTER@
     - @CHAIN5_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - @CHAIN6_BEFORE@
     - ``u_slice3``, 0
     - @CHAIN6_AFTER@
     - @CHAIN6_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - @CHAIN7_BEFORE@
     - ``u_slice3``, 1
     - @CHAIN7_AFTER@, after ``scan_lockup_7``
     - @CHAIN7_LEN@
     - ``make rxbb-scan``, @RELEASE_COMMIT@
   * - all
     -
     - @CHAIN_BEFORE_ALL@
     - 8 chains of 1,358
     - @CHAIN_AFTER_ALL@
     - @CHAIN_ALL@, every scan flop
     - ``make rxbb-scan``, @RELEASE_COMMIT@

``scan_mode`` is static. High, it selects ``clk_scan`` in both scan muxes (the sample scan mux after the rate mux and
the system scan mux at the root of the system tree), takes both reset pins past their synchronizers to every flop, so
that the tester controls each reset, and opens the scan output gates. ``scan_en`` is the shift enable of every scan
flop and the test enable of every clock gate (``sg13g2_slgcp_1``), so every gate is open in shift. Each slice has 126
gates (its own clock gate, one for each of the 120 delay-line rows, one for each of the four bank input registers and
one for the accumulator's read register), and the top has @GATES_TOP@, among them one for the read register of each
memory (routed netlists of both levels, ``make signoff``, @RELEASE_COMMIT@). What opens each gate is given in the
specification (Specification, Scan and clock gating). The lockup latch ``scan_lockup_7`` is an ``sg13g2_dllrq_1``
clocked by the slice's clock pin, which holds the last bit of the sample tree through the high phase of ``clk_scan``
so that the system tree may capture it up to half a period early or late.

Eighteen flops are kept out of the chains, so that shifting never disturbs the clock select or a reset: the four
synchronizer flops of the rate mux (``u_rate_mux.fs_stage1``, ``fs_stage2``, ``fs2_stage1``, ``fs2_stage2``) and the
two stages of each reset synchronizer (``u_smp_rst_sync``, ``u_sys_rst_sync``, ``u_rate_rst_sync``,
``u_fs2_rst_sync``, ``u_smp_cross_rst_sync``, ``u_sys_cross_rst_sync``, ``u_fifo_wr_rst_sync``). The spare flops
of both levels (Spare cells) are in no chain either.

In functional mode ``scan_mode`` and ``scan_en`` must be low, and the constraints take ``clk_scan`` and ``scan_in`` as
held at 0. Every ``scan_out`` then reads 0. The shift constraints take ``clk_sys`` as held at 0, with both ADC clocks
running at the rate mux.

Spare cells
-----------

From release 2.0 both levels hold spare cells for changes in metal alone inside the outline: 26 clusters in each
slice and 70 in the top's band and in the pocket east of the slices, 2,262 cells in all. Each cluster holds two
inverters, two nand2, two nor2, an a21oi, a mux2, a buffer and a reset flop with their tie cells, and every logic cell
of the block has a cluster within 150 um (Specification, Spare cells). Their inputs are tied and their outputs open,
so they load no net of the block, and the netlist and GDS carry them as cells with constant inputs and no loads.
Their names start with ``spare_``, at the top and inside each slice (``u_slice2/spare_3_1_mux2_1_0``).

The clock, data and reset pins of each spare flop are tied low, so the flops are no sinks of the block's trees and
hold 0. Outside the chains the block then has the eighteen flops above and the 174 spare flops, and only the spare
flops have no clock. A change that uses spares is made by the block's team on the block's own database, and the
chip takes the new GDS and views, with the outline and pins unchanged.

Antennas
--------

The flow places no antenna diodes of its own. The top's global routing copies each slice pin's antenna values (the
gate area behind each input and the diffusion area of each output) from the abstract of the routed slice, so that the
router sees the gates and drivers inside the slices. The gate area of each slice input is given on every layer, not
only on the layer that reaches the gate inside the slice, because sign-off's antenna check judges a wire into the pin
on any layer against that gate. The router's repair judges each net in the order the layers are made, counts a
driver's diffusion, adds jumpers to a higher layer, and places a diode (``sg13g2_antennanp``) only where a ratio is
still broken, at global routing and again after the repair that follows detailed routing. It placed @DIODES_TOP@
diodes at the top and @DIODES_SLICE@ in the slice (routed netlists of both levels, @RELEASE_COMMIT@). Sign-off's
antenna check found no net that breaks a rule at either level (``make signoff``, antenna, @RELEASE_COMMIT@).

For each input, ``rxbb.lef`` gives the gate area that the pin reaches inside the block and the largest cumulative
ratio already built up inside, and for each output the diffusion area of its driver, so that the chip's router counts
its own wire against them. No input has a diode on its net inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Gate area (um2)
     - Diffusion area (um2)
     - Largest ratio inside, and its layer
     - Source
   * - ``adc_data``
     - @ANT_ADC_GATE@
     -
     - @ANT_ADC_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``clk_fs``, ``clk_fs2``
     - @ANT_CLKFS_GATE@
     -
     - @ANT_CLKFS_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``clk_scan``
     - @ANT_CLKSCAN_GATE@
     -
     - @ANT_CLKSCAN_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``clk_sys``
     - @ANT_CLKSYS_GATE@
     -
     - @ANT_CLKSYS_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``rst_smp_n``, ``rst_sys_n``
     - @ANT_RST_GATE@
     -
     - @ANT_RST_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``cmd_data``, ``cmd_valid``, ``rx_ready``
     - @ANT_MACIN_GATE@
     -
     - @ANT_MACIN_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - @ANT_SCANIN_GATE@
     -
     - @ANT_SCANIN_RATIO@
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@
   * - ``cmd_ready``, ``rx_data``, ``rx_valid``, ``scan_out``
     -
     - @ANT_OUT_DIFF@
     -
     - ``make rxbb-handoff`` (``rxbb.lef``), @RELEASE_COMMIT@

The 64 ADC capture flops are kept in a strip of 300 x 60 um along the south edge, above the ADC pins and below the
cells of the ADC corner, because these pins have no diffusion behind them and a long wire from a pin breaks the
ratio. The ADC inputs still reach @ANT_ADC_MAX@ of the kit's limit of 200 without protection inside the block
(``@ANT_ADC_PIN@``, @ANT_ADC_LAYER@). The chip must therefore count its own wire into each ADC input against the ratio
that ``rxbb.lef`` gives, and either join the ADC's driver before that sum passes the limit or place a diode on the
net at the chip level.

The strict check reads the merged GDS flat with the kit's antenna rules and limits, 200 for the cumulative metal
ratio without protection and 20,000 with it. It judges each metal and via layer on the part of the net that is joined
through that layer and those below, as the kit's layout rules require (section 7.1, Antenna Rules), and counts a
contacted diffusion of more than 0.16 um2 (a driver's or a diode's) as protection only where it lies on that part.
Both levels pass it.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over a limit
     - Worst ratio without protection, and its layer
     - Worst ratio with a driver or diode, and its layer
     - Result
     - Source
   * - ``corr_slice``
     - @ANT_SLICE_NETS@
     - @ANT_SLICE_B@
     - @ANT_SLICE_E@
     - pass
     - ``make corr_slice-antenna``, @RELEASE_COMMIT@
   * - ``rxbb``, the slices included
     - @ANT_TOP_NETS@
     - @ANT_TOP_B@
     - @ANT_TOP_E@
     - pass
     - ``make rxbb-antenna``, @RELEASE_COMMIT@

The via ratios stay far below their limits at both levels (at most @ANT_VIA_D@ of 20 without protection and
@ANT_VIA_F@ of 500 with it).

DRC and LVS
-----------

Sign-off runs the kit's DRC deck and LVS on the merged GDS of each level, the slice first. A release run of
sign-off leaves out the kit's extra DRC rules on a design of over 10,000 cells, so ``make signoff`` checks each
level's layout once more in a run of sign-off's DRC alone, which takes the extra rules. No marker is expected from
either. The top's runs take each slice as checked in its own run and the memories as the kit's black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - DRC, main rules
     - DRC, extra rules
     - LVS
     - Source
   * - ``corr_slice``
     - @DRC_MAIN_SLICE@
     - @DRC_EXTRA_SLICE@
     - @LVS_SLICE@
     - ``make signoff``, drc and lvs, @RELEASE_COMMIT@
   * - ``rxbb``
     - @DRC_MAIN_TOP@
     - @DRC_EXTRA_TOP@
     - @LVS_TOP@
     - ``make signoff``, drc and lvs, @RELEASE_COMMIT@

The kit's density rules are not part of either run (Metal fill and density).

Metal fill and density
----------------------

The block is delivered without metal fill, and neither fill nor the kit's density rules were run at block level for
release 2.0. Fill and density are the chip's. The kit judges density over the whole die and in windows of 800 x 800
um that cross the block's edges, so it can be met and checked only on the merged chip, and the chip fills the whole
die, the block's outline included. Fill is needed inside the outline too: on the layout of commit 687a91e, the last
one measured, every layer outside the memories lay below the kit's global minimum (Metal4 at 2.8% against 35%,
TopMetal1 at 5.7% against 25%). The memories were left out of that measurement, since the kit's memory layouts hold
empty placeholders for their arrays.

The block's parasitics carry no fill. Fill inside the outline adds capacitance to its wires, which is taken from the
block's timing slack, so the chip's fill must keep the kit's fill spacing to signal wires.

Views
-----

``make views`` writes the views of release 2.0 from the top's final database to ``build/rxbb/handoff/`` (``make
rxbb-handoff``), with copies of the slice's abstract and timing models, and lists every file with its source and
checksum in ``MANIFEST.rst``. A file of no hand-off rule in that folder stops the target. ``make corr_slice-views``
writes the slice's own views to ``build/corr_slice/views/``. When ``eco/`` holds a patch, ``make views`` takes the
views from the ECO's database instead and writes them to ``build/rxbb_eco/handoff/``. Release 2.0 holds no patch.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
     - Mode and corner
   * - GDS
     - ``rxbb.gds``
     - the top's final DEF, merged with the slice's GDS and the kit's cell and memory layouts
     -
   * - abstract
     - ``rxbb.lef``
     - the top's final database, Metal1 to TopMetal2 closed
     -
   * - netlist
     - ``rxbb.v``
     - the top's final database, the slices as blocks
     -
   * - parasitics
     - ``rxbb_slow.spef``, ``rxbb_typ.spef``, ``rxbb_fast.spef``
     - the flow's extraction of the routed top with the kit's nominal rules, capacitance scaled by 1.12, 1 and 0.88
     - slow, typical, fast
   * - constraints
     - ``rxbb_{full,narrow,shift}_{slow,typ,fast}.sdc``
     - the mode's constraints, resolved on the final database with the corner's tree and SPEF into plain SDC
     - each mode at each corner
   * - timing models
     - ``rxbb_{full,narrow,shift}_{slow,typ,fast}.lib``
     - the final database and the corner's SPEF, with the SDC of the same mode and corner less drivers and derates
     - each mode at each corner
   * - slice abstract and timing models
     - ``corr_slice.lef``, ``corr_slice_slow.lib``, ``corr_slice_typ.lib``, ``corr_slice_fast.lib``
     - copies of the slice's views, from its final database and parasitics
     - all modes; slow, typical, fast
   * - list of files
     - ``MANIFEST.rst``
     - the commit, the sources' checksums and the results of the checks below
     -
   * - read-back reports
     - ``work/``
     - the logs and reports of the timing sessions below
     - each mode at each corner

The constraints are standalone. The MAC and scan port budgets, which count from the mean clock arrival, are written
with the clock pin of one register as their reference pin (``-reference_pin``), chosen on that corner's tree, so
each SDC holds for its own corner only. The full and narrow models carry the ADC arcs against ``clk_fs`` and
``clk_fs2`` and the MAC arcs against ``clk_sys``. The shift models carry ``scan_in``, ``scan_out`` and the functional
inputs against ``clk_scan``. The resets are bounded by ``set_max_delay`` alone and have no arc.

Each SDC and model was read with the netlist and the SPEF of its corner in a fresh timing session, which checks that
every port of the mode has its arc and times the block once more. Every check passed
(``make rxbb-handoff``, @RELEASE_COMMIT@):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack, slow (ns)
     - Setup slack, typical (ns)
     - Setup slack, fast (ns)
     - Hold slack, slow (ns)
     - Hold slack, typical (ns)
     - Hold slack, fast (ns)
   * - full
     - @HANDOFF_FULL_SLOW_SETUP@
     - @HANDOFF_FULL_TYP_SETUP@
     - @HANDOFF_FULL_FAST_SETUP@
     - @HANDOFF_FULL_SLOW_HOLD@
     - @HANDOFF_FULL_TYP_HOLD@
     - @HANDOFF_FULL_FAST_HOLD@
   * - narrow
     - @HANDOFF_NARROW_SLOW_SETUP@
     - @HANDOFF_NARROW_TYP_SETUP@
     - @HANDOFF_NARROW_FAST_SETUP@
     - @HANDOFF_NARROW_SLOW_HOLD@
     - @HANDOFF_NARROW_TYP_HOLD@
     - @HANDOFF_NARROW_FAST_HOLD@
   * - shift
     - @HANDOFF_SHIFT_SLOW_SETUP@
     - @HANDOFF_SHIFT_TYP_SETUP@
     - @HANDOFF_SHIFT_FAST_SETUP@
     - @HANDOFF_SHIFT_SLOW_HOLD@
     - @HANDOFF_SHIFT_TYP_HOLD@
     - @HANDOFF_SHIFT_FAST_HOLD@

Estimates
---------

These figures rest on an abstract or a model of a slice, and are estimates:

- The top's sign-off timing, its port slacks and the top's timing models take each slice from its timing model, not
  flat. The flat checks (``make flat-timing``, ``make clock-insertion``) confirm them at the slow and fast corners.
  The flat worst setup slack is @FLAT_SETUP@ ns (@FLAT_SETUP_WHERE@), and the worst hold slack is @FLAT_HOLD@ ns
  (@FLAT_HOLD_WHERE@).
- The insertion and skew from ``make rxbb-clocks`` take each slice's own tree from its timing model, at every
  corner. At the typical corner no flat figure exists.
- The top's static drop and power count each slice with the @POWER_SLICE@ of its own workload run (Supplies), and the
  activity comes from a simulation without cell delays, so glitch power is left out.
- The top's DRC and LVS take each slice as checked in its own run, and the memories as the kit's black boxes (DRC
  and LVS).
- The switching simulation runs the slices as their RTL, and judges the sample clock up to the tree root only.

Every memory has the kit's slow, typical and fast timing models, so no figure rests on a typical-only SRAM model.
Power and clock slew are measured at the typical corner only.
