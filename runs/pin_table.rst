Pins from a committed table
===========================

The chip is built for release 1.3's pins. Until release 1.4 the floorplan stages placed them with
the pin placer, which on release 1.3's netlist gave the pins that ``rxbb.lef`` hands over. On the
merged netlist of release 2.0 (main at 38fd444) the same stages moved 99 of the top's 140 signal
pins, so the pins depended on the netlist. The slice's pins came out unchanged, because its
netlist is release 1.3's.

Fix
---

``make pin-tables RELEASE_BUILD=DIR`` writes ``flow/rxbb_pins.csv`` and
``flow/corr_slice_pins.csv`` from release 1.4's abstracts (``rxbb_eco/handoff/rxbb.lef`` and
``corr_slice/views/corr_slice.lef``). Each table holds the die, the core (the extent of the rows
of release 1.4's routed DEF) and every signal pin's name, edge, layer and rectangle. The writer
stops if the abstract and the routed DEF disagree on the die or on any pin. Both floorplans now
place every signal pin from its table and stop unless the ports and the rows match one to one and
the die and core are the table's. A table with one row renamed stopped the slice's floorplan with
these lines::

    design and pin table /tmp/missing.csv differ:
      clk_extra has no port
      clk is not in the table

Supply pins are left out of the tables. They are the power grid's straps, which the grid stage
draws as release 1.3 had them (equal in both builds below).

Holding the pins
----------------

The sign-off command's ``[frozen]`` check was tried on the slice with a start DEF of the table's
die and pins alone. It cannot take such a start, since it reads the start as a netlist first::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: .../frozen/start.v holds no cell in corr_slice

The pins are therefore held by the floorplan checks. ``make corr_slice-check-floorplan`` and
``make rxbb-check-channels`` each gained a ``pin_table`` item that compares every signal pin, the
die and the core with the table. ``make pins-moved-case`` runs both on the tables of
``tests/cases/pins_moved``, where one pin is moved by one Metal2 track, and passes only when both
fail on that pin::

    FAIL pin_table    1 differences from tests/cases/pins_moved/corr_slice_pins.csv: clk on Metal2 360.380 0.000 360.580 0.720 um, table Metal2 360.860 0.000 361.060 0.720 um
    MISS  pin_table: 1 differences from tests/cases/pins_moved/rxbb_pins.csv: adc_data[0] on Metal2 222.140 0.000 222.340 0.720 um, table Metal2 222.620 0.000 222.820 0.720 um

On the real tables both pass (``0 differences``), for the top on the placed and on the final DEF.

Before and after
----------------

Both runs built both levels to GDS from 38fd444, before with the pin placer and after with the
tables. Pins were compared shape by shape with release 1.4's routed DEFs. Slacks come from
``signoff run --only slack`` on each run's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (pin placer)
     - After (pin tables)
   * - Top signal pins unlike release 1.4's
     - 99 of 140
     - 0 of 140
   * - Slice signal pins unlike release 1.4's
     - 0 of 176
     - 0 of 176
   * - Supply pins and dies unlike release 1.4's
     - none
     - none
   * - Top setup, full rate, slow corner
     - +0.930 ns
     - +0.447 ns
   * - Top hold, fast corner
     - +0.076 ns
     - +0.079 ns
   * - Slice setup, full rate, slow corner
     - +1.058 ns
     - +1.036 ns
   * - Slice hold, fast corner
     - +0.076 ns
     - +0.070 ns

The abstracts of the after run (the top's from the hand-off rule, the slice's view) equal release
1.4's ``rxbb.lef`` and ``corr_slice.lef`` in size and in every pin shape, supply straps included,
and ``scripts/pin_table.py`` passes on the top's.

The top's worst setup path is a sample-buffer read in both runs (``u_bank1_upper``, ``B_DOUT`` to
``rd_data``), where a ``buf_1`` after the macro drives the wire to the read flop. That wire loads
it with 195 fF after and 87 fF before, so the flop stands further from the macro and its input
slew is 1.23 ns against 0.55 ns. Release 1.4 had +1.220 ns on these same pins, so the loss is
taken to come from a different placement rather than from the pins, but no run was made to show
it.

Not run: the whole sign-off of either level, the hand-off views other than the top's abstract,
and ``make ci`` as a whole. The slice's global placement stage still calls the pin placer, which
now finds every pin fixed and places none.
