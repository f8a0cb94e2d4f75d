Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and had only the requirements and the
plan. Each finding below was shown with a failing case and is fixed in the specification. A second set of cases,
found by reading the plan, is listed after it. The last column names the test or run that covers each finding, and
gives its outcome on the design as it stands, or says "not yet run".

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - The half period of ``clk_fs`` (4.006 ns) lies 6 ps above the 4.0 ns pulse limit, and a latch gate followed by
       an OR stretches the rise and shortens the fall by 15 to 48 ps, so every low phase at the mux output falls
       below 4.0 ns before any switch.
     - serious
     - Mux path cells chosen so that fall and rise delays cancel to within 5 ps at every corner.
     - Switching simulation of the rate mux netlist, delay-annotated at three corners, both phases, two live
       switches each way (``make rate-mux-switch``). On the first placed top it failed at the slow and typical
       corners (narrowest high pulse 3.992 ns), because 446 um of wire from the clock pin to the mux was not
       matched. With every load of the clock pins fixed beside them it passes on the routed top: narrowest
       pulse 4.004 ns, at the fast corner.
   * - DR-2
     - With one symbol a block, the symbol after a detection is both the pass-2 symbol of one block and the pass-1
       symbol of the next, which needs two energy streams a slice.
     - serious
     - Blocks hold 2 to 64 symbols, and a write outside that range is clipped.
     - Bench runs ``estimate`` (two symbols a block) and ``commands`` (``BLOCK_N`` writes of 0, 1, 65 and 127)
       (pass).
   * - DR-3
     - Pass 2 started after the decision and covered only about 110 of the 124 lag groups, so the first path was not
       searched over all lags and 14 tap memory words stayed stale.
     - serious
     - A fixed gap of 32 words between blocks holds the decision, so pass 2 reads all 124 groups in the next slot.
     - Bench run ``estimate``: first path in the last groups of the window, and a read-back of all 124 words
       (pass).
   * - DR-4
     - Peak at lag 9, window start at group 120 and the first path 20 samples earlier at lag 485: numbered modulo
       496, the first path lands after the peak and the timestamp is 993.6 ns late.
     - serious
     - Pass-2 results are numbered by window position, and the first path, fingers and timing are offsets from the
       window start.
     - Bench run ``narrow`` (first path across the lag wrap), timestamp and soft symbols against the model
       (pass).
   * - DR-5
     - A sample reset alone left ``cmd_ready`` high, so a channel-estimate read was taken into logic in reset and
       never answered, and the same reset withdrew a word offered on ``rx_data``.
     - serious
     - Each reset is synchronized into the other domain for the crossing logic. Either reset holds ``cmd_ready``
       low and starts no new receive word until both domains are out of reset, and an offered word stays.
     - Bench runs ``reset_smp``, ``reset_sys`` and ``reset_min`` (pass).
   * - DR-6
     - A sample reset during a switch to narrow rate cleared the select while the other side was already enabled,
       and a 0.99 ns low pulse reached the mux output.
     - serious
     - Each gate enable is held off by both synchronizer stages of the other side, and the select and the
       synchronizers reset only when both resets are low together.
     - Switching simulation with a reset of each domain alone during each switch, swept over the phase of
       ``clk_fs2`` and the reset time (``make rate-mux-switch``): pass on the routed top, with 12,096 resets a
       corner and no pulse under 4.0 ns.
   * - DR-7
     - A 960 x 640 um slice at 52% cannot hold the 1,936 delay-line scan flops and the rest of the slice.
     - serious
     - The slice outline comes from the synthesized area with scan flops, about 1,030 x 690 um, and the die is about
       4.3 x 1.1 mm.
     - Floorplan check script: aspect 3:2 and starting utilization 52% from the synthesized netlist, channels of at
       most 40 um (``make corr_slice-check-floorplan`` and ``make rxbb-check-channels``, pass: 51.8% at the
       start, 3:2, channels of 39.93 um).
   * - DR-8
     - The plan gave 0.9 ns of SRAM hold, while the slow corner needs 1.03 to 1.05 ns on data and mask pins and
       0.85 ns on address pins.
     - minor
     - Hold budget per pin from the SRAM's timing model, and its delay cells counted in the slice area.
     - Hold at the slow and fast corners in sign-off at both levels (pass: slice +0.088 ns and top +0.064 ns
       at the fast corner).
   * - DR-9
     - A slice whose clock gate reopens, or a rate switch, leaves up to 121 stale delay-line stages, and a block that
       starts at once can detect the old packet's lag.
     - minor
     - The first block starts only after at least 128 words of new samples.
     - Bench run ``back_to_back``: two packets with the receiver searching again between them, and a packet right
       after a rate switch (pass).
   * - DR-10
     - Rounding a saturated sum to 8 bits gives 128, stored as -128, which reverses the strongest finger's weight.
     - minor
     - Round, then clip to -127 and 127.
     - Model self-check and bench run ``saturate`` (pass).

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R2-1
     - Pass 1 running during the payload could detect a block of two negative data symbols, load a negated estimate
       and reverse every later soft symbol.
     - serious
     - Once an estimate is accepted, no pass 1 runs until the reception ends, so the weights, finger lags and symbol
       timing hold for the packet.
     - Bench run ``workload``, whose payload holds such a block (pass).
   * - R2-2
     - A system reset alone returned the configuration to its reset values under a running receiver.
     - serious
     - The receiver works from its own copy of the registers, taken only while idle, and the system reset clears
       ``RX_EN``, which stops the reception and drops its results.
     - Bench run ``reset_sys`` (pass).
   * - R2-3
     - After a system reset in the middle of a command packet, the pending data word was decoded as a header.
     - serious
     - Bit 15 marks a header and never appears in a data word, and after the reset words are discarded until a
       header arrives.
     - Bench runs ``reset_sys`` and ``commands`` (pass).

Closure cases
-------------

These cases were found by reading the signed-off layout of commit 687a91e against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R3-1
     - Every functional clock passes the sample scan mux after the rate mux, and its fall lagged its rise by 14 ps,
       so the low pulse at the root of the sample tree was 3.992 ns at the slow corner, under the 4.0 ns limit.
     - serious
     - A tied nand and a small inverter ahead of the scan mux cancel its fall delay, and a fixed buffer beside
       the mux starts the tree, so that the mux's load stays what the pair was sized for.
     - ``make rate-mux-switch``, judged at the rate mux output and at the tree root: narrowest pulse 4.0028 ns at the tree root (typical corner) and 4.0033 ns at the rate mux output (fast corner) on the layout of release 1.1 (pass).
   * - R3-2
     - The switching simulation drove the rate copy flop's input directly, so the register path, the copy handshake
       across ``clk_sys`` and the select applied while idle were never simulated with delays.
     - serious
     - Each switch is a ``CTRL`` write on the command stream, with a ``CTRL`` read, a settled window at the new
       rate and an ``ABORT`` word after it, on the whole routed top with its delays at three corners.
     - ``make rate-mux-switch``: 1,920 rate writes and 960 resets of 210 ns for each corner and delay value, no
       failure (pass).
   * - R3-3
     - By its design bench, the top's bench at one slice, the slice caught 25 of 30 mutants and 10 of 20 control
       mutants, so a release failed at the slice.
     - serious
     - The slice's own bench is its design bench, with a workload run, pauses in accumulation, random controls
       in reset and a reset swept over the end of a block.
     - ``signoff run signoff/corr_slice.toml --release``: 30 of 30 and 18 of 20 control mutants, coverage 100% (pass).
   * - R3-4
     - The slice's abstract has no antenna values, and the kit's deck counts a driver that only a higher metal
       joins, so a net across a slice edge could break the antenna rule in the top's GDS while sign-off passed.
     - serious
     - The top's router takes each slice pin's antenna values from the routed slice's abstract, and the router's
       own repair places diodes, judging in layer order with the driver counted, at global route and again after
       the last repair.
     - ``make rxbb-antenna`` and ``make corr_slice-antenna``, the kit's antenna rules with a driver's or diode's
       diffusion counted only where it is joined through the layer judged or those below: no net over a limit at
       either level on the layout of release 1.1 (pass).
   * - R3-5
     - Hold at the top's fast corner was +0.064 ns, and after the new tree root +0.029 ns, since the last hold
       repair reads nominal wires where sign-off reads the minimum RC.
     - minor
     - The repair after routing keeps a hold margin of 0.15 ns.
     - Sign-off, slack, and ``make flat-timing``: top +0.077 ns, slice +0.088 ns, flat +0.083 ns at the fast corner on the layout of release 1.1 (pass).
   * - R3-6
     - The hand-off SDCs sourced the sign-off installation's helper, and the timing model covered full rate only,
       with no arcs for the scan ports or ``clk_fs2``.
     - serious
     - The hand-off holds plain SDC for each mode at each corner and a timing model for each mode at each corner.
     - ``make views``: a fresh timing session reads each SDC with the hand-off netlist, SPEF and models with no
       error, unmatched object or unconstrained endpoint (pass, 9 of 9).

Release 1.2 review
------------------

The changes of release 1.2 (the delay line that writes each word once, and the new clock gates) were reviewed
against the requirements and the specification by a reviewer who took no part in them, working concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R12-1
     - The write position of the new line was not reset, and its next value depends only on itself, so in
       four-state simulation it stayed unknown forever: after 1,000 gated edges 30 of the 31 code bits at the
       trees were unknown, so every correlation and accumulator write was unknown.
     - serious
     - The write position resets with the slice. The rows keep their words, and after a reset the line holds new
       words after 121 edges, which the sequencer's wait of 127 words before a block covers.
     - ``make latency`` (four-state): it failed with 203 unknown writes a slice before the fix, and passes after
       it (7 edges at both rates). ``make delay-line-compare`` compares on every cycle but the refill after each
       reset, and a copy that resets the position to a wrong bank fails it.
   * - R12-2
     - With the rows of the new line the slice's netlist is 307,701 um2 (its 4-to-1 select and 124 clock gates
       take about 23,000 um2), 56.8% of the frozen core against the 52% at which the outline was drawn.
     - serious
     - None within release 1.2's limits, which froze the outline. Release 1.3's limits take a larger outline, and
       the slice is redrawn at 52.1% of the same netlist (952.56 x 635.04 um).
     - ``make corr_slice-check-floorplan``: open and listed in release 1.2, passes in release 1.3.
   * - R12-3
     - The specification said that 121 new words after the gate opens cover the line's fill from any state, but a
       start at slot 30 leaves rows 116 to 119 stale until the 124th edge.
     - minor
     - The fill bound is 124 edges from an arbitrary state and 121 after a reset. The sequencer waits 127 words.
     - Specification, Correlator slice; ``make delay-line-compare`` counts the advances to refill after each new
       random state (at most 124 seen).
   * - R12-4
     - The specification's power section named a table that held only release 1.1's figures, and gave no
       release 1.2 figure against its goals.
     - minor
     - The table holds a column for each step, and the README gives the release figure against both goals.
     - ``make power-table``; sign-off, goals, at both levels.

The reviewer found the rest sound: the terms at the trees on every cycle through gating and both rates, the
latency of 7 edges, throughput, scan (every new gate's test enable on ``scan_en``), hold at the rows (a bank's input
register loads only at edges where no row of that bank is clocked), the memory read registers (the macro holds its
output between reads, and the tap memory never reads and writes in one cycle), and the gated block bounds.

Release 1.3 review
------------------

The floorplan change of release 1.3 (the slice redrawn at 52% of its netlist, the top around it, the band's placement
density and the order of the top's repairs) was reviewed against the requirements, the specification and the first
1.3 layouts by a reviewer who took no part in it, working concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R13-1
     - The pin placer orders the pins within their edge ranges, and on the new outline it moved 115 of the 140
       signal pins. ``clk_fs`` and ``clk_fs2`` changed places on the west edge, so a chip wired to release 1.2's pin
       table would drive 62.4 MHz into ``clk_fs``.
     - serious
     - The pins keep their edges and ranges, which the specification fixes, and their order stays the pin
       placer's. The integration notes' pin table is now written from the hand-off LEF by a script, and the
       README says that the pins moved.
     - ``scripts/pin_table.py`` on ``rxbb.lef`` of the release run; it fails on a port that falls in no group.
   * - R13-2
     - The rate-mux chain moved one row and the ``clk_fs`` pin net grew from 28.0 to 31.0 um, while the
       switching simulation had last run on release 1.2's netlist with 2.5 ps of margin.
     - serious
     - The switching simulation runs on the release layout in ``make signoff``.
     - ``make rate-mux-switch``: the narrowest pulse at the tree root is 3.8, 3.1 and 5.4 ps above 4.0 ns at the
       slow, typical and fast corners, and at the rate mux output 4.2, 6.2 and 3.2 ps.
   * - R13-3
     - The plan gave the top's core as 4,141.2 um wide, channels of 39.93 um and slice margins of 5.64 um. The
       layout has 4,146.24 um, 39.60 um and 5.28 and 6.00 um, since the slices stand on the 0.48 um site grid.
     - minor
     - The specification gives the layout's figures.
     - ``make rxbb-check-channels`` (39.60 um).
   * - R13-4
     - The integration notes still gave release 1.2's outline, slices, pins and 13 VSS straps; the new top has 14.
     - minor
     - The notes are brought to the release run.
     - Integration notes, every figure from the release run.
   * - R13-5
     - Both levels' sign-off runs failed their record check, since the run records held release 1.2's areas and
       the top's setup slack.
     - minor
     - The records are written again by ``signoff run --record`` on the release's design files.
     - Sign-off, record, in the release run.
   * - R13-6
     - Insertion, skew and setup were first quoted from layouts before the band's density changed. On the
       released layout the ADC hold delay cells stand just east of the capture strip, and the longest ADC pin
       wire is 211.4 um against 197.6 um in release 1.2, where the ADC pins already reached 196.4 of 200.
     - minor
     - Every figure is taken from the release run.
     - ``make rxbb-antenna``: no net over the ratio, worst 199.8 (Metal3), and 195.5 on Metal5 beside the capture strip. ``make clock-insertion``: insertion 3.115 ns, skew 0.277 ns.

The reviewer found the rest sound: the slice outline and utilization (52.1%, 604,914 um2 under the 612,200 um2
ceiling), the top outline (4,526,006 um2 under 4,541,900 um2, with room for a slice one row taller), the band's
density (34% of its rows, so 0.45 is feasible), clock latencies into the slices and the memories, budgets across
the slice boundary in flat timing, the hold repair's new place, power and static drop at both levels, the
sample-path latency and the scan chain lengths.

Release 1.4 review
------------------

Release 1.4 changes the reset scheme as an ECO on release 1.3. Its faults R14-1 to R14-3 were found by reading the
top's control path against the interface manual. The list of reset-domain crossings (``make reset-crossings``), run
on release 1.3's netlist, found the rest of their class, R14-15 to R14-19. The changed scheme was then reviewed twice
by a reviewer who took no part in it, working cases through the patched RTL, in RTL simulations with delays added to
the reset paths and in timing runs of the routed ECO, which found R14-4 to R14-14. The bench cases named below are the
patched bench's, which fail on release 1.3's sources and pass on release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R14-1
     - ``rst_smp_n`` alone falls about 5 ns before the edge that takes the data word of ``WRITE CTRL``. The cross
       reset clears ``cmd_ready`` at once, so the MAC, which reads ``cmd_ready`` through the port's output budget,
       counts the word as sent while the decoder's accept sees it low, and the write is lost. A fall in the setup
       window can also leave ``write_pending`` and ``CTRL`` with a value that was never written.
     - serious
     - Each side of the crossing logic takes the other domain's reset through two stages of its own clock
       (``reset_cross_sync``), so ``cmd_ready`` falls only at a ``clk_sys`` edge, and a word accepted up to that
       edge is decoded.
     - ``reset_phase_smp`` (26 phases, WRITE, READ, held word and EST_READ points, 210 and 500 ns). On release 1.3 it
       fails: ``cmd_ready`` changes 0.5 ns after a rising edge, and the read-back finds lost writes.
   * - R14-2
     - ``rst_smp_n`` alone clears ``both_running`` and the receive FIFO's read side between two ``clk_sys`` edges.
       ``read_pending`` can clear while ``rx_valid`` stays low, losing a register word, or ``rx_valid`` can rise
       while the ``rx_data`` gate stays shut, offering the previous word again.
     - serious
     - As R14-1: the read side and ``both_running`` change only at a ``clk_sys`` edge.
     - ``reset_phase_smp``, READ and held-word points; the reset-crossing list shows the read side on release 1.3
       and not on release 1.4.
   * - R14-3
     - With the FIFO full, an ``EST_READ`` cut by ``rst_smp_n`` after lane 0 or 1 has been taken leaves the MAC with
       one to three estimate words and never the rest, while the interface said that it sends nothing.
     - minor
     - The read is now made again in full after the release (R14-4, R14-12), and the interface manual says so.
     - ``reset_phase_smp``, EST_READ points cut after each lane.
   * - R14-4
     - With the first fix, ``cmd_ready`` stays high for two ``clk_sys`` edges after ``rst_smp_n`` falls. An
       ``EST_READ`` accepted there goes to a sample side already in reset, its toggle is cleared, and
       ``cmd_ready`` comes back high after the release with no estimate word sent. This breaks the rule that no
       port accepts a transfer while the logic behind it is in reset.
     - serious
     - The estimate read became a four-phase handshake whose request only ``rst_sys_n`` clears, so an accepted read
       is made after the release, and ``cmd_ready`` stays low until it is done.
     - ``reset_phase_smp``, EST_READ accepted inside the two-edge window. Reviewer's sweep over one ``clk_sys``
       period: 212 runs, four words after every release.
   * - R14-5
     - The FIFO's write side no longer clears with ``rst_smp_n``, but it samples ``fifo_wr`` and ``fifo_wdata``,
       which ``rst_smp_n`` clears between two sample edges. It can store a wrong word, and with a 5 ns reset path
       the read side popped it before taking its own reset: the MAC got an estimate word that it never asked for in
       14 of 26 phases. The routed ECO held the safe order with 1.5 ns to spare, by placement alone.
     - serious
     - The write pointer passes three stages into the read side, one more than the read side's reset, so the read
       side has taken the reset before such a word can be seen, as long as the reset reaches its synchronizer within
       one ``clk_sys`` period (the constraints give 8 ns).
     - Reviewer's RTL with 5 ns and 8 ns reset paths, 7,644 runs in 50 ps steps: no wrong word reached the MAC,
       where the first release 1.4 RTL delivered one in 14 of 26 phases. Not covered by a gate-level simulation.
   * - R14-6
     - The ``rst_smp_n`` row said that no new receive word is offered from the second edge, while a word popped at
       that edge is offered, and the FIFO's write side is emptied some sample edges later.
     - minor
     - The row says which words are offered and when each side of the FIFO is emptied.
     - ``reset_phase_smp``, held-word points.
   * - R14-7
     - The edge rule ignored the reset's path to the other domain's synchronizer, so a fall 1.5 ns before an edge
       already gives the third edge, and the 210 ns derivation left out both 8 ns paths.
     - minor
     - The manual gives the 8 ns window, and the specification derives 116.2 ns, 166 ns with a rate switch under
       way, against the 210 ns kept.
     - Recomputed in the second review.
   * - R14-8
     - The ECO carried no bench patch, so the patched design ran release 1.3's bench, which fails on it.
     - minor
     - ``eco/tb.patch`` brings the copied bench to the 1.4 rules and adds ``reset_phase_smp`` and
       ``reset_phase_sys``.
     - Sign-off of ``rxbb_eco``, bench, all twelve cases.
   * - R14-9
     - The make rule rewrote only the first path of each line of the copied ``design.json``, so a patch to
       ``tb/rxbb_tb.sv`` would have been ignored.
     - minor
     - Every path is rewritten.
     - ``make rxbb-eco-source``: every path of the copy's design file lies in the copy.
   * - R14-10
     - The specification said that each side of the crossing logic clears at once with its own reset, which is false
       for the FIFO's write side, and its table left out that side and its synchronizer, which is unknown after
       power-up until two sample edges.
     - minor
     - The text states the three exceptions, and the table lists them with their reasons. The reset-crossing list
       was not extended to registers whose reset differs from that of the registers they sample.
     - Four-state check on the patched RTL and on the ECO's netlist.
   * - R14-11
     - The ``rst_sys_n`` row did not say that an accepted ``READ`` whose word was not taken is dropped.
     - minor
     - The row says so.
     - ``reset_phase_sys``, READ points.
   * - R14-12
     - With the four-phase handshake as first written, ``rst_smp_n`` falling after the sample side's acknowledge but
       before the words leave the FIFO empties them, while the request is already closing, so the read is neither
       finished nor made again and ``cmd_ready`` comes back high. In 7 of 17 phases the MAC got none of the words.
     - serious
     - The request is held until the read's fourth word has entered the output stage, so every read whose words the
       reset empties is made again.
     - ``reset_phase_smp``, EST_READ points cut after the fourth write and with ``rx_ready`` held low.
   * - R14-13
     - The 8 ns bound into ``u_fifo_wr_rst_sync`` runs through an asynchronous clear, which the timing analysis does
       not follow, so nothing bounds it, and the 8 ns is counted to the clock edge at the synchronizer.
     - minor
     - The specification says which bound is not timed and gives its figure on the layout (2.09 ns at the slow
       corner), and counts the 8 ns to the clock edge.
     - Reviewer's timing run with clear arcs followed. No project check holds it.
   * - R14-14
     - The crossing table still called the estimate read a toggle handshake and the pointers two-stage, the unit
       table lacked ``reset_cross_sync``, and "no word is lost or taken twice" contradicted the repeated lanes.
     - minor
     - The tables and the sentence are corrected.
     - Reading of the specification and the manual.
   * - R14-15
     - ``rst_sys_n`` alone cleared the register copy's sample side (the receiver's copy, its acknowledge and the
       ``RX_EN``, request and stale synchronizers) between two sample edges, while the receiver core, which that reset
       does not clear, samples them.
     - serious
     - The sample side takes ``rst_sys_n`` at a sample edge.
     - Reset-crossing list: 105 registers on release 1.3, none on 1.4. ``reset_phase_sys`` passes on both, since a
       zero-delay simulation cannot show it.
   * - R14-16
     - ``rst_sys_n`` alone cleared the estimate handshake's sample side between two sample edges, while the word merge
       and the FIFO's word gates sample ``est_req``.
     - serious
     - The sample side resets with the FIFO's write side, at a sample edge.
     - Reset-crossing list: 3 registers on release 1.3, none on 1.4.
   * - R14-17
     - ``rst_sys_n`` alone cleared the FIFO's write pointer and its read-pointer synchronizer between two sample
       edges, while the word merge samples ``fifo_full``.
     - serious
     - The write side follows the read side's reset at a sample edge.
     - Reset-crossing list: 20 registers on release 1.3, none on 1.4.
   * - R14-18
     - ``rst_smp_n`` alone cleared the register copy's and the estimate read's system sides (``changed``,
       ``request``, ``snapshot``, ``stale``, the address and the acknowledge synchronizers) between two ``clk_sys``
       edges, while the snapshot and address clock gates sample them.
     - minor
     - The system side takes ``rst_smp_n`` at a ``clk_sys`` edge, and the estimate read's system side no longer
       takes it at all.
     - Reset-crossing list: 115 registers on release 1.3, none on 1.4.
   * - R14-19
     - The cross reset synchronizers themselves were cleared by either port reset, so each domain's crossing reset
       fell between two of its clock edges.
     - serious
     - ``reset_cross_sync`` is cleared only by its own domain's reset and samples the other.
     - Reset-crossing list: 4 registers on release 1.3, none on 1.4.

The reviewer found the rest sound: both handshakes at every phase with reset values arriving through a synchronizer
first, the FIFO pointers for each reset alone, both together and every overlap order, the rate mux and the rate
select, the first access after each reset, scan mode, power-up in four-state simulation on the RTL and the routed
netlist, the FIFO's throughput and flags with the third stage, and the 210 ns minimum. Not checked by the reviews:
simulation with annotated gate delays, synchronizer metastability, sweeps at narrow rate, and the reference model
against the 1.4 rules.

Release 2.0 review
------------------

Release 2.0 merges release 1.4's reset scheme into the RTL and changes it where R14-5 and R14-13 left the FIFO's
reset order to the speed of a reset across the die. The change was reviewed by a reviewer who took no part in it,
working cases through the RTL, in RTL simulations with delays added to the reset paths, and in timing runs of the
routed top with the clear arcs followed. R20-1 was found on the first version of the change, in which the FIFO's
write side cleared at once with ``rst_smp_n``, and the scheme was then changed to the one the specification gives.
A second reviewer, who also took no part in it, then worked the changed scheme with the first review's directed
benches, a random bench of traffic and resets that checks every FIFO read against the writes, per-bit clear skews on
the pointers, joint resets during rate switches and four-state runs, and found R20-6 and R20-7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R20-1
     - With the FIFO's write side cleared at once by ``rst_smp_n``, a fall shortly before the sample edge of a
       receive or estimate write moves the word enables to word 0 while the receiver's clear, through another reset
       tree, has not yet cut the write. The word overwrites one that the read side still sends: with the receiver's
       clear 0.6 to 1.0 ns late, the MAC got ``DETECT`` and then ``SFD`` with the ``ESTIMATE`` between them lost, and
       with a full FIFO an estimate lane waiting for room overwrote the oldest word.
     - serious
     - The write side and the estimate read's sample side take either reset at a sample edge through
       ``u_fifo_wr_rst_sync``, which samples both reset ports, so the pointer and the word enables change only at
       edges and a cut word can only go beyond the pointer, where the third pointer stage keeps it from the read side
       until that side is in reset.
     - The reviewer's RTL with 0.1 to 1.5 ns between the clears, swept over the sample period. The locked bench
       passes with and without the fault at zero delay (R20-4).
   * - R20-2
     - From the clock pin of ``u_smp_cross_rst_sync.stage2``, through the register copy's clears (a 3.4 ns reset
       tree), the bits that ``rst_sys_n`` changes reach data registers of the receiver that it does not reset. At
       full rate and the slow corner 189 endpoints miss a sample period by up to 1.84 ns with the clear arcs followed
       (release 1.4: 118 endpoints, 1.27 ns).
     - minor
     - None. Every such endpoint is a data register of a receiver that ``RX_EN``, cleared at the same edge, stops,
       and the block's next use of it starts from the receiver's idle state. The specification says that this path
       is not bounded.
     - The reviewer's timing run with clear arcs followed. No project check holds it.
   * - R20-3
     - The rate mux's narrow-rate enable is cleared asynchronously by the joint reset at any phase of ``clk_fs2``.
       In narrow rate, its fall can come inside the setup and hold window of the ``sg13g2_lgcp_1`` latch and cut a
       pulse of the sample clock short. An internal overlap of up to 0.9 ns of two resets that do not overlap at the
       ports can do the same.
     - minor
     - None in release 2.0. Fixed in release 2.1: the narrow-rate second stage loses its clear and follows the first
       stage at falling edges of ``clk_fs2``, while the latch is open. The change is a metal-only ECO on release
       2.0's layout, with the patch in ``eco/``.
     - The switching simulation's joint-reset sweep (``make rate-mux-switch``), with timing checks at the two gates'
       latches. It fails on release 2.0 (``make rate-mux-reset-case``) and passes on the ECO.
   * - R20-4
     - The locked bench counts the reset edges from the port with no path delay. With 4.0 ns on each reset's path
       into the other domain's synchronizer, ``reset_phase_smp`` and ``reset_min`` fail, and with 7.9 ns five reset
       cases fail, each on an edge count that the interface manual's 8 ns window allows. The bench can therefore check
       the scheme only at zero delay, which is why R20-1 passed it.
     - minor
     - None in the project: the bench is locked. The delay cases stay with the review.
     - The reviewer's runs with 4 and 7.9 ns.
   * - R20-5
     - The minimum-reset derivation counted one clock period more than its own edge rule (86.1 ns where the third
       ``clk_sys`` edge comes by 60.1 ns) and took the pointers as cleared at once, while they clear about 5 ns after
       their synchronizer's edge.
     - minor
     - The derivation is made again for the changed scheme with the edge rule and the reset trees (about 69 ns,
       with 210 ns kept).
     - Reading of the specification.
   * - R20-6
     - While the FIFO's write side is in reset its full flag is 0 and its writes were not masked, so a write from a
       receiver whose own clear came more than about two sample periods after the fall of ``rst_smp_n`` landed in
       word 0, which the read side could still send. With the receiver's clear 17 to 33 ns late the MAC got a cleared
       word in place of ``ESTIMATE`` (16 of 144 cases). On the layout the clear arrives at 6.7 ns, about 7.5 ns early
       enough, but no check holds that.
     - minor
     - The write side takes no write while it is in reset, so the order no longer depends on when the receiver's
       clear arrives.
     - The reviewer's packet, overwrite and full benches with the receiver's clear 17 to 100 ns late: 171 of 171
       pass with the mask.
   * - R20-7
     - ``make reset-bounds`` reported the bounds into the two cross-reset synchronizers but not into
       ``u_fifo_wr_rst_sync``, on which the write side's order rests, and the mode constraints credited the clock's
       latency to these bounds, about 10 ns at ``u_fifo_wr_rst_sync``, where the edge rule counts 8 ns.
     - minor
     - The report lists both ports into ``u_fifo_wr_rst_sync``, and the bounds into the three synchronizers' data
       pins count without clock latency.
     - ``make reset-bounds`` on the release run, which stops when a path is missing.

The second reviewer found R20-1 and R20-5 fixed, and R20-2, R20-3 and R20-4 unchanged. The minimum reset broke in
simulation below 30 ns, and at 32 to 34 ns with a rate switch stopping the sample clock, and held from 36 ns, within
the 69 ns that the specification derives. Not checked by the reviews: simulation with annotated gate delays,
synchronizer metastability, the fast corner and the narrow and shift modes in timing, the runt pulse of R20-3, and
scan mode in simulation.

Release 2.1 review
------------------

Release 2.1 fixes R20-3 with one change to the rate mux, made in metal alone on release 2.0's routed top. A reviewer
who took no part in the fix worked it through the patched RTL (joint resets at 64 points of each ``clk_fs2`` period,
overlapping and nearly overlapping resets, resets at 290 points of a switch in each direction, short joint resets,
power-up from random states and scan mode changes) and through the routed top of release 2.0 with the second stage's
clear tied off and the switching simulation's delays at three corners. Its benches are ``make rate-mux-reset``,
``make rate-mux-power-up`` and ``make rate-mux-window``, with ``-frozen`` forms for release 2.0's sources and
netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R21-1
     - Power-up with ``fs2_stage2`` and the full-rate gate both enabled, and both resets falling at 1 ns, before
       the first clock edge. Release 2.0 clears ``fs2_stage2`` at the reset. With the fix it keeps its power-up 1
       until the first falling edge of ``clk_fs2``, so both gates pass edges together for up to one ``clk_fs2``
       period and the rate mux output shows low pulses of 0.02 to 3.99 ns while the resets are low. With
       ``clk_fs2`` rising 6.010 ns after ``clk_fs`` and the four stages at 1, 1, 0, 1, ``clk_fs`` passes from 4.007
       to 8.013 ns and ``clk_fs2`` rises through the narrow-rate gate at 10.016 ns, a low pulse of 2.003 ns.
     - minor
     - None in the RTL, since clearing the enable at once is what R20-3 removed. The pulses come only in the first
       ``clk_fs2`` period after the resets fall, while every register with a reset is held, and the registers
       without one get whole pulses by 36.1 ns. The interface manual (Interface, Rate switching) states that the
       sample clock is undefined after power-up until both resets have been low for 40 ns.
     - ``make rate-mux-power-up`` (24 phases, 12 random starts each): 20 of the 120 judged starts show a pulse under
       4.0 ns after the resets fall on the patched sources, none on release 2.0's. ``make
       rate-mux-power-up-window`` judges the same starts from 40 ns and passes. 168 starts are not judged, because
       the simulator does not act on a clear that is low from time 0.
   * - R21-2
     - The specification, its reset table, the R20-3 row and the README described ``fs2_stage2`` as reset, and the
       patch's comment said that a reset closes the gate at the next rising edge. A reset that reaches
       ``fs2_stage1`` while ``clk_fs2`` is low leaves the enable high at that edge, and the pulse passes: 252 of 321
       timed joint resets in narrow rate were followed by one more whole narrow-rate pulse.
     - minor
     - The documents and the comment are changed with the ECO. A joint reset closes the gate at the first rising edge
       after the next falling edge, the full-rate gate opens at most 36.1 ns after the resets fall, and
       ``fs2_stage2`` has at least 7.6 ns to settle before the latch closes.
     - Reading of the patch and the documents, and ``make rate-mux-window`` for the counts.
   * - R21-3
     - Found by reasoning and not shown in simulation. During a switch to narrow rate, in the one ``clk_fs2`` period
       in which ``fs2_stage1`` is 1 and ``fs2_stage2`` still 0, a joint reset whose clear reaches ``fs2_stage1``
       just after a falling edge lets ``fs2_stage2`` take the 1 at that edge. For less than the stage's
       clock-to-output delay (about 0.4 ns) both narrow-rate stages read 0, and a falling edge of ``clk_fs`` in
       that interval opens the full-rate side while the narrow-rate gate passes one more pulse. Release 2.0 cleared
       both stages together and had no such interval on a reset. A select that reverses at that falling edge gives
       the same, shorter, interval in both releases.
     - minor
     - None in release 2.1. It needs the reset to land within a fraction of a nanosecond of one falling edge
       during a switch, and a ``clk_fs`` edge inside that fraction, and then opens both gates for one pulse whose
       width depends on the clocks' phase. A second stage on the full-rate side that checks ``fs2_stage2`` again
       would close it, but it needs new gates and is left for a later change.
     - The reviewer's timed sweeps across the last step of a switch to narrow rate (20 ps steps, three corners,
       minimum and maximum delays, two phases, release 2.0's routed top with the clear tied off) never had both
       enables high. No run aims at the interval.

The reviewer found the rest sound. On the patched RTL no pulse was under 4.0 ns at the rate mux output or the sample
clock and the two enables were never high together, in 3,072 joint resets, 13,824 reset pairs overlapping by 0.1 to
210 ns or 0.5 ns apart, and 41,760 resets during switches. The write side was in reset by at most 59.6 ns (as in
release 2.0), and joint resets of 40 to 210 ns gave the right outcome, so the 210 ns minimum holds. On release 2.0's
routed top with the clear tied off, 9,852 timed joint resets gave a narrowest pulse of 4.0032 ns, and the enable
never changed closer than 7.63 ns before or 8.17 ns after a rising edge at its gate. On release 2.0's own netlist the
same sweep moved the enable within 0.0125 ns of a rising edge, inside the latch's setup time, which reproduces
R20-3. The sample clock shows pulses under 4.0 ns when ``scan_mode`` changes, from the plain scan mux, in both
releases. ``scan_mode`` is static in use, so this is outside the fix. Not simulated: metastability of
``fs2_stage2`` and of the gate's latch, and the 0.9 ns internal overlap at gate level, which the RTL runs apply at
the ports.

Release 2.2 review
------------------

Release 2.2 fixes R21-3 with a second metal-only change to the rate mux, on release 2.1's routed top. No enable flop
resets any more. Each first stage takes its side's want, and each second stage takes the majority of the first
stage, itself and the want, so that each side's pair of stages moves one bit at an edge. A reviewer who took no part
in the fix worked it through the RTL with both ECO patches (the rate mux benches at every phase, power-up from random
states, scan mode and resets of one domain alone), through the routed top that the ECO stage built for it (timing
with the mode constraints and its extracted wires, and the joint-reset sweeps of ``make rate-mux-window`` with its
delays at three corners), and through the rate mux proof with a delay added on every wire into a flop.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R22-1
     - The second stages now read the want, so the select and the other side's stages reach them asynchronously,
       but the constraints bound only the first stages' data pins as asynchronous. The rest is timed as a
       synchronous path. On the routed top at the slow corner with the full-rate constraints, the select leaves
       ``u_cfg_transfer.copy_rate`` 2.885 ns after the rising edge of ``clk_fs`` (the tree's latency) and reaches
       ``u_rate_mux.fs_stage2`` through the want's NOR3 and the ECO's inverter and AOI at 6.445 ns, while the
       falling edge requires it by 3.600 ns: a setup slack of -2.844 ns (-2.847 ns with the narrow-rate
       constraints). The same path into ``fs2_stage2`` passes with +0.066 ns against a half period that has no
       meaning for it. The ECO stage's own timing summary shows no failing endpoint (worst slow setup +0.564 ns).
     - serious
     - The 8.0 ns bound without clock latency and the hold false path take the paths from the select and the other
       side's stages into each second stage as well, with the rate mux proof as the reason, in a constraints change
       that the second patch carries. Paths from a side's own stages keep both checks. The arrival of 3.56 ns from
       the select's clock pin is well inside that bound.
     - Sign-off of the release 2.2 ECO with the patched constraints: the select arrives about 3.5 ns after its clock
       pin at the slow corner, inside the 8.0 ns bound, and the worst setup slack of narrow rate and shift is
       +3.142 ns, at the full-rate gate's enable. Without the new bounds, flat timing fails at -8.203 ns in shift. The reviewer's timing run of the ECO
       stage's first database, with its extracted wires and the mode constraints, reported the path.
   * - R22-2
     - With both patches, ``make rate-mux-reset`` fails in its length cases at the phases 0.0 and 12.0395 ns. After
       a joint reset of 40 ns from narrow rate, the receive FIFO's write side never takes the reset at 1 and at 5 of
       the 16 reset points. The narrow-rate gate now closes only at the second falling edge of ``clk_fs2`` after the
       select clears, so the sample clock gives too few edges within 40 ns. The write side takes a joint reset from
       narrow rate by 44.07 ns (release 2.1: 36.06 ns). The bench counts a write side that never took the reset as
       an error at every length, while below the 210 ns minimum it only counts a wrong outcome. ``make signoff``
       runs this target on the ECO's sources and fails with it.
     - minor
     - None in the design. A reset of 40 ns is below the interface's minimum, and from 50 ns every case takes the
       reset. The length case should count the write side below the minimum as it counts the outcome, so that the
       target judges the interface's rules.
     - ``make rate-mux-reset`` on the sources with both patches: 88 of 90 cases pass, ``length-0.0-0`` and
       ``length-12.0395-0`` fail. All 90 pass on release 2.1's sources.
   * - R22-3
     - The specification and the interface manual still give release 2.1's behaviour. The specification says that
       the full-rate gate opens at most 36.1 ns after the reset ports fall, that the narrow-rate gate closes up to
       one period of ``clk_fs2`` later than in release 2.0, which raises the minimum-reset need to about 85 ns, and
       that the narrow-rate first stage has a clear. On release 2.2's RTL the full-rate gate opens up to 52.085 ns
       after the fall (1,184 of 1,536 joint resets in narrow rate open it later than 36.1 ns), a joint reset during
       a switch stops the sample clock for up to 56.09 ns (release 2.1: 48.08 ns), no enable flop has a clear,
       and ``u_fs2_rst_sync`` drives nothing.
     - minor
     - The documents are brought to release 2.2 with the ECO. The narrow-rate gate closes up to two periods of
       ``clk_fs2`` after the select clears, and the full-rate gate opens by about 52.1 ns. The need for the minimum
       reset rises by one more period of ``clk_fs2`` to about 101 ns, so the 210 ns minimum holds.
     - ``make rate-mux-return`` judges the full-rate return of the phase cases against the specification's bound
       (36.1 ns, set in the make file). It passes on release 2.1's sources (36.058 ns at most) and fails on release
       2.2's at all 24 phases until the bound is changed.
   * - R22-4
     - ``make rate-mux-proof`` stops with an error whenever a release's copy exists and is older than
       ``rtl/rate_clock_mux.v`` or a patch, as after any change to the mux or the patches, or in a new checkout
       beside an existing build folder. Its rule removes ``$(@D)/..``, which ``rm`` refuses ("refusing to remove
       '.' or '..' directory"), so only an empty build folder runs.
     - minor
     - The rule removes the release's folder by its own name.
     - ``make rate-mux-proof`` in a build folder that holds an earlier run, after the patch of release 2.2 is
       touched: it stops at ``stage_1``.

   * - R22-5
     - Found by the timed start case on release 2.2's routed top. When the select's clear reaches the narrow-rate
       stages at a falling edge of ``clk_fs2`` while the pair is at 10, ``fs2_stage1`` takes the new want through
       the NOR3 and ``fs2_stage2`` the old one through the ECO's longer path, and the pair goes from 10 to 01 at one
       edge (59 of 144 aimed points). All three inputs of the full-rate NOR3 are then low for 0.12 to 0.32 ns. The
       proof's model samples both stages at the same instant and never shows it; ``make rate-mux-skew``, with a delay
       on every wire, does.
     - minor
     - None. The full-rate second stage rises only at an edge where its want still holds, and by the next falling
       edge of ``clk_fs`` ``fs2_stage2`` is 1, so a full-rate first stage that takes the pulse goes back to 0
       without opening its gate. The one-bit property holds only where both stages of a side sample together.
     - ``make rate-mux-skew`` (both gates never open, no enable moves while its latch is closed, 776,684 states);
       the timed start case in every lane of ``make rate-mux-switch`` on release 2.2, which counts these points and
       found no pulse under 4.0 ns and never both enables high.
   * - R22-6
     - R21-3 does not occur on release 2.1's routed top without metastability. Both clears start at the joint
       reset's gate, and ``fs2_stage1``'s clear reaches the full-rate NOR3 in 1.91 ns (slow, maximum delays), while
       the select's clear takes 3.91 ns through ``u_rate_rst_sync``, the copy register and their buffers, and the
       sample clock is stopped then, so nothing else moves the select. The interval that the two narrow-rate stages
       leave at the NOR3 (at most 0.41 ns) has closed 0.63 to 2.02 ns before the select is clear, so the timed case
       aimed into it passes on release 2.1 at every corner, and ``make rate-mux-r21-case``, which requires it to
       fail, fails.
     - minor
     - None beyond release 2.2, which removes the interval. In release 2.1 it needs ``fs2_stage2``'s output to
       rise 1.4 ns (fast) to 3.5 ns (slow) later than its clock-to-output delay, as a metastable stage can.
     - The timed start case (``make rate-mux-start``) on release 2.1 at three corners with minimum and maximum
       delays, at 5 ps steps at the fast corner, and with ``fs2_stage2``'s clock-to-output lengthened in copies of
       the delay files, where it fails from +1.4, +2.5 and +3.5 ns. Listed as a miss of ``make signoff``.

The reviewer found the rest sound. On release 2.2's RTL no pulse was under 4.0 ns at the rate mux output and the two
enables were never high together, in 3,072 joint resets at 64 points of each ``clk_fs2`` period, 13,824 reset pairs
and 41,760 resets during switches, and the scan cases show short pulses only at the plain scan mux, as before. Every
power-up start of ``make rate-mux-power-up-window`` passes from 40 ns, the 168 starts that it does not judge
included (the judgement rests on a clear that the mux no longer reads), and the last short pulse after power-up
ended 19.0 ns after the resets fell. ``make rate-mux-power-up`` finds short pulses while the resets are low in 15 of
the 120 judged starts (release 2.1: 20). On the routed top, 9,852 timed joint resets across narrow rate and across
the last step of a switch to narrow rate, at three corners, gave no pulse under 4.0 ns (narrowest 4.0032 ns), never
opened both gates and never moved the narrow-rate enable within 7.5 ns of a rising edge at its gate, so R21-3 is
closed there as well. ``make rate-mux-skew`` explores the proof's event system with every wire from a flop or the
select to each flop that reads it landing at its own time, so that the two stages of one side can take one changing
want apart. Release 2.2's mux never opens both gates and never moves an enable while its latch is closed, over
776,684 states with free select changes, while the same mux with each second stage only following its first opens
both gates. On the routed top at the slow corner the select reaches the full-rate stages 1.9 to 2.4 ns after the
falling edge at which they sample, never while a gate passes a pulse as the proof's first two explorations assume,
so the proof's verdict for the real path rests on its free-select exploration. Not checked: metastability that
outlasts a half period. In release 2.2 a second stage takes the want directly while its pair is at 10 or 01, which a
joint reset or a reversed select can reach asynchronously, and a metastable full-rate enable then has less than the
4.006 ns half period of ``clk_fs`` to settle before its latch closes. Four-state simulation from power-up leaves the
rate mux output unknown until 52.1 ns at one phase, because the majority of unknown values stays unknown, although
the two-state starts show whole pulses from 19.0 ns. Sign-off of the release 2.2 ECO was not run.

Release 2.3 review
------------------

Release 2.3 mends two faults of the receiver in the RTL and lays both levels out again, with the rate mux of release
2.2 now in ``rtl/``. R23-1 was found in a simulation of the RTL with a search stopped inside a block's last symbol,
and R23-2 by reading the tap memory's control path against the interface manual's reset rules. A reviewer who took no
part in the fixes then worked them through the RTL: stops at every step of a search, the new noise-sum restart against
every pass-1 add, and sample resets forced at three phases during pass-2 writes, a RAKE weight load and estimate
reads, with the tap memory's contents compared word by word. That gave R23-3 and R23-4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R23-1
     - Full rate, ``BLOCK_N`` 2, ``DET_FACTOR`` 255, noise of about 40 LSB a component. ``RX_EN`` is cleared 60
       words into the last symbol of a search's second block, then ``DET_FACTOR`` 100 is written and ``RX_EN`` set
       again, with a clean preamble over the new search's first block only. ``corr_noise`` started a new sum only
       after a block's close, which a stopped block never sends, so the new block's ``P`` held the stopped block's
       partial sum (5.4e7 in the bench case) and the preamble was not detected: the second block (S = 1816) was.
       ``rst_sys_n`` at that point does the same.
     - serious
     - The noise sum also starts again at the first symbol of every block, which lies between a stopped block's
       last add and the next block's first add because ``BLOCK_N`` is at least 2. The peak detector's maximum,
       decision, first path and fingers already clear on ``ABORT``, and the accumulator's first symbol writes
       without reading.
     - The case ``stop_last_symbol`` (``make bench-stop-last-symbol`` and an extra bench of the top's sign-off
       configuration): it failed on the RTL before the fix (``DETECT`` of S = 1816) and passes after it.
   * - R23-2
     - ``rst_smp_n`` falls inside the tap memory's setup window before a sample edge during pass 2. ``tap_write``,
       cleared at once, drives ``A_MEN``, ``A_WEN`` and the select that moves ``A_ADDR`` from ``{b, u}`` to the
       RAKE's or the estimate read's address, so the macro takes enables and an address that change together and
       can write the pass-2 word into the other buffer, which holds the last complete estimate.
     - serious
     - Every register that reaches the tap memory's enables or address through logic takes ``rst_smp_n`` at a
       sample edge through ``u_memory_rst_sync``. The sample buffer's and the accumulators' ports keep their
       crossing, and the specification names the one word that each can lose, which the receiver writes again
       before it reads it.
     - ``make reset-crossings`` and ``make corr_slice-reset-crossings`` now trace the memories' enable and address
       pins: release 2.0's netlist fails with 13 unexplained registers of the tap memory's controls, release 2.3's
       passes.
   * - R23-3
     - The integration notes still list ``u_fs2_rst_sync``, which release 2.3 removes, among the flops kept out of
       the chains, and leave out ``u_memory_rst_sync``. The netlist is right, since the flow keeps every
       ``u_*_rst_sync`` out of the chains.
     - minor
     - The list is corrected.
     - The top's scan shift simulation, and the list read against the floorplan's non-scan pattern.
   * - R23-4
     - ``u_memory_rst_sync.stage1`` samples ``rst_smp_n`` as data but was not among the reset samplers that the
       mode constraints bound at 8 ns without clock latency, and ``make reset-bounds`` did not report it, so it
       could take the reset a sample edge later than the specification states.
     - minor
     - The three mode constraint files and the bounds report include it.
     - ``make reset-bounds`` in the release run, and sign-off's timing of every mode.

The reviewer found the rest sound. The new restart never meets a pass-1 add or a block's close in any bench case
(0 coincidences on all four slices in eight cases, a rate switch included), and a new search starts at least 140
edges after a stop while at most 9 edges of adds are still in flight. In the forced sample resets only the word whose
write was already under way changed, at its own address, every enable and busy flag was 0 once ``memory_rst_n`` had
asserted, a cut ``EST_READ`` was made again in full, and a request raised in the two edges before ``memory_rst_n``
asserts makes one read whose word is discarded. Not checked: timing of the paths from asynchronous clears to the
memories' pins beyond sign-off, a stop at every word of the last symbol (one point simulated), and a sample reset
during pass 2 at narrow rate. The locked bench never resets the sample domain while a pass-2 write or a weight load
is at the tap memory; the forced resets above stand in for such a case.

Release 2.4 review
------------------

Release 2.4 mends R24-1 in the RTL and lays the top out again. The case was found in a simulation of the RTL in
which the sample reset's clear reached the sequencer and the peak detector's band registers 0.3 ns after the pass-2
count and the buffer select. A reviewer who took no part in the mend then worked it through a copy of the RTL in
which every block cleared at once by ``rst_smp_n`` takes its own delayed clear, with about 4,000 forced resets, and
that gave R24-2 to R24-4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R24-1
     - Full rate, ``BLOCK_N`` 2, ``PAYLOAD_LEN`` 2. The first estimate is in buffer 0 and the second packet's pass 2
       writes buffer 1. ``rst_smp_n`` falls 50 to 250 ps before a sample edge while u is 10 to 110, and its clear
       reaches the sequencer and the band registers 0.3 ns after ``buffer_select`` and ``group_count``. At that edge
       ``tap_write`` keeps the 1 from before the reset while ``tap_address`` takes the cleared bits, and at the next
       edge the macro writes address 0x00, so ``EST_READ`` of 0x00 returns 0 where the first estimate wrote
       0x0001000000000000.
     - serious
     - Every register that the write enable and the write address sample takes ``rst_smp_n`` at a sample edge
       through ``u_memory_rst_sync``: the band flags, the pass-2 count, the buffer select and the product state, and
       in the sequencer ``abort`` and a new ``detector_active``, which equals ``~core_idle`` outside reset so that
       ``core_idle`` keeps its clear at once for the sample buffer.
     - ``make reset-crossings`` now follows the registers at the memories' pins back to what they sample: release
       2.3's netlist fails with 20 unexplained, release 2.4's passes. ``make tap-memory-reset`` runs the case with
       delayed clears: it fails on release 2.3's RTL and passes on 2.4's.
   * - R24-2
     - No check of the project failed on release 2.3: the bench passed 18 of 18 and the reset-crossing trace stopped
       at the first register behind each memory pin.
     - minor
     - The two checks named for R24-1, each seen to fail on release 2.3.
     - ``make reset-crossings``, ``make tap-memory-reset``, both in CI and in ``make signoff``.
   * - R24-3
     - ``back_to_back``, ``rst_smp_n`` falls just before the second packet's first pass-2 write. ``band_valid`` and
       ``tap_write`` run on until ``memory_rst_n`` asserts, while the result clock's gate, whose enable clears at
       once, stops ``tap_address`` and ``tap_data``, so the macro writes 0 to word 0x80 of the cut pass's own buffer.
       The interface manual said that the tap memory keeps its contents.
     - minor
     - The interface manual and the specification state that a cut pass 2 can still write up to two words of its own
       buffer, with other data, and that the buffer holding the last whole estimate keeps every word.
     - ``make tap-memory-reset`` judges every write after the fall and the other buffer's words.
   * - R24-4
     - A bank-0 write with the reset inside the macros' setup window: ``word_index`` resets with its bank bit at 1,
       so bank 0 can lose the word being written and bank 1 can take one at a mixed address. The specification and
       the interface manual said that the sample buffer loses one word.
     - minor
     - Both now say up to one word in each bank. The receiver writes every word again before it reads it.
     - Documents alone; derived edge by edge, not simulated.

The reviewer found the rest sound. With every clear at once delayed by 0 to 20 ns, falls from 20 ps to 8 ns before a
sample edge, ``memory_rst_n`` and the core's reset released an edge apart, each reset alone and both together, at full
rate and in a narrow-rate pass 2, and triggers on pass-2 writes, the start of pass 2, weight loads and estimate reads,
no write reached the buffer other than the cut pass's. ``detector_active`` equalled ``~core_idle`` at about a million
edges with both resets high in all thirteen bench tests, and ``buffer_select`` toggles on the same condition as
before. Reads can never write, because only ``tap_write`` drives the write enable and the write address has priority.
Not checked: timing of the new clears beyond sign-off, the real macros' behaviour under a setup violation, skew
between flops of one always block, metastability, resets shorter than 210 ns and scan mode.
