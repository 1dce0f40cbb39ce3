Release 1.1
===========

Release 1.1 is the layout of 4983b87 on the RTL of 7379ba5, where the configuration registers
moved out of the register port into four banks beside their units (Register map beside its
units). It keeps release 1.0's outline, pins and supply feeds. Besides the RTL, the flow changed
in four ways, each judged on the routed layout:

- hold is repaired to 0.06 ns at every stage, for the 0.05 ns that sign-off must read
  (``regmap_b``);
- the flow times the layout as sign-off does, with every cut layer's resistance and sign-off's
  Liberty, and the routed ECO aims at 0.17 ns of setup (``regmap_c``, Flow timing against
  sign-off);
- area and power are recovered on paths with slack after each setup repair before routing
  (``regmap_d``);
- every signal pin is placed where release 1.0 had it (``release_1_1``). Before this, the pin
  placer had given 222 of the 364 signal pins new places for the new netlist.

The rows of ``runs/runs.csv`` named in parentheses give each layout's flow figures.

Before and after
----------------

SIGNOFF_TABLE

Attempts at the missed targets
------------------------------

ATTEMPTS

The register buses
------------------

``make unit_buses`` on both routed layouts (routed wire of each bus, mm):

.. list-table::
   :header-rows: 1

   * - Bus in release 1.0
     - Routed
     - Bus in release 1.1
     - Routed
   * - vector registers to register port (state reads)
     - 356.8
     - vector registers to filter bank (state select)
     - 315.5
   * - register port to vector registers (process noise, epoch length, state writes)
     - 143.7
     - filter bank to vector registers
     - 32.8
   * - register port to predictor (baselines)
     - 70.9
     - predictor bank to predictor
     - 29.3
   * - register port to 4 and 5 groups (configuration)
     - 212.0
     - register port to 4, 5 and 6 groups (path to the banks, configuration)
     - 359.4
   * - 
     - 
     - residual bank to residual buffer
     - 35.9
   * - total of these buses
     - 783.4
     - 
     - 772.9
   * - routed wire of the layout
     - 6,758.5
     - 
     - 6,921.5

The buses that the change aimed at shrank: the process noise and the baselines now travel a
few hundred micrometres from their banks instead of across the spine. The state select gained
less than expected. The 448 state bits sit at the spine's east edge, in the mouth of the
geometry room, and their 14-way select lands in the middle of the spine between them and the
register port, so the state wires still cross about a quarter of the spine. The path to the
banks, 40 nets from the register port that each reach four banks spread over the spine, added
about 150 mm, so the register buses together are about where they were. The layout as a whole
routes 2.4% more wire, most of it between lane 1 and the vector registers (81 and 63 mm
against 48 and 34 mm), because placement put lane 1 in the geometry room between PRED and GEOM
instead of below COV1.

.. image:: units_4983b87.png

The picture is ``make unit_picture`` on the placed layout of 4983b87; the banks are the four
shades of the register port's colour. The same picture of release 1.0 is in Floorplan against
the data flow.

Routing headroom
----------------

With 0.15 of the tracks on Metal2 to Metal5 held back, global route overflows by 69 tracks on
62 gcell edges (``build/flow/reports/9_route_overflow.txt``). The map below has them at the
west ends of PRED and GEOM and the east end of RESID0, as in release 1.0, mostly vertical: the
spine's wires turn round the columns' inner corners there. Routing with none held back is clean
and the router ends with no markers.

.. image:: congestion_0.15_4983b87.png

Flow against sign-off
---------------------

FLOWSIGNOFF

What was run, and what was not
-------------------------------

RUNS
