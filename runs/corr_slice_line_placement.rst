Slice delay line placement for release 1.3
==========================================

Release 1.2 replaced the moving delay line by 120 rows written in place, and the slice's routed
wire length went from 397,000 to 759,000 um (sign-off's figure), while the adder trees' share of
power, which takes in the read select, rose from 2.58 to 4.24 mW. This record reads the placed
slice of release 1.2 by function and with its congestion map, and gives four placements of the
line by its data flow in the 1.3 outline. None of them lowered both wire length and power, so the
release keeps the placer's own placement.

The placed slice of release 1.2
-------------------------------

``runs/corr_slice_line_1.2.png`` is the placed slice of 8bfd30a (``5_detail_place.def``, rebuilt
from that commit with the same result), drawn by ``make corr_slice-layout-picture`` with each cell
in the colour of its group. Synthesis leaves the logic unnamed, so ``flow/corr_slice_picture.py``
finds the groups by connectivity: the read select of tap ``s`` is the logic whose register fan-in is
rows ``4s`` to ``4s+3`` and the write bank alone, the code rotator the logic fed only by the code
and the slot, and the adder trees the rest of the trees' cones. Each tap has 64 row flops, 4 row
gates and 48 select cells.

.. image:: corr_slice_line_1.2.png
   :width: 100%

What the picture and the printed tables show:

- The taps gather by the adder trees' first stage. Each tree sums taps 0-7, 8-15, 16-23 and 24-30
  into a register of its own (``group_0`` to ``group_3``), and the placer put each set of eight
  taps round its two group registers: west, east, south-middle and north-middle.
- Within a set the order is not kept, and a tap is not compact. The four rows and the select of
  one tap spread over 85-346 x 106-272 um, and the 16 flops of one row over a median half
  perimeter of 352 um. The placer keeps bit ``k`` of the four rows next to its select cell, and it
  keeps the 30 rows that share a bank register's bit near each other, rather than a row together.
- The four banks overlap everywhere, so no bank has an area of its own.
- The bank registers sit in the south-east corner, 350 to 376 um from the centre of their rows,
  pulled there by the sample input pins, with 260 repair buffers out to the rows.
- Congestion of the global route (``make corr_slice-congestion``, all layers, 7.2 um cells) has a
  mean of 72.4% outside the memory and no overflow. The only full cells are the one row along the
  memory's pin edge, where no cell stands. The next ones are small spots of 93 to 97% in the
  energy unit's column on the west edge, on the east edge among the bank registers and bank 0's
  rows, and in a few places where the select meets a tree.

Placements by data flow
-----------------------

Each trial put the rows and the select of a set of taps into placement regions, by a script in
the global placement stage that finds the select cells by connectivity as above and sizes each
region from its cells' area. The rest of the flow, the outline (52.1% starting utilization) and
the netlist were those of the 1.3 slice. The placer keeps every other cell out of a region.

``taps``
    A region for each tap's four rows and select, 89 x 79 um, eight taps of one tree group in two
    rows of four on either side of a 37 um channel for that group's adders, the groups in the four
    quarters of the line, and a region for the bank registers at the centre.

``bank``
    Only the bank registers' region at the centre of the line.

``groups 0.78`` and ``groups 0.70``
    A region for each tree group, holding its eight taps' rows and select and the adders back
    from its two group registers, filled to 78% or 70%, with the bank registers at the centre.

Each placement was taken through routing and measured by the sign-off command (power at the
typical corner over the full-rate workload, slack at the slow and fast corners). Unit powers are
shared out as in ``power_by_unit.rst``, in mW; wire length in um.

============  ========  ======  ===========  ==========  ==========  ======  ======  =====
placement       wire     slice  adder trees  clock tree  delay line   setup    hold  cells
============  ========  ======  ===========  ==========  ==========  ======  ======  =====
1.2, 8bfd30a  758,801    18.18         4.24        1.89        2.20  +1.032  +0.097  13110
free          752,461    18.19         4.19        1.97        2.21  +1.058  +0.076  13023
taps          815,129    18.66         4.58        1.91        2.37  +1.042  +0.092  13253
bank          764,734    18.19         4.21        1.92        2.23  +1.000  +0.082  13128
groups 0.78   810,772    18.27         4.44        1.73        2.26  +0.995  +0.091  13731
groups 0.70   839,525    18.20         4.41        1.64        2.28  +0.871  +0.080  13744
============  ========  ======  ===========  ==========  ==========  ======  ======  =====

``free`` is the 1.3 outline with the placer's own placement, which the release keeps.

Compact rows shorten the row clock gates' nets, and the slice's clock tree fell by up to 0.33 mW.
But a compact tap sends its select outputs, which change on every cycle as the write bank turns,
further to the adders, and the bank registers' bits reach 30 rows in as many regions. The adder
trees rose by 0.02 to 0.39 mW and the wire length by 12,000 to 87,000 um in every trial. The
placer's own placement is already the shorter one, since it keeps each select beside the adders
that it feeds and lets the rows, whose outputs change once in 120 cycles, spread.

Not tried
---------

A placement weighted by switching activity, which is where the remaining power lies, was not
tried: the placer weights nets by timing alone. The regions' script is not kept in the flow.
