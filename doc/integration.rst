Integration
===========

Manresa-RXBB (``rxbb``) is a hard block of 4,186.56 x 1,081.08 um in IHP SG13G2. It holds four correlator slices
(``corr_slice``, hardened once) in a row along its north edge, and below them a band of top logic with the four
sample-buffer SRAMs and the tap memory along the south edge. The block is placed with its southwest corner at the
on-die ADC and the clock generator, and its east edge towards the MAC. What is seen at the ports is given in the
interface manual (Interface), and how the block is built in the specification.

.. image:: rxbb_layout.png
   :width: 100%

The hand-off is release 2.4, which lays out both levels in full from its own sources. Its rate mux builds each
second stage of the enables as a majority and resets no enable flop, so that no reset can cut a pulse of the sample
clock. The slice's noise sum starts again at the first symbol of every block. The tap memory's enables and address,
and every register that its write enable and address sample, take ``rst_smp_n`` only at a sample edge, through
``u_memory_rst_sync``, so that a sample reset never writes the buffer that holds the last whole estimate. The slice
is built from the same sources as in release 2.3. Each reset reaches the other domain
at that domain's clock edges, so that the order of the receive FIFO's reset rests on clock edges and timed bounds
alone (Resets). The outline and every pin are release 1.3's, and both levels hold spare cells for later changes in
metal alone (Spare cells).

Each figure below is given with the make target or sign-off check that produced it and the commit of the layout.
Figures marked ceb4631 come from the ``make signoff`` run of release 2.4's commit, which was made on a clean clone
with an empty build folder. A row whose source is ``make signoff`` comes from the sign-off command's run within it,
and its check is named. Metal fill and density were not run on the block (Metal fill and density).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 4,186.56 x 1,081.08 um
     - ``make rxbb-final`` (``final.def``), ceb4631
   * - Core, from the outline
     - 20.16 um west and east, 22.68 um south and north
     - ``make rxbb-final`` (``final.def``), ceb4631
   * - Slices, placed R0 from west to east in phase order
     - 952.56 x 635.04 um each, 39.60 um apart
     - ``make rxbb-final`` (``final.def``), ceb4631

All signal pins are rectangles of 0.20 x 0.72 um at the outline. Positions are measured along the edge from the
southwest corner (south edge) or from the south edge (west and east edges). The pins are those of release 1.3 in
name, edge, layer, position and size, so a chip built for release 1.3 or 1.4 takes release 2.4 without a change at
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
``clk_fs``. Each corner and delay set makes 2,544 rate switches and 1,656 resets, among them a sweep of joint and
overlapping resets aimed through the narrow-rate gate's setup and hold window, with timing checks at the two gates'
latches. It judges the pulses at the rate mux output and at the tree root, with an exact 50% duty cycle at both
pins, so any distortion of the duty cycle of ``clk_fs`` at the pin is taken from the margin of the narrowest pulse
over 4.0 ns. The pulse after the root buffer is not simulated, and a register's own minimum pulse width is timed by
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
     - Source
   * - narrowest pulse at the rate mux output, switches and resets included
     - 4.0047 ns (high)
     - 4.0063 ns (low)
     - 4.0033 ns (high)
     - 4.0 ns
     - ``make rate-mux-switch``, ceb4631
   * - narrowest pulse at the tree root, switches and resets included
     - 4.0047 ns (high)
     - 4.0027 ns (low)
     - 4.0056 ns (high)
     - 4.0 ns
     - ``make rate-mux-switch``, ceb4631
   * - longest switch, from the edge that takes the write to the first full period of the new rate
     - 126.8 ns
     - 125.8 ns
     - 126.2 ns
     -
     - ``make rate-mux-switch``, ceb4631
   * - timing-check violations at the gates' latches, joint-reset sweep included
     - 0
     - 0
     - 0
     - 0
     - ``make rate-mux-switch``, ceb4631
   * - clock slew at the register pins
     -
     - 68.0 ps
     -
     - 150 ps
     - ``make signoff``, clocks, ceb4631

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
     - 2.841
     - 0.364
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_fs``
     - full
     - typical
     - 1.847
     - 0.240
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_fs``
     - full
     - fast
     - 1.292
     - 0.193
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_fs2``
     - narrow
     - slow
     - 2.831
     - 0.364
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_fs2``
     - narrow
     - typical
     - 1.841
     - 0.240
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_fs2``
     - narrow
     - fast
     - 1.288
     - 0.193
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_scan``
     - shift
     - slow
     - 3.154
     - 0.364
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_scan``
     - shift
     - typical
     - 2.075
     - 0.240
     - ``make rxbb-clocks``, ceb4631
   * - ``clk_scan``
     - shift
     - fast
     - 1.472
     - 0.193
     - ``make rxbb-clocks``, ceb4631

These figures take each slice's own tree from its timing model. The flat check reads the slices' routed netlists
and parasitics, with 12% more capacitance at the slow corner and 12% less at the fast one, counts the same registers
and memories, and is the one held to the specification's 4.6 ns and 0.6 ns:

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
     - 2.965
     - 0.390
     - ``make clock-insertion``, ceb4631
   * - ``clk_fs``
     - full
     - fast
     - 1.246
     - 0.193
     - ``make clock-insertion``, ceb4631
   * - ``clk_fs2``
     - narrow
     - slow
     - 2.955
     - 0.390
     - ``make clock-insertion``, ceb4631
   * - ``clk_fs2``
     - narrow
     - fast
     - 1.243
     - 0.193
     - ``make clock-insertion``, ceb4631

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
     - 2.795
     - 1.802
     - 1.251
     - 0.055
     - ``make signoff``, clocks, ceb4631
   * - ``clk_fs2``
     - narrow
     - 2.787
     - 1.797
     - 1.248
     - 0.055
     - ``make signoff``, clocks, ceb4631
   * - ``clk_sys``
     - full, narrow
     - 1.286
     - 0.815
     - 0.544
     - 0.024
     - ``make signoff``, clocks, ceb4631
   * - ``clk_scan``
     - shift
     - 3.220
     - 2.081
     - 1.451
     - 0.175
     - ``make signoff``, clocks, ceb4631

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
     - 1.938
     - 0.692
     - ``make signoff``, slack, ceb4631
   * - ``adc_data``
     - narrow
     - 5.6 / 0.3
     - rising edge at ``clk_fs2`` pin
     - 6.904
     - 0.695
     - ``make signoff``, slack, ceb4631
   * - ``cmd_data``, ``cmd_valid``, ``rx_ready``
     - full, narrow
     - 13.0 / 0.0
     - mean ``clk_sys`` arrival
     - 8.565
     - 0.353
     - ``make signoff``, slack, ceb4631
   * - ``cmd_ready``, ``rx_data``, ``rx_valid``
     - full, narrow
     - 11.7 / 0.0
     - mean ``clk_sys`` arrival
     - 12.183
     - 0.329
     - ``make signoff``, slack, ceb4631
   * - ``scan_in``
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - 21.476
     - 0.208
     - ``make signoff``, slack, ceb4631
   * - ``scan_out``
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - 21.769
     - 0.359
     - ``make signoff``, slack, ceb4631
   * - functional ports
     - shift
     - 10.0 / 0.0
     - mean ``clk_scan`` arrival
     - 22.781
     - 0.241
     - ``make signoff``, slack, ceb4631
   * - ``rst_smp_n``, ``rst_sys_n``
     - all
     - maximum delay 8.0
     - the pin, asynchronous
     - 3.347
     - not timed
     - ``make signoff``, slack, ceb4631

Sign-off keeps only the worst path into each endpoint, so a port whose paths are never the worst into their endpoints
is bounded by those endpoints' slack rather than listed. In full and narrow mode the setup of ``cmd_data[15]`` and
the hold of ``cmd_data[15]`` and ``cmd_valid`` at the fast corner are such cases, and in shift mode the setup of
``cmd_data[15]`` and ``rx_ready`` (``make signoff``, slack, ceb4631). The setup of ``cmd_data[15]`` is therefore
listed in no mode and is bounded only by the slack of the registers that it reaches. The slacks of such ports counted
over every register that they reach were not measured.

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
     - 0.058%
     - 0.061%
     - ``make signoff``, ir (``corr_slice``), ceb4631
   * - drop in the top, with the slices as loads
     - 0.094%
     - 0.093%
     - ``make signoff``, ir (``rxbb``), ceb4631
   * - drop of the block, both levels
     - 0.152%
     - 0.154%
     - sum of the two rows above
   * - left to the chip of 3%
     - 2.848%
     - 2.846%
     - 3% less the row above
   * - power of the block, full-rate workload, typical corner
     - 96.44 mW
     -
     - ``make signoff``, power (``rxbb``), ceb4631
   * - power of one slice, its own workload, typical corner
     - 18.16 mW
     -
     - ``make signoff``, power (``corr_slice``), ceb4631

The top's power counts each slice with the 18.16 mW of its own workload run. Both figures are within the power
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
these bounds is 4.623 ns (``make reset-bounds``, ceb4631).

A sample reset alone keeps the rate. A system reset alone returns ``RATE`` to full rate, which the receiver applies
once it is idle. The rate mux itself is reset only while both resets are low together, and then returns to full rate
through the same break-before-make sequence as a switch. No enable flop of the mux resets, and the joint reset only
clears the select, so the narrow-rate gate closes at the second falling edge of ``clk_fs2``, the last narrow-rate
pulse is whole and the full-rate clock is back within 52.1 ns of the resets' fall. ``clk_fs2`` must therefore run
during a reset, and after power-up the sample clock is undefined until both resets have been low for 40 ns.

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
     - 446
     - ``u_slice0``, 0
     - 0
     - 1,804
     - ``make rxbb-scan``, ceb4631
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 447
     - ``u_slice0``, 1
     - 0
     - 1,805
     - ``make rxbb-scan``, ceb4631
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 446
     - ``u_slice1``, 0
     - 0
     - 1,804
     - ``make rxbb-scan``, ceb4631
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 447
     - ``u_slice1``, 1
     - 0
     - 1,805
     - ``make rxbb-scan``, ceb4631
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 447
     - ``u_slice2``, 0
     - 0
     - 1,805
     - ``make rxbb-scan``, ceb4631
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 446
     - ``u_slice2``, 1
     - 0
     - 1,804
     - ``make rxbb-scan``, ceb4631
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 447
     - ``u_slice3``, 0
     - 0
     - 1,805
     - ``make rxbb-scan``, ceb4631
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 141
     - ``u_slice3``, 1
     - 306, after ``scan_lockup_7``
     - 1,805
     - ``make rxbb-scan``, ceb4631
   * - all
     -
     - 3,267
     - 8 chains of 1,358
     - 306
     - 14,437, every scan flop
     - ``make rxbb-scan``, ceb4631

``scan_mode`` is static. High, it selects ``clk_scan`` in both scan muxes (the sample scan mux after the rate mux and
the system scan mux at the root of the system tree), takes both reset pins past their synchronizers to every flop, so
that the tester controls each reset, and opens the scan output gates. ``scan_en`` is the shift enable of every scan
flop and the test enable of every clock gate (``sg13g2_slgcp_1``), so every gate is open in shift. Each slice has 126
gates (its own clock gate, one for each of the 120 delay-line rows, one for each of the four bank input registers and
one for the accumulator's read register), and the top has 71, among them one for the read register of each
memory (routed netlists of both levels, ``make signoff``, ceb4631). What opens each gate is given in the
specification (Specification, Scan and clock gating). The lockup latch ``scan_lockup_7`` is an ``sg13g2_dllrq_1``
clocked by the slice's clock pin, which holds the last bit of the sample tree through the high phase of ``clk_scan``
so that the system tree may capture it up to half a period early or late.

Eighteen flops are kept out of the chains, so that shifting never disturbs the clock select or a reset: the four
synchronizer flops of the rate mux (``u_rate_mux.fs_stage1``, ``fs_stage2``, ``fs2_stage1``, ``fs2_stage2``) and the
two stages of each reset synchronizer (``u_smp_rst_sync``, ``u_sys_rst_sync``, ``u_rate_rst_sync``,
``u_smp_cross_rst_sync``, ``u_sys_cross_rst_sync``, ``u_fifo_wr_rst_sync``, ``u_memory_rst_sync``). The spare flops
of both levels (Spare cells) are in no chain either.

In functional mode ``scan_mode`` and ``scan_en`` must be low, and the constraints take ``clk_scan`` and ``scan_in`` as
held at 0. Every ``scan_out`` then reads 0. The shift constraints take ``clk_sys`` as held at 0, with both ADC clocks
running at the rate mux.

Spare cells
-----------

Both levels hold spare cells for changes in metal alone inside the outline: 26 clusters in each slice and 70 in the
top's band and in the pocket east of the slices, 2,262 cells in all. Each cluster holds two inverters, two nand2, two
nor2, an a21oi, a mux2, a buffer and a reset flop with their tie cells, and every logic cell of the block has a
cluster within 150 um (Specification, Spare cells). Their inputs are tied and their outputs open,
so they load no net of the block, and the netlist and GDS carry them as cells with constant inputs and no loads.
Their names start with ``spare_``, at the top and inside each slice (``u_slice2/spare_3_1_mux2_1_0``).

The clock, data and reset pins of each spare flop are tied low, so the flops are no sinks of the block's trees and
hold 0. Outside the chains the block then has the eighteen flops above and the 174 spare flops, and only the spare
flops have no clock. A change that uses spares is made on the block's own database, and the chip takes the new GDS
and views, with the outline and pins unchanged.

Metal-only changes
------------------

A later change that must keep the lower masks is made in metal alone on release 2.4's routed top, by an ECO stage of
the form that ``flow/rxbb_eco.mk`` defines. The stage joins a new constant to an existing tie cell and a new gate to a
free spare cell within 150 um, routes only the nets whose pins change (on Metal2 and Metal3 unless it names other
layers), with every other wire held, and refuses a change that would add, remove, move or resize a cell. Any RTL or
constraint change is a patch in ``eco/`` that make applies to a copy of the frozen sources. The stage's own sign-off
configuration holds the cells, fill, pins, outline, clock tree and every unchanged mask against release 2.4's layout,
and the chip then takes new masks for the changed layers only.

Release 2.4 is a full layout of both levels, and its slice is placed and routed as in release 2.3. Against release
2.3's top, 18 of the 38 layers of the GDS differ, the front end and every metal and via up to TopMetal1 among them,
and TopVia2 and TopMetal2 are unchanged (``flow/rxbb_eco_masks.py`` against release 2.3's GDS). It uses no spare
cell, and all 2,262 (174 clusters) are free.

Antennas
--------

The flow places no antenna diodes of its own. The top's global routing copies each slice pin's antenna values (the
gate area behind each input and the diffusion area of each output) from the abstract of the routed slice, so that the
router sees the gates and drivers inside the slices. The gate area of each slice input is given on every layer, not
only on the layer that reaches the gate inside the slice, because sign-off's antenna check judges a wire into the pin
on any layer against that gate. The router's repair judges each net in the order the layers are made, counts a
driver's diffusion, adds jumpers to a higher layer, and places a diode (``sg13g2_antennanp``) only where a ratio is
still broken, at global routing and again after the repair that follows detailed routing. It placed 7 diodes at
the top and none in the slice (routed netlists of both levels, ceb4631). Sign-off's antenna check found no net that
breaks a rule at either level (``make signoff``, antenna, ceb4631).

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
     - 0.109 to 0.181
     -
     - 199.9, Metal5
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``clk_fs``, ``clk_fs2``
     - 0.640
     -
     - 12.7, Metal3
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``clk_scan``
     - 0.967
     -
     - 67.9, Metal5
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``clk_sys``
     - 0.226
     -
     - 63.2, TopMetal1
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``rst_smp_n``, ``rst_sys_n``
     - 0.725, 0.213
     -
     - 20.7, Metal3
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``cmd_data``, ``cmd_valid``, ``rx_ready``
     - 0.109 to 0.181
     -
     - 57.4, Metal3
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - 0.109 to 0.181
     -
     - 187.3, TopMetal1
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631
   * - ``cmd_ready``, ``rx_data``, ``rx_valid``, ``scan_out``
     -
     - 0.632 to 0.709
     -
     - ``make rxbb-handoff`` (``rxbb.lef``), ceb4631

The 64 ADC capture flops are kept in a strip of 300 x 60 um along the south edge, above the ADC pins and below the
cells of the ADC corner, because these pins have no diffusion behind them and a long wire from a pin breaks the
ratio. Inside the block the ADC inputs reach a ratio of 199.9 (``adc_data[37]``, Metal5) without protection,
against the kit's limit of 200. The chip must therefore count its own wire into each ADC input against the ratio that
``rxbb.lef`` gives, and either join the ADC's driver before that sum passes the limit or place a diode on the net at
the chip level.

The strict check reads the merged GDS flat with the kit's antenna rules and limits, 200 for the cumulative metal
ratio without protection and 20,000 with it. It judges each metal and via layer on the part of the net that is joined
through that layer and those below, as the kit's layout rules require (section 7.1, Antenna Rules), and counts a
contacted diffusion of more than 0.16 um2 (a driver's or a diode's) as protection only where it lies on that part.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over a limit
     - Worst ratio without protection, and its layer
     - Worst ratio with a driver or diode, and its layer
     - Result
     - Source
   * - ``corr_slice``
     - 0
     - 196.2, Metal4
     - 431.0, Metal4 and Metal5 and TopMetal1 and TopMetal2
     - pass
     - ``make corr_slice-antenna``, ceb4631
   * - ``rxbb``, the slices included
     - 0
     - 199.92, Metal5 and TopMetal1 and TopMetal2
     - 1,782.1, Metal5 and TopMetal1 and TopMetal2
     - pass
     - ``make rxbb-antenna``, ceb4631

The via ratios reach at most 2.9 of 20 without protection and 2.9 of 500 with it, at either level.

DRC and LVS
-----------

Sign-off runs the kit's DRC deck and LVS on the merged GDS of each level, the slice first. A release run of
sign-off leaves out the kit's extra DRC rules on a design of over 10,000 cells, so ``make signoff`` checks each
level's layout once more in a run of sign-off's DRC alone, which takes the extra rules. No marker is expected from
either. The top's release run takes each slice as checked in its own run, the top's extra-rule run checks the
slices inside it too, and both take the memories as the kit's black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - DRC, main rules
     - DRC, extra rules
     - LVS
     - Source
   * - ``corr_slice``
     - 0 markers, 590 rules
     - 0 markers, 862 rules
     - clean, 33,083 instances and 13,356 nets compared
     - ``make signoff``, drc and lvs, ceb4631
   * - ``rxbb``
     - 0 markers, 590 rules
     - 0 markers, 862 rules
     - clean, 93,952 instances and 26,833 nets compared
     - ``make signoff``, drc and lvs, ceb4631

The kit's density rules are not part of either run (Metal fill and density).

Metal fill and density
----------------------

The block is delivered without metal fill, and neither fill nor the kit's density rules were run at block level for
release 2.4. Fill and density are the chip's. The kit judges density over the whole die and in windows of 800 x 800
um that cross the block's edges, so it can be met and checked only on the merged chip, and the chip fills the whole
die, the block's outline included. Fill is needed inside the outline too: on the layout of commit 687a91e, the last
one measured, every layer outside the memories lay below the kit's global minimum (Metal4 at 2.8% against 35%,
TopMetal1 at 5.7% against 25%). The memories were left out of that measurement, since the kit's memory layouts hold
empty placeholders for their arrays.

The block's parasitics carry no fill. Fill inside the outline adds capacitance to its wires, which is taken from the
block's timing slack, so the chip's fill must keep the kit's fill spacing to signal wires.

Views
-----

``make views`` writes the views of release 2.4 from the top's final database to ``build/rxbb/handoff/`` (``make
rxbb-handoff``), with copies of the slice's abstract and timing models, and lists every file with its source and
checksum in ``MANIFEST.rst``. A file of no hand-off rule in that folder stops the target. ``make corr_slice-views``
writes the slice's own views to ``build/corr_slice/views/``.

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
every port of the mode has its arc and times the block once more. On release 2.4's views (``make rxbb-handoff``,
ceb4631) the checks gave a pass in each of the nine sessions and these slacks:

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
     - 1.010
     - 2.262
     - 2.766
     - 0.403
     - 0.262
     - 0.151
   * - narrow
     - 3.259
     - 3.450
     - 3.557
     - 0.403
     - 0.262
     - 0.151
   * - shift
     - 3.259
     - 3.450
     - 3.557
     - 0.403
     - 0.262
     - 0.151

Estimates
---------

These figures rest on an abstract or a model of a slice, and are estimates:

- The top's sign-off timing, its port slacks and the top's timing models take each slice from its timing model, not
  flat. The flat checks (``make flat-timing``, ``make clock-insertion``) confirm them at the slow and fast corners.
  The flat worst setup slack is 0.858 ns (full mode, slow corner), and the worst hold slack is 0.109 ns, in every
  mode at the fast corner (``make flat-timing``, ceb4631).
- The insertion and skew from ``make rxbb-clocks`` take each slice's own tree from its timing model, at every
  corner. At the typical corner no flat figure exists.
- The top's static drop and power count each slice with the 18.16 mW of its own workload run (Supplies), and the
  activity comes from a simulation without cell delays, so glitch power is left out.
- The top's main-rule DRC and LVS take each slice as checked in its own run, and every DRC run takes the memories as
  the kit's black boxes (DRC and LVS).
- The switching simulation runs the slices as their RTL, and judges the sample clock up to the tree root only.

Every memory has the kit's slow, typical and fast timing models, so no figure rests on a typical-only SRAM model.
Power and clock slew are measured at the typical corner only.
