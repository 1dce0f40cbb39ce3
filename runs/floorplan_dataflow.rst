Floorplan against the data flow
===============================

The layout of ce9d1fb (RTL of 9003fb2) was drawn with every standard cell coloured by the unit
it belongs to, and the wire between units, RAMs and port groups was summed per bus, so that the
floorplan can be held against the data flow of the specification. The figures are the "before"
state for the floorplan changes of this issue. The floorplan script of the flow is unchanged:
the moves at the end were tried in a separate build and are proposals for it.

.. image:: units_ce9d1fb.png

The picture is ``make unit_picture`` on ``build/flow/7_detail_place.def`` (1000 x 924 pixels,
255 kB). RAMs are white with their role, and the grey bar marks the edge that holds their signal
pins. Black ticks outside the die are the ports. The beige background is free row space.

How the units are found
-----------------------

Synthesis flattens the design and keeps hierarchical names only for flops and a few other
cells, so 49,727 of the 71,883 placed cells have a made-up name (``_054087_``). Each of them takes
the unit that most of its neighbours on the signal nets already have, each net weighted by one
over its size, in rounds until nothing changes. Nets of more than 32 cells (resets, enables,
``scan_en``) and the scan pins of the flops do not vote. The filter engine is split into its two
lanes, the vector registers and the filter control, and the accumulators by antenna. Cells that
synthesis or the layout added outside the hierarchy form their own groups by name: clock tree
(inferred gates and, after the tree stage, its buffers), repair (rebuffer, max_cap, fanout,
load_slew, hold), port buffers, and fill, which is not drawn. 1,820 cells take no unit from
the vote: 1,802 repair buffers and 17 port buffers on wide nets, which keep their class, and
one tie cell, shown as unassigned.

``make unit_buses`` reads the placed and the routed DEF. A net that repair split with buffers
or inverters is followed through them and counted once, with the length of all its pieces. A
signal belongs to the bus from the group of its driver to the groups of its loads; loads in the
driver's own group do not count, and a signal that reaches more than three other groups is
listed by their number (the MBIST bus, resets, broadcast configuration). Lengths are
half-perimeters over the pin centres, and routed lengths are the sum of the wire segments in
the routed DEF.

Totals
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (``7_detail_place.def``)
     - Routed (``final/attitude_engine.def``)
   * - Signal nets
     - 72,688
     - 82,960
   * - HPWL of all signal nets
     - 5,621.3 mm
     - 5,912.5 mm
   * - Routed wire length
     -
     - 6,621.0 mm
   * - HPWL within one group (46,160 signals)
     - 2,769.1 mm
     - 2,849.2 mm (3,116.5 mm routed)
   * - HPWL between groups (7,823 signals)
     - 2,538.7 mm
     - 2,562.6 mm (2,919.0 mm routed)
   * - Clock and scan-only signals
     - 313.6 mm
     - 500.8 mm (585.5 mm routed)

OpenROAD, reading the same DEFs, gives the same HPWL over its pin boxes (5,621.3 mm and
5,912.5 mm) and 6,646.0 mm of routed wire from its wire objects, 0.4% above the segment sum
here. We did not trace that difference.

Longest buses
-------------

The buses with the most routed wire, of the 328 that the report finds in the routed layout
(342 when placed), from ``build/flow/unit_buses.txt``:

.. list-table::
   :header-rows: 1

   * - Bus (driver to loads)
     - Nets
     - HPWL placed
     - Routed
     - Longest routed
   * - vector registers to register port (state ``x_q``, 411 of them)
     - 558
     - 297.3 mm
     - 353.1 mm
     - 2,338 um
   * - register port to 4 groups (configuration)
     - 43
     - 110.4 mm
     - 158.4 mm
     - 5,227 um
   * - register port to vector registers (process noise, epoch length, state writes)
     - 270
     - 128.7 mm
     - 146.1 mm
     - 5,297 um
   * - MBIST to 20 groups (BIST bus to the collars)
     - 10
     - 98.8 mm
     - 103.1 mm
     - 23,827 um
   * - predictor to vector registers (rows)
     - 173
     - 76.6 mm
     - 82.8 mm
     - 1,857 um
   * - state output to state link
     - 65
     - 63.9 mm
     - 68.6 mm
     - 2,352 um
   * - register port to predictor (baselines)
     - 359
     - 55.0 mm
     - 64.1 mm
     - 1,139 um
   * - NCO stage to NCO link
     - 43
     - 59.3 mm
     - 61.2 mm
     - 1,675 um
   * - predictor to NCO stage (``{v, p}`` from PRED)
     - 149
     - 55.4 mm
     - 59.8 mm
     - 2,217 um
   * - predictor to RAM PRED
     - 203
     - 47.0 mm
     - 50.4 mm
     - 1,352 um
   * - filter control to lane 0 and lane 1 (COV addresses, window)
     - 41
     - 41.0 mm
     - 41.8 mm
     - 1,818 um
   * - RAM PRED to predictor
     - 64
     - 30.2 mm
     - 40.1 mm
     - 1,439 um
   * - RAM RESID1 and RESID0 to residual buffer
     - 128
     - 51.0 mm
     - 78.3 mm
     - 1,473 um
   * - NCO stage to NCO link and predictor
     - 19
     - 33.5 mm
     - 36.9 mm
     - 2,158 um
   * - dump input to RAM ACC0 and ACC1 (shared RAM port)
     - 112
     - 51.3 mm
     - 65.2 mm
     - 1,597 um
   * - RAM NCO to NCO stage, NCO stage to RAM NCO
     - 265
     - 50.8 mm
     - 52.8 mm
     - 798 um

The NCO words are the clearest case of a bus that crosses the die without need. The 72 data
bits and ``nco_valid`` leave the NCO stage's registers in the north-west room, but the same
registers also feed the multiplier that the catch-up pass borrows, at x = 1,310 um in the
spine. Each word bit therefore spans from the west edge to the middle of the die: 73 signals
with 111.7 mm of HPWL, 1.53 mm each on average, against 0.19 mm for the stage's own RAM bus.

Placement against the plan
--------------------------

.. list-table::
   :header-rows: 1

   * - Specification
     - Placement of ce9d1fb
   * - Accumulator ports of antennas 0 and 1, then 2 and 3, in the two lower west rooms
     - yes, together with the dump queue, which the split of the dump pins divides between
       both rooms
   * - Residual buffer ports in the room between RESID0 and RESID1
     - the room holds the dump input's 256 pending flags and tags; the residual buffer sits at
       the room's spine end and east of it
   * - NCO link output in the north-west corner, NCO stage arithmetic in the north-east
     - the NCO stage sits in the north-west room (22k of its 30k um2) and the spine beside it
   * - Lane 0 above COV0, lane 1 below COV1, vector registers between them
     - lane 1 and the filter control fill the lane room, lane 0 sits in the south spine west of
       COV0, and the vector registers (290k um2, the largest unit) fill the middle of the spine
   * - State output at the east edge
     - the state registers sit at the west ends of COV1 and GEOM, about 800 um from their pins
   * - Predictor between GEOM and PRED
     - the predictor fills the north-east room above PRED and the north spine; the room between
       GEOM and PRED holds vector registers, register port and MBIST

The lane room (540 x 700 um) cannot take both lanes, the filter control and the vector
registers at the planned density, and the room between GEOM and PRED cannot take the predictor,
so the placer spreads both into the spine. That much follows from the unit sizes and needs no
move. The NCO stage and the residual buffer are where the floorplan itself works against the
data flow.

Trials
------

The moves below were run from the floorplan through the routed ECO in a build of their own,
with the flow's stage scripts and one thread each, on the synthesized netlist of the main
build (its RTL, constraints and synthesis script are those of this branch). A run with the
unchanged floorplan reproduces ce9d1fb: its placed DEF is identical to the one drawn above and
its ECO summary gives the same slack and cell count, so each trial differs from the layout of
ce9d1fb by its floorplan alone. The last column is a global route of the tree stage's result
with 0.15 of the tracks on Metal2 to Metal5 held back, the headroom that a later ECO needs.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed HPWL
     - Routed wire
     - Slow setup WNS, routed / after ECO
     - Fast hold after ECO
     - Cells after ECO
     - Overflow at 0.15 held back
   * - ce9d1fb
     - 5,621.3 mm
     - 6,621.0 mm
     - -0.042 / +0.328 ns
     - +0.101 ns
     - 82,202
     - 775 tracks on 492 edges
   * - move 1, NCO link pins on the north edge
     - 5,514.8 mm
     - 6,494.4 mm
     - +0.125 / +0.333 ns
     - +0.101 ns
     - 79,734
     - 424 tracks on 334 edges
   * - move 2, NCO RAM in the east column, PRED facing it
     - 5,390.8 mm
     - 6,484.3 mm
     - -0.890 / -0.890 ns
     - +0.103 ns
     - 77,775
     - 198 tracks on 189 edges
   * - move 2 with PRED kept R0, facing GEOM
     - 5,409.0 mm
     - 6,497.6 mm
     - -0.737 / -0.737 ns
     - +0.101 ns
     - 83,803
     - 42 tracks on 42 edges

The buses that the moves were meant for, as placed HPWL:

.. list-table::
   :header-rows: 1

   * - Bus
     - ce9d1fb
     - Move 1
     - Move 2
     - Move 2, PRED R0
   * - NCO words to the link (73 signals)
     - 111.6 mm
     - 55.4 mm
     - 41.1 mm
     - 43.4 mm
   * - PRED read data to the NCO stage
     - 61.9 mm
     - 47.3 mm
     - 27.0 mm
     - 33.6 mm
   * - NCO RAM to and from the NCO stage
     - 50.8 mm
     - 83.4 mm
     - 63.6 mm
     - 62.5 mm
   * - PRED to and from the predictor
     - 77.2 mm
     - 51.6 mm
     - 74.0 mm
     - 77.1 mm
   * - RESID0 and RESID1 to the residual buffer (routed)
     - 51.0 mm (78.3 mm)
     - 43.0 mm (44.4 mm)
     - 59.6 mm (73.9 mm)
     - 52.5 mm (62.6 mm)

With move 1 the NCO stage leaves the corner for the space between its RAM and the spine, so
its own RAM bus gets longer while the words to the link and the PRED data get shorter, and the
placer uses the room it gains elsewhere: the residual buffer moves into its room and the
RESID read data lose 34 mm of routed wire. Move 2 shortens the NCO buses further, but the
predictor's shared multiplier now straddles PRED, half in the geometry room and half in the
prediction room. One of its nets runs 1,290 um around the RAM from a ``sg13g2_inv_1`` that
the ECO left in place (0.23 pF, 1.07 ns). After the ECO 57 endpoints miss setup, 43 of them
bits of the multiplier's accumulator (worst -0.890 ns), the others mostly its operand registers
and the MBIST compare flags of four collars (ACC0 by 0.42 ns). Keeping PRED R0, so that the
NCO stage faces only its own RAM above PRED's back, leaves the predictor spread over both rooms
just the same: 47 endpoints miss, the multiplier's accumulator by up to 0.737 ns. This variant
gives the least overflow at 0.15 held back of all four layouts (42 tracks).

Proposed moves
--------------

.. list-table::
   :header-rows: 1

   * - Rank
     - Move
     - Measured in the trial
   * - 1
     - NCO link pins from the west edge of the north-west room to the north edge between
       x = 900 and 1300 um, between the NCO stage and the multiplier that its catch-up pass
       uses (``set_io_pin_constraint -pin_names $nco_pins -region top:900-1300``).
       ``scripts/check_floorplan.py`` must then want the ``nco_`` pins on the north side, and
       the specification's floorplan section must say so.
     - -126.6 mm of routed wire (-1.9%), -106.5 mm of placed HPWL, setup and hold as before,
       2,468 fewer cells, overflow at 0.15 held back from 775 to 424 tracks
   * - 2
     - NCO RAM to the top of the east column, turned R0 under a 20 um setback, PRED turned MX
       to face it, GEOM MX on COV1 facing PRED's back; about 200 um for each of the two upper
       rooms with the lane room kept at 540 um; the west column keeps ACC0 to ACC3, RESID0 and
       RESID1 in three pairs with rooms of 283 um instead of 187 um; NCO link pins on the north
       edge between x = 1300 and 1620 um.
     - -136.7 mm of routed wire, overflow at 0.15 down to 198 tracks, but -0.890 ns of setup
       after the ECO (PRED R0: -123.4 mm, 42 tracks, -0.737 ns), so not proposed in this form.
       It is the strongest lever on the routing headroom, and a next attempt must first keep
       the predictor's multiplier from straddling PRED.

Before the trials, a first-order estimate kept every cell in place and moved only the pins.
For move 1 it gave 105.1 to 66.3 mm for the NCO link signals, less than half of what the
placement then gained, because the placer also moved the NCO stage toward the new pins.

Moves that were looked at and are not proposed:

- State link pins. The state registers take their data from the vector registers over 242
  short nets and sit about 800 um from every die edge, so no pin region helps much: first order
  64.3 mm now, 59.0 mm on the east edge at the mouth between GEOM and PRED (a congestion hot
  spot), 71.1 mm higher in the lane room and 89.0 mm on the south edge below the spine.
- A wider gap between the backs of ACC1 and ACC2 for the shared accumulator port. The buses
  between the two accumulator rooms run vertically, and a horizontal gap between two RAMs of
  the same column gives them no path, so it cannot relieve the strip west of the column.
- The MBIST controller. Its ten bus signals reach all eleven collars, so their half-perimeter is
  that of both RAM columns wherever the controller sits.
- The two largest buses, the state vector into the register port's read multiplexer (411 of 558
  nets) and the process noise words out of it, are 817 nets and 426 mm of placed HPWL (7.6% of
  the total) between two units that already touch. Only the RTL can shorten them, by selecting
  the 32-bit word inside the filter and keeping the process noise there. The RTL is frozen, so
  this is left for a change with its own reason.

Not checked
-----------

- The trials ran the stage scripts directly, without ``make``, the design checks, the hand-off
  views or sign-off. Their floorplan scripts are not committed, and the change of the floorplan
  must be run and checked in full. The floorplan check on the placed trial of move 1 fails only
  its pin-side rule (the 74 ``nco_`` pins on the north edge) and gives 53.8% utilization after
  repair, against 53.9% for ce9d1fb.
- The trial netlist was synthesized in the main build, where ``tools/tools.mk`` differed from
  this branch. The identical placed DEF of the unchanged floorplan shows that it is the same
  netlist as ce9d1fb's.
- The unit of a made-up cell comes from a vote of its neighbours. Logic between two units goes to
  one of them, so a bus may be counted on either side of it, and a few buses carry a misleading
  name (the window read multiplexer's cells are counted with the residual buffer and the
  accumulators, so the NCO stage's window reads show up as "NCO stage to residual buffer").
  The vote also reshuffles names between layouts, so single buses compare less well than the
  totals.
- The routed length of the report is the segment sum of the DEF and is 0.4% below OpenROAD's.
- The picture needs KLayout's Python module (``klayout.db``, ``klayout.lay``), which the
  machine's ``python3`` has and which no project file installs.

After the floorplan changes
---------------------------

Move 1 was built into the flow and then taken out again: the fresh review of the changed
floorplan (finding 26 of ``doc/design_review.rst``) read the statement of work's target that the
correlator links, dump and NCO, stand on the west edge, which the north-edge NCO pins break.
Move 2 misses setup. The changes that stayed were made for routing (``runs/closure.rst``): the
dump link enters one accumulator room, the residual room takes 1.35 shares, PRED faces the
north-east room, the geometry room takes 1.1 shares of the east column and placement targets 55%
density. The layout after is that of 19268a9.

.. image:: units_19268a9.png

``make unit_picture`` and ``make unit_buses`` on the layout of 19268a9:

.. list-table::
   :header-rows: 1

   * - Figure
     - ce9d1fb
     - 19268a9
   * - HPWL of all signal nets, placed
     - 5,621.3 mm
     - 5,836.4 mm
   * - HPWL of all signal nets, routed
     - 5,912.5 mm
     - 6,108.7 mm
   * - Routed wire length
     - 6,621.0 mm
     - 6,758.5 mm (+2.1%)
   * - Vector registers to register port, routed
     - 353.1 mm
     - 356.8 mm
   * - Register port to vector registers, routed
     - 146.1 mm
     - 143.7 mm
   * - PRED to predictor, routed
     - not in the 40 longest
     - 111.1 mm
   * - RESID0 and RESID1 to the residual buffer, routed
     - 78.3 mm
     - 109.5 mm
   * - NCO words to the NCO link, placed
     - 111.6 mm (73 signals)
     - 98.7 mm (64 signals, in three buses that also reach the predictor or the vector
       registers)

The total wire grew by 2.1%. The lower placement density spreads every unit, the PRED read data
now run from the north-east room round PRED's west end to the predictor in the geometry room,
and the residual buffer sits east of its room's mouth rather than inside it. The floorplan
changes bought routing headroom (overflow at 0.15 held back from 1,817 to 44 tracks with the same
timing) and cost wire; no change that shortened the die-crossing buses and kept the pins where
the statement of work puts them was found. The NCO words still cross from the NCO stage in the
spine to the north-west corner, and the state vector to the register port is still the longest
bus; both need RTL changes (a registered copy beside the consumer), which the frozen RTL does
not allow.
