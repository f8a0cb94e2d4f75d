Top's worst setup path for release 1.3
======================================

In release 1.2 the top's full-rate setup slack at the slow corner fell from +1.336 to +0.741 ns.
This record finds the cause of that path in the layout and gives the two changes that the flow
keeps, with the slack before and after. Slacks are sign-off's, at the slow corner in ``full``
mode, with extracted parasitics; power is the top's own at the typical corner over the full-rate
workload, without the slices.

The path of release 1.2
-----------------------

Sign-off's worst path, on release 1.2 rebuilt from 8bfd30a (which gives the same +0.7414 ns):

::

    Startpoint: u_core.u_frontend.word_index[6]$_DFF_PP1_
    Endpoint: u_core.u_sequencer.block_end$_DFF_PP0_
    Fanout       Cap      Slew     Delay      Time   Description
         2    6.6235    0.0632    0.3652    3.6550 v u_core.u_frontend.word_index[6]$_DFF_PP1_/Q (sg13g2_sdfrbpq_1)
         1   21.7007    0.1588    0.7441    4.3991 v hold17647/X (sg13g2_dlygate4sd3_1)
         4  130.6953    0.1488    0.1417    4.5407 ^ _12176_/Y (sg13g2_inv_8)
    ...
         2  330.2193    1.0668    1.0560    9.2033 ^ _23283_/X (sg13g2_and4_2)
         1    3.0876    0.1111    0.6722    9.8755 ^ _23284_/Y (sg13g2_nor2b_1)
                                            0.7414   slack (MET)

``runs/rxbb_worst_path_1.2.png`` draws the routed top of release 1.2 with its cells coloured by unit
(``make rxbb-unit-picture``) and this path over it (``runs/rxbb_worst_path_1.2.path``).

.. image:: rxbb_worst_path_1.2.png
   :width: 100%

The path starts under slice 2 at x = 2,203 um, runs east along the band to x = 3,738 um among the
sequencer's block-word registers (``block_first_word``, ``symbols_left``), and comes back 1,308 um
west on the 330 fF net to ``block_end`` at x = 2,393 um. The sequencer lay in two halves 1.2 mm
apart: its control state (``state``, ``block_end``, ``core_idle``) at x = 2,219 to 2,400 um, its
block words at x = 3,178 to 4,150 um. The peak detector spread over 2.4 mm (the middle 90% of its
cells at x = 743 to 3,181 um).

Two causes
----------

Placement. The band's logic fills 34% of its free rows (the placer's own figure), and the band was
placed at a target density of 0.35. At a target equal to the utilization the placer spreads every
unit evenly along the 4.2 mm band, so registers of one unit that meet on a one-cycle path can land
far apart. The first 1.3 layout, at 0.35 on the new outline, had the same fault on another path:
``core_idle`` to the peak detector's ``group_count[6]`` ran west 800 um and back east 1,800 um, and
the slack was +0.920 ns.

Repair order. The hold repair at the clock-tree stage, on placement estimates and ahead of the
setup repair on global routes, put the 0.74 ns delay cell on the word counter bit ahead of the
inverter that feeds both the sample buffer's write address and the sequencer's compare. The
address pin needs 0.307 ns of hold at the fast corner, and the memory's clock arrives about 0.1 ns
after the counter's. Placed at 0.45 with that repair kept, the counter's next bit got a 0.693 ns
delay cell the same way, on its own carry paths at +1.305 ns.

The clock-tree stage's setup repair also sizes cells for area on paths that met by the placement
estimate (5,486 resized, 4,037 of them down, and 1,136 buffers removed on the first 1.3 layout).
Forbidding that gained 0.16 ns for 0.31 mW and was not kept.

Runs
----

Each run rebuilt the top from the stage that changed, on the 1.3 slice, and was measured by the
sign-off command.

==================================================  =======  =======  =========  ========
top                                                   setup     hold  own power  overflow
==================================================  =======  =======  =========  ========
1.2, 8bfd30a, density 0.35                           +0.741   +0.114      24.08         1
1.3 outline, density 0.35                            +0.920   +0.124      24.11         1
no downsizing at the clock-tree stage                +1.081   +0.072      24.42         2
density 0.45                                         +1.141   +0.112      24.02         2
density 0.45, no downsizing at the tree stage        +1.176   +0.108      24.28         1
density 0.45, hold repaired on global routes only    +1.220   +0.107      24.23         1
==================================================  =======  =======  =========  ========

Slacks in ns, power in mW, overflow in tracks after the last global route repair; every layout
routed with no violation. The flow keeps the last row: the band at 0.45 and hold repaired after
setup on global routes. No path under 1.6 ns then carries a hold delay cell (34 of the 400 worst
do, the first at +1.629 ns), and the worst path, from a RAKE finger's phase to its despreading
register, stays inside the RAKE. Hold at the fast corner is +0.107 ns against +0.124 ns. The hold
figures of the two middle rows come from runs that were stopped after their timing and power
checks.
