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

Release 1.0 is the layout of 19268a9 (``runs/signoff_release.rst``); release 1.1 the layout of
4983b87, signed off from ce9ce76 (``runs/signoff_release_1_1.rst``). Sign-off figures are from
each release's record run, power and clock figures from its own checks, overflow from the
layout's ``9_route_overflow.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Target
     - Release 1.1 asks
     - Release 1.0
     - Release 1.1
   * - Global route overflow, 0.15 of Metal2 to Metal5 held back
     - none
     - 44 tracks
     - 69 tracks, **missed** (best of the attempts 42, see below)
   * - Standard-cell utilization of the free core
     - at most 42.5%
     - 44.3%
     - 43.7%, **missed**
   * - Cells of the routed layout
     - fewer than 78,290
     - 78,290
     - 76,883
   * - Full-load power, gate-level, typical
     - below 36.468 mW; against 35.853 mW (ce9d1fb)
     - 36.468 mW
     - 38.237 mW (+4.9%, +6.6% against ce9d1fb), **missed**
   * - Routed wire length
     - stated
     - 6,758,470 um
     - 6,921,510 um (+2.4%)
   * - Setup slack at sign-off, slow corner, ``func`` / ``shift``
     - at least +0.15 ns
     - +0.184 / +5.889 ns
     - +0.199 / +5.854 ns
   * - Hold slack at sign-off, both modes, fast / typical / slow
     - at least +0.05 ns
     - +0.051 / +0.129 / +0.228 ns
     - +0.056 / +0.116 / +0.229 ns
   * - Flow against sign-off, worst path, slow setup / fast hold
     - within 0.03 ns
     - -0.144 / +0.005 ns
     - -0.017 / +0.010 ns
   * - Filter cycles at full load
     - 40,000; as release 1.0
     - 32,560
     - 32,560
   * - Idle and partial-load power against full load
     - 15% and 50%
     - 7.6%, 46.2%
     - 7.6%, 46.6%
   * - ``clk`` insertion delay, slow corner, max
     - 3.0 ns
     - 2.566 ns
     - 2.600 ns
   * - Flip-flops behind a clock gate
     - at least 90%
     - 98.38%
     - 98.38%
   * - Port registers from the mean arrival, ``clk`` / ``host_clk``
     - 300 ps
     - +117 / -3 ps
     - -104 / +4 ps
   * - Static drop, VDD / VSS
     - 1.6%
     - 0.380% / 0.302%
     - 0.381% / 0.325%
   * - Line and branch coverage
     - 90%
     - 99.1%, 97.4%
     - 99.1%, 97.5%
   * - Mutants caught by the design's own bench, all / control
     - 85% and 70%
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - MBIST at gate level, clean and with planted faults
     - pass, faults located
     - pass; 5:200, 8:200, 10:77
     - pass; 5:200, 8:200, 10:77
   * - Scan shift through every chain, four-state reset
     - pass
     - pass (16 chains, 7,842 shifts), pass
     - pass (16 chains, 7,842 shifts), pass
   * - Own proof of the final netlist
     - equal
     - equivalent
     - equivalent
   * - Register buses (the bus report's groups)
     - shorter
     - 783.4 mm
     - 772.9 mm
   * - Configuration and state bits into the register port
     - narrow path; 32 state bits
     - 448 state bits, every configuration word
     - 32-bit read word, word address and write data

Attempts at the missed targets
------------------------------

Three targets of 1.1 are missed on the final layout: the overflow with 0.15 of the tracks held
back, the utilization, and the full-load power. The attempts at the first two, each a row of
``runs/runs.csv``:

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Run
     - Change
     - Overflow at 0.15
     - Result
   * - ``regmap_a``
     - the register banks with release 1.0's flow
     - 59 tracks
     - 44.4%, 78,036 cells
   * - ``regmap_c``
     - the flow timed as sign-off times it, ECO setup margin 0.17 ns
     - 52 tracks
     - 44.2%, 77,507 cells
   * - ``regmap_d``
     - area and power recovery after each setup repair; the pin placer gave 222 pins new
       places
     - 47 tracks
     - 43.3%, 76,171 cells; pins moved, so not kept
   * - ``release_1_1``
     - ``regmap_d`` with every pin where release 1.0 had it
     - 69 tracks
     - 43.7%, 76,883 cells; the release layout
   * - ``regmap_f``
     - a 12 um placement keep-out at each RAM's spine end (global route only; its flow change
       was lost with the machine it ran on)
     - 44 tracks
     - not routed
   * - ``regmap_g``
     - lane 1 held to an inclusive region in the lane room (``runs/regmap_lane_region.patch``)
     - 3,015 tracks
     - setup -1.764 ns at global route: the filter control left for the south-west corner
       (``runs/units_regmap_g.png``)
   * - ``regmap_h``
     - lane 1 and the filter control held to the lane room (the same patch)
     - 5,558 tracks
     - setup -2.826 ns: lane 0 moved into the geometry room instead
       (``runs/units_regmap_h.png``)
   * - ``regmap_i``
     - a placement blockage of the halo and 12 um at each RAM's spine end
       (``runs/regmap_keepout.patch``, 22 um)
     - 84 tracks
     - not routed
   * - ``regmap_j``
     - the same blockage 12 um wide, as ``regmap_f`` had it
     - 42 tracks
     - routed: flow setup +0.201, hold +0.080 ns, 43.4%, 76,608 cells, but one router
       marker (a loop) left after the ECO; not kept

``regmap_g`` to ``regmap_j`` ran their stages up to global route at four threads and were judged
there; only ``regmap_j`` was routed. The overflow answers small changes of placement by tens of
tracks either way (42 to 84 for strips of 12 and 22 um), so it follows where the placer puts the
units round the geometry room's mouth, not one wide bus. A region for one unit did not help: the
placer then filled the room with another unit that wires to both the predictor and the vector
registers, and the tracks that this cost were far more than the room's mouth gained. The
remaining overflow of the release layout is at the mouth of the geometry room and the west ends
of PRED and GEOM (map under `Routing headroom`_), where the state vector, lane 1 and the
predictor's buses meet. Clearing it would take a floorplan change of the east column (the
geometry room's height or PRED's place), which moves the frozen pin spans of the state link, or
a further cut of the state vector's wiring in the RTL; neither was done in release 1.1.

Utilization: the synthesized cells take 34.2% of the free core (971,429 um2); scan, the clock
tree, the scan enable's buffer tree (1,828 buffers under the fanout limit of 8) and the repairs
add 9.5 points. Timing the flow as sign-off does and recovering area after every setup repair
took 1.1 points off (``regmap_a`` to ``regmap_d``); keeping release 1.0's pins gave 0.4 back.
The rest would have to come from the netlist, whose RTL is frozen.

Full-load power
~~~~~~~~~~~~~~~

``make check_power`` on the release layout gives 38.237 mW at full load, 1.769 mW (4.9%) above
release 1.0's 36.468 mW and 2.384 mW above ce9d1fb's 35.853 mW. Sequential and combinational
power are where they were (12.574 and 7.540 mW against 12.608 and 7.486 mW); clock power rose
from 13.466 to 15.214 mW. To find where, release 1.0's layout was built again from a clean
checkout of 022a067 (same final DEF, sha256 97a5986b, same 36.468 mW) and both layouts' clock
power was summed under each root gate from the power analysis' instance report
(``python3 scripts/clock_power.py`` on each final netlist and ``full_load.instances.txt``):

.. list-table:: Clock tree and clock gate power under each busy root gate, full load, mW
   :header-rows: 1

   * - Root gate (flops)
     - Release 1.0
     - Release 1.1
   * - 8, vector registers (3,236)
     - 4.573 (742 buffers)
     - 5.167 (773 buffers)
   * - 7, lane 1 (529)
     - 1.190 (114)
     - 1.610 (148)
   * - 12, dump input (734)
     - 1.470 (196)
     - 1.729 (221)
   * - 4, discriminator (440)
     - 0.530 (107)
     - 0.686 (126)
   * - 14, residual buffer (610)
     - 1.033 (136)
     - 1.151 (173)
   * - 5 predictor, 6 lane 0 (953, 529)
     - 1.700, 1.159
     - 1.731, 1.234

The rise is spread over every busy branch, and the register map's gate (13), which clocks the
banks, takes almost nothing at full load. The tree holds other buffers: after the tree stage release 1.0 had 651
``buf_2``, 495 ``buf_8`` and 127 ``buf_16``, release 1.1 has 213, 810 and 199. The stages after
the tree do not change them. The tree builder sizes its buffers from the Liberty that the stage
reads, and since 56d4d16 that is the platform's revision that sign-off times with, not the
kit's. Rebuilt with the tree stage alone reading the kit's Liberty (``regmap_k``,
``runs/regmap_tree_liberty.patch``), the tree has 715 ``buf_2``, 532 ``buf_8`` and 148
``buf_16`` again. Attempts at the power target:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full load, mW (clock)
     - Idle, partial load
   * - ``release_1_1``
     - area and power recovery after every setup repair (``regmap_d``), pins of release 1.0
     - 38.237 (15.214)
     - 7.6%, 46.6%
   * - ``regmap_j``
     - the release flow with the 12 um blockages at the RAMs' spine ends
     - 37.237 (14.339)
     - 6.7%, 46.0%
   * - ``regmap_k``
     - the release flow with the tree built on the kit's Liberty
     - 37.138 (13.936)
     - 7.9%, 46.4%

The kit-built tree takes 1.28 mW of clock power back, but its combinational power rises by
0.160 mW, and it stays 0.670 mW above release 1.0. ``regmap_k`` routed clean (flow setup +0.194,
hold +0.089 ns, 77,200 cells, 1,239,065 um2, no router marker) with 44 tracks of overflow at
0.15, but it came after the release sign-off had started and has had no sign-off of its own; it
is the first change for the next release. Against release 1.0, ``regmap_k``'s clock power is 0.470 mW higher and its combinational
power 0.214 mW higher; by root gate (``scripts/clock_power.py``) lane 1's branch takes 0.148 mW
more (1.338 against 1.190 mW), the vector registers' 0.078 mW and the dump input's 0.052 mW.
Lane 1 sits in the geometry room instead of below COV1, so its tree runs further; the attempts
to hold it in the lane room (``regmap_g``, ``regmap_h``) broke the rest of the placement. The power target stays
missed at 38.237 mW.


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

The two steps of ``make slack_compare``, run by hand on the release layout of the sign-off's
clone (``flow/endpoint_slacks.tcl`` at four threads on a copy of its ``11_eco.odb``, then
``scripts/slack_compare.py`` with the target's four pairs), and again as ``make slack_compare
THREADS=4 SIGNOFF_TIMING=build/signoff_release/timing/func`` in the clean checkout of d37bc8f
after the release run (it passed, with the same figures to the last digit): the flow's worst
slack at every endpoint after the routed ECO, timed as the ECO times it (both corners, the
flow's extraction with sign-off's spread of capacitance), against the per-endpoint slack of the
release sign-off (``timing/func``) on the same endpoints, in ``func`` mode. The cause of the old
difference, the clock buffers' via resistance, and the Liberty revision are in
``runs/flow_timing.rst``; the table is the 1.1 layout after both fixes.

.. list-table:: Flow / sign-off slack and difference, ns, release 1.1 layout
   :header-rows: 1

   * - Check
     - Worst endpoint (the same on both sides)
     - Flow / sign-off
     - Flow minus sign-off over all endpoints: 5% / median / 95%
     - Beyond 0.03 ns
   * - setup, slow
     - COV0 collar ``group_fail[0]``
     - +0.182 / +0.199 (-0.017)
     - -0.055 / -0.004 / +0.018
     - 4,283 of 24,881; optimistic ones have at least 0.262 ns at sign-off
   * - hold, fast
     - CORDIC ``angle[20]`` scan input
     - +0.066 / +0.056 (+0.010)
     - -0.006 / +0.001 / +0.007
     - 170 of 24,830, all pessimistic (ports)
   * - setup, fast
     - clock gate 1392 enable
     - +2.127 / +2.137 (-0.010)
     - -0.018 / -0.001 / +0.006
     - 179 of 24,881
   * - hold, slow
     - CORDIC ``angle[20]`` scan input
     - +0.258 / +0.229 (+0.029)
     - -0.017 / +0.002 / +0.023
     - 774 of 24,830; optimistic ones have at least 0.259 ns at sign-off

On the worst path of each check the flow and sign-off agree within 0.03 ns, and the flow's
worst endpoint is sign-off's. Over all endpoints they do not: the tails are the output ports,
where the flow reads up to 0.26 ns less slack than sign-off (``nco_data``, ``state_data``), and
the RAM data inputs, where it reads up to 0.12 ns more at the slow corner (GEOM ``A_DIN[39]``,
1.30 ns of slack at sign-off). No endpoint beyond 0.03 ns has less than 0.10 ns of sign-off
slack, which the comparison requires. At the fast corner the flow's hold reads at most 0.017 ns
above sign-off, more than the 0.01 ns that the flow's hold margin of 0.06 ns keeps above the
0.05 ns that sign-off must read: on this layout sign-off's worst fast hold is +0.056 ns, but a
later layout could come out up to 0.007 ns short of 0.05 ns at sign-off. At the slow corner the
flow reads hold up to 0.062 ns above sign-off, on endpoints with more than 0.25 ns of slack.
Shift mode and the typical corner were not compared endpoint by endpoint.

What was run, and what was not
-------------------------------

Run in this work, each on the layout named:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on 4983b87's layout, from a clean checkout
  of ce9ce76, and the release run on the same final DEF, from a clean checkout of d37bc8f
  (``runs/signoff_release_1_1.rst``, both ``SIGNOFF PASS``);
- the two steps of ``make slack_compare`` against run A's timing, and the make target itself
  against the release run's timing (Flow against sign-off);
- ``make check_power`` on the release layout, on ``regmap_j``, on ``regmap_k``, and on release
  1.0's layout rebuilt from 022a067; ``scripts/clock_power.py`` on the release layouts of 1.0
  and 1.1;
- the flow to global route for ``regmap_f`` to ``regmap_i`` and to the routed ECO for ``regmap_j``
  and ``regmap_k``; ``make unit_picture`` on ``regmap_g`` and ``regmap_h``;
- ``make unit_buses`` on the routed layouts of release 1.0 and 1.1 (The register buses).

Not run: a sign-off of any attempt; ``make slack_compare`` in ``shift`` mode or at the typical
corner; power at corners other than typical.
