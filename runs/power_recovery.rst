Power recovery for release 1.2
==============================

Release 1.1 drew 153.72 mW at the full-rate workload (sign-off's power check, typical corner, each slice
counted with its own run's 31.97 mW). Each slice's moving delay line took 15.37 mW of it, and flip-flop
internal power was 19.0 of the slice's 32.0 mW. The runs below were made one after another on the same
machine, each level rebuilt from synthesis to GDS and then measured by ``signoff run --only power`` (figures
in mW). Unit figures in this record take the cells whose instance names carry the unit's path; the table in
``power_by_unit.rst`` also shares out the unnamed logic, so its unit figures are larger.

Delay line
----------

The first rows wrote each word into one of 120 rows under its own clock gate, all rows' data pins on the
slice's input register. The slice fell from 31.97 to 21.69 mW, but the rows still drew 4.55 mW, nearly all of
it internal power of flops that were not clocked:

::

    u_delay_line rows   sg13g2_sdfrbpq_1 x 1,920   internal 4.554 mW   switching 0.007 mW
    Liberty, pin D of sg13g2_sdfrbpq_1, when !CLK & RESET_B & !SCE: 0.0219 pJ a rise

A gated flop's clock rests low, so its master latch is open and every edge of the shared data bus reaches
1,920 master stages. Each bank now takes the word one write ahead into an input register of its own, so a
bank's data pins change once in four cycles, and the newest word (chip 30) is read from that register. The
slice then read 17.96 mW: rows 1.49 mW, bank registers 0.27 mW. Its setup slack fell from +1.34 to +0.87 ns
after the tree (the 4-to-1 select before the trees' first stage), hold stayed at +0.10 ns at the fast corner,
and the router found no fault.

Memory read registers
---------------------

The read register beside each memory took the macro's output on every cycle. At the top the sample buffer's
four read registers drew 0.85 mW and the tap memory's 0.33 mW. The memory's own power is its write and read
energy (``A_CLK`` with ``A_MEN`` and ``A_WEN``: 33.45 pJ a write), and the bank that is neither written nor
read already draws nothing at its clock pins, since its ``MEN`` is low. Clocking the read registers only after
a read took the top's own power from 25.37 to 24.73 mW (sample buffer 7.97 to 7.73 mW, tap memory 0.38 to
0.06 mW). The RAKE reads the sample buffer on most payload cycles, so that saving is the smaller one. The
slice's accumulator reads on most cycles and gained 0.02 mW.

Registers loaded every cycle
----------------------------

The sequencer's block bounds (98 flops) and the word merge's 64-bit estimate word took about 5.3 uW a flop
though they change a few times a packet. Synthesis's own clock-gate insertion (at least 8 bits an enable)
put in no gate under the register policy that keeps registers as written: it counted 98 bits with a late or
untimed enable and gated none (its log line is kept in ``tools/rxbb_clock_gating.log``).

Explicit gates on the four load conditions took the top's own power from 24.73 to 23.62 mW (sequencer 1.85
to 1.37 mW, word merge 0.62 to 0.28 mW, clock tree 4.79 to 4.50 mW). The slice's code register (31 bits
with its weight and shift, 0.2 mW a slice) loads a static setting on every cycle too. It has no load
condition to gate on, and a compare of the setting was not built.

Clock trees
-----------

The slice's tree now drives 120 row gates, 4 bank gates and about 700 flops on the slice clock, and its
always-running part is smaller: 1.80 mW against 4.15 mW in release 1.1. A skew limit of 0.15 ns in place of
0.05 ns built 565 clock cells in place of 530 and drew 2.02 mW, so the 0.05 ns limit stays.

The top's trees drew 4.79 mW, mostly in ``sg13g2_inv_16`` leaf drivers (393 of them, 1.73 mW). Two tries
to build them from smaller cells drew more:

.. list-table::
   :header-rows: 1

   * - Top tree
     - Clock cells
     - Tree power
     - Top's own power
   * - the tree builder's own choice
     - 915
     - 4.79
     - 24.73
   * - buffers and inverters of sizes 2 to 8
     - 1,004 (519 ``sg13g2_inv_16`` kept by the builder)
     - 5.21
     - 25.19
   * - buffers of sizes 2 to 8, ``sg13g2_buf_16`` at the root, ``sg13g2_buf_4`` at the leaves
     - 976 (627 ``sg13g2_buf_16``)
     - 6.13
     - 26.11

The tree builder sizes its leaves by load and latency and took the largest cells in both tries, so the top
keeps its own choice.

Antennas of the new top
-----------------------

The first complete run of the new design (design files of d284b70, in a worktree without the release
records) failed the top's antenna check on one net, which the router's own check had passed:

::

    fail nets: 1 nets break an antenna rule: adc_data[29] on TopMetal1 at rebuffer3967/A
    (ratio 352.97, at most 200.00)
    GRT-0243 Unable to repair antennas on 1 net(s), adc_data[29] among them.

The capture flop of that input had been placed 460 um east of its pin, and an input port has no
diffusion behind it. The 64 capture flops now sit in a region of 300 x 60 um above the ADC pins. The
scan flop swap had dropped each flop from its region, since the twin is a new instance, so the swap now
keeps the region. After that, sign-off failed one slice input instead (``u_slice0/ctl_lag[5]``, 232.8
on Metal3): the slice's abstract gives that pin's gate on Metal4 only, which the router honours and
sign-off does not. The top's global route now gives each slice pin's gate area on every layer, and the
router repaired 15 more nets there. Both levels then passed sign-off's antenna check and the strict
check in layer order (worst 199.6 at the top, Metal4).

The same run failed ``make latency``: the new line's write position was not reset, so in four-state
simulation it never became known and every accumulator write was unknown. The position now resets
with the slice (review finding R12-1).

Result
------

Block and slice figures are sign-off's power check on complete builds of each step's commit. The
steps ``rows`` and ``reads`` were built in worktrees whose runs had no release records, so their
verdicts fail on the check ``record`` alone (and at the top on ``levels``, which reads the slice's
verdict). The step ``bounds`` was measured on the same slice as ``reads``.

.. list-table::
   :header-rows: 1

   * - Step (commit)
     - Slice
     - Top's own
     - Block
   * - release 1.1 (1eb006a, built from ff485f0)
     - 31.97
     - 25.85
     - 153.72
   * - ``rows``: rows written once, bank input registers (7e02603)
     - 17.96
     - 25.37
     - 97.21
   * - ``reads``: memory read registers after a read (5b75afb)
     - 18.08
     - 24.73
     - 97.04
   * - ``bounds``: sequencer bounds and estimate word gated (d284b70)
     - 18.08
     - 23.62
     - 95.93
   * - release 1.2: write position reset, capture strip, slice gates on every layer (8bfd30a)
     - 18.18
     - 24.08
     - 96.81

Against ``bounds`` the release's top draws 0.46 mW more: its clock tree 0.46 mW and the front end
0.26 mW more, the sample buffer 0.21 mW less (``power_by_unit.rst``). The capture flops now sit
beside the ADC pins, away from the DC removal and the band's tree, so both the data and the clock
travel further. The block lands 18.19 mW below its goal of 115 mW, and the
slice 1.82 mW below its share of 20 mW.

Not run here: a simulation with cell delays, so glitch power is left out at every step, as sign-off's
note says. The slice figures move by about 0.1 mW between layouts of the same netlist.

The table is rebuilt from committed files: build each column's commit in a worktree of its own with
an empty ``build/`` and run ``make signoff`` there (or, for a column's power alone, both levels'
builds and sign-off runs), then ``make power-keep POWER_LABEL=LABEL POWER_FROM=WORKTREE/build`` for
each column, and ``make power-table``.
