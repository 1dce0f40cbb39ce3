Release 1.2
===========

Release 1.2 is a power recovery of release 1.1 on the same RTL (frozen at 7379ba5), the same
synthesized netlist, outline, pins and supply feeds. The layout of 1e6d0f1 changes three things
in the flow, each judged at global route and then on the routed layout:

- the clock tree is built from a plan (the specification's Clock tree plan): the tree builder
  gets the cells ``buf_1`` to ``buf_8`` and a leaf slew of 0.15 ns at the slow corner, and an
  inferred clock gate that it leaves without a tree gets a ``buf_2`` instead of a ``buf_4``;
- the east column's rooms take 1.9, 1.1 and 1.0 shares (lane, geometry, north-east room)
  instead of 1.7, 1.1 and 1.2, so that lane 1 sits beside COV1 again;
- the flow's hold margin is 0.07 ns instead of 0.06 ns, and hold repair may use the kit's delay
  cells, which the pattern that bars the latches had barred too.

Rows of ``runs/runs.csv`` named in parentheses hold each attempt's flow figures. The attempts ran
on 2026-12-24 in builds of their own: the tree attempts from release 1.1's placed layout
(34992d5, eight threads), their tree stage and global route at four threads; the floorplan
attempts from the floorplan at four threads with release 1.1's tree stage. The release layout
was built at eight threads, as ``make all`` builds it.

Before and after
----------------

Release 1.0 is the layout of 19268a9, release 1.1 that of 4983b87, release 1.2 that of 1e6d0f1
(final DEF sha256 1622de76). Sign-off figures are from each release's record run
(``runs/signoff_release_1_2.rst`` for 1.2), power and clock figures from the project's own checks
on the same layouts, overflow from the layout's ``9_route_overflow.txt``, the tree from
``scripts/clock_tree.py`` on the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Target
     - Release 1.2 asks
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Full-load power, gate-level, typical
     - below 36.468 mW
     - 36.468 mW
     - 38.237 mW
     - 34.490 mW (-9.8% against 1.1, -5.4% against 1.0, -3.8% against ce9d1fb's 35.853)
   * - Clock tree and clock gates at full load
     - stated by root gate
     - 13.466 mW
     - 15.214 mW
     - 11.879 mW (table below)
   * - Global route overflow, 0.15 of Metal2 to Metal5 held back
     - at most 69 tracks, aim none
     - 44 tracks
     - 69 tracks
     - 40 tracks
   * - Standard-cell utilization of the free core
     - at most 43.7%, aim 42.5%
     - 44.3%
     - 43.7%
     - 43.5%; the aim of 42.5% **missed**
   * - Cells of the routed layout
     - at most 76,883
     - 78,290
     - 76,883
     - 77,351, **missed** (attempts below)
   * - Routed wire length
     - stated
     - 6,758,470 um
     - 6,921,510 um
     - 6,798,700 um (-1.8% against 1.1)
   * - Setup slack at sign-off, slow corner, ``func`` / ``shift``
     - at least +0.15 ns
     - +0.184 / +5.889 ns
     - +0.199 / +5.854 ns
     - +0.192 / +6.011 ns
   * - Hold slack at sign-off, both modes, fast / typical / slow
     - at least +0.05 ns
     - +0.051 / +0.129 / +0.228 ns
     - +0.056 / +0.116 / +0.229 ns
     - +0.081 / +0.156 / +0.265 ns
   * - Flow against sign-off, worst path of each check
     - within 0.03 ns
     - -0.144 ns (slow setup)
     - within 0.017 ns (4 checks)
     - within 0.022 ns (12 checks, table below)
   * - Filter cycles at full load
     - 40,000
     - 32,560
     - 32,560
     - 32,560
   * - Idle and partial-load power against full load
     - 15% and 50%
     - 7.6%, 46.2%
     - 7.6%, 46.6%
     - 6.8%, 45.6% (46.8% with counted SRAM energy)
   * - ``clk`` insertion delay, slow corner, latest register
     - 3.0 ns
     - 2.566 ns
     - 2.600 ns
     - 2.941 ns
   * - Clock slew at the registers, typical corner (sign-off)
     - 150 ps
     - 
     - 
     - 106 ps
   * - Flip-flops behind a clock gate
     - at least 90%
     - 98.38%
     - 98.38%
     - 98.38%
   * - Port registers from the mean arrival, ``clk`` / ``host_clk``
     - 300 ps
     - +117 / -3 ps
     - -104 / +4 ps
     - +154 / -22 ps
   * - Lane 1 to and from the vector registers, routed
     - shorter
     - 48 and 34 mm
     - 81 and 63 mm
     - 51 and 39 mm

The rows that the record run and the own checks of 1.2 give (static drop, coverage, mutants,
MBIST at gate level, scan shift, four-state reset, the own proof of the final netlist) are in
``runs/signoff_release_1_2.rst``.

The clock tree against its plan
-------------------------------

The plan in the specification (Clock tree plan) derives one or two levels of buffers below most
root gates and three below the vector registers' gate, ``buf_2`` at the leaves and right behind
each inferred gate, ``buf_4`` on the level above, ``buf_8`` above that and on the trunk, and no
``buf_16``. ``python3 scripts/clock_tree.py`` on each release's final DEF (both clocks; the full reports, with every branch by cell and level, are
``runs/clock_tree_19268a9.txt``, ``runs/clock_tree_4983b87.txt`` and ``runs/clock_tree_1e6d0f1.txt``):

.. list-table:: Tree cells by cell
   :header-rows: 1

   * - Release
     - ``buf_1``
     - ``buf_2``
     - ``buf_4``
     - ``buf_8``
     - ``buf_16``
     - all
   * - 1.0 (19268a9)
     - 128
     - 651
     - 843
     - 495
     - 127
     - 2,244
   * - 1.1 (4983b87)
     - 197
     - 213
     - 999
     - 810
     - 199
     - 2,418
   * - 1.2 (1e6d0f1)
     - 362
     - 1,220
     - 358
     - 481
     - 0
     - 2,421

.. list-table:: Tree cells by where they stand
   :header-rows: 1

   * - Release
     - Trunk (port to root gates and ungated sinks), levels
     - Below root gates, deepest level
     - Right behind an inferred gate
     - Further below inferred gates
   * - 1.0
     - 98, 15
     - 696, 8
     - 1,408 (585 ``buf_2``, 655 ``buf_4``, 141 ``buf_8``, 7 ``buf_16``)
     - 42
   * - 1.1
     - 84, 15
     - 831, 9
     - 1,426 (157 ``buf_2``, 850 ``buf_4``, 364 ``buf_8``, 39 ``buf_16``)
     - 77
   * - 1.2
     - 93, 13
     - 854, 8
     - 1,403 (1,049 ``buf_2``, 229 ``buf_4``, 38 ``buf_8``, 87 ``buf_1``)
     - 71

The change that pays is right behind the inferred gates, where the 1,398 gates of 3 to 6 flops
each drove their flops through a ``buf_4`` to ``buf_16`` in release 1.1, because the tree builder
aimed at the Liberty's own slew of 84 ps. With 0.15 ns three in four of them get the ``buf_2`` of
the plan. The levels above follow the plan less closely:

- **Levels.** Below the root gates the tree has up to 8 levels where the plan needs 1 to 3, and
  the trunk 13. The tree builder balances every branch against the longest one, so the short
  branches get chains of ``buf_1`` (the four accumulator gates, 19 sinks each, carry 27 to 56
  buffers) and the root gates of short branches get their clock later. Those chains run behind
  root gates that are shut at full load for most of the epoch (0.002 to 0.004 mW each), so the
  stage leaves them.
- **Cells.** The plan's levels, counted from the sinks of each branch, make a tree of about
  1,830 cells: 1,771 ``buf_2`` (373 leaves and one behind each of the 1,398 inferred gates),
  46 ``buf_4`` and 10 ``buf_8``. The builder's tree has 2,421: 1,220 ``buf_2``, 358 ``buf_4``,
  481 ``buf_8`` and 362 ``buf_1``. It sizes a cell for the delay that balancing asks of it as
  well as for its load, and behind inferred gates whose flops are spread over a unit (up to
  1.1 mm in the vector registers) it takes a ``buf_4`` or ``buf_8``.
- **Insertion delay.** The plan gives 0.6 ns to the root gates and 2.2 ns below them. The root
  gates' clock arrives at 0.98 to 1.81 ns (1.1: 0.73 to 1.64, 1.0: 0.89 to 1.68; ``make
  check_insertion``, which now reports it), since the builder delays the root gates of short
  branches instead of padding below them. The registers' latest clock is 2.941 ns with the 5%
  derate, within 3.0 ns, and 0.35 ns after their mean (2.592 ns): the builder spends skew on
  setup paths (``u_geometry_predictor.win_addr_q[1]`` is the latest). The tree stage checks the
  total, not the split: ``make check_insertion`` fails above 3.0 ns.
- **Gates left without a tree.** The builder left 11 inferred gates driving their flops
  directly; the stage puts a ``buf_2`` behind each, since sign-off counts such a gate as a clock
  without a tree.
- **Slew.** Sign-off reads at most 106 ps at the registers at the typical corner (limit 150 ps),
  on ``u_dump_input.pending_tag_q[51]``.

Clock tree and clock gate power under each root gate at full load, from ``python3
scripts/clock_power.py`` on the final netlist and the power analysis' instance report (1.0 and
1.1 from ``runs/release_1_1.rst``, Full-load power):

.. list-table:: mW (tree buffers)
   :header-rows: 1

   * - Root gate (flops)
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - 8, vector registers (3,236)
     - 4.573 (742)
     - 5.167 (773)
     - 4.037 (732)
   * - 5, predictor (953)
     - 1.700
     - 1.731
     - 1.561 (274)
   * - 12, dump input (734)
     - 1.470 (196)
     - 1.729 (221)
     - 1.329 (208)
   * - 7, lane 1 (529)
     - 1.190 (114)
     - 1.610 (148)
     - 1.024 (138)
   * - 6, lane 0 (529)
     - 1.159
     - 1.234
     - 0.996 (117)
   * - 14, residual buffer (610)
     - 1.033 (136)
     - 1.151 (173)
     - 0.980 (150)
   * - 4, discriminator (440)
     - 0.530 (107)
     - 0.686 (126)
     - 0.527 (120)

The other root gates (accumulators, NCO stage, state output, MBIST, register map) take at most
0.016 mW each at full load. The power analysis splits the 11.879 mW of clock power into 8.395 mW
of gated branches, 2.204 mW of clock gates and 1.280 mW of root branches.

Attempts at the tree
~~~~~~~~~~~~~~~~~~~~

Three tree stages on release 1.1's placed layout were stopped at the tree stage by a fault of
the trial's own report line, after the builder had printed its figures: the leaf slew of
0.18 ns alone gave 1,780 buffers with 408 gates left without a tree, the cells ``buf_2`` to
``buf_8`` with a ``buf_16`` root and 0.18 ns gave 2,360 buffers and a latency up to 2.90 ns, and
the cells ``buf_1`` to ``buf_8`` with the Liberty's slew gave 3,511 buffers. The attempts that
ran to global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: setup / fast hold, overflow at 0.15, cells
   * - ``tree_slew18``
     - leaf slew 0.18 ns, ``buf_2`` behind gates without a tree
     - +0.096 / +0.074 ns, 52 tracks, 77,876
   * - ``tree_slew20``
     - the same with 0.20 ns
     - +0.065 / +0.077 ns, 57 tracks, 79,428
   * - ``tree_no16``
     - ``tree_slew18`` with the cells ``buf_1`` to ``buf_8``
     - +0.114 / +0.073 ns, 58 tracks, 77,497
   * - ``tree_no16_hold07``
     - ``tree_no16`` with the hold margin of 0.07 ns
     - +0.028 / +0.078 ns, 60 tracks, 77,621
   * - ``tree_no16_dly``
     - ``tree_no16_hold07`` with the delay cells allowed in the tree stage too
     - +0.115 / +0.072 ns, 109 tracks, 77,400; latency up to 3.098 ns at the tree stage
   * - ``tree_no16_dly15``
     - ``tree_no16_dly`` with 0.15 ns
     - +0.062 / +0.088 ns, 45 tracks, 76,555

A wider slew leaves more gates without a tree, and each of those takes a buffer anyway; 0.15 ns
left 105 of them on release 1.1's placement and 11 on release 1.2's. The release flow keeps the
delay cells out of the tree stage, where they had lengthened the tree, and lets the repairs
after it use them.

A release layout with ``buf_16`` allowed in the tree as well (``release_1_2_buf16``, built at
eight threads like the release) routed with 77,070 cells, setup +0.231 and hold +0.080 ns in the
flow, 60 tracks of overflow and the latest register at 2.743 ns, but took 35.573 mW at full load
(clock 12.943 mW): 136 ``buf_16`` on the trunk and the upper levels cost 1.08 mW. Release 1.2
follows the plan and leaves ``buf_16`` out.

The lanes in their rooms
------------------------

Placed freely on release 1.1's floorplan, lane 1 sat in the geometry room between GEOM and PRED,
and the lane room held lane 0 and the filter control. The room's capacity explains it: with
1.7 shares (460 um) it holds about 170,000 um2 of cells at the placement density of 55%, and the
two lanes and the filter control have 231,000 um2. The attempts, judged at global route with the
unit picture and the congestion map (the bus report was run on the release layout only):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``lanes_regions``
     - lane 0 and lane 1 held to inclusive regions in the lane room, the filter control to the
       spine strip west of it
     - setup -3.613 ns at placement: the vector registers moved into the geometry room and the
       residual buffer to the south; not routed
   * - ``lanes_21``
     - rooms of 2.1, 0.8 and 1.1 shares
     - lane 1 beside COV1; 119 tracks of overflow at the smaller geometry room's mouth
       (``runs/congestion_0.15_lanes_21.png``), setup -0.009 ns
   * - ``lanes_20``
     - rooms of 2.0, 1.0 and 1.0 shares
     - lane 1 beside COV1; 325 tracks at the geometry room's mouth
       (``runs/congestion_0.15_lanes_20.png``)
   * - ``lanes_19``
     - rooms of 1.9, 1.1 and 1.0 shares
     - lane 1 beside COV1; 55 tracks, setup +0.071 ns; kept

With 1.9 shares (513 um) lane 1 sits below COV1, the filter control above the east half of
COV0 between the lanes, and lane 0 above the west half of COV0 and in the spine west of it. The
geometry room keeps its height, and the north-east room gives up 54 um; the predictor fills it
and the north of the spine as before. The state pins stay within the lane room's span on the
east edge, and every pin stays where release 1.0 put it.

.. image:: units_1e6d0f1.png

``make unit_picture`` on the placed layout of 1e6d0f1. ``make unit_buses`` on the routed layout
gives lane 1 to the vector registers 51.4 mm and back 39.4 mm (1.1: 81 and 63 mm), lane 0 to
the vector registers 34.9 mm, and a routed wire length of 6,798.7 mm. The overflow with 0.15 of
the tracks held back, 40 tracks on 34 gcell edges, sits at the west end of the geometry room
(``runs/congestion_0.15_1e6d0f1.png``):

.. image:: congestion_0.15_1e6d0f1.png

Hold margin and flow against sign-off
-------------------------------------

Release 1.1 measured the flow's fast hold up to 0.017 ns above sign-off on the same endpoints,
more than the 0.01 ns by which its margin of 0.06 ns exceeded the 0.05 ns that sign-off must
read. The margin is now 0.07 ns. It cost few cells, because hold repair may now use the delay
cells (``sg13g2_dlygate4sd*``): 928 hold cells, 512 of them delay cells, against 786 buffers in
release 1.1.

``make slack_compare`` now compares both modes at all three corners: the flow's worst slack at
every endpoint after the routed ECO, with the kit's typical Liberty and the extraction rules'
own capacitance at the typical corner, against sign-off's per-endpoint slack on the same
endpoints. Run with ``SIGNOFF_TIMING`` set to the timing folder of ``signoff run --only
slack,electrical,clocks`` on the same layout (``build/so_cand``, 2026-12-24), it passed:

.. list-table:: Worst slack in the flow / at sign-off, ns
   :header-rows: 1

   * - Check
     - ``func``
     - ``shift``
     - Flow minus sign-off over all endpoints, 5% / 95% (``func``)
   * - setup, slow
     - +0.192 / +0.192 (PRED collar ``group_fail``)
     - +6.005 / +6.011
     - -0.057 / +0.013
   * - setup, typical
     - +1.766 / +1.763
     - +6.526 / +6.527
     - -0.032 / +0.008
   * - setup, fast
     - +2.255 / +2.240
     - +6.810 / +6.810
     - -0.018 / +0.005
   * - hold, fast
     - +0.077 / +0.081 (``u_register_port.u_host.req_q``, both)
     - +0.077 / +0.081
     - -0.005 / +0.009
   * - hold, typical
     - +0.152 / +0.156
     - +0.152 / +0.156
     - -0.009 / +0.016
   * - hold, slow
     - +0.271 / +0.265
     - +0.271 / +0.265
     - -0.015 / +0.028

On the worst endpoint of each of the twelve checks, on either side, the flow and sign-off agree
within 0.022 ns; the largest is slow hold at sign-off's worst endpoint
(``u_dump_input.head[95]``, flow +0.287, sign-off +0.265), where the flow is optimistic on a
check with 0.265 ns of slack. The fast hold optimism is at most 0.017 ns over all endpoints, as
in release 1.1, and now inside the margin: a layout that the flow closes at +0.07 ns reads at
least +0.053 ns at sign-off. Over all endpoints the tails are as in release 1.1 (the output
ports and the RAM data inputs); every endpoint beyond 0.03 ns has at least 0.10 ns of sign-off
slack.

Missed targets
--------------

**Cells, at most 76,883.** The routed layout has 77,351 cells. Against release 1.1 the clock
tree has 3 more cells and the hold cells 142 more (the margin of 0.07 ns), the electrical
repairs 349 more (by ``make breakdown``: fanout buffers in the filter engine +93, at the top
level +63 and in the predictor +43, slew buffers in the predictor +81, capacitance buffers in
the filter engine +32), and timing repairs 34 fewer. The lanes and the filter control now stand
apart, so the filter control's nets to both lanes need longer buffer trees. Attempts:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Why not kept
   * - ``release_1_2`` (the release)
     - 77,351
     - 
   * - ``release_1_2_buf16``, ``buf_16`` allowed in the tree
     - 77,070
     - 1.08 mW more at full load, 60 tracks of overflow
   * - ``tree_no16_dly15`` on release 1.1's floorplan
     - 76,555 at global route
     - lane 1 stays in the geometry room, against the specification's floorplan

The target stays missed at 77,351 cells (+0.6%).

**Utilization aim, 42.5%.** 43.5% of the free core (at most 43.7% holds). The synthesized
cells take 34.2%; the rest is scan, the tree, the scan enable's buffer tree and the repairs, as
in release 1.1.

**Overflow aim, none.** 40 tracks remain at the west end of the geometry room.

What was run, and what was not
------------------------------

Run on 2026-12-24: the attempts above; the release layout at eight threads with ``make all``,
``make check_power``, ``make clock_checks``, ``make unit_buses``, ``make breakdown``, ``make
slack_compare`` and ``signoff run --only slack,electrical,clocks``; release 1.0 (022a067) and
release 1.1 (34992d5) rebuilt at eight threads for their trees (final DEFs 97a5986b and
2ea407de, as recorded). The attempts' figures are from their own builds, which were not kept; their unit pictures were
looked at and not kept, apart from the congestion maps named above.
Not run: the gate-level power of the tree attempts (only the two release layouts were simulated),
and a sign-off of any attempt.
