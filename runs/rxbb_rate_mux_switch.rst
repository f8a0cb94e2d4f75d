Rate mux switching through the register path
============================================

The switching simulation of the rate mux now drives every switch as the MAC does, on the whole
routed netlist of the top, and judges the narrowest pulse at the root of the sample clock tree as
well as at the rate mux output. On the routed top of 2026-12-23 (``build/rxbb/final.odb`` with
``build/rxbb/final.spef``) it fails at the slow corner, where the tree root shows low pulses of
3.9921 ns in steady full rate.

How a switch is driven
----------------------

The earlier simulation cut the rate mux, its synchronizers and the receiver's copy of ``RATE``
out of the netlist and drove the input of the copy flop directly. It never ran the command
decoder, the register copy handshake or the receiver's idle condition, and it judged only the
rate mux output (``u_rate_mux.u_out_buf.u_inv/Y``).

The simulation now runs the whole netlist written from the routed database, with delays at the
slow, typical and fast corners, each with its minimum and its maximum values. The four slices
run as their RTL, because the receiver only has to leave idle and return to it. Every switch
is a ``WRITE`` of ``CTRL`` on the command stream with the new ``RATE`` and ``RX_EN`` clear, offered
at the falling edge of ``clk_sys`` under valid and ready. The write then passes the register copy
handshake into the sample domain, and the receiver applies the select while idle (Interface,
Rate switching). After each switch the testbench checks the outcome at the ports:

1. a ``READ`` of ``CTRL`` returns the rate that the registers must hold,
2. after 600 ns a settled window of 600 ns opens, in which ``RX_EN`` is set with that rate, and
   every pulse at both points must be half the period of that rate within 0.1 ns,
3. ``RX_EN`` is cleared and the ``ABORT`` status word (``0x47000000``) must arrive on the receive
   stream, which shows that the receiver left idle at the new rate and stopped.

Each run is one lane, a phase of ``clk_fs2`` against ``clk_fs`` from the same 24 phases as before,
with ``clk_sys`` at a phase of its own. A lane makes 73 such steps:

.. list-table::
   :header-rows: 1

   * - Steps
     - Count a lane
     - Expected rate
   * - joint reset from an unknown state
     - 1
     - full
   * - live switches, two each way
     - 4
     - the new rate
   * - ``rst_smp_n`` alone during a switch, 8 offsets each way
     - 16
     - the new rate
   * - ``rst_sys_n`` alone during a switch, 8 offsets each way
     - 16
     - full
   * - both resets during a switch, 4 offsets each way, every other one staggered by 37.3 ns
     - 8
     - full
   * - a second write that reverses the first, 1 to 4 idle cycles of ``clk_sys`` after it
     - 8
     - the old rate
   * - live switches that restore the starting rate between the steps above
     - 20
     - the new rate

Every reset is 210 ns long, the minimum that Interface, Resets gives. The reset is asserted
between 13 ns and 324 ns after the edge that takes the write, at offsets 39 ns apart (78 ns
for both resets), and each lane shifts them by a twenty-fourth of that step. Over the 24 lanes
a reset of one domain is asserted and released about every 1.6 ns across the handshake, the
switch and the copy that follows the reset, and a joint reset about every 3.3 ns. The first command after each reset is offered as the reset ends
and is taken at the first edge with ``cmd_ready`` high.

What is judged
--------------

A run fails, with a non-zero exit and no PASS line, when a high or low pulse under 4.0 ns shows
at the rate mux output or at the tree root (``u_smp_scan_mux.u_cell/X``), when an unknown level
shows at either point or on ``cmd_ready``, ``rx_valid`` or a valid ``rx_data``, when a settled
window shows a pulse off its rate, when the ``ABORT`` or ``CTRL`` word is missing or wrong, or
when a command word is not taken within 80 cycles of ``clk_sys``. Two changed copies of the
testbench were run once to see that these checks fail: with a settled window of 10 ns, every
step missed its ``ABORT`` word (73 of 73), and with full rate no longer expected after
``rst_sys_n`` alone, the 8 switches to narrow rate with that reset failed on the ``CTRL`` word and
on 282 pulses off the settled rate at each point.

Figures
-------

``make rate-mux-switch`` before the change and after it, on the same database and SPEF,
2026-12-23. Narrowest high and low pulse in ns, the lower of the minimum and maximum delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, rate mux output
     - Before, scan mux output (not judged)
     - After, rate mux output
     - After, tree root
     - After, result
   * - slow
     - 4.0052 / 4.0066
     - 4.0182 / 3.9921
     - 4.0052 / 4.0066
     - 4.0182 / 3.9921
     - FAIL
   * - typical
     - 4.0071 / 4.0052
     - 4.0089 / 4.0022
     - 4.0071 / 4.0052
     - 4.0089 / 4.0022
     - PASS
   * - fast
     - 4.0039 / 4.0088
     - 4.0076 / 4.0052
     - 4.0039 / 4.0088
     - 4.0076 / 4.0052
     - PASS

Before the change, each corner counted about 39,000 enable edges of the mux gates and 12,096
resets, and the target took 26 s. After it, each corner and delay value made 1,920 rate writes
and 960 resets (384 of ``rst_smp_n`` alone, 384 of ``rst_sys_n`` alone and 192 joint) in 1,752
checked steps. No step failed its read-back, settled window or ``ABORT`` word. The longest
time from the edge that takes a write to the end of the first period of the new rate at the
tree root was 127.1 ns. The narrowest pulses while a rate was settled were 8.0006 ns in narrow
rate and the figures of the table in full rate. The target took 5 min 7 s with three
simulations at once.

.. code-block:: text

   tree root: low pulse of 3.9921 ns ending at 814.0848 ns
   corner  delays  mux under 4.0  root under 4.0  unknown  not complete  no ABORT  wrong words  commands stuck  result
     slow     min              0          253508        0             0         0            0               0    FAIL
     slow     max              0          253555        0             0         0            0               0    FAIL
   RATE MUX SWITCH FAIL

The mux path itself is unchanged and the figures at its output are the same as before. The low
pulse at the tree root is short in steady full rate, not in a switch. The scan mux
(``sg13g2_mux2_1``) drives 55 fF of wire to the first buffer of the tree, 421 um east and 79 um
south of it, and at the slow corner its fall from ``A0`` takes 13.0 to 14.5 ps longer than its
rise:

.. code-block:: text

   (IOPATH A0 X (0.4010::0.4070) (0.4155::0.4200))

That takes the 4.0065 ns half period of ``clk_fs`` to 3.9921 ns.

On the balanced clock path
--------------------------

The clock path was then mended in the floorplan (`Sample clock at the tree root
<rxbb_tree_root_pulse.rst>`_). The same target on the routed, extracted top of commit f24afb4
passed at every corner:

.. code-block:: text

   corner  delays  lanes  mux high  mux low  root high  root low  switches  resets  longest switch
     slow     min     24    4.0051   4.0079     4.0070    4.0060      1920     960           126.9
     slow     max     24    4.0046   4.0084     4.0042    4.0088      1920     960           127.0
      typ     min     24    4.0068   4.0062     4.0101    4.0029      1920     960           126.4
      typ     max     24    4.0067   4.0063     4.0081    4.0049      1920     960           125.8
     fast     min     24    4.0033   4.0097     4.0056    4.0074      1920     960           126.3
     fast     max     24    4.0049   4.0081     4.0059    4.0071      1920     960           126.3
   RATE MUX SWITCH PASS

The narrowest pulse is 4.0033 ns at the rate mux output and 4.0029 ns at the tree root, both at
the typical or fast corner in full rate; in narrow rate no pulse is under 8.0059 ns.

Release 1.1
-----------

The layout without the project's diode stages (``make signoff`` on a clean checkout of commit
1eb006a) moved the tree root's pulses by at most 0.1 ps:

.. code-block:: text

   corner  delays  lanes  mux high  mux low  root high  root low  switches  resets  longest switch
     slow     min     24    4.0051   4.0079     4.0070    4.0060      1920     960           126.9
     slow     max     24    4.0046   4.0084     4.0042    4.0088      1920     960           127.0
      typ     min     24    4.0068   4.0062     4.0102    4.0028      1920     960           126.4
      typ     max     24    4.0067   4.0063     4.0080    4.0050      1920     960           125.8
     fast     min     24    4.0033   4.0097     4.0055    4.0075      1920     960           126.3
     fast     max     24    4.0049   4.0081     4.0057    4.0073      1920     960           126.3
   RATE MUX SWITCH PASS

.. list-table::
   :header-rows: 1

   * - Margin above 4.0 ns
     - Slow
     - Typical
     - Fast
   * - tree root
     - 4.2 ps
     - 2.8 ps
     - 5.5 ps
   * - rate mux output
     - 4.6 ps
     - 6.2 ps
     - 3.3 ps

No pulse fell under 4.0 ns, so the mux chain was left as it is.

Not checked
-----------

- The slices run as their RTL without delays, so their outputs change at their clock pins, ahead
  of the clock of the band flops that capture them. No judged figure depends on them.
- The SRAM models run with their delays but without timing checks, and nothing reads them here.
- The ADC data are held at 0 and ``rx_ready`` is always high. No reception gets past the
  warm-up, so the start 16 cycles after a switch (Interface, Rate switching) is not measured.
- Scan shift and the ``clk_scan`` path through the scan mux are not run.
- Only the tree root is judged. The leaves of the tree are not.
