Release 2.4: the tap memory's write pair from one side of a sample reset, the top laid out again
===============================================================================================

Write enable and address from both sides of a reset (R24-1)
-----------------------------------------------------------

Release 2.3 made ``tap_write`` take ``rst_smp_n`` at a sample edge, through ``u_memory_rst_sync``, but
``tap_address <= {buffer_select, group_count}`` (no reset, on the gated result clock) sampled two registers that the
reset cleared at once, and ``tap_write <= group_pass2`` sampled the band flags, the sequencer's ``core_idle`` and
``abort`` and the product state, all cleared at once too. With the clear reaching the sequencer and the band
registers 0.3 ns after the pass-2 count and the buffer select, a reset 50 to 250 ps before a sample edge left
``tap_write`` at 1 while ``tap_address`` took the cleared bits, and at the next edge the macro wrote word 0x00 of
buffer 0, which held the first estimate. The reset-crossing trace stopped at the first register behind each memory
pin, so release 2.3 passed it.

The trace now follows each register at a memory pin that has no clear or takes the reset at an edge back to the
registers at its data inputs, with its own table of reasons in the specification. On release 2.3's synthesized top::

    u_core.u_peak_detector.{band_pass2[*], band_valid[*], buffer_select, group_count[*], product_state[*]} (18)
      sampled by u_core.u_peak_detector.tap_address[*], u_core.u_peak_detector.tap_write
      unexplained
    u_core.u_sequencer.{abort, core_idle} (2)
      unexplained
    39 registers and 0 reset ports in 8 groups are sampled by memory controls, 20 unexplained

``make tap-memory-reset`` copies the RTL with every block that a module's ``rst_n`` clears at once taking its own
delayed clear, and drops ``rst_smp_n`` just before the sample edge after a pass-2 write of the locked bench's
``back_to_back`` case. On release 2.3's RTL it failed 13 of 33 cases, all nine directed ones among them::

    FAIL directed-50-0.15: the macro took a write at   34144.393 ns to 00 (0000000000000000), outside buffer 1 that pass 2 was writing
    FAIL drawn-2404: word 4e of buffer 0 changed from 00000000000000ff to 0000000000000000
    TAP MEMORY RESET FAIL in 13 of 33 cases

The band flags, the pass-2 count, the buffer select and the product state now take ``rst_smp_n`` through
``u_memory_rst_sync``, and so do the sequencer's ``abort`` and a new ``detector_active``, which replaces
``~core_idle`` as the peak detector's ``active`` and equals it outside reset, because ``core_idle`` must keep its
clear at once for the sample buffer's write enable. The trace then lists 19 registers one step back, all sampled by
the read requests and addresses of the RAKE and the estimate read, which the specification explains, and
``make tap-memory-reset`` passes 33 of 33 cases. The bench passes 18 of 18 runs and the four-state check 5 of 5
seeds.

A review of the mend forced about 4,000 resets with every clear at once delayed on its own and found no write outside
the cut pass's buffer. It found that a cut pass 2 can still write up to two words of its own buffer, with other data
(R24-3), and that the sample buffer can lose a word in each bank (R24-4); the documents now say both.

Layout and sign-off
-------------------

The slice's sources are unchanged and its layout is release 2.3's. The top was laid out again with the flow of
release 2.3 and no setting changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (a328e8f)
     - Release 2.4 (ceb4631)
   * - Top setup, full rate, slow
     - +0.929 ns
     - +0.909 ns
   * - Top setup, narrow rate and shift, slow
     - +3.194 ns
     - +3.262 ns
   * - Top hold, fast
     - +0.102 ns
     - +0.123 ns
   * - Flat setup and hold
     - +0.858, +0.109 ns
     - +0.858, +0.109 ns
   * - Insertion and skew, full rate, slow
     - 2.816 ns, 0.221 ns
     - 2.965 ns, 0.390 ns
   * - Block power
     - 96.48 mW
     - 96.44 mW
   * - Top synthesized cells (registers), placed cells
     - 15,016 (3,590), 25,753
     - 14,978 (3,591), 25,958
   * - Top cell area, wire length
     - 452,867 um2, 2,333,500 um
     - 453,720 um2, 2,349,989 um
   * - Global route overflow at the end, top
     - 2 tracks
     - 1 track
   * - Static drop, top
     - 0.11%
     - 0.09%
   * - Reset bounds, worst slack
     - +4.389 ns
     - +4.623 ns
   * - Strict antenna, worst metal ratio, top
     - 199.96 (Metal4)
     - 199.9 (Metal5)

The skew rose by 0.17 ns, all of it between registers of the sample domain (the memories' clock pins add nothing),
and stays within the 0.6 ns limit. The scan chains hold 14,437 flops, one more than release 2.3's
(``detector_active``). The first sign-off run of the new top failed only its ``record`` check, since the excepted
endpoints moved from 2,602 to 2,604 with the scan chain order; the figures were then recorded.

Release run
-----------

One ``make signoff`` on a clean clone of ceb4631, beside the lock folder and with an empty build folder, passed all
30 steps in 58 minutes. The top's ``final.def`` equals that of the trial build byte for byte, and the slice's equals
release 2.3's::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, rebuilt, faults
    drc (extra rules)  corr_slice: ran 862 KLayout rules, 0 markers, 408 s
    drc (extra rules)  rxbb: ran 862 KLayout rules, 0 markers, 3,325 s
    --- tap-memory-reset passed in 12 s
    30 passed, 0 failed

The switching simulation gave no pulse under 4.0 ns (narrowest 4.0027 ns at the tree root, typical corner), no latch
violation in the joint-reset sweep with 57 to 76 resets inside the aimed windows, and passed the R21-3 case in 6 of 6
runs. On this layout the case's aim left the narrow-rate second stage taking the 1 at 3 or 4 of 24 points at each
corner against 7 on release 2.3, and no pair went from 10 to 01 at one edge. The strict antenna check found no net over
the ratio, but the top's worst is 199.92 on Metal5, at (337.7, 29.4) um, against the limit of 200. The hand-off
manifest names ``ceb4631``, since the committed pictures equal those that the run draws.

Latest start after the write that sets RX_EN
--------------------------------------------

The interface manual's bound came from a zero-delay simulation. A throw-away RTL simulation over random clock
phases, with up to three copied writes back to back and the sample clock at either rate, reproduced it (180.3 and
256.4 ns at most, the stale flag at the sixth and eighth ``clk_sys`` edge). With every crossing of the register copy,
and the rate mux's wants, delayed by just under one period of the receiving clock, it reached 286.2 ns and 364.3 ns,
and with a new ``RATE`` 534.5 ns (full to narrow) and 436.5 ns (narrow to full). The manual now gives the bound with
one more edge at each of the five synchronizers on the way: 292.5 ns and 376.6 ns, and 542.9 ns and 440.7 ns with a
new ``RATE``.

Not run or weak: metastability; skew between registers of one always block, which the skew copy does not model; the
real macros under a setup violation; a sample reset during a narrow-rate pass 2 in the project's own check (the
review ran one); and the read side, which the specification explains rather than mends.
