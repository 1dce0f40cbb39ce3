Clock gating for the power ratios
=================================

The power check of the routed engine (see "Power and static drop checks") failed both ratios.
Idle cells took 22.3% of full-load cells (limit 15%) and partial load 58.3% of full load
(limit 50%). Three things did not scale with the load:

- The root branches of the clock tree (4.67 mW at every load). They reached 330 clock gates and
  494 ungated flops over the whole die, because the dump input and the register map had no
  root gate. Synthesis had hung 228 inferred gates of the register map, 68 of the dump input
  and 22 of the sequencer straight on ``clk``, with 346 ungated flops of the dump input beside
  them.
- The dump input's flops (2.77 mW in idle, 3.08 mW at partial load). Its 128 pending flags,
  128 pending tags and 64 hold counts were written bit by bit under enables of their own, too
  small for synthesis to gate, so they were clocked every cycle. The gate of the 105-bit
  ``head`` register was open whenever the queue was empty, which is all of idle, so ``head``
  reloaded the pin register every cycle while the testbench offered dumps.
- The accumulators, the discriminator and the residual buffers, whose clocks the sequencer
  requested for as long as tracking was enabled. The residual buffers' 256 written flags were
  written bit by bit as well.

Changes
-------

Every change keeps the function exactly. Each step was run through the twelve testbench tests in
the simulator with a second top that writes the engine's output ports at every clock edge where
one changes, and each trace was compared with that of the RTL of 64face4. All traces were
identical at every step. The comparison was seen to fail: with the dump input's gate opened one
cycle late, the ``full_load`` and ``integration`` traces differed while the testbench itself
still passed. From 4a35994 on, the unit benches of the units that a step touched pass on it,
and f7f5258 was checked by the traces alone.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - f7f5258
     - The dump input writes its pending flags and tags per antenna and its hold counts as one
       bank, each under one enable that is true only in a cycle that can change a bit. ``head``
       loads only a word that becomes valid.
   * - 4a35994
     - Root gates for the dump input and the register map (configuration, window and read data
       registers). The dump input requests its clock while tracking is enabled, in the cycle of
       the register write that enables it (``track_start``, a cycle before ``track_enable``
       rises), and while any of its registers is away from its rest value. The register map
       requests it from the synchronized request of an access to its end. The clock tree stage
       places fourteen root gates. The register port bench now checks that ``track_enable`` only
       rises the cycle after ``track_start``, and it fails when ``track_start`` is tied low.
   * - cd8f6b3
     - The residual buffers write each buffer's 128 flags as one bank.
   * - 295c649
     - The accumulators request their clocks only for their own RAM commands, and the
       discriminator only while a sum is pending or worked on, one cycle ahead of a closing sum
       (``sum_closing`` from the dump input). The residual buffers get a root gate of their own
       with the old request, because a buffer swap, a stop and the filter's reads must find their
       clock running. The sequencer's accumulator request goes.
   * - 4b35ac0
     - The register map's gate is open in reset. The sign-off bench, a two-state simulation that
       starts in reset, sees no reset edge, so at 4a35994 and 295c649 the four registers with
       ones in their reset value stayed zero and its ``regmap`` test failed (``read 00000000
       from 01c, expected 00418937``). The simulator used for the traces starts four-state and
       did not show it.

Synthesis of 4b35ac0 infers 1,398 gates for 7,652 register bits, none of them keeping a
multiplexer, and leaves 217 bits in sets too small for a gate.

Results
-------

Every layout was built by ``make final`` from its commit, and ``make check_power`` ran on a
copy of its final netlist, DEF and SPEF (``NETLIST``, ``DEF`` and ``SPEF`` given, at most four
threads). The ``commit`` line of ``power.txt`` names the
checkout at report time, which was later than the layout's commit for 64face4 (f7f5258),
4a35994 (295c649) and 4b35ac0 (f53d3cb, the same RTL), so the table names the commit that each
layout was built from. Power in mW, typical corner.

.. list-table::
   :header-rows: 1

   * - Layout (netlist sha256)
     - Run
     - Cells
     - Macro
     - Total
     - SRAM count
   * - 64face4 (a48a5fb1)
     - ``full_load``
     - 41.513
     - 2.921
     - 44.434
     - 8.155
   * -
     - ``partial_load``
     - 25.694
     - 0.229
     - 25.923
     - 3.081
   * -
     - ``idle``
     - 9.255
     - 0.002
     - 9.257
     - 0.000
   * - 4a35994 (94e217a6)
     - ``full_load``
     - 36.881
     - 2.921
     - 39.802
     - 8.155
   * -
     - ``partial_load``
     - 20.940
     - 0.229
     - 21.169
     - 3.081
   * -
     - ``idle``
     - 2.904
     - 0.002
     - 2.906
     - 0.000
   * - 295c649 (66f8f3e8)
     - ``full_load``
     - 32.954
     - 2.909
     - 35.863
     - 8.150
   * -
     - ``partial_load``
     - 16.656
     - 0.226
     - 16.882
     - 3.080
   * -
     - ``idle``
     - 2.845
     - 0.002
     - 2.847
     - 0.000
   * - 4b35ac0 (542339e6)
     - ``full_load``
     - 33.916
     - 2.909
     - 36.825
     - 8.150
   * -
     - ``partial_load``
     - 16.894
     - 0.226
     - 17.119
     - 3.080
   * -
     - ``idle``
     - 2.507
     - 0.002
     - 2.509
     - 0.000

.. list-table::
   :header-rows: 1

   * - Ratio (limit)
     - 64face4
     - 4a35994
     - 295c649
     - 4b35ac0
   * - idle cells / full-load cells (15%)
     - 22.3%
     - 7.9%
     - 8.6%
     - 7.4%
   * - partial load / full load, SRAM from Liberty (50%)
     - 58.3%
     - 53.2%
     - 47.1%
     - 46.5%
   * - the same with the counted SRAM energy (50%)
     - 57.9%
     - 53.3%
     - 48.0%
     - 47.5%

The roles of the report that moved, in mW at full load, partial load and idle:

.. list-table::
   :header-rows: 1

   * - Role
     - 64face4
     - 4b35ac0
   * - clock tree, root branches
     - 4.674, 4.674, 4.674
     - 1.594, 1.594, 1.594
   * - flops of ``u_dump_input``
     - 2.882, 3.084, 2.770
     - 0.666, 0.701, 0.071
   * - flops of ``u_residual_buffer``
     - 1.478, 1.616, 0.000
     - 0.111, 0.107, 0.000
   * - flops of ``u_discriminator``
     - 0.883, 0.806, 0.000
     - 0.560, 0.217, 0.000
   * - clock gates
     - 2.694, 1.774, 0.749
     - 2.238, 1.252, 0.109

Idle is now mostly the root branch (1.59 mW), the register port's flops and the sequencer.
At partial load the largest parts that do not scale are the root branch, the dump input's own
branch, which runs while tracking is enabled (1.23 mW), and the residual buffers' branch
(1.02 mW), summed from the instance report by the root gate that each buffer hangs below.

Clock gating and timing
-----------------------

``make synth_check`` and ``checks/clock/gating.py`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - 64face4
     - 4b35ac0
   * - clock gates (at the root)
     - 1,307 (12)
     - 1,413 (15)
   * - flops behind a gate
     - 8,616 of 9,110, 94.58%
     - 8,964 of 9,112, 98.38%
   * - ungated flops on ``clk`` and ``host_clk``
     - 407 and 87
     - 61 and 87

Timing after the ECO, from ``build/flow/11_eco.log``, with the clock latency to the port
registers as the ECO reports it:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slow WNS
     - Slow hold
     - Fast hold
     - Port registers (slow)
   * - 64face4
     - 0.183 ns
     - 0.239 ns
     - 0.100 ns
     - within 0.201 ns
   * - 4a35994
     - 0.268 ns
     - 0.245 ns
     - 0.102 ns
     - within 0.192 ns
   * - 295c649
     - 0.302 ns
     - 0.189 ns
     - 0.100 ns
     - within 0.120 ns
   * - 4b35ac0
     - 0.378 ns
     - 0.266 ns
     - 0.101 ns
     - within 0.117 ns

Other checks
------------

On 4b35ac0 and its layout:

- ``make -C tests/unit/front``, ``back``, ``infra`` and ``filter`` pass, and so does ``make -C
  tb reset-x``.
- ``signoff run signoff/attitude_engine.toml --only design,bench -j 4 --out
  build/signoff_bench`` passes (14 of 14 design items, 16 of 16 bench items).
- ``make equiv`` proves the placed netlist equivalent to the RTL.
- ``make gatesim_checks NETLIST=build/flow/7_detail_place.v`` passes: scan through 16 chains
  (9,112 cells), the four-state reset and MBIST clean and with faults.
- ``make clock_checks`` on the final layout passes: insertion at most 2.468 ns on ``clk``
  (limit 3.0 ns), port registers within 0.117 ns of their mean (limit 0.300 ns). Its
  comparison of the core with the specification failed until the specification took the
  floorplan figures of 4b35ac0, because the synthesized cells grew by 15,474 um2 (1.6%) and
  the outline follows them. The sign-off's supply feeds were regenerated for the new outline.

Not checked
-----------

The sign-off was run for its ``design`` and ``bench`` checks only. Its ``ir``, ``power``,
``crossings`` and the other layout checks were not run on these layouts, and neither was
``make check_ir_maps``, so the static drop with the new outline and feeds is not known. The
traces were compared for the twelve testbench tests at seed 1 and the default clock period
only, at the RTL and with the four-state simulator, and the trace top is not part of the
repository. The power figures keep the caveats of the power check (typical corner,
no glitch power, SRAM estimates). The layouts of 4a35994 and 295c649 were checked only by
their power runs, whose gate-level testbench runs passed, and by the timing of their ECO. ``make power_bad_inputs``
and the mutant and coverage checks of the sign-off were not rerun.
