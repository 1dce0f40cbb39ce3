Integration notes
=================

The attitude engine is one flat hard block in IHP SG13G2. Correlator dumps
come in on its west edge and NCO words leave there, state beats go to the
navigation processor on the east edge, and firmware reaches its registers
through a four-phase port on the north edge, on a clock of its own. Inside are
eleven SRAM macros and 9,940 flip-flops on two clocks. The ports, links and
registers themselves are given in the interface document.

Figures that depend on the layout are collected once, with the run and the
layout commit they come from, in the table under `Layout figures`_. They are
those of release 1.4, the layout of 16d3ee1 (final DEF sha256 a4fb1f1e), from
the record run at 16d3ee1 in ``runs/release_1_4.rst`` unless the table names
another source or layout. Release 1.2's figures are in
``runs/signoff_release_1_2.rst``, release 1.1's in
``runs/signoff_release_1_1.rst`` and release 1.0's in
``runs/signoff_release.rst``.

Changes of release 1.4 against release 1.3
------------------------------------------

Release 1.4 is a new layout of one RTL, which holds release 1.3's power
floor and the mends of six defects found at release 1.3's ports (design
review, Findings at the ports of release 1.3). Its sign-off is recorded in
``runs/release_1_4.rst``: the record run at 16d3ee1 passed with every own
check, and the release run at 5d60241, on the same layout, passed. Release
1.4 is the released block. What it changes for the chip team:

- Ports: every pin keeps its name, layer and position, and the outline and
  supply feed pins stay as in release 1.0. The cells inside are placed
  afresh.
- Register port: a core reset that starts while ``reg_req`` is high must
  last at least three ``host_clk`` cycles, and an acknowledge can still rise
  in the first three ``host_clk`` edges of a core reset (interface document,
  Resets). Neither reset pin reaches the other domain's flops in functional
  mode.
- Firmware: before it enables tracking, firmware loads the NCO RAM words of
  every channel that it may enable while tracking. After a work, the
  prediction RAM words of the enabled channels hold the rate steps of the
  NCO stage. The status word's m field saturates at 0xFFFF, while m and the
  epoch count are 32 bits wide. ``EPOCH_SECONDS`` and ``PROCESS_NOISE``
  written during a work apply from the next work.
- Size: synthesis gives 65,500 cells and 9,940 flip-flops (release 1.3's
  synthesis: 63,179 and 9,209), and the design starts at 53.9% of the frozen
  core.
- Scan: the fifteen ``clk`` chains hold 657 flops each and the ``host_clk``
  chain 85 (release 1.3: 608 or 609, and 87), so the tester's shift
  patterns change length (`Layout figures`_).
- Power: full load 35.766 mW at the typical corner (release 1.3:
  34.676 mW), idle 2.683 mW (2.171 mW); the new flops and the stronger
  clock leaves cost it. Static drop 4.090 mV on VDD (3.96 mV).
- Clocks: the latest ``clk`` register at 2.895 ns (2.953 ns), and
  ``host_clk`` reaches its latest flop at 0.375 ns (0.791 ns), since its
  port now drives two buffers.

Changes of release 1.3 against release 1.2
------------------------------------------

Release 1.3's layout passed the ECO configuration's sign-off from a clean
checkout of a3e6b88 (``SIGNOFF PASS``, 30 checks, with ``--record``) and its
release run in the same checkout at c82eeb7 (``SIGNOFF PASS``, 31 checks,
record included), with every own check passing, the proof of the final
netlist against the patched RTL included (README, Release 1.3). It is the
released block. What it changes for the chip team against release 1.2,
from the ECO's layout of a3e6b88 (final DEF sha256 924bf106):

- Firmware gets one register, ``POWER_MIN`` at 0x02C (interface document,
  register map), reset 0. With the reset value the block behaves exactly as
  release 1.2, so firmware that never writes it sees no change (full load
  with the floor at zero: 32,560 filter cycles, as release 1.2). 0x02C was
  unmapped and read zero before.
- Nothing changes at the ports: the outline, every pin's name, layer, shape
  and position, the supply feed pins and the cycles of a register access stay
  as in release 1.2. The ECO keeps every placed cell of release 1.2 where it
  was, and its clock tree, but for the 3,664 cells that it adds and the 2,165
  that it removes.
- Clock: the latest ``clk`` register at 2.953 ns at the slow corner (release
  1.2: 2.941 ns), the port registers within 150 ps of the mean arrival
  (154 ps); port budgets still count from the mean arrival.
- Power: full load 34.676 mW at the typical corner (release 1.2: 34.490 mW),
  idle 2.171 mW (2.159 mW).
- Scan: the fifteen ``clk`` chains grow from 601 or 602 flops to 608 or 609
  (thirteen chains of 608, chains 11 and 13 of 609) and the ``host_clk``
  chain stays at 87, so the tester's shift patterns change length. The scan
  ports do not change.
- The hand-off views (LEF, Liberty for each corner, SPEF, SDC, GDS and the
  netlist) come from the ECO's layout in ``build/eco/flow/views`` with their
  manifest, from ``make eco``.
- Known weakness of the views, releases 1.2 and 1.3 alike: the SDC of the
  views is written with the port budgets' reference register chosen before
  parasitics are read, so it may name another register near the mean arrival
  than sign-off's; the flow's endpoint report read the output ports' hold
  0.27 ns apart for that reason until it was changed (``runs/eco_power_floor.rst``).

Changes against release 1.1
----------------------------

Release 1.2 drops into the chip's floorplan where releases 1.0 and 1.1 stood:
the same outline, every pin's name, layer, shape and position, the same ten
supply feed pins, the same RTL and synthesized netlist. Nothing changes at the
ports, and a register access takes the same cycles. What the chip team sees
change:

- Power: full-load power is 34.490 mW (release 1.1: 38.237 mW), idle power
  2.159 mW (2.669 mW); the static drop and the power over the filter window
  under `Layout figures`_.
- The Liberty models' clock tree paths and arcs, and the SPEF, from the new
  layout. The block's clock insertion delay is longer: the latest ``clk``
  register at 2.941 ns at the slow corner (release 1.1: 2.600 ns), the mean
  2.592 ns; ``host_clk`` 0.786 ns (0.496 ns). Port budgets count from the
  mean arrival, as before, so the chip's tree should reach the block's clock
  pins that much earlier than the chip's registers on port paths.
- The LEF's antenna figures of some pins, since the wires behind the pins are
  routed anew. The pin shapes are the same.
- Inside the block, COV1, GEOM and PRED stand 52.92 um further north, the lane
  room between COV0 and COV1 is taller and the north-east room lower. The
  RAMs' and pins' names are unchanged.

Changes of release 1.1 against release 1.0
-------------------------------------------

Release 1.1 drops into the chip's floorplan where release 1.0 stood. The outline, every pin's
name, layer, shape and position, and the ten supply feed pins are those of release 1.0; the
floorplan stage places the pins from a table taken from release 1.0's layout. The ports, links
and registers behave as before, and a register access takes the same cycles. What the chip team
sees change:

- The LEF's antenna figures of most pins, since the wires behind the pins are routed anew. The
  pin shapes are the same.
- The Liberty models' arcs and the SPEF, from the new layout (figures under `Layout figures`_).
  The layout stages now time with the same Liberty revision as the sign-off, and so do the
  models.
- Inside the block, the configuration registers moved from the register port into four banks
  beside the units that use them (the specification's Register banks section). No register
  address, reset value or access rule changed.

Outline and pins
----------------

The die is 2437.44 x 1636.74 um, with the core inset by 4.80 um on the west
and east and 7.56 um on the south and north. The outline is frozen with the
RTL and will not grow. The RAMs stand in two columns just inside the west and
east edges, and the logic fills the rooms between them and the spine in the
middle.

Pins are placed at least two tracks apart, on Metal2 along the north edge and
on Metal3 along the west and east edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Where
   * - ``dump_valid``, ``dump_data``, ``dump_ready``
     - west
     - Metal3
     - beside the room between ACC2 and ACC3
   * - ``nco_valid``, ``nco_data``, ``nco_ready``
     - west
     - Metal3
     - beside the north-west room, above the NCO RAM
   * - ``state_valid``, ``state_data``, ``state_ready``
     - east
     - Metal3
     - beside the lane room, between COV0 and COV1
   * - clocks, resets, ``epoch_strobe``, register port, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - Metal2
     - over the spine, between the inner edges of the NCO and prediction RAMs

The spans of each group along its edge are under `Layout figures`_. Every pin
but the two clocks and the unread ``reg_addr[1:0]`` has a buffer of its own
just inside the block. Each input is registered at its pin and each output
leaves from a register, except ``nco_ready`` and ``state_ready``, which load
their link's output register in the same cycle.

Supply and grid
---------------

The block has two supply nets, VDD and VSS. The RAMs' ``VDD!`` and
``VDDARRAY!`` are tied to VDD and ``VSS!`` to VSS inside the block, so the chip
sees no array supply.

Supply enters only at ten pins, five per net, each a 6 x 6 um square on
TopMetal2. They sit on the outermost TopMetal2 straps of their net, at one,
three and five sixths of the die width on one edge and at two and four sixths
on the other. VDD has three on the north strap and two on the south one, and
VSS the other way round, so the two nets interleave along each edge. The
chip's grid must land on these pins. Their coordinates are under `Layout
figures`_.

The block's own grid uses every layer up to TopMetal2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - Metal1
     - rails along the rows, 0.44 um
   * - Metal5
     - over the logic 2 um wide at 143.64 um pitch, midway between two rails,
       and over each RAM 2.2 um wide every 11.2 um across its Metal4 supply
       pins
   * - TopMetal1
     - vertical, 4 um wide at 75.6 um pitch
   * - TopMetal2
     - horizontal, 6 um wide at 75.6 um pitch, across the whole die

Signals use Metal1 to Metal5 only, and the grid fills TopMetal1 and TopMetal2
over the whole outline, so nothing of the chip may cross the block, above
Metal5 or below it. The abstract LEF shows this. It obstructs every layer from
Metal1 to TopMetal2 over the whole outline, and its only openings are the
signal and supply pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Used for
   * - ``clk``
     - 7.30 ns (137 MHz)
     - 0.219 ns
     - everything but the register port's host side, MBIST at speed
   * - ``host_clk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - 0.600 ns
     - register port host side, scan chain 15
   * - both, in mode ``shift``
     - 40.0 ns (25 MHz)
     - 1.200 ns
     - scan shift

Hold uncertainty is 50 ps, and cells and nets carry 5% derates early and late.
The timing was signed off at the slow (1.08 V, 125 C), typical and fast
corners in both modes, and the slacks are under `Layout figures`_.

Both clocks enter on the north edge. The ``clk`` root sits in the middle of the
spine, with fifteen root gates around it. The RAM clock pins are clocked about
1.0 ns ahead of the registers around them, which the block needs for its own
SRAM hold and read timing and which the chip does not see. The insertion delay
of each clock is under `Layout figures`_.

The Liberty models are written from the routed block with its clock tree built
and its wires extracted, so their arcs count from the ``clk`` and ``host_clk``
pins and already include the tree. The chip's timing must not add the block's
insertion delay a second time, for example as a latency on those pins. The port
budgets below assume that the chip's registers on a port path are clocked at
the same moment as the block's own registers, which is later than the block's
clock pin by its mean insertion delay. The chip's clock tree should therefore
reach the block's clock pins that much earlier than those registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin. An input delay of 2.9 ns means that the chip's launching
register, clocked at that mean arrival, may take up to 2.9 ns to bring the
data to the pin. An output delay of 2.9 ns leaves the chip 2.9 ns from the pin
to its capturing register, setup included. Every minimum delay is 0 ns, so an
input may change from that edge on, and an output changes no earlier than that
edge. The block's port registers are kept within 300 ps of the mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max
     - Output delay, min / max
   * - dump link, NCO link, ``epoch_strobe``
     - ``clk``
     - 0 / 2.9 ns
     - 0 / 2.9 ns
   * - state link
     - ``clk``
     - 0 / 4.0 ns
     - 0 / 4.0 ns
   * - register port (``reg_*``)
     - ``host_clk``
     - 0 / 9.0 ns
     - 0 / 9.0 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
     - ``clk``
     - 0 / 2.9 ns
     - 0 / 2.9 ns
   * - ``host_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 0 / 2.9 ns
     - 0 / 2.9 ns
   * - every pin, mode ``shift``
     - its group's clock above
     - 0 / 10.0 ns
     - 0 / 10.0 ns

Inputs were timed with a ``sg13g2_buf_4`` driving them and outputs with a
10 fF load. The Liberty models leave the driving cell out, so the chip's own
drivers count in full. Paths between ``clk`` and ``host_clk`` stay inside the
block, through the register port's synchronizers, and are bounded there by one
``clk`` period.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``host_rst_n`` for ``host_clk``. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain, so the chip may release it
at any moment. Sign-off still times each pin as an input of its
own clock with the budget above, and its release to the first synchronizer
stage within one ``clk`` period.

Core reset alone (``rst_n`` low)
   Every ``clk`` register returns to its reset value. Tracking and MBIST stop,
   work in progress is abandoned, and partly sent NCO or state frames are not
   completed. ``dump_ready``, ``nco_valid`` and ``state_valid`` are low during
   the reset and in the first cycle after it. The geometry pages are kept,
   and so is the covariance when no epoch work runs. A reset during the filter
   abandons the work with some covariance elements updated and others not, so
   firmware reloads the covariance after a core reset that met epoch work.
   Every other RAM must be treated as undefined. A register request held by
   the host through the reset is acknowledged after it and performed once. An
   acknowledge that the core raised just before the reset can still reach the
   host early in it, and a reset that starts while ``reg_req`` is high has a
   minimum length (interface document, Resets).

Host reset alone (``host_rst_n`` low)
   The host side of the register port returns to idle and ``reg_ack`` goes
   low. A request that the core has not yet captured is cancelled, and one it
   has captured is performed with its acknowledge dropped. After the reset the
   host side takes no new request until it has seen the core's acknowledge
   low. Tracking, the links and the core registers are not touched.

No order of release is required, because each reset alone leaves the other
domain consistent. The testbench releases them in both orders, host first in
its case runs and core first in the four-state reset check.

RAMs
----

.. list-table::
   :header-rows: 1

   * - Macro number
     - Role
     - Master
   * - 0 to 3
     - accumulators ACC0 to ACC3, one per antenna
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - 4, 5
     - covariance banks COV0 and COV1 of lanes 0 and 1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - 6
     - prediction RAM (PRED)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 7
     - NCO RAM
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 8
     - geometry pages (GEOM)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 9, 10
     - residual buffers RESID0 and RESID1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``

The RAMs' ``A_DLY`` and ``B_DLY`` inputs are tied to 1 in the RAM wrappers,
which the kit's datasheet makes mandatory, so the chip has nothing to set.
Each ``BIST_CLK`` pin shares its port's functional clock net, so the BIST
reads are timed like functional ones. The macro numbers are those of the
MBIST result registers and the RAM window.

Power
-----

Power is given for the three workloads of the testbench, each averaged over
the same two whole epochs of a gate-level run on the routed netlist, at the
typical corner (1.20 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Workload
     - Activity
   * - ``full_load``
     - 32 channels on four antennas, 256 scalar updates per epoch
   * - ``partial_load``
     - 12 channels, 96 updates per epoch
   * - ``idle``
     - tracking stopped, with strobes, dumps and register reads still offered

The figures and the two ratios, idle cells and partial-load cells plus SRAM
against full load, are under `Layout figures`_. The limits are 15% and 50%.
SRAM power is an estimate, because the kit gives one typical energy per clock
edge and state of the macro. It is given twice, as the timing tool weights
those energies and as counted edge by edge in the simulation. Glitch power is
not counted.

The static drop is judged at the power of the ``full_load`` filter window,
from the strobe of the last full-load epoch to its first state beat, with
ideal supplies at the ten feed pins. Its limit per rail is 1.6% (19.2 mV) at
that power, which is 2% at 1.25 times it. The chip's own drop up to the feed
pins comes on top of the block's figure.

Test mode and scan
------------------

Every flip-flop is a scan flop (``sg13g2_sdfrbpq_1``) in one of 16 chains,
stitched by placement. Chains 0 to 14 hold the ``clk`` flops, balanced by
count, and shift on ``clk`` from ``scan_in[14:0]`` to ``scan_out[14:0]``.
Chain 15 holds the ``host_clk`` flops and shifts on ``host_clk`` from
``scan_in[15]`` to ``scan_out[15]``. No chain mixes the clocks, and no chain
ends on the first stage of a synchronizer. The chain lengths are under `Layout
figures`_, from the chain list of the scan stitching stage.

During shift the tester must hold three things:

- ``test_mode`` high, which takes each reset straight from its pin instead of
  through its synchronizer.
- ``scan_en`` high, which selects the scan inputs and opens every clock gate
  through its test enable.
- Both ``rst_n`` and ``host_rst_n`` high (released). In test mode each reset
  pin also clears flops of the other clock, so a reset that moved during shift
  would clear flops in chains of both clocks.

Both clocks run at 40 ns in shift, and every pin has 10 ns of that period from
the mean clock arrival. In functional mode ``scan_en`` and ``test_mode`` must
both be low.

Only shift is timed and simulated. Capture (``test_mode`` high, ``scan_en``
low) is covered by no timing mode and no simulation, and the comparison of the
netlist with the RTL holds ``scan_en`` at 0.

MBIST
-----

Memory BIST runs March C- with a solid and a checkerboard background over all
256 words of every macro at once, both ports of the two-port macros, at
``clk`` speed. It is run from the register port:

1. Stop tracking (``CONTROL.track_enable`` = 0). A start while tracking is
   ignored.
2. Write 1 to bit 0 of ``MBIST_CONTROL`` (0x180).
3. Poll ``MBIST_STATUS`` (0x184) until busy falls. A run keeps MBIST busy for
   11,279 ``clk`` cycles, about 82.3 us at 137 MHz.
4. Read ``MBIST_STATUS`` and, for each macro flagged in its fail mask, that
   macro's ``MBIST_FAIL`` register. A clean run reads ``MBIST_STATUS`` as
   0x0000_0002 (done, no fail).

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
   * - ``MBIST_STATUS``
     - 0x184
     - 0 busy, 1 done, 2 fail, 26:16 fail mask by macro number
   * - ``MBIST_FAIL[n]``
     - 0x188 + 4 n, for n = 0 to 10
     - 7:0 first failing address, 8 valid, 9 failure on port B
   * - ``STATUS``
     - 0x008
     - 4 MBIST busy, 5 MBIST done, 6 MBIST fail

While MBIST runs, strobes are ignored, ``dump_ready`` stays low, window
commands are refused and set the window error, and a write of
``track_enable`` or a second start is ignored. A core reset stops the run. The
test writes every word of every RAM, so firmware must load the geometry page,
the covariance and the NCO words again before it enables tracking.

Metal fill
----------

The block's GDS has no metal density fill. It holds fill cells in the rows,
but no fill shapes on the metal layers. The kit's density rules were therefore
never run on the block, and DRC passed without them. The chip's fill must
cover the block's whole area on the merged layout, and the density rules must
be run there.

Hand-off views
--------------

``make views`` builds every view of the final layout into ``build/flow/views``,
with a manifest (``MANIFEST.txt``) that gives each file's size and sha256, the
commit, and the sha256 of the final DEF that the views came from. None of the
views is committed. The SPEF files carry the sign-off's spread of capacitance,
1.12 times the extracted value at the slow corner and 0.88 times at the fast
one.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block merged with the kit's cell and RAM layouts, no metal fill
   * - abstract LEF
     - outline, pins, and every layer from Metal1 to TopMetal2 obstructed
   * - netlist
     - the routed, scan-inserted netlist, without fill and antenna cells
   * - SPEF
     - one for each extraction corner of sign-off: slow (maximum RC), typical
       and fast (minimum RC)
   * - SDC
     - modes ``func`` and ``shift``, written from the constraints with the
       clock tree built
   * - Liberty
     - one model each at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast corner

The kit's RAMs have their fast view only at -55 C, and the cells theirs at
-40 C. The fast model is built from both, cells at 1.32 V and -40 C and RAMs
at 1.32 V and -55 C, as the layout flow's own fast corner is. Each corner's
model is written in a session of its own, because with several corners loaded
the fast model took the slow clock-to-output and hid hold misses at the top.

Known limitations
-----------------

- The GDS has no metal fill, and the kit's density rules were not run (see
  `Metal fill`_).
- The sign-off's comparison of the final netlist with the RTL leaves some
  compare points to random cycles. The project's own proof
  (``make final_equiv``) covers the final netlist in full.
- Some mutants of the mutation check survive the testbench. Each is argued in
  ``runs/mutants.rst``.
- Standard-cell utilization is 46.5%, 0.7 points below the ceiling of the
  placement rule (the start plus 4 points), so the layout has little room
  for an ECO that adds cells.
- Global route passes with none of the tracks held back. With 15% held back
  on Metal2 to Metal5, 476 tracks overflow (release 1.2: 40), above the NCO
  RAM in the north-west corner and at the west end of the geometry room
  between GEOM and PRED, so an ECO there may route with difficulty.
- The latest ``clk`` register's clock arrives at 2.895 ns at the slow corner,
  within the block's limit of 3.0 ns (``runs/release_1_4.rst``, The clock
  tree after the review fixes).
- Scan capture is neither timed nor simulated (see `Test mode and scan`_).

Layout figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 20 14

   * - Figure
     - Value
     - Source
     - Layout
   * - Pin spans along their edges (RAM edges that bound each room)
     - West edge: dump link at y = 579.94 to 763.56 um, NCO link from
       1509.82 um to the core top at 1629.18 um. East edge: state link at
       y = 163.43 to 676.62 um (the pins themselves at y = 560 to 624 um, as in
       release 1.0). North edge: x = 809.44 to 1628.16 um.
     - ``build/flow/floorplan.txt``
     - 16d3ee1, as 1e6d0f1
   * - Supply feed pins (centres, um)
     - VDD north at y = 1557.36 and x = 406.24, 1218.72, 2031.20. VDD south
       at y = 45.36 and x = 812.48, 1624.96. VSS north at y = 1595.16 and
       x = 812.48, 1624.96. VSS south at y = 83.16 and x = 406.24, 1218.72,
       2031.20.
     - ``build/flow/power_sources.txt``, ``[power]`` of the sign-off
       configuration
     - 16d3ee1, as 1e6d0f1
   * - Sign-off slack, ``func``
     - setup +0.199 ns slow, +1.586 ns typical, +2.151 ns fast; hold
       +0.079 ns fast, +0.152 ns typical, +0.253 ns slow; removal of
       ``host_rst_n`` at the host reset synchronizer +0.077 ns fast
     - ``runs/release_1_4.rst``, record run at 16d3ee1
     - 16d3ee1
   * - Sign-off slack, ``shift``
     - setup +5.779 ns (slow), hold +0.079 ns (fast)
     - ``runs/release_1_4.rst``, record run at 16d3ee1
     - 16d3ee1
   * - ``clk`` insertion delay to the flops, slow corner
     - 2.510 / 2.700 / 2.895 ns (min / mean / max) over 9,855 flops, RAM
       clock pins 1.633 to 1.794 ns, root gates 1.077 to 2.125 ns, extracted
       SPEF, late arrivals with the 5% derate
     - ``make clock_checks`` (``build/checks/clock/insertion.txt``), own
       checks of the record run
     - 16d3ee1
   * - ``clk`` insertion delay to the registers, flow's own timing after the
       routed ECO
     - slow 2.496 to 2.897 ns (mean 2.677 ns), fast 1.017 to 1.252 ns (mean
       1.090 ns)
     - ``build/flow/reports/11_eco_clock.txt``
     - 16d3ee1
   * - ``host_clk`` insertion delay, slow corner
     - 0.368 / 0.371 / 0.375 ns over 85 flops; the clock port drives its
       loads through two buffers
     - ``make clock_checks``, own checks of the record run
     - 16d3ee1
   * - Port registers from their clock's mean arrival (limit 300 ps)
     - ``clk`` +0.185 ns (254 registers), ``host_clk`` +0.004 ns (77)
     - ``make clock_checks``, own checks of the record run
     - 16d3ee1
   * - RAM clock advance on the registers around each RAM
     - slow 0.902 to 1.118 ns, fast 0.368 to 0.459 ns
     - ``build/flow/reports/11_eco_clock.txt``
     - 16d3ee1
   * - Clock tree paths carried by the Liberty models, at the smallest
       input transition
     - ``clk`` slow 1.515 ns (min, the RAM clock pins) to 2.850 ns (max),
       fast 0.624 to 1.237 ns; ``host_clk`` slow 0.256 to 0.283 ns, fast
       0.112 to 0.123 ns (first table values, rise and fall)
     - ``build/flow/views/attitude_engine_slow.lib`` and ``_fast.lib``
       (``min_clock_tree_path``, ``max_clock_tree_path``)
     - 16d3ee1
   * - Scan chain lengths
     - chains 0 to 14 hold 657 flops each (``clk``), and chain 15 holds 85
       (``host_clk``), 9,940 in all. The longest loads in 657 shifts
       (26.3 us at 40 ns).
     - ``build/flow/scan_chains.txt``
     - 16d3ee1
   * - Power, ``full_load``
     - 35.766 mW: cells 32.852, SRAM 2.914 (counted 8.194)
     - ``runs/release_1_4.rst``, own checks of the record run
     - 16d3ee1
   * - Power, ``partial_load``
     - 16.760 mW: cells 16.533, SRAM 0.227 (counted 3.136)
     - ``runs/release_1_4.rst``, own checks of the record run
     - 16d3ee1
   * - Power, ``idle``
     - 2.683 mW: cells 2.681, SRAM 0.002 (counted 0.000)
     - ``runs/release_1_4.rst``, own checks of the record run
     - 16d3ee1
   * - Power ratios (limits 15% and 50%)
     - idle cells 8.2% of full-load cells, partial load 46.9% of full load
       (47.9% with the counted SRAM energy)
     - ``runs/release_1_4.rst``, own checks of the record run
     - 16d3ee1
   * - Power over the ``full_load`` filter window
     - 50.14 mW
     - ``runs/signoff.csv`` (``power_mw``)
     - 16d3ee1
   * - Static drop at that power (limit 19.2 mV)
     - VDD 4.090 mV (0.341%), VSS 3.501 mV (0.292%)
     - ``runs/release_1_4.rst``, ``runs/ir_VDD_16d3ee1.png``,
       ``runs/ir_VSS_16d3ee1.png``
     - 16d3ee1
   * - Standard-cell utilization of the free core
     - 46.5% (81,659 cells, 1,319,831 um2 on 2,837,467 um2), at most 47.2%
       (the start plus 4 points)
     - ``make clock_checks``, own checks of the record run
     - 16d3ee1
   * - Compare points of the sign-off's RTL comparison left to random cycles
     - 387 of 33,086, in the lane multipliers; the own proof
       (``make final_equiv``) is complete
     - ``runs/release_1_4.rst``, ``runs/rtl_comparison.rst``
     - 16d3ee1
   * - Surviving mutants
     - three of the draw: 5 and 107, both equivalent, and 21, which shows at
       no port and which the register port's unit bench catches
     - ``runs/mutants.rst``, record run
     - 16d3ee1
