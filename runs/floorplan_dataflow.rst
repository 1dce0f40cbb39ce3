Floorplan against the data flow
===============================

The layout of ce9d1fb (RTL of 9003fb2) was drawn with every standard cell coloured by the unit
it belongs to, and the wire between units, RAMs and port groups was summed per bus, so that the
floorplan can be held against the data flow of the specification. The figures are the "before"
state for the floorplan changes of this issue. No floorplan was changed and no flow was run for
this record; the moves at the end are proposals.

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

Proposed moves
--------------

None of these was run. The first-order figures keep every cell where it is and move only the
pins, with one bounding box per signal, so they say how much a move gives before the placer
follows it, not what a new layout will measure.

.. list-table::
   :header-rows: 1

   * - Rank
     - Move
     - Expected gain
   * - 1
     - NCO link pins from the west edge of the north-west room to the north edge between
       x = 900 and 1300 um, between the NCO stage and the multiplier. ``scripts/check_floorplan.py``
       must then want ``nco_`` pins on the north side.
     - first order 105.1 to 66.3 mm for the 74 NCO link signals (-38.8 mm, 0.7% of the placed
       HPWL); 700 to 1100 um gives the same, 1100 to 1500 um 69.8 mm
   * - 2
     - NCO RAM to the top of the east column, turned R0 under a 20 um setback, and PRED turned
       MX so that the two face one prediction room; GEOM stays MX on COV1 and faces a geometry
       room under PRED's back. East column, south to north: COV0 (MX), lane room of 540 um, COV1
       (R0), GEOM (MX), geometry room, PRED (MX), prediction room, NCO (R0), with about 200 um
       for each of the two upper rooms. The NCO link pins then go to the north edge over the
       west end of NCO. The west column keeps ACC0 to ACC3, RESID0 and RESID1 in three facing
       pairs with rooms of about 283 um instead of 187 um.
     - not estimated beyond move 1; the NCO stage would sit with PRED and the multiplier, the
       PRED read data (149 nets, 55.4 mm) and the NCO words would stay inside the north-east
       corner, and the wider west rooms should let the residual buffer into its room, where the
       RESID read data now take 78.3 mm routed for 51.0 mm of HPWL. The window reads of the NCO
       RAM (about 30 nets) get longer. A specification change, and it needs a trial for the
       east rooms' congestion, which finding 3 already sees at the mouth between GEOM and PRED.
   * - 3
     - A routing channel between the backs of ACC1 and ACC2 (gap of about 30 um instead of
       10 um), so that the shared accumulator port crosses between the two accumulator rooms
       directly and not through the 20 um strip west of the column.
     - routed only: the shared port to ACC0 and ACC1 and the read path from ACC1 take 95.6 mm
       routed for 73.5 mm of HPWL, so at most about 20 mm; mainly relief of the west strip that
       overflows in global route

Moves that were looked at and are not proposed:

- State link pins. The state registers take their data from the vector registers over 242
  short nets and sit about 800 um from every die edge, so no pin region helps much: first order
  64.3 mm now, 59.0 mm on the east edge at the mouth between GEOM and PRED (a congestion hot spot),
  71.1 mm higher in the lane room and 89.0 mm on the south edge below the spine.
- The MBIST controller. Its ten bus signals reach all eleven collars, so their half-perimeter is
  that of both RAM columns wherever the controller sits.
- The two largest buses, the state vector into the register port's read multiplexer (411 of 558
  nets) and the process noise words out of it, are 817 nets and 426 mm of placed HPWL (7.6% of
  the total) between two units that already touch. Only the RTL can shorten them, by selecting
  the 32-bit word inside the filter and keeping the process noise there. The RTL is frozen, so
  this is left for a change with its own reason.

Not checked
-----------

- No move was placed or routed, so there is no "after" column yet. The first-order figures
  ignore that the placer moves cells toward the new pins.
- The unit of a made-up cell comes from a vote of its neighbours. Logic between two units goes to
  one of them, so a bus may be counted on either side of it, and a few buses carry a misleading
  name (the window read multiplexer's cells are counted with the residual buffer and the
  accumulators, so the NCO stage's window reads show up as "NCO stage to residual buffer").
- The routed length of the report is the segment sum of the DEF and is 0.4% below OpenROAD's.
- The picture needs KLayout's Python module (``klayout.db``, ``klayout.lay``), which the
  machine's ``python3`` has and which no project file installs.
