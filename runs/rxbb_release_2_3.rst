Release 2.3: two receiver faults mended in the RTL, both levels laid out again
===============================================================================

Noise sum of a stopped block (R23-1)
------------------------------------

``corr_noise`` started a new sum only while ``fresh`` was set, and only reset or a block's close
(``result_end[8]``, from ``ctl_end``) set it. A search that ``RX_EN`` or ``rst_sys_n`` stopped after the first
pass-1 energy of a block's last symbol never sent that close, so the slice kept the partial sum and added the next
search's first block to it. The case ``stop_last_symbol``, written by the reference model, stops a search with
``BLOCK_N`` 2 and noise of about 41 LSB rms a component 60 words into the last symbol of its second block (word 976
= S1 + 184), then sets ``DET_FACTOR`` 100 and ``RX_EN`` again with a clean preamble over the new search's first
block. The stopped symbol's energies added 5.4e7 to ``P`` against 5.4e6 of the block's own, and the RTL detected the
second block instead::

    ERROR   29823.090 ns: receive word 9 is 44000009, expected 4400000b under mask ffffffff
    BENCH FAIL receive word 1 is 410e3089, expected 410c0089 under mask ffffffff (7 errors)

``corr_noise`` now also sets ``fresh`` while the slice accumulates a block's first symbol. With ``BLOCK_N`` at least
2 that symbol lies between the last add of any earlier block and the first add of its own, so a stopped block leaves
nothing behind, and a block that ends normally is unchanged. The run passes (``BENCH PASS``, 21 receive words). The
peak detector's maximum, decision, first path and fingers already cleared on ``ABORT``, and the accumulator's first
symbol writes without reading, so no other state waited for a block's end. The delay line comparison's reference
slice found 10 noise-sum mismatches until it was given the same restart.

The design's bench list holds twelve runs, the sign-off command's maximum (``bench/runs: 13 runs (at most 12)`` with
the case added there), so the run is an extra bench of the top's sign-off configuration and a make target of its own.

Tap memory controls under ``rst_smp_n`` (R23-2)
------------------------------------------------

``tap_write`` drove the tap memory's ``A_MEN`` and ``A_WEN`` and the select that moves ``A_ADDR`` from ``{b, u}`` to
the RAKE's or the estimate read's address, and ``rst_smp_n`` cleared it at once. A reset inside the macro's setup
window before a sample edge could therefore write the pass-2 word at an address that mixes both, bit 7 included,
into the buffer that holds the last complete estimate. The reset-crossing list now also traces every enable and
address pin of the memories back through logic to its registers. On release 2.0's netlist (the top synthesized from
release 2.0's RTL) it lists 24 registers, 13 of them unexplained::

    u_core.u_peak_detector.tap_write (1)
    u_core.u_rake.tap_req (1)
    u_core.u_tap_memory.{est_busy, rake_busy} (2)
    u_core.u_word_merge.{tap_est_addr[*], tap_est_req} (9)
    24 registers and 0 reset ports in 7 groups reach the controls of 5 memories, 13 unexplained

Those 13 registers now reset through ``u_memory_rst_sync``, a ``reset_cross_sync`` that samples ``rst_smp_n`` like
data, as the receive FIFO's write side does, so the tap memory's pins change only at sample edges. Their data inputs
are cleared with the rest of the sample domain, so each falls at the first sample edge after the reset either way.
The sample buffer's write port (``word_index``, ``core_idle``), its read enable (``buf_rd_en``) and the slice
accumulator's ports (``accumulate``, ``accumulate_3``, ``first``, ``pass2``) are not mended: the specification's
reset-crossing table names the one word that each can lose, which the receiver writes again before it reads it. On
release 2.3's netlists both levels' lists end with 0 unexplained. A review of the fixes added the new synchronizer to
the 8 ns reset bounds of the mode constraints and to ``make reset-bounds`` (R23-4).

Layout and sign-off
-------------------

The RTL now holds release 2.2's rate mux, so both levels were laid out again with the flow of release 2.0 and no
setting changed. The synthesized mux uses ``nand2b`` gates, whose inverted inputs the switching simulation's aiming
script took as plain, and its flops lost the names with a clear that the benches used; both were corrected.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (f7bb7b5)
     - Release 2.3 (a328e8f)
   * - Top setup, full rate, slow
     - +0.634 ns
     - +0.929 ns
   * - Top setup, narrow rate and shift, slow
     - +3.142 ns
     - +3.194 ns
   * - Top hold, fast
     - +0.133 ns
     - +0.102 ns
   * - Slice setup and hold
     - +1.011, +0.086 ns
     - +0.941, +0.091 ns
   * - Flat setup and hold
     - +0.404, +0.084 ns
     - +0.858, +0.109 ns
   * - Insertion and skew, full rate, slow
     - 3.037 ns, 0.320 ns (registers alone)
     - 2.816 ns, 0.221 ns (registers and memories)
   * - Block and slice power
     - 96.38, 18.11 mW
     - 96.48, 18.16 mW
   * - Top cell area, wire length
     - 451,982 um2, 2,316,970 um
     - 452,867 um2, 2,333,500 um (2.3335e6)
   * - Static drop, top and slice
     - 0.09%, 0.06%
     - 0.11%, 0.06%

Release run
-----------

One ``make signoff`` on a clean clone of a328e8f, beside the lock folder and with an empty build folder, passed all
29 steps in 59 minutes. Both levels' ``final.def`` equal those of the trial build byte for byte::

    SIGNOFF PASS corr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxbb: 31 passed; not applicable: frozen, rebuilt, faults
    drc (extra rules)  corr_slice: ran 862 KLayout rules, 0 markers, 467 s
    drc (extra rules)  rxbb: ran 862 KLayout rules, 0 markers, 3,410 s
    29 passed, 0 failed

The switching simulation gave no pulse under 4.0 ns (narrowest 4.0029 ns at the tree root, typical corner), no latch
violation in the joint-reset sweep with 59 to 72 resets inside the aimed windows at each corner and delay set, and
passed the R21-3 case in 6 of 6 runs. The strict antenna check found no net over the ratio (worst 199.96 on the top's
Metal4 and 196.2 on the slice's), and the reset bounds' worst slack is +4.389 ns. Against release 2.0's GDS, from which
release 2.2 differs only on Via1 to Metal3, 18 of 38 layers differ, every metal and via up to TopMetal1 among them;
TopVia2 and TopMetal2 are unchanged. The hand-off manifest names the commit ``a328e8f-dirty``, because the run itself
writes the two layout pictures in ``doc/`` before it writes the manifest; the sources were the commit's.

Not run or weak: a stop at every word of the last symbol (one point is simulated), a sample reset during pass 2 at
narrow rate, and metastability of the registers that sample a signal that a reset clears at once.
