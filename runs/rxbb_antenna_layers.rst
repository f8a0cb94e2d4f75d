Antennas in the order the layers are made
=========================================

Release 1.0 passed sign-off's antenna check at both levels but failed the project's strict check
at the top on 86 nets. That check counted only diffusion under the diode recognition layer as a
protection, so no driver ever protected its own net, and the flow had placed 3,393 diodes beside
loads and 704 at the slice edges to satisfy it.

The layout rules (section 7.1, Antenna Rules) count a driver's output that is joined at a low
metal level as a protection, as the kit's KLayout deck does with any contacted diffusion of more
than 0.16 um2 on the net. The deck's one fault is the order: it joins the whole net through every
layer up to TopMetal2 before it looks for that diffusion. ``scripts/antenna_strict.py`` now keeps
the kit's protection and mends only the order. For each metal and via layer the net is the part
joined through that layer and those below it, and a diffusion (a driver's or a diode's) protects
that layer's ratio only when it lies on that part.

Cases
-----

``make antenna-cases`` writes five small layouts with ``tests/antenna/antenna_cases.py``, each an
inverter whose gate sees 500 um of Metal2, and judges each with the derived deck:

.. list-table::
   :header-rows: 1

   * - Case
     - Stated result
     - Result
   * - Bare gate, nothing else on the net
     - fails at Metal2
     - Ant.b_Metal2 414.7, fail
   * - A ``sg13g2_buf_1`` drives the wire, joined on Metal1 and Metal2
     - passes
     - pass
   * - The driver is joined only through Metal3
     - fails at Metal2; the kit's deck passes it
     - Ant.b_Metal2 414.9, fail; the kit's deck passes
   * - A diode beside the gate, joined on Metal2
     - passes
     - pass
   * - A diode joined only through Metal3
     - fails at Metal2
     - Ant.b_Metal2 414.9, fail

A cut report and a deck that is already derived are refused, as before.

The release 1.0 layouts
-----------------------

The corrected check was run on the GDS of both levels of release 1.0 (the ``make signoff`` run of
commit d2a0ead) before anything else changed. The present check's figures come from its report of
that run, read again with the new report script, which counts the nets of each rule. Worst ratio,
and nets over the limit, per metal rule:

.. list-table::
   :header-rows: 1

   * - Rule (limit)
     - Top, drivers not counted
     - Top, layer order
     - Slice, drivers not counted
     - Slice, layer order
   * - Ant.b_Metal1 (200)
     - 47.4, 0
     - 47.4, 0
     - 47.4, 0
     - 47.4, 0
   * - Ant.b_Metal2 (200)
     - 178.9, 0
     - 178.9, 0
     - 178.9, 0
     - 178.9, 0
   * - Ant.b_Metal3 (200)
     - 351.0, 4
     - 197.1, 0
     - 182.6, 0
     - 102.1, 0
   * - Ant.b_Metal4 (200)
     - 358.6, 9
     - 197.9, 0
     - 182.6, 0
     - 148.0, 0
   * - Ant.b_Metal5 (200)
     - 1505.2, 28
     - 194.9, 0
     - 182.6, 0
     - 39.4, 0
   * - Ant.b_TopMetal1 and TopMetal2 (200)
     - 1505.2, 83
     - 195.5, 0
     - 182.6, 0
     - 39.4, 0
   * - Ant.e, Metal1 to TopMetal2 (20,000)
     - 1610.8, 0
     - 1610.8, 0
     - 564.1, 0
     - 564.1, 0

The via rules stay far under their limits in both (Ant.d at most 3.7 of 20, Ant.f at most 3.7 of
500). By the corrected check release 1.0 has no antenna violation at either level. Each of the 86
nets has a driver or a diode joined at or below the layer at which the old check found it over the
ratio.

Diodes where a rule needs them
------------------------------

The top's database holds the slice as the abstract of its placed layout, which has no antenna
values, so the router's check saw none of the 312 gates behind the slice inputs (ANT-9312 in the
global route log). The abstract of the routed slice, which the hand-off carries, has them: a gate
area on every input that reaches a gate and a diffusion area on every output. The global route
stage of the top now copies each pin's values from that abstract into the database. Both diode
stages of the project's own were taken out, and the router's repair, which judges in layer order
and counts the driver, places what its check still finds. After the repair that follows detailed
routing, a net that the check finds over the ratio gets its diode and is routed again, at both
levels. The two diodes that legalization had left more than 360 um from their loads beside the
rate-mux synchronizers went with the stage that placed them.

The router's repair added 3 diodes at the top and 1 in the slice. The corrected check passes on
the new layouts of both levels (``make signoff`` of commit 1eb006a):

.. code-block:: text

   rxbb
   rule                  limit      worst   nets  net at
   Ant.b_Metal2            200      167.1      0  (744.56, 223.98) in corr_slice, so in each of its placements
   Ant.b_Metal3            200      197.6      0  (3463.45, 312.70)
   Ant.b_Metal4            200      197.2      0  (1240.95, 429.90)
   Ant.b_Metal5            200      196.6      0  (485.56, 180.64)
   Ant.e_Metal5          20000     1587.0      0  (1441.11, 429.90)
   ANTENNA PASS: no net breaks the rules

   corr_slice
   Ant.b_Metal2            200      167.1      0  (744.56, 223.98)
   Ant.b_Metal3            200      154.2      0  (480.56, 244.74)
   Ant.b_Metal4            200      148.0      0  (71.92, 237.09)
   Ant.b_Metal5            200       39.4      0  (761.88, 23.70)
   Ant.e_Metal5          20000      392.6      0  (385.19, 66.82)
   ANTENNA PASS: no net breaks the rules

TopMetal1 and TopMetal2 repeat the Metal5 figures at both levels, and the via rules stay at 2.9
of 20 and 2.9 of 500 or less. The top's worst ratios lie within 1.7% of the limit. The router's
check after detailed routing judges against the limit itself, without a margin.

Hold buffers
------------

The hold repair after detailed routing did not grow with the diodes. It grew with the hold margin
of that repair, which commit f24afb4 raised from 0.10 to 0.15 ns before the diodes came in, since
0.10 ns had left 29 ps of hold in sign-off. On the top without the diode stages, the same global
route was taken through detailed routing with each margin:

.. list-table::
   :header-rows: 1

   * - Hold margin after routing
     - Endpoints under the margin
     - Buffers inserted by that repair
     - Hold buffers in the design
     - Cell area (um2)
   * - 0.10 ns
     - 9
     - 1,208
     - 2,217
     - 434,538
   * - 0.15 ns
     - 505
     - 2,440
     - 3,449
     - 446,283

The diodes themselves cost about 100 hold buffers (3,550 in release 1.0 against 3,449 without
them at the same margin). The margin of 0.15 ns was kept.

Capacitance at the slow corner
------------------------------

The first layout without the diodes failed sign-off's electrical check on one pin:
``rebuffer9981/X`` drove 301.6 fF against its limit of 300 at the slow corner, where sign-off reads
1.12 times the extracted capacitance. The repair at global route now keeps 12% of each
capacitance limit in hand (``CAP_MARGIN``), and the check passes.

Before and after
----------------

Figures from ``make census`` on each level's final database (release 1.0 rebuilt from commit
d2a0ead, release 1.1 from commit 1eb006a), and power, slack and the strict check from the
``make signoff`` run of each release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Diodes, top
     - 4,097
     - 3
   * - Diodes, slice
     - 183
     - 1
   * - Hold buffers, top and slice
     - 3,550 and 108
     - 3,474 and 108
   * - Cell area without fill, top
     - 466,972 um2
     - 446,428 um2
   * - Cell area without fill, slice
     - 241,332 um2
     - 240,341 um2
   * - Placed cells, top and slice
     - 29,494 and 9,986
     - 25,355 and 9,804
   * - Power, top and slice (sign-off)
     - 153.8 and 31.98 mW
     - 153.7 and 31.97 mW
   * - Setup and hold, top (sign-off)
     - +1.103 and +0.099 ns
     - +1.336 and +0.077 ns
   * - Worst Ant.b ratio, top, layer order
     - 197.9 (Metal4)
     - 197.6 (Metal3)
   * - Strict check, top, as each release ran it
     - 86 nets (drivers not counted), FAIL
     - 0 nets (layer order), PASS

Not checked
-----------

- The slice's abstract gives no partial metal inside the slice for the top's router beyond what
  the layout tool writes; the top's strict check reads the merged GDS flat and so sees it whole.
- The rules Ant.a, Ant.c, Ant.g, Ant.h and Ant.i are the kit's, unchanged.
