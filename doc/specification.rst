Specification
=============

Manresa-RXBB is the receive baseband of a UWB ranging and data radio in IHP SG13G2. It takes four 8-bit I/Q samples
a clock from the on-die ADC, finds the 31-chip preamble in a bank of four correlator slices, measures the channel and
the first path, demodulates the payload in a RAKE combiner and sends soft symbols, a timestamp, status and register
data to the MAC. What is seen at the ports and in the registers is given in the interface manual (Interface), and
this manual gives how the results are formed, the clocking, the floorplan and the budgets. The reference model in
``model/`` follows this text bit for bit.

Levels and units
----------------

The block has two levels. The correlator slice ``corr_slice`` is hardened once and placed four times in the top
``rxbb`` as ``u_slice0`` to ``u_slice3``, slice ``p`` taking sample phase ``p``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ADC front end
     - ``adc_frontend``
     - sample
     - capture, DC removal, word index
   * - distribution
     - ``rx_core``
     - sample
     - one register for each slice in the band below it
   * - correlator slice
     - ``corr_slice``
     - sample
     - delay line, matched filter, accumulator, energy, noise sum
   * - sequencer
     - ``rx_sequencer``
     - sample
     - receiver states, block schedule, slice controls
   * - peak detector
     - ``peak_detector``
     - sample
     - running maximum, detection, first path, fingers
   * - tap memory
     - ``tap_memory``
     - sample
     - channel estimate store and its port arbiter
   * - sample buffer
     - ``sample_buffer``
     - sample
     - last 512 sample words
   * - RAKE
     - ``rake`` and ``rake_finger``
     - sample
     - despreading, weighting, combining, SFD, timestamp
   * - receive word merge
     - ``rx_word_merge``
     - sample
     - orders receiver and estimate words into the receive FIFO
   * - command decoder and registers
     - ``cmd_decoder``, ``reg_file``
     - system
     - command packets, register file
   * - register copy
     - ``cfg_transfer``
     - both
     - the receiver's copy of the registers
   * - receive FIFO and output
     - ``async_fifo``, ``rx_output``
     - both
     - 16-word FIFO to ``clk_sys`` and the output stage
   * - clocks and resets
     - ``rate_clock_mux``, ``clock_mux2``, ``reset_sync``, ``reset_cross_sync``
     - all
     - glitch-free rate mux, scan muxes, reset synchronizers of each domain and into the other

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_2p_256x32``, ``sram_1p_256x64``,
``clock_gate`` and ``sync_bit``.

Sample path
-----------

The word index ``m`` (Interface, Word index) labels every word from its capture on. The path from the ADC pins to the
accumulator write is counted in edges of the sample clock, with edge 0 capturing the word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ADC capture registers at the southwest corner
   * - 1
     - DC removal
   * - 2
     - distribution register below each slice, and the sample buffer write
   * - 3
     - slice input register, delay-line stage 0
   * - 4, 5
     - adder trees, two stages; accumulator read at edge 4, read data registered at edge 5
   * - 6
     - accumulator add and saturation
   * - 7
     - accumulator write

That is 7 edges of the 8 allowed, equal for all four slices and both rates. The spare edge is kept for a second
distribution register, which every slice would then get.

DC removal
~~~~~~~~~~

Each component (I and Q) has one running sum ``acc`` of 19 bits, signed, for all four phases. For each word from
index 0 on, the mean ``M = acc >>> 10`` is taken first, each of the word's four components of that kind becomes
``sat8(x - M)``, and then ``acc`` becomes ``acc + (x0 + x1 + x2 + x3) - (acc >>> 8)``. Here ``>>>`` is an arithmetic
shift (rounding towards minus infinity) and ``sat8`` saturates to -128 and 127. The sum is 0 at reset. While the
receiver's copy of ``DC_EN`` is 0, the samples pass unchanged and ``acc`` is held at 0. The result ``x'`` is what the
slices and the sample buffer see.

Lags
~~~~

A preamble symbol is 31 chips at a spacing of 16 samples, 496 samples or 124 words. Slice ``p`` sees only phase
``p``, so chip ``k`` of a symbol lies four words after chip ``k - 1`` in the same slice.

The correlator output of slice ``p`` when word ``m`` is in stage 0 is, for each component,
``y = sum over k of s_k * x'(m - 120 + 4k, p)`` with ``s_k = +1`` where code bit ``k`` is 0 and -1 where it is 1.
It correlates a symbol whose chip 0 is word ``m - 120``. Its lag group is ``j = (m - 120) mod 124`` and its lag is
``L = 4j + p``. A lag is therefore the sample index of chip 0 modulo 496. The outputs are 13-bit signed values.

Correlator slice
----------------

The slice holds the last 121 words of its phase, which the text calls stages 0 (the newest) to 120. Chip ``k`` meets
stage ``120 - 4k`` and is a conditional negation by the broadcast code. Two 31-input adder trees, one for I and one
for Q, take two pipeline stages.

The words do not move once written. Stages 1 to 120 are kept in 120 rows of 16 bits, row ``4s + b`` being slot ``s``
(0 to 29) of bank ``b`` (0 to 3). A write position (bank, slot) steps by one row on every edge of the gated clock,
bank first, and wraps after row 119. Each bank has an input register that takes the word at the edge before its
write, and at the next edge the row at the write position takes it from there under a clock gate of its own, so
that one row is clocked a cycle and the data pins of a bank's rows change once in four cycles. The input register
of the bank of the next write holds stage 0 (chip 30). The row about to be written holds stage 120 (chip 0), so that
bank holds every chip from 0 to 29, slot ``s`` holding chip ``(s - slot) mod 30``. A 4-to-1 select by the bank
passes its 30 rows and its input register to the trees, and the code is turned left by the write slot, so each term
meets the sign of its own chip. The trees sum exactly the terms that a moving line would give them on every cycle.

The write position resets with the slice, and the words do not. After a reset the line holds new words once 121
edges have passed. From an arbitrary state it takes up to 124 edges, since a slot of 30 or 31 steps to 0 only at the
end of its bank round and writes nothing until then. The first block waits for 127 new words after the gate opens
(see Receiver), which covers both. Before that the trees see stale words, which no block uses.

The accumulator is one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` with address ``{buffer, j}`` and word ``{Q[15:0], I[15:0]}``.
Port B reads, port A writes. With the slice input edge called ``c``, port B reads lag group ``j`` at edge ``c + 1``,
the read data are registered at ``c + 2``, the sum is formed at ``c + 3`` and port A writes it at ``c + 4``, three edges
after the read and far ahead of the next read of that group 124 clocks later. In the first symbol of a block the sum
is ``sat16(y >>> ACC_SHIFT)`` and no read is made. In the later symbols it is ``sat16(a + (y >>> ACC_SHIFT))``, ``a`` being
the value read, with saturation at -32768 and 32767 in each step.

Energy is ``I*I + Q*Q`` of a 16-bit pair, an unsigned 32-bit number. In pass 1 the slice sends the energy of each sum it
writes in the last symbol of a block, with its lag group, and adds it into its noise sum of 38 bits. The sum starts
again with the first pass-1 energy after the first symbol of each block, so nothing of a block that a stop cut short
counts in the next one. In pass 2 it
reads a held buffer and sends the energy and the rounded value ``r = clip((a + 128) >>> 8, -127, 127)`` of each
component. Rounding before clipping keeps a saturated sum from wrapping to -128. Results of both passes leave the
slice 8 edges after the controls that asked for them were registered at its input. The noise sum is sent one edge
after the block's last pass-1 energy.

The slice's clock gate stops the delay line, the adder trees and the accumulator datapath while ``ctl_run`` is low and
no result is in flight. A result that was asked for completes even if ``ctl_run`` falls in the meantime, and a pass-2
read needs no ``ctl_run`` of its own. While the slice is stopped its outputs hold their values. Reset clears
``eng_valid``, ``eng_pass2``, ``eng_noise_valid``, ``eng_i``, ``eng_q`` and the noise sum; ``eng_energy`` and ``eng_lag``
carry a value only with ``eng_valid``, and ``eng_noise`` only with ``eng_noise_valid``.

While ``rst_n`` is low the slice takes none of its controls, so it stays stopped, and every output holds from the
first edge in reset until the first edge after the release, apart from the values that reset clears. The delay line
keeps its contents through a reset, and so does the accumulator memory, but for the word that is written at the edge
where the reset arrives, which a reset inside the macro's setup window can leave unknown. The first symbol of every
block writes its words without reading them, so no result depends on that word. The controls of each cycle stand alone: a cycle of a
block without ``ctl_acc`` writes no sum and sends no energy, and may carry a pass-2 read of the other buffer.

Slice ports
~~~~~~~~~~~

Every slice input and output is registered at the slice edge. The top drives the inputs from the distribution
registers and captures the outputs in the band.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - sample-domain reset, asynchronous assertion, synchronized release
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the slice's two scan chains
   * - ``smp_data``
     - in
     - 16
     - phase sample ``{Q, I}``
   * - ``cfg_code``
     - in
     - 31
     - preamble code, static while the slice runs
   * - ``cfg_shift``
     - in
     - 3
     - ``ACC_SHIFT``, static while the slice runs
   * - ``ctl_run``
     - in
     - 1
     - slice active, opens its clock gate
   * - ``ctl_acc``, ``ctl_first``, ``ctl_last``, ``ctl_end``
     - in
     - 1 each
     - accumulate, first symbol, last symbol (pass 1), last cycle of the block
   * - ``ctl_buf``, ``ctl_lag``
     - in
     - 1, 7
     - accumulator buffer and lag group of this cycle's output
   * - ``ctl_p2``, ``ctl_p2_buf``, ``ctl_p2_lag``
     - in
     - 1, 1, 7
     - pass-2 read, its buffer and lag group
   * - ``eng_valid``, ``eng_pass2``, ``eng_lag``
     - out
     - 1, 1, 7
     - result valid, pass, lag group
   * - ``eng_energy``
     - out
     - 32
     - energy
   * - ``eng_i``, ``eng_q``
     - out
     - 8 each
     - pass-2 rounded value, 0 in pass 1
   * - ``eng_noise_valid``, ``eng_noise``
     - out
     - 1, 38
     - noise sum of the block

The slice port budgets are 3.0 ns of input delay and 3.0 ns of output delay at both rates, counted from the mean clock
arrival. An input leaves a band flop (0.4 ns clock to output at the slow corner) and crosses up to 1 mm of buffered
wire (about 1.2 ns with repeaters), which leaves 1.4 ns of margin. The same holds for the outputs, and the band flop
that captures them keeps 8.013 - 0.241 - 3.0 - 0.4 = 4.4 ns for the top's own logic. In scan shift the chain ports
have 10 ns.

Receiver
--------

States
~~~~~~

The sequencer is idle while ``RX_EN`` is 0. When ``RX_EN`` is set (Interface, Registers) it starts the search at word
time ``T`` and opens the slices' clock gates. A block may start only once every delay-line stage holds a new sample,
so the first block starts at ``S0``, the smallest multiple of 256 that is at least ``T + 128``. The multiple of 256
makes the start independent of the few cycles that the crossing of ``RX_EN`` may take.

Block ``k`` of ``N`` symbols (``BLOCK_N``, 2 to 64) correlates the words ``S_k`` to ``E_k = S_k + 124N - 1`` in stage 0,
in accumulator buffer ``k mod 2``. Blocks are separated by a gap of ``G = 32`` words whose outputs are not accumulated,
so ``S_(k+1) = E_k + 1 + G`` and a block may start at any lag group. ``N = 1`` is not possible, because the symbol after
a detection would then carry both pass 2 of one block and pass 1 of the next.

The gap covers the decision. The last pass-1 energy leaves the slices at ``E_k + 8`` and the decision, with the window
start, is in the sequencer by ``E_k + 20``, twelve words ahead of the next block.

Pass 1 and detection
~~~~~~~~~~~~~~~~~~~~

In the last symbol of each block the peak detector takes the four energy streams, reduces the four candidates of a
cycle in a pipelined compare and keeps the running maximum ``E_max`` and its lag in a loop of one 32-bit compare and
select. A candidate replaces the maximum only if it is larger, so among equal energies the earlier word wins, and
within a word the lower phase. The noise sum ``P`` of the block is the sum of the four slices' noise sums.

The block is detected when ``E_max * 512 > DET_FACTOR * P``. The peak is at lag ``L = 4j + p``, and the window start is
the lag group ``w = (j - WIN_BACK) mod 124``. A detection sends ``DETECT`` with ``S_k`` and ``L``.

Pass 2, first path and fingers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2 runs in the slot of the next block. It reads the held buffer of block ``k`` in window order, group
``(w + u) mod 124`` at word ``S_(k+1) + u`` for ``u = 0`` to 123, so that all 124 groups are read within one symbol time.
No accumulation runs in that slot. Results are numbered by their window position ``u`` and never modulo 496, so a first
path just before the lag wrap stays ahead of the peak.

The first path is the first lag in window order (``u`` rising, then ``p`` rising) whose pass-2 energy is at least
``(E_max * FP_FACTOR) >> 8``. The peak itself always qualifies.

The fingers are the ``RAKE_FINGERS`` strongest lag groups of the window, at most one finger a group. A group's energy is
the largest energy of its four lags, and its finger lane is the lowest ``p`` that reaches it. Groups are ranked by
energy, ties going to the lower ``u``, and finger 0 is the strongest. A finger's offset is ``4u + p`` from the window
start. The symbol timing is the offset of finger 0.

The tap memory writer stores the four rounded values of group ``u`` as tap memory word ``{b, u}``, lane ``p`` in bits
``16p + 15`` to ``16p`` as ``{Q, I}``. The buffer ``b`` is 0 for the first estimate after a sample reset and alternates
with each pass 2 that reaches its ``ESTIMATE`` word.
Pass 2 ends with ``ESTIMATE`` and one ``FINGER`` word for each finger.

Once an estimate is accepted, its weights, finger lags and symbol timing hold until the reception ends. No pass 1
runs in that time, so no detection during the payload can replace the estimate or reverse the soft symbols.

RAKE
~~~~

The RAKE reads its finger weights ``h_f`` from the tap memory and demodulates from the sample buffer. It starts on the
last symbol of the detected block, which the buffer still holds, so that the estimate describes the samples it
combines. Its first symbol starts at ``R0``, the one word from ``E_k - 243`` to ``E_k - 120`` with
``R0 mod 124 = w``. Symbol ``s`` of finger ``f`` despreads the 31 chips at words ``R0 + 124s + u_f + 4k``, lane
``p_f``, to ``d_f = sum over k of s_k * x'``, for each component. The combined value is
``z = sum over f of (h_f,I * d_f,I + h_f,Q * d_f,Q)``, the real part of the conjugate-weighted sum, and the soft
value is ``v = sat16(z >>> SOFT_SHIFT)``.

The RAKE reads word ``R0 + t`` at word time ``E_k + 200 + t``. The read delay of the sample buffer is then 321 to 444
words, inside the 512 it holds, and a read never meets the write address.

A symbol is positive when ``v >= 0``. The SFD is found at the first symbol ``s >= 7`` whose sign and the seven before
it equal ``SFD_PATTERN``, bit 7 the oldest. Symbols 0 to ``SFD_TIMEOUT - 1`` are searched, and without a match the
reception ends with ``SFD_TIMEOUT``. With 0 no symbol is searched and ``s_last`` is -1, so the reception ends with
``SFD_TIMEOUT`` at word time ``E_k + 324``. After the SFD at symbol ``s_sfd`` the next ``PAYLOAD_LEN`` symbols are data
symbols, sent as soft symbols numbered from 0. Data and SFD symbols carry one BPSK bit, a 1 as the code and a 0 as its
negation. Preamble symbols are the code.

The reception ends at word time ``E_k + 200 + 124 (s_last + 2)``, where ``s_last`` is the last symbol demodulated,
with ``END`` or ``SFD_TIMEOUT``. The search then starts again at that word time, which is its ``T``.

Timestamp
~~~~~~~~~

The timestamp is the sample index of chip 0 of the first path in the last SFD symbol,
``4 (R0 + 124 s_sfd + u_fp) + p_fp`` modulo 2^40. The latency constant between the word counter and the correlator is
123 words: a word is counted at edge 0 and reaches stage 0 three edges later, and its correlation describes the
symbol whose chip 0 entered 120 words before it. The sequencer subtracts this constant once, when it forms the block
bounds from the counter, and every later figure is exact in word indices.

Memories and their users
------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - sample buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4 (top)
     - 512 words of 64 bits, two banks of two macros, bank by address bit 8; port A writes word ``m`` at address
       ``m mod 512`` at edge 2, port B reads for the RAKE
   * - accumulator
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 a slice
     - two buffers of 124 lag groups
   * - tap memory
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 (top)
     - two estimates of 124 words in window order

Each wrapper ties the BIST inputs off, ties ``A_DLY`` and ``B_DLY`` to 1 and registers the read data in the first flop
after the macro.

The tap memory has one port and three users. The pass-2 writer is never stalled. The RAKE's weight load comes next,
and an ``EST_READ`` waits for a cycle that neither uses. An ``EST_READ`` of a word that pass 2 is writing is therefore
served after that write and returns the new value. An ``EST_READ`` of a group offset of 124 to 127 returns zeros without
using the port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and entry
     - Domain
   * - ``clk_fs``
     - 124.8 MHz
     - clock generator, southwest corner
     - sample domain, full rate
   * - ``clk_fs2``
     - 62.4 MHz
     - same generator, southwest corner
     - sample domain, narrow rate
   * - ``clk_sys``
     - 38.4 MHz
     - MAC, east edge
     - system domain
   * - ``clk_scan``
     - 25 MHz
     - test pad, southwest corner
     - every flop in scan shift

The rate mux at the southwest corner is built from one latch-based clock gate (``sg13g2_lgcp_1``) for each source and an
OR, followed by an output stage. Each gate's enable comes from two falling-edge stages in its own clock. The first
stage takes the side's want: the select asks for this side and both stages of the other side are clear. The second
stage, which drives the gate's latch, takes the majority of the first stage, itself and the want. Each side's pair of
stages therefore moves one bit at an edge, from 00 through 10 and 11 to 01 and back to 00, and the other side never
sees it pass through 00 between two busy values. A start that meets the other side's first stage goes back from 10 to
00, and a select that reverses while the gate still passes its last pulse takes the pair from 01 back to 11. The
select is the receiver's copy of ``RATE``, a register behind the mux, which is reset only when both resets are low
together, through a reset synchronizer of its own, so a reset of one domain never reverses a switch in progress.

No enable flop of the mux resets. A joint reset clears the select, and the narrow-rate stages then close through
their own sequence, so every enable changes only at a falling edge of its own clock. The latch is open while its clock
is low and closes at the rising edge, where the enable must be stable from its setup time before the edge (up to
0.59 ns at the slow corner in the Liberty tables) to its hold time after it (up to 0.27 ns). A stage that changes only
at the falling edge meets that with a half period less its clock-to-output delay. After a joint reset in narrow rate
the narrow-rate gate closes at the second falling edge of ``clk_fs2``, and the full-rate gate opens at most two periods
of ``clk_fs2``, two of ``clk_fs`` and a half period after the select clears (52.1 ns, and 52.085 ns in simulation).
A joint reset during a switch stops the sample clock for up to 56.1 ns. At power-up the stages hold unknown values until their clocks run with the select cleared, and while
both gates may be open the sample clock can show short pulses. It is defined with whole pulses from 40 ns after both
resets fall (19.0 ns at most in simulation), long before the 210 ns release.

``make rate-mux-proof`` explores the enables, read from the RTL, over every order of clock edges, joint resets,
select changes and output changes, with no clock making a second edge while an output change is pending. The mux
passes: the gates are never open together, each enable changes only while its latch is open,
each side's stages change one bit at a time, and the mux reaches the selected rate after the last event, with the
select changing at any time. The muxes of releases 2.0 and 2.1, kept as test inputs, fail, the second with the
sequence of R21-3 (design review). ``make rate-mux-skew``
repeats the exploration with a delay of its own on every wire into a flop, so that the two stages of a side can take
one changing want apart, and the mux passes it too. Because either value that a stage takes from a changing
select or a changing stage of the other side is safe, the paths from the select and the other side's stages into
all four stages are bounded at 8 ns without clock latency for setup and carry no hold check, although the select's
path into each side's stages lies inside one clock in that side's mode. Paths from a side's own stages keep both
checks. Metastability that outlasts the time to the next event is not covered, and a second
stage that samples a changing want has less than a half period of ``clk_fs`` (4.006 ns) to settle before its latch
closes.

The half period of ``clk_fs`` is 4.006 ns, 6 ps above the 4.0 ns pulse limit. The cells of the mux path are chosen so
that their fall and rise delays cancel to within 5 ps at every corner. ``clk_fs`` enters the OR on its A pin, and the
output stage is a NAND with one input tied high followed by an inverter, which from the Liberty tables gives a fall
minus rise of -3.6 to +2.7 ps on the ``clk_fs`` path at the three corners, where no single buffer came within 8 ps.
The sample scan mux that follows falls up to 29 ps later than it rises, so a second NAND with one input tied high and
an inverter stand ahead of it and cancel that, and the mux drives only a fixed buffer beside it, which starts the
tree. The switching simulation drives each switch through the command stream, runs with annotated delays at the
three corners, and judges the narrowest high and low pulse both at the rate mux output and at the root of the
sample tree.

A scan mux after the rate mux, and one at the root of the system tree, select ``clk_scan`` while ``scan_mode`` is high.
Sign-off times each mode (``full``, ``narrow``, ``shift``) with its own constraints and case analysis on the mux
selects. The flow carries one set of constraints in which the clocks behind each mux are physically exclusive, so that
one tree is built behind the mux for all three modes.

Resets and crossings
--------------------

Each domain has its own reset, ``rst_smp_n`` and ``rst_sys_n``, asserted asynchronously and released through a
two-stage synchronizer in its domain. The crossing logic (the receive FIFO, the register copy handshake, the estimate
read handshake and ``cmd_ready``) resets with both. The outcome of each reset is given in the interface manual
(Interface, Resets).

Each side of the crossing logic takes its own domain's reset at once and the other domain's reset only at an edge of
its own clock, through a ``reset_cross_sync`` whose two stages sample the other reset like data. The sample side
(``u_smp_cross_rst_sync``) clears the register copy's sample side, and the system side (``u_sys_cross_rst_sync``) the
FIFO's read side, the register copy's system side and ``cmd_ready``. A register is therefore never cleared between two
edges of its clock by a reset that its domain does not share, so no neighbouring register or port can see it clear
while it samples it.

The receive FIFO's write side and the estimate read's sample side take either reset only at a sample edge, through
``u_fifo_wr_rst_sync``, which samples both reset ports like data and has no asynchronous clear. The write pointer and
the word that it addresses therefore never change between two edges. The receiver that writes the FIFO is cleared at
once by ``rst_smp_n``, and until its clear has crossed its reset tree it can still write a cut word at a sample edge,
but only into the free word beyond the pointer, since neither the pointer nor the full flag changes between edges.
Once the write side is in reset it takes no write at all, however late the receiver's clear arrives. A write side
cleared at once instead would move its word enables to word 0 while the receiver may still be writing, and could
overwrite a word that the read side has yet to send.

The tap memory's enables and address come only from registers that take ``rst_smp_n`` at a sample edge, through
``u_memory_rst_sync``, which samples that reset like data and has no asynchronous clear, or from registers without a
reset: the peak detector's write enable and address, the tap memory's busy flags, the RAKE's weight request and
address, and the estimate read's request and address in the word merge. Every register that the write enable and the
write address sample takes the sample reset at an edge in the same way: the band flags, the pass-2 count, the buffer
select and the product state in the peak detector, and ``abort`` and ``detector_active`` in the sequencer
(``detector_active`` is ``~core_idle`` outside reset, and stands in for it because ``core_idle`` clears the sample
buffer's write enable at once). A sample reset therefore changes neither the write enable nor the address between
two edges, nor anything that they sample, so the macro takes each write's enable and address from the same side of
the reset. Until ``u_memory_rst_sync`` asserts, a cut pass 2 can go on writing its own buffer at the next words of
its count, and the gate of the address register's clock, whose enable clears at once, can stop the address and the
data at the word just written, which is then written again. No other word changes, so the buffer that holds the last
whole estimate keeps every word.

The read requests and addresses sample registers that the sample reset, or the system reset for the estimate read's
address, clears at once. They drive reads alone, because the tap memory's address follows them only while the write
enable is low, so such a clear can cut or misdirect a read but writes no word. The sample buffer's ports and each
accumulator's ports are driven by registers that the sample reset clears at once, and the first table below gives
the word that each can lose.

``make reset-crossings`` on the top and ``make corr_slice-reset-crossings`` on the slice trace every enable and
address pin of the memories back through logic to its registers on the synthesized netlist, and follow each of those
registers that has no clear or takes the reset at an edge back to the registers at its data inputs. They fail on a
register that a reset port clears at once unless the first table gives its reason for a register at the pins, or the
second for a register one step back.

Each pointer passes three stages into the other side, one more than the other side's reset. A pointer that moves or
clears at a sample edge after ``rst_smp_n`` falls, the cut word's included, is launched after the fall, and reaches
the read side's compare at the fourth ``clk_sys`` edge after it at the earliest. The read side has taken the reset by
the third, since the reset reaches its synchronizer within 8 ns. In the same way the read pointer, which ``rst_sys_n``
clears at once, reaches the write side's compare only after the write side has taken that reset. The order therefore
follows from clock edges and from the 8 ns bounds from each reset port to the data pins of the synchronizers that
sample it, which are maximum delays without clock latency that the timing checks in every mode at both corners
(``make reset-bounds`` reports their slack). No path through an asynchronous clear has to be faster than another.

The estimate read's request is held by the system side until the read's fourth word enters the output stage (a
four-phase handshake, which the acknowledge closes), and is cleared only by ``rst_sys_n``. The sample side of the
handshake resets with the FIFO's write side, so its words always find the FIFO running. A read whose fourth word has
not entered the output stage when the read side takes ``rst_smp_n`` is made again in full after the release.

The rate select resets only when both resets are low, the synchronizers of the FIFO's write side and of the tap
memory's controls have no reset, and the last three rows drive the enables and addresses of memories:

.. list-table:: Reset crossings
   :header-rows: 1

   * - Registers
     - Reset
     - Reason
   * - ``u_rate_rst_sync.*``, ``u_cfg_transfer.copy_rate``, ``u_rate_mux.*``
     - ``rst_sys_n`` with ``rst_smp_n``
     - cleared only while both resets are low, so the sample domain is then in its own reset, and the rate mux
       samples the select through its own stages. No flop of the rate mux has a clear
   * - ``u_fifo_wr_rst_sync.*``
     - none
     - samples both reset ports, and is unknown after power-up until two edges of the sample clock, which runs during
       every reset
   * - ``u_rx_fifo`` write side, ``u_est_transfer`` sample side
     - ``u_fifo_wr_rst_sync``
     - cleared at a sample edge by either reset, so that the word enables never change between two edges
   * - ``u_memory_rst_sync.*``
     - none
     - samples ``rst_smp_n``, and is unknown after power-up until two edges of the sample clock, which runs during
       every reset
   * - ``u_core.u_frontend.word_index*``, ``u_core.u_sequencer.core_idle``
     - ``rst_smp_n``
     - drive the sample buffer's write port. A reset inside the macros' setup window can lose one word in each bank,
       the word being written and one at an address that mixes the write index with its reset value. After a reset
       the receiver writes every word of the buffer before the RAKE reads it, since the RAKE reads only words of a
       block that was searched after the reset
   * - ``u_core.u_rake.buf_rd_en``
     - ``rst_smp_n``
     - drives the sample buffer's read enables. A clear between two edges can cut a read, which writes no word, and
       the RAKE is in reset with it
   * - ``accumulate``, ``accumulate_3``, ``first``, ``pass2`` (slice)
     - the slice's ``rst_n``
     - drive the accumulator's enables and read address. A reset inside the macro's setup window can cut a read, which
       writes no word, or leave the word being written unknown at its own address, which registers without a reset
       hold. The first symbol of every block writes its words without reading them

The second table gives the registers that a reset clears at once and that registers at the memories' pins sample:

.. list-table:: Registers sampled at memory controls
   :header-rows: 1

   * - Registers
     - Reset
     - Reason
   * - ``u_core.u_rake.load_index*``, ``u_core.u_rake.load_issue``, ``u_core.u_rake.buf_rd_en``,
       ``u_core.u_sequencer.rake_start``, ``u_core.u_tap_memory.rake_rvalid``
     - ``rst_smp_n``
     - sampled by the RAKE's weight request and address and by its sample buffer read index, which drive reads
       alone. A clear between two edges can cut or misdirect a read, which writes no word, and the RAKE is in reset
       with them
   * - ``u_core.u_word_merge.armed``, ``u_core.u_word_merge.reading``, ``u_core.u_word_merge.sending``,
       ``u_core.u_tap_memory.est_rvalid``
     - ``rst_smp_n``
     - sampled by the estimate read's request and address, which drive a read alone. A clear between two edges can
       cut or misdirect that read, which writes no word, and a cut read is made again in full after the release
   * - ``u_est_transfer.address*``
     - ``rst_sys_n``
     - sampled by the estimate read's address when the request arrives. A clear between two edges can misdirect that
       read, which writes no word, and the receive FIFO drops its words because it is emptied by the same reset

The minimum reset length follows from the longest sequence that a reset of one domain sets off. A port reset reaches
each synchronizer that samples it within 8 ns, which takes it at the second edge of its clock after that, or at the
third where the reset came less than 8 ns before the first. After ``rst_smp_n`` falls, the read side takes it by 60.1
ns (8 ns and two ``clk_sys`` periods) and the write side by 40.1 ns (8 ns and two periods of ``clk_fs2``), and each
pointer is 0 a few nanoseconds later, once the clear has crossed its reset tree (about 5 ns on the layout). The write
side leaves reset no earlier than one sample period after the release (8.0 ns), so the reset must last about 57 ns
for the read pointer to be 0 first. After ``rst_sys_n`` falls, the read pointer is 0 at once and the write side takes
the reset by 40.1 ns. The read side leaves reset no earlier than one ``clk_sys`` period after the release (26.0 ns), so
that reset must last about 19 ns. A rate switch already under way when a reset falls stops the sample clock for about
50 ns, which delays the write side by as much. After a joint reset the narrow-rate gate closes through its own
stages, up to two periods of ``clk_fs2`` (32.1 ns) later than stages cleared at once would, which raises the need to
about 101 ns. Every other pipeline and handshake clears at once with its own domain's reset, or at the next sample
edge. The minimum of 210 ns leaves about 109 ns over that.

Every crossing is a listed scheme:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - receive FIFO pointers
     - both
     - Gray-coded pointers, through three stages into the other side
   * - receive FIFO words
     - sample to system
     - written before the pointer that covers them, read after it
   * - register copy request and acknowledge
     - both
     - toggles through two-stage synchronizers
   * - register copy data
     - system to sample
     - held stable from the request until its acknowledge
   * - ``RX_EN``
     - system to sample
     - level through a two-stage synchronizer
   * - estimate read request, address and acknowledge
     - both
     - four-phase handshake, request held until the fourth word enters the output stage, address held stable
   * - resets into the other domain
     - both
     - two-stage synchronizer, asserted at an edge of the receiving clock

Every crossing is bounded by a maximum delay of 8 ns, counted to the clock edge at the receiving register, and each
reset port by 8 ns to the clear pins of its own domain's synchronizers and to the data pins of the synchronizers that
sample it. The timing stops at a synchronizer's clear pin, so a reset's path on from there through the clear of the
synchronizer and its reset tree is not bounded as a whole. Nothing in the order above relies on that path. The paths
from a cross-reset synchronizer's clock pin through the clears of the register copy to the receiver's data registers
are longer than a sample period at the slow corner (R20-2 in the design review), and reach only registers of a receiver
that the same edge stops.

Timing budgets
--------------

At the slow corner a stage has 8.013 ns less 0.241 ns of uncertainty, the 5% derate and setup, so logic is planned to
6.5 ns. The SRAM read takes 5.3 ns to its data pins, so read data go straight into a flop beside the macro. The SRAM's
data and mask pins need 1.03 to 1.05 ns of hold at the slow corner and its address pins 0.85 ns, so each data pin gets
about 0.75 ns of delay cells beyond a flop's clock-to-output. ADC capture hold is the tightest check: the data are
held 0.3 ns after the edge at the pin, while the capture flop sees that edge one insertion delay later, so the capture
flops sit next to the pins and the 64 inputs are delayed for hold at the fast corner.

Floorplan
---------

The slice is a 3:2 rectangle at 52% utilization of its synthesized cells and macro. The accumulator macro lies along
the north edge with its pins facing south into the logic, the delay line and adder trees fill the middle, and all
signal pins and the clock pin are on the south edge. Release 1.3 draws it for the netlist of release 1.2 (10,370
synthesized cells with the macro, 307,771 um2): a core of 941.28 x 627.48 um (166 rows) at 52.1%, and a die of 952.56
x 635.04 um, with margins of 3.78 um above and below the core and 5.28 and 6.00 um west and east of it. Releases 1.0
to 1.2 kept the die of 912.87 x 608.58 um drawn from the first synthesis (280,750 um2 at 51.8%), which the delay line
of release 1.2 filled to 56.8%.

The placer sets out the slice's logic by itself. It gathers each set of eight taps round the registers of its adder
tree group and keeps each tap's select beside the adders it feeds, while the rows, whose outputs change once in 120
cycles, spread. Regions that held each tap's rows and select together, or each tree group, or the bank registers at
the centre, all made the wires longer and the adder trees' power larger (``runs/corr_slice_line_placement.rst``).

The top places the four slices in one row along the north, west to east in phase order, with channels of at most 40
um, so that every slice faces the band of top logic below it. The band holds, from west to east, the ADC corner (clock
muxes, capture, DC removal, reset synchronizers), the sample-buffer macros in a row along the south edge with their
pins facing north, the peak detector under the middle slices, then the tap memory, RAKE, command decoder, registers
and FIFO at the east end beside the MAC pins. The ADC pins lie on the south edge within 250 um of the southwest
corner, the clock pins at that corner, and the MAC pins on the east edge. The 64 capture flops sit in a strip of 300 x
60 um above the ADC pins, since a pin has no diffusion behind it and a long wire to its first gate breaks the antenna
ratio.

The chip is built for release 1.3's pins, so both levels keep them exactly from release 2.0 on, with the outlines
given here. Each level's floorplan places every signal pin from its pin table (``flow/rxbb_pins.csv``,
``flow/corr_slice_pins.csv``), which holds the name, edge, layer and rectangle of each pin and the die and core.
``make pin-tables`` writes the tables from release 1.4's abstracts, whose pins are release 1.3's, and checks them
against release 1.4's routed DEFs. It is not part of the build. The floorplan stops if a port has no row, a row has no
port, or the die or the core differs from the table. The supply pins are not in the tables, because they are the
TopMetal1 and TopMetal2 straps of the power grid, which places them where release 1.3 had them. The floorplan checks
of both levels compare every signal pin, the die and the core with the table.

The top die is 4,186.56 x 1,081.08 um. Its width is set by the south row: the ADC corner of about 450 um, four
sample-buffer macros of 703 um and the tap memory of 784 um with their halos, which also covers the row of four slices
(3,929.04 um with three channels of 39.60 um, the slices standing on the 0.48 um site grid). Its height is the slice
height, a band of 400.68 um below it and a margin of 22.68 um above and below. The band is taller than the first 268
um because the band overflowed in global routing at the placement density that the shorter band needed. Its logic
fills 34% of the band's free rows and is placed at a density of 0.45: at 0.35 the placer spread every unit along the
whole band, and paths of one cycle in the sequencer and the peak detector ran 1.2 to 1.3 mm out and back. The peak
detector is placed where its connections pull it, because a fence under the middle slices pulled the sample-buffer
read flops away from their macros and cost 4.6 ns of setup. Every load of the ``clk_fs`` and ``clk_fs2`` pins, the
rate mux among them, is fixed beside the pins, because 446 um of wire on the ``clk_fs`` net stretched the rise against
the fall by 15 ps, more than the pulse margin.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for changes in metal alone. They stand in clusters of one mix, chosen from what a late
fix most often needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Serves
   * - ``sg13g2_inv_2``
     - 2
     - a signal of the wrong polarity, or the complement of an enable
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - a condition added to an enable or a select, and with the inverters any small function
   * - ``sg13g2_a21oi_1``
     - 1
     - a term added to an existing condition, such as a clear that overrides a load
   * - ``sg13g2_mux2_1``
     - 1
     - a choice between the old and a new value, or a hold
   * - ``sg13g2_buf_2``
     - 1
     - drive for a new wire as long as the cluster spacing, or a split load
   * - ``sg13g2_dfrbp_1``
     - 1
     - a missing register bit or an extra pipeline stage
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 and 1
     - the constant inputs of the cluster

A cluster takes 44.64 um of row, 168.7 um2. The nand2 inputs are tied high and every other input low, so that a nand2
or a nor2 becomes an inverter when one of its pins is moved. A tie cell drives at most eight inputs, the fanout limit
of the constraints, which gives a cluster two ``sg13g2_tielo`` for its 16 low inputs and one ``sg13g2_tiehi`` for the
4 high ones. Every output is left open. A spare is named after its cluster's grid column and row, its cell and its
index in the cluster (``spare_3_1_nand2_2_0``), and a tie cell ``spare_3_1_tie_low_0``, so that an ECO finds them by
the prefix ``spare_``.

The spare flop's clock, data and reset inputs are tied low. It is then no sink of the tree, takes no tree buffer,
draws no clock power and adds nothing to the skew, and its output holds 0. An ECO that uses it connects ``CLK`` to the
nearest leaf net of the tree and ``RESET_B`` to its domain's reset, and the ECO's timing run judges the leaf that
gains the load. The spare flops are kept out of the scan chains. The chains are stitched in global placement, before
the spares exist, and a spare flop holds no state of the design, so a chain through it would test nothing, while its
tied clock could not shift it. A spare flop that an ECO takes into the function stays out of the chains, as the
synchronizers do, unless the ECO stitches it in.

Every spare cell but the flop, and every tie cell, is marked dont_touch, so that repair neither resizes nor removes
it. The flops are left unmarked, since the tree builder stops on a flop marked so. Repair leaves them alone anyway,
because their inputs are constant and their outputs open.

Every placed logic cell must have a cluster within 150 um, counted as the Manhattan distance from the cell's centre
to the mean position of the cluster's cells. A grid of tiles over the core holds one cluster a tile, at the point of
its rows nearest the tile's centre, so that a cell of the tile lies at most half the tile's width plus half its
height from its cluster. Tiles are drawn to about 140 um of that, which leaves 10 um for the legalizer: it sets a
cluster's cells up to about 21 um from their centre, in two lines of cells in neighbouring rows. A tile without rows
gets no cluster, and a row piece narrower than a line of the cluster takes one if it holds the widest cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Tile (um)
     - Tiles
     - Reach at a tile's corner (um)
     - Clusters
     - Spare and tie cells
     - Area (um2)
   * - ``corr_slice``
     - 941.28 x 627.48
     - 156.88 x 125.50
     - 6 x 5
     - 141.2
     - 26
     - 260 and 78
     - 4,387
   * - ``rxbb``
     - 4,146.24 x 1,035.72
     - 148.08 x 133.56
     - 28 x 8
     - 140.8
     - 70
     - 700 and 210
     - 11,812

The slice loses the four middle tiles of its top row to the accumulator macro and its 20 um halo, and the two corner
clusters of that row stand in the rows beside the macro. The top's tile rows are a third of the band, so that two rows
of 28 clusters stand above the south macros. Below them the ADC corner takes three clusters and the 19.7 um gap
between the last sample-buffer macro and the tap memory one, and the pocket east of the slices takes ten, in two
columns. The block holds 2,262 spare and tie cells (1,740 spares), about 3% of its placed cells. They are not in the
synthesized netlist, so the slice's starting utilization stays at 52.1%, while its placed utilization rises by 0.7
points.

The cells are set out in the detailed placement stage of each level, after the port buffers and the repair of slew,
load and fanout (and at the top after setup repair and the tie fanout), and before legalization and the clock tree.
A cluster that falls in a placement region joins that region's group. ``make corr_slice-check-floorplan`` and ``make
rxbb-check-channels`` count the spares by type apart from the design's own cells, hold every cluster to the mix and
every spare input to a tie of its cluster, and fail when a logic cell lies farther than 150 um from every cluster.

Power grid
----------

The slice has Metal1 rails, Metal5 straps that also cross the macro's Metal4 supply pins, and TopMetal1 straps that are
its supply pins. The top has its own Metal5 and TopMetal1 straps over the band and its macros, and TopMetal2 straps over
the whole die that join the slices' TopMetal1 pins. The 3% static drop is shared as 1.5% in the slice and 1.5% in the
top, since the drops add. ``VDDARRAY`` is joined to VDD.

Clock tree
----------

One tree behind the rate mux feeds the band and the four slice clock pins. It runs as a trunk along the band with a
tap below each slice and is balanced against the latency that each slice view reports, so that insertion from the
corner pins stays at or below 4.6 ns and skew across the sample domain, slices included, at or below 0.6 ns in both
rates. The system domain has its own small tree at the east end.

Scan and clock gating
---------------------

Every flop is a scan flop, except those of the rate mux's synchronizers and the reset synchronizers, which are kept
out of the chains so that shifting never disturbs the clock select or a reset. The top has eight chains, chains
``2s`` and ``2s + 1`` running through slice ``s``, and the top's own flops are shared among the eight by clock tree,
with a lockup latch wherever a chain passes from one tree to the other. Each top-level scan output is gated with
``scan_mode``, so that it reads 0 in functional mode rather than the unreset last flop of its chain.

Every clock gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so every gate is open in shift.

.. list-table::
   :header-rows: 1

   * - Gate
     - Opens for
   * - slice clock gate
     - a run or a result in flight; the delay line's write position, the adder trees and the accumulator datapath
   * - delay-line row, 120 a slice
     - the write of its row
   * - bank input register, 4 a slice
     - the word one write ahead of its bank
   * - memory read register, one a memory
     - the cycle after a read (the macro holds its output between reads)
   * - sequencer block bounds, 3
     - the first word, the last word and the RAKE start word, each when it is taken
   * - estimate word of the receive stream
     - a word of the channel estimate from the tap memory
   * - RAKE fingers, register banks, receive output
     - as before release 1.2

Size
----

The plan gave about 15,000 cells a slice and 16,000 of the top's own, about 76,000 placed cells in all. The first
synthesis of the complete slice gave 7,937 cells (2,660 registers, 280,750 um2 with its macro), and the complete top
about 14,000 of its own, so the planned size is corrected to about 8,000 cells a slice and 14,000 for the top's own
logic, near 46,000 in all before placement. Nothing was padded or cut to reach the old figure. The slice was placed at
913 x 609 um up to release 1.2 and at 953 x 635 um from release 1.3, not the planned 1,030 x 690 um. The RAKE
finger count ``RAKE_FINGERS`` (2 to 6) brings the total nearest 76,000 at its largest value, so it is 6. Each finger
adds about 390 cells.

In release 1.2 the slice synthesizes to 10,388 cells (2,715 registers, 307,701 um2 with its macro), because the rows
of the delay line need the 4-to-1 select and 124 clock gates that the moving line did not. Release 1.2 kept the
outline of release 1.1, so its slice started at 56.8%. Release 1.3 redraws the slice at 52.1% of that netlist, at
952.56 x 635.04 um, and the top around it.

Release 2.4 keeps both outlines. The slice synthesizes to 10,372 cells and starts at 52.1%, and the top synthesizes
to 14,978 cells (3,591 registers). Without buffers and ties, the synthesized netlists of both levels hold 54,936
cells. With the buffers, the clock trees and the spare cells, the block places 78,702 cells, 13,186 in each slice and
25,958 in the top (``make signoff`` run of ceb4631).

Power
-----

Power is sign-off's figure for the workload run of each level's testbench (full rate, typical corner), on the routed
layout with extracted parasitics, each slice counted with its own run. Release 1.1 drew 153.7 mW, of which 15.4 mW a
slice went to the moving delay line. Release 1.2 writes each word once, clocks the memories' read registers only
after a read and gates the sequencer's block bounds and the estimate word. ``runs/power_by_unit.rst`` gives each
unit's share per step. The block's bound is 115 mW and the slice's 20 mW, both goals of the sign-off configurations.
Release 2.4 draws 96.44 mW for the block and 18.16 mW for a slice on its own workload (``make signoff`` run of
ceb4631).

RTL freeze
----------

Release 2.0 lifts the freeze of release 1.2, which releases 1.3 and 1.4 kept, for the reset faults R14-1 to R14-19
of the design review, whose fixes release 1.4 carried as a patch on the routed top, and for R14-13, which needed a
change to the reset scheme itself. The RTL of release 2.0 is frozen as of the commit that the README names for it.
Release 1.1 was frozen as of 1a0cc3e and release 1.2 as of 8562c85. The frozen outlines of release 1.3, which release
2.0 keeps with every pin, are the slice die of 952.56 x 635.04 um and the top die of 4,186.56 x 1,081.08 um. Releases
1.0 to 1.2 had the slice die of 912.87 x 608.58 um and the top die of 4,186.56 x 1,054.62 um. A later change to the RTL needs a reason from a report,
a review or a failing test.

Release 2.3 lifts the freeze of release 2.0 for two receiver faults: the noise sum of a block that a stop cut short
(``corr_noise``) and the tap memory's controls under ``rst_smp_n``. Its RTL holds the two changes to ``rate_clock_mux``
that releases 2.1 and 2.2 made in metal alone (R20-3 and R21-3), and both levels are laid out again. The RTL of
release 2.3 is frozen as of the commit that the README names for it. The patches in ``eco/`` and the ECO stages of
releases 2.1 and 2.2 (``flow/rxbb_eco.mk``) stay in the tree, outside the build, and run at f7bb7b5.

Release 2.4 lifts the freeze of release 2.3 for the registers that the tap memory's write enable and address sample,
which now take ``rst_smp_n`` at a sample edge (R24-1). The slice's RTL is unchanged, and the top is laid out again.
The RTL of release 2.4 is frozen as of the commit that the README names for it.
