Interface
=========

Manresa-RXBB is seen from outside through its ADC port, two MAC streams, two resets, four clocks and the scan pins.
This manual gives what is seen at those ports and in the registers, fully enough to verify the block from them.
How the results are computed is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_fs``
     - in
     - 1
     -
     - 124.8 MHz ADC word clock, full rate
   * - ``clk_fs2``
     - in
     - 1
     -
     - 62.4 MHz ADC word clock, narrow rate
   * - ``clk_sys``
     - in
     - 1
     -
     - 38.4 MHz system clock from the MAC, asynchronous to the others
   * - ``clk_scan``
     - in
     - 1
     -
     - 25 MHz scan shift clock
   * - ``rst_smp_n``
     - in
     - 1
     - asynchronous
     - reset of the sample domain, active low
   * - ``rst_sys_n``
     - in
     - 1
     - asynchronous
     - reset of the system domain, active low
   * - ``adc_data``
     - in
     - 64
     - sample clock
     - four samples a clock, sample ``p`` in ``[16p+15:16p]``, I in the low byte and Q in the high byte
   * - ``cmd_data``
     - in
     - 16
     - ``clk_sys``
     - command stream word
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_sys``
     - command word offered
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_sys``
     - command word accepted when ``cmd_valid`` and ``cmd_ready`` are high at a rising edge
   * - ``rx_data``
     - out
     - 32
     - ``clk_sys``
     - receive stream word
   * - ``rx_valid``
     - out
     - 1
     - ``clk_sys``
     - receive word offered
   * - ``rx_ready``
     - in
     - 1
     - ``clk_sys``
     - receive word taken when ``rx_valid`` and ``rx_ready`` are high at a rising edge
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` for every flop
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_scan``
     - scan chain outputs

The sample clock is ``clk_fs`` or ``clk_fs2``, as the rate register selects. The ADC data are sampled on its rising
edge. Samples are two's complement. A sample's index is ``n = 4m + p`` for word ``m`` and phase ``p`` (0 to 3).

The two streams follow the usual valid and ready rules. A word, once offered, is held with its valid high until it is
taken. The block never lowers ``cmd_ready`` and raises it again in a way that loses an accepted word.

Word index
----------

Every ADC word has an index, counted by a 40-bit counter that wraps. The word captured at the third rising edge of
the sample clock after ``rst_smp_n`` rises has index 0, and each later word one more. Word indices are used in the
status words and in the timestamp. They do not depend on the rate.

Command stream
--------------

The MAC sends packets of 16-bit words. Bit 15 marks a header, and a data word never sets it.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1
   * - 14:12
     - opcode
   * - 11:8
     - ignored
   * - 7:0
     - address

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Words that follow
     - Action
   * - 1
     - ``WRITE``
     - one data word, bits 14:0 the value
     - write the register at the address
   * - 2
     - ``READ``
     - none
     - send the register's value as a register word
   * - 3
     - ``EST_READ``
     - none
     - read word ``address`` of the tap memory and send it as four estimate words
   * - 0, 4 to 7
     - reserved
     - none
     - the header is taken and ignored

A data word that arrives with no ``WRITE`` waiting for it is discarded. A header that arrives while a ``WRITE`` waits
for its data word drops that write and is decoded. After ``rst_sys_n``, words are discarded until a header arrives, so
the rest of a packet cut by the reset is never taken as a header.

A ``WRITE`` takes effect in the register at the edge that accepts its data word. A ``READ`` holds ``cmd_ready`` low
until its register word has entered the receive stream's output stage. An ``EST_READ`` holds ``cmd_ready`` low until
its fourth estimate word has entered the output stage and the sample domain's acknowledge has come back and gone
again. A ``READ`` returns the register's value after every
write that was accepted before it.

Receive stream
--------------

Every receive word carries a tag in bits 31:28.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Bits 27:0
   * - 1
     - soft symbol
     - 27:16 data symbol number (0 for the first after the SFD), 15:0 soft value, signed
   * - 2
     - timestamp, low
     - 27:0 timestamp bits 27:0
   * - 3
     - timestamp, high
     - 27:12 zero, 11:0 timestamp bits 39:28
   * - 4
     - status
     - 27:24 event, 23:0 as the event table gives
   * - 5
     - register
     - 27:24 zero, 23:16 address, 15 zero, 14:0 value
   * - 6
     - estimate
     - 27:20 tap memory address, 19:18 lane ``p``, 17:16 zero, 15:8 Q, 7:0 I (two's complement)

Tags 0 and 7 to 15 are never sent.

.. list-table:: Status events
   :header-rows: 1

   * - Event
     - Name
     - Bits 23:0
   * - 1
     - ``DETECT``
     - 23:9 index of the block's first correlated word, bits 14:0; 8:0 peak lag
   * - 2
     - ``ESTIMATE``
     - 23 tap memory buffer; 22:16 window start group; 15:9 first path group offset; 8:7 first path lane; 6:0 zero
   * - 3
     - ``FINGER``
     - 23:21 finger number; 20:9 zero; 8:0 finger offset ``4u + p`` from the window start
   * - 4
     - ``SFD``
     - 23:12 zero; 11:0 demodulated symbol number of the last SFD symbol
   * - 5
     - ``SFD_TIMEOUT``
     - 23:12 zero; 11:0 the timeout in symbols
   * - 6
     - ``END``
     - 23:8 zero; 7:0 receive words dropped since the detection, the ``DETECT`` word included, saturated at 255
   * - 7
     - ``ABORT``
     - zero

The order of the words of one packet is ``DETECT``, ``ESTIMATE``, one ``FINGER`` word for each finger (finger 0
first), ``SFD``, timestamp low, timestamp high, one soft symbol for each data symbol in order, and ``END``. A reception
that finds no SFD sends ``SFD_TIMEOUT`` in place of everything from ``SFD`` on. Clearing ``RX_EN`` while the
receiver is not idle, also while it searches, sends ``ABORT`` in place of the rest. A clear accepted after the latest
start given in Registers always sends it.

Words from the receiver keep the order of their events. Estimate words of an ``EST_READ`` follow in lane order 0 to 3
and are written into the receive FIFO in cycles when the receiver writes no word, so they may fall between the
words of a packet. A register word goes into the output stage ahead of any word waiting in the receive FIFO from the
edge after the one that accepts its ``READ``. Beyond these rules the order of register words, estimate words and
packet words is free.

The receive FIFO holds 16 words. When it is full, a soft symbol, timestamp or status word that the receiver produces
is dropped and counted for the ``END`` word. Estimate words are never dropped; they wait for room.

Registers
---------

Registers are 15 bits wide or less, written and read over the command stream, and held in the system domain. A
write keeps the bits that the register has and drops the others, except where the table gives a range: there the
whole 15-bit value is clipped to the range. Bits that a register does not have read as 0. A write to a read-only or
unused address is ignored, and a read of an unused address returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - 14:0
     - read
     - 0x5231
     - block identifier
   * - 0x01
     - ``CTRL``
     - 0 ``RX_EN``, 1 ``RATE``, 2 ``DC_EN``
     - read, write
     - 0x4
     - receiver enable; 0 full rate (``clk_fs``), 1 narrow rate (``clk_fs2``); DC removal enable
   * - 0x02
     - ``CODE_LO``
     - 14:0
     - read, write
     - 0x4D21
     - code bits 14:0
   * - 0x03
     - ``CODE_MID``
     - 14:0
     - read, write
     - 0x5D8F
     - code bits 29:15
   * - 0x04
     - ``CODE_HI``
     - 0
     - read, write
     - 0x0
     - code bit 30
   * - 0x05
     - ``BLOCK_N``
     - 6:0
     - read, write
     - 8
     - symbols a block, 2 to 64; a write below 2 stores 2 and one above 64 stores 64
   * - 0x06
     - ``ACC_SHIFT``
     - 2:0
     - read, write
     - 0
     - right shift of the correlator output before accumulation
   * - 0x07
     - ``DET_FACTOR``
     - 7:0
     - read, write
     - 32
     - detection factor
   * - 0x08
     - ``FP_FACTOR``
     - 7:0
     - read, write
     - 64
     - first-path threshold as a fraction of the peak, in 1/256
   * - 0x09
     - ``WIN_BACK``
     - 6:0
     - read, write
     - 16
     - window start, in lag groups before the peak; a write above 123 stores 123
   * - 0x0A
     - ``SOFT_SHIFT``
     - 3:0
     - read, write
     - 8
     - right shift of the combined symbol
   * - 0x0B
     - ``SFD_PATTERN``
     - 7:0
     - read, write
     - 0x35
     - signs of the eight SFD symbols, bit 7 the first sent, 1 for a positive symbol
   * - 0x0C
     - ``PAYLOAD_LEN``
     - 11:0
     - read, write
     - 16
     - data symbols a packet, 1 to 4095; a write of 0 stores 1 and one above 4095 stores 4095
   * - 0x0D
     - ``SFD_TIMEOUT``
     - 7:0
     - read, write
     - 64
     - symbols the RAKE demodulates while it looks for the SFD
   * - 0x0E
     - ``FINGERS``
     - 2:0
     - read
     - ``RAKE_FINGERS``
     - number of RAKE fingers
   * - 0x0F
     - ``SCRATCH``
     - 14:0
     - read, write
     - 0
     - no function

The code bit ``k`` is chip ``k`` of the preamble code. A 0 stands for +1 and a 1 for -1.

The receiver takes a copy of every register but ``RX_EN`` only while it is idle, so a change never reaches a
reception in progress. The receiver searches again after ``END`` without going idle, so a write made while ``RX_EN``
is 1 reaches it only after ``RX_EN`` has been cleared and set again, or after ``rst_smp_n``. ``RX_EN`` itself is seen
at once: clearing it stops a reception, which then sends ``ABORT``. Setting it starts the receiver only once the copy
holds that write and every write accepted before it. The receiver then leaves idle by the fourth rising edge of the
sample clock after the tenth rising edge of ``clk_sys`` that follows the edge accepting the setting write's data
word, or after the twelfth at narrow rate (292.5 ns and 376.6 ns at most), and, where the copy applies a new
``RATE``, within 542.9 ns from full to narrow rate or 440.7 ns from narrow to full rate, provided that no other write
is accepted before then. These counts allow each synchronizer on the way one edge more than its two stages, because
a change can reach it just after the edge that would otherwise take it. A write accepted before then may or may not
reach the reception, and one that does delays the start in the same way.

Rate switching
--------------

The rate changes only while the receiver is idle. The MAC clears ``RX_EN``, writes ``RATE`` and sets ``RX_EN``
again. While idle the receiver applies the new rate, which stops the sample clock, and it starts no reception until
16 cycles of the new clock have passed. The longest time between two rising edges of the sample clock in a switch is
44.1 ns from full to narrow rate and 28.1 ns from narrow to full rate. The word index counts captured words, so the
stop moves it against time. Both ADC clocks must run whenever
the block is out of reset. The sample clock never shows a high or low pulse shorter than 4.0 ns.

This holds under every reset sequence. A reset of both domains, at any phase of either ADC clock and during any
step of a switch, closes the narrow-rate gate at a falling edge of ``clk_fs2``, so the last narrow-rate pulse is whole,
and the full-rate clock returns through the same sequence as a switch, at most 52.1 ns after the resets fall. A joint
reset during a switch can stop the sample clock for up to 56.1 ns. Two resets that meet only for a moment act in the
same way. After power-up the sample clock is undefined, and can show short pulses, until both resets have been low
together for 40 ns.

Resets
------

Each reset is asserted asynchronously and must stay low for at least 210 ns (eight cycles of ``clk_sys``, more than
three of ``clk_fs2``). Both ADC clocks and ``clk_sys`` must run during a reset, and ``clk_fs2`` also closes the
narrow-rate gate after a reset of both domains. A reset clears its own domain at
once and reaches the other domain only at that domain's clock edges. Each domain samples the other reset through a
two-stage synchronizer, which the reset reaches within 8 ns of the clock edge at the synchronizer. The other domain
therefore takes the change at the second rising edge of its clock after it, or at the third where the change comes
less than 8 ns before the first. Release is synchronized in each domain in the same way. The edges below are
counted in that sense.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_smp_n`` alone
     - The receiver stops at once and returns to idle, and its copy of the registers, ``RATE`` aside, returns to the
       reset values. The command and receive streams go on as before up to the second rising edge of ``clk_sys``
       after the fall, and a command word accepted at or before that edge is decoded as usual. At that edge
       ``cmd_ready`` falls. A receive word that enters the output stage at or before that edge is offered and stays
       until it is taken, and no word enters it after that edge until the release. The receive FIFO is emptied, its
       read side at that edge and its write side at the second or third sample clock edge after the fall. The
       registers keep their values, and the receiver takes a new copy of them before it can start. The tap memory keeps its contents, but for
       up to two words of the buffer that a pass 2 cut by the reset was writing, which can take other data, and the
       next estimate goes to tap memory buffer 0. The sample buffer keeps its contents but for up to one word in each
       bank: a reset that falls within the macros' setup time before a sample edge can cut the word being written
       and write one at an address that mixes the bits of the write index with those of its reset value. The
       receiver writes every word again before it reads it. The sample clock keeps its rate, and
       the word index restarts at 0.
   * - ``rst_sys_n`` alone
     - Every register returns to its reset value at once, ``cmd_ready`` and ``rx_valid`` fall, ``rx_data`` clears,
       and the command decoder waits for a header. A ``READ`` or ``EST_READ`` whose words were not taken before the
       fall sends nothing. The sample domain takes the reset at the second rising edge of the sample clock: ``RX_EN``
       clears there, so a reception in progress stops, and its ``ABORT`` word is dropped. The receive FIFO is emptied
       on both sides. The sample clock keeps its rate until the receiver is idle and has taken the new copy of
       ``RATE``, which is full rate.
   * - both together
     - Everything above, and the rate mux returns to full rate.

After the release of either reset, ``cmd_ready`` rises at the third rising edge of ``clk_sys`` after the rise, unless
a ``READ`` or ``EST_READ`` accepted before it still holds it low, and the first command word can be accepted at the
next edge. Receive words are offered again from that third edge. A ``READ`` whose register word has not entered the
output stage when ``cmd_ready`` falls for ``rst_smp_n`` sends it after the release.

An ``EST_READ`` that the system domain has accepted outlives ``rst_smp_n``. If its fourth estimate word has not
entered the output stage by the edge at which ``cmd_ready`` falls, the read is made again in full after the release,
and it holds ``cmd_ready`` low until then. The words of the cut read that entered the output stage by that edge are
sent, so the MAC may see lanes 0 to ``k`` of an address and then lanes 0 to 3 of the same address. It tells the repeat
by the lane field going back to 0. An ``EST_READ`` accepted after ``rst_smp_n`` fell but before ``cmd_ready`` falls is
made after the release in the same way.

No command word is lost or taken twice, and no receive word is lost, by a reset of either domain, except those the
table drops. Estimate words are sent twice only as the paragraph above states.

Release 1.3 cleared ``cmd_ready``, the receive FIFO's read side and the handshakes between the domains at the fall of
either reset, wherever it came in the cycle of the other domain's clock, and dropped an ``EST_READ`` cut by
``rst_smp_n``.
