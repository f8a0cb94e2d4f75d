Rate mux proof
==============

Every design review since release 1.4 found a new interval in the rate mux's crossing logic by reasoning (R20-3,
R21-3), and none of them was shown by a run before it was fixed. The enables are four flops and two latches with the
select and the resets as inputs, which is small enough to explore every order of events. ``make rate-mux-proof``
(``scripts/rate_mux_proof.py``) does that on each release's RTL.

Model
-----

The mux is read from its source as a netlist (``rtl/rate_clock_mux.v``, with each ECO patch applied in turn), so the
proof follows the RTL and not a description of it. The clock gate, the OR and the output stage are read as
black boxes, and each gate is modelled as a latch that is open while its clock is low. The events are:

- each rising and falling edge of ``clk_fs`` and ``clk_fs2``, in any order and at any relative rate;
- the joint reset's assertion and release, which clears the select and drives the mux's reset pin, each as an
  event of its own;
- a change of the select;
- each flop's, latch's, reset pin's and select clear's output change.

An output change is pending from its cause until its own event, so a clock-to-output delay is an interval in
which any other event can happen. The one assumption on time is that no clock makes a second edge while any change is
pending, since every clock-to-output and reset-to-output delay of these cells is far shorter than a half period
(4.0 ns). A latch input that changes at a falling edge of its own clock therefore settles before the latch closes,
and one that changes for any other reason may still be moving when it closes.

The run starts from each rate, steady, and checks:

.. list-table::
   :header-rows: 1

   * - Name
     - Property
   * - ``both``
     - the two gates are never open together (a gate counts as open while its latch passes its clock, or while its
       clock is low and its enable is, or is about to be, 1)
   * - ``window``
     - each enable changes only while its latch is open, and no latch closes while its input is moving
   * - ``one_bit``
     - the stages that a side shows to the other side change one at a time
   * - ``settles``
     - with the inputs held after the last select change or reset, every run on which both clocks keep running
       reaches the selected rate and stays there

It does so for four classes of input: one switch (one select change, made while a gate passes a pulse, since the
select is a register behind the mux) with joint resets anywhere; select reversals alone, with any number of select
changes so made and no reset; the same with resets; and a free select that changes at any time. A run that exceeds
5,000,000 states or 20 minutes fails as undecided.

Results
-------

Each release ran in under 2 s, with 1,320 to 14,387 states a class, in the run of commit 129c838 on this machine.

.. list-table::
   :header-rows: 1

   * - Mux
     - One switch, with resets
     - Select reversals alone
     - Select reversals, with resets
     - Free select
   * - Release 2.0 (``rtl/``)
     - fails ``both``, ``window``, ``one_bit``
     - fails ``one_bit``
     - fails ``both``, ``window``, ``one_bit``
     - fails ``both``, ``window``, ``one_bit``
   * - Release 2.1 (first patch)
     - fails ``both``, ``one_bit``
     - fails ``one_bit``
     - fails ``both``, ``one_bit``
     - fails ``both``, ``one_bit``
   * - Release 2.2 (both patches)
     - passes
     - passes
     - passes
     - passes
   * - Release 2.0 without the break-before-make terms
     - fails ``both``, ``window``
     - fails ``both``
     - fails ``both``, ``window``
     - fails ``both``, ``window``

``settles`` passes in every row. The last row is made by ``make rate-mux-proof`` from ``rtl/`` by deleting the terms
that hold each side off the other, and shows that the proof fails on a broken mux.

Release 2.1 and R21-3
---------------------

The shortest ``both`` trace of release 2.1 with one switch is R21-3. After a switch to narrow rate has set
``fs2_stage1``, a falling edge of ``clk_fs2`` starts ``fs2_stage2`` rising (step 14), the joint reset clears the
select and then ``fs2_stage1`` (steps 15 to 18) before ``fs2_stage2``'s output has risen, and a falling edge of
``clk_fs`` in that interval sees both narrow-rate stages at 0 with the select clear (step 19). The full-rate side
starts, and one ``clk_fs`` period later both enables are 1 while the narrow-rate latch passes its clock::

    14. clk_fs2 falls               fs2_stage2=0->1 fs2_stage1=1 fs_stage1=0 fs_stage2=0 select=1 reset_pin=1
    15. joint reset asserted        fs2_stage2=0->1 fs2_stage1=1 fs_stage1=0 fs_stage2=0 select=1->0 reset_pin=1->0
    16. select cleared by the reset fs2_stage2=0->1 fs2_stage1=1 fs_stage1=0 fs_stage2=0 select=0 reset_pin=1->0
    17. mux reset pin becomes 0     fs2_stage2=0->1 fs2_stage1=1->0 fs_stage1=0 fs_stage2=0 select=0 reset_pin=0
    18. fs2_stage1 becomes 0        fs2_stage2=0->1 fs2_stage1=0 fs_stage1=0 fs_stage2=0 select=0 reset_pin=0
    19. clk_fs falls                fs2_stage2=0->1 fs2_stage1=0 fs_stage1=0->1 fs_stage2=0 select=0 reset_pin=0
    20. fs2_stage2 becomes 1        fs2_stage2=1 fs2_stage1=0 fs_stage1=0->1 fs_stage2=0 u_gate_fs2.latch=0->1
    21. fs_stage1 becomes 1         fs2_stage2=1 fs2_stage1=0 fs_stage1=1 fs_stage2=0 u_gate_fs2.latch=0->1
    22. gate u_gate_fs2 latch       fs2_stage2=1 fs2_stage1=0 fs_stage1=1 fs_stage2=0 u_gate_fs2.latch=1
    23. clk_fs rises                fs2_stage2=1 fs_stage1=1 fs_stage2=0 u_gate_fs2.latch=1
    24. clk_fs falls                fs2_stage2=1 fs_stage1=1->0 fs_stage2=0->1 u_gate_fs2.latch=1

The columns are cut from ``build/rate_mux_proof/stage_1.rpt``, which gives every step in full.

Release 2.0 fails ``both`` and ``window`` through R20-3: its joint reset clears ``fs2_stage2`` while ``clk_fs2`` is
high, so the enable changes while the latch is closed, and the full-rate side can start while the narrow-rate latch
still passes the rest of its pulse. Release 2.1 passes ``window``, which was its fix.

The select reversal alone does not open both gates in either release. With a select register behind the mux, the
select can change only while a gate passes a pulse, and a side whose stages go from 0,1 to 1,0 at one edge does so
only when the select has turned back to it, so the other side's select term holds it off. Both releases still fail
``one_bit`` there. With a free select, both releases also open both gates when the two first stages start at once
within each other's clock-to-output delay, which the select register behind the mux cannot cause, since it does not
change while both gates are closed, but a joint reset can, by clearing the select between the two sides' edges.

Release 2.2
-----------

Release 2.2 (``eco/2_rate_mux_majority.patch``) resets no enable flop and makes each second stage the majority of
its first stage, itself and the want. Each pair then moves one bit an edge through 00, 10, 11 and 01, the second
stage rises only at an edge where the want still holds, and a start that meets the other side's first stage goes
back from 10 to 00. It passes all four properties in all four classes, with the free select as well. The free select
class is also the reason for the hold exception on the select's paths into both stages: whatever value either stage
takes from a select that changes at its edge, the mux stays correct.

Not covered by the model: metastability (a stage that samples a changing input is taken to settle to the old or the
new value before the next event), two flops that sample the same changing input at one edge and settle differently,
the latch's own setup and hold window beyond "moving when it closes", start-up from a random state, and pulse widths,
which the switching simulation judges with annotated delays.
