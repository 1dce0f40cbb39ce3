First placement of the full RTL
===============================

The whole RTL at commit 5792558 was taken through synthesis, floorplan, scan swap, power
grid, global placement, scan stitching and detailed placement by ``.ci/flow.sh`` on four
threads. The run took 3 min 15 s, of which the layout stages took under 30 s and the
equivalence proof and the early sign-off most of the rest. Every CI check passed: the design
checks in both modes after global and detailed placement, the equivalence of the placed
netlist with the RTL, the floorplan and scan check, and the early sign-off (sdc,
constrained and exceptions).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 109,047
   * - Logic cells (buffers and ties aside)
     - 103,113
   * - Flip-flops
     - 13,973
   * - Clock gates
     - 12
   * - Standard-cell area
     - 1,554,766 um2
   * - Macro area (11 RAMs)
     - 941,836 um2

The design is far above the plan. The plan counts 31,000 cells and 6,000 flip-flops, and the
locked limits allow 1.5 times 62,000, that is 93,000 logic cells, so the sign-off size check
fails by 10,113 cells. A synthesis with each unit kept apart, on the working tree a few
minutes before this commit, split the cells as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``filter_engine`` (two lanes, vector registers with 3,413 flip-flops)
     - 49,020
   * - ``geometry_predictor``
     - 19,786
   * - ``discriminator``
     - 10,110
   * - ``register_port``
     - 7,729
   * - ``residual_buffer``
     - 6,168
   * - ``nco_stage``
     - 5,119
   * - ``accumulator`` (each of four)
     - 3,040 to 3,069
   * - all others
     - 3,600

The same tree with ``LANES`` = 1 gave 88,751 logic cells, under the cap but still 2.9 times
the plan. The outline below follows the cell area, so it grows with it.

Outline
-------

The scan swap adds 13,973 times 14.515 um2 (``sg13g2_sdfrbpq_1`` over ``sg13g2_dfrbpq_1``),
202,821 um2. The core is (1,555,480 + 202,821 + 941,836) / 0.52 = 5,192,569 um2, and at
1.5:1 on whole rows and sites it is 2792.16 by 1859.76 um. With the margins for rows and
tracks the die is 2801.76 by 1874.88 um. The macro columns sit 20 um inside the west and east
core edges, which leaves a spine of 1,175 um between the 784 um wide RAMs, against about
530 um in the plan.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (slow corner, ideal clocks, placement parasitics)
     - -0.193 ns
   * - Total negative slack
     - -5.545 ns
   * - Worst hold slack (before any hold repair)
     - -0.646 ns
   * - Global placement overflow
     - 0.0995
   * - Cells after repair
     - 121,491
   * - Utilization (cells after repair and macros over the core)
     - 53.5%

Setup is within the target of -0.37 ns. The only failing endpoints are the 30 bits of
``u_geometry_predictor.hold_mask``, all on one kind of path::

    u_geometry_predictor.u_geom_ram.u_macro/A_CLK  (RAM)          0.000
    u_geometry_predictor.u_geom_ram.u_macro/A_DOUT[39]            5.444
    _131601_/Y (sg13g2_xnor2_1)                                   5.615
    ... seven more cells ...
    u_geometry_predictor.hold_mask[11]$_DFFE_PN0P_/D              6.905
    data required time                                            6.712
    slack                                                        -0.193

The RAM's read data goes into a compare before any register. The plan registers every RAM
read at the macro pins, because the clock-to-output is 5.3 to 5.4 ns of the 7.30 ns period.
The fix belongs in the RTL: register ``A_DOUT`` of the geometry RAM before the compare that
builds ``hold_mask``. The planned 1.0 ns advance of the RAM clocks would hide this path too,
but it is meant for the RAM input hold.

The hold figure is with ideal clocks and no hold repair. It comes from the RAM input pins,
whose hold requirement the RAM clock advance and hold repair after the clock tree address.

The placement picture is in the record of the next run (Port buffers through timing repair).

Not checked
-----------

This run has no clock tree, no hold repair, no routing and no fast corner. Slack is on
placement parasitics. The grid was checked for connectivity only, not for IR drop.
