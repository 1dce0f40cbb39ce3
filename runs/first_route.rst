First route
===========

The layout stages after placement (clock tree, global route, detailed route, routed ECO and the
hand-off views) ran for the first time at commit 5e8e8a3 with eight threads.

Global routing with a share of each layer's tracks held back overflowed at two places: the
mouth of the east room between the geometry and prediction RAMs, where the state vector and the
predictor's buses enter the room, and the 20 um strip west of the accumulator RAMs, where the
dump input's buses pass between the two accumulator rooms.

.. list-table::
   :header-rows: 1

   * - Layer share held back
     - Global route
     - Result
   * - 0.30
     - 6,163 tracks of overflow on 3,066 gcell edges
     - stopped before detailed routing
   * - 0.15
     - 1,045 tracks of overflow on 705 gcell edges
     - stopped before detailed routing
   * - 0.00
     - no overflow
     - detailed route with no violation, 0 antenna violations

A trial with placement densities of 0.55 and a routability target of 0.85 made the overflow worse
(8,891 tracks at 0.3), so the placement was left as it was and the route is judged against the
full track count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast hold WNS
     - Insertion delay (slow)
     - Port registers from mean
     - RAM clock advance (slow)
   * - Clock tree
     - +0.268 ns
     - +0.100 ns
     - 2.107 to 2.287 ns
     - 0.049 ns
     - 0.924 to 0.986 ns
   * - Global route
     - +0.367 ns
     - +0.101 ns
     -
     -
     -
   * - Detailed route
     - +0.083 ns
     - +0.056 ns
     - 1.944 to 2.205 ns
     - 0.097 ns
     - 0.905 to 1.013 ns
   * - Routed ECO
     - +0.083 ns
     - +0.101 ns
     - 1.944 to 2.205 ns
     - 0.097 ns
     - 0.905 to 1.013 ns

These figures come from the flow's own timing on extracted wires, not from the sign-off command.

Open after this run
-------------------

- The GDS is written without density fill. The layout tool's GDS writer refused the platform's
  fill rules (an unknown outline key, then a missing grid key), so fill is still to be done.
- The whole sign-off run on this layout was started and had passed routing and IR drop when the
  session ended. Its other checks are not recorded here and nothing from it went into
  ``signoff/pending``.
- The routed picture ``routed_5e8e8a3.png`` is drawn from the hand-off DEF.
