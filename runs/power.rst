Power and static drop checks
============================

The specification sets two power ratios and a static drop limit for the routed engine. Idle
standard-cell power must stay at or below 15% of full load, and partial-load cell plus SRAM power
at or below 50% of full load, each averaged over the same whole epochs. The static drop of each
rail must stay within 19.2 mV at the full-load power of the filter window. ``make power_checks``
runs both checks from the repository root and fails if either does::

    make power_checks IR_DIR=build/signoff_full/ir

``check_power`` runs the testbench ``full_load``, ``partial_load`` and ``idle`` tests at gate
level and computes their power. ``check_ir_maps`` draws the sign-off's solver files for both
rails. ``IR_DIR`` defaults to ``build/signoff/attitude_engine/ir``, where ``make signoff_run``
leaves them. The sign-off writes each check into its own folder directly under the run folder,
so a run with ``--out DIR`` leaves them in ``DIR/ir``. Reports go to ``build/checks/power``.

Everything below was run with the checks of 6509cde on the hand-off views that the flow of
600dc0b wrote (netlist sha256 95576499, DEF 123960ca, typical SPEF 765e68c9). The flow changed
afterwards only in the scan stitching (22 unloaded buffers removed), which these views do not have.

How the power is taken
----------------------

Each test runs twice in the simulator with the kit's cell and RAM models and no timing, on two
threads. A second top, ``checks/power/power_window.sv``, prints the time of every epoch strobe
and counts the RAM clock edges by the state of ``MEN``, ``WEN`` and ``REN``. The first run must
end in ``BENCH PASS``. Its strobe times give the window, from strobe 1 to strobe 3 on ``clk``
edges, which is two whole epochs (90,000 cycles, 657,000 ns) in every test. The second run writes
the switching activity of the engine over that window and stops at its end.
``checks/power/saif_pins.py`` turns the net activity into activity on every cell pin, and
``checks/power/power.tcl`` reads it into the timing tool with the typical Liberty (1.20 V, 25 C),
the DEF, the functional constraints and the extracted SPEF. All but two of the 276,176 pins are
annotated, and those two belong to the two antenna diodes, which the netlist lacks. ``checks/power/power_report.py`` checks
that the three windows agree and that every RAM port reported its edges, and then gives the table
and the ratios. A whole run takes about 25 s in the simulator, and ``make power_checks`` took
8 minutes from an empty folder with three tests side by side (six threads).

Results
-------

Power by group in mW. Cells are every group but the macros. SRAM count is the clock energy of
the counted RAM edges, state by state.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Macro
     - Total
     - SRAM count
   * - ``full_load``
     - 16.660
     - 7.086
     - 18.756
     - 42.502
     - 2.921
     - 45.423
     - 8.155
   * - ``partial_load``
     - 10.561
     - 2.777
     - 13.281
     - 26.618
     - 0.229
     - 26.847
     - 3.081
   * - ``idle``
     - 3.332
     - 0.193
     - 5.905
     - 9.429
     - 0.002
     - 9.431
     - 0.000

.. list-table::
   :header-rows: 1

   * - Ratio
     - Measured
     - Limit
     - Verdict
   * - idle cells / full-load cells
     - 22.2%
     - 15%
     - FAIL
   * - partial-load cells and SRAM / full load, SRAM from Liberty
     - 59.1%
     - 50%
     - FAIL
   * - the same with the counted SRAM energy
     - 58.6%
     - 50%
     - FAIL

Both limits are missed, so ``check_power`` fails. The specification had estimated 8 to 10% for
idle and 40 to 45% for partial load.

Why both ratios are missed
--------------------------

The report also sums the power of each instance by its role. The rows that decide the ratios are:

.. list-table::
   :header-rows: 1

   * - mW
     - ``full_load``
     - ``partial_load``
     - ``idle``
   * - clock tree, root branches (235 buffers of ``clk`` and ``host_clk``)
     - 4.748
     - 4.748
     - 4.748
   * - clock tree, gated branches
     - 11.324
     - 6.766
     - 0.409
   * - clock gates
     - 2.684
     - 1.767
     - 0.747
   * - flops of ``u_filter_engine``
     - 10.111
     - 4.102
     - 0.003
   * - flops of ``u_dump_input``
     - 2.881
     - 3.084
     - 2.770
   * - flops of ``u_residual_buffer``
     - 1.478
     - 1.616
     - 0.000
   * - flops of ``u_discriminator``
     - 0.883
     - 0.806
     - 0.000
   * - flops of ``u_register_port``
     - 0.325
     - 0.325
     - 0.325
   * - other logic and buffers
     - 7.086
     - 2.777
     - 0.193
   * - SRAM macros (Liberty)
     - 2.921
     - 0.229
     - 0.002

In idle, half of the 9.43 mW is the root branches of the clock tree. They run at every load and
reach 330 clock gates and 494 ungated flops spread over the whole die, which takes 235
buffers and long wires, far more than the "root branch of a few hundred sinks" of the estimate.
The second part is the dump input (2.77 mW). Its 128 pending flags, 128 pending tags and 64 hold
counters are on the root tree without a gate, and the gate of its 105-bit ``head`` register stays
open in idle while the bench offers dumps, so about 450 flops are clocked every cycle although
none of their outputs moves. The clock gates add 0.75 mW. Idle would need to
drop below 6.4 mW to pass.

At partial load the filter engine and the gated branches scale down, but about 8 mW does not
scale at all (root branches, dump input, register port), which alone is 18% of full load. The
residual buffer, the discriminator and the accumulators run at 91 to 109% of their full-load power.
The estimate assumed that the dump handling scales with the channels, which the dump input does
not do here (107% of full load). The fix belongs in the RTL and the clock tree (gating the dump
input's pending and hold registers and closing the ``head`` gate while tracking is off). Nothing
was changed for this record.

Layout of 52b0d8a
-----------------

The placement change of 52b0d8a removed about 8,000 buffers from the routed layout. ``make
check_power`` on its hand-off views (netlist sha256 cd09bf21, SPEF 08e2116b) took 9 minutes 43
seconds and gave nearly the same ratios, because the removed buffers sat on data paths that
barely switch:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Layout of 600dc0b
     - Layout of 52b0d8a
     - Limit
   * - idle cells / full-load cells
     - 22.2%
     - 22.0% (9.374 of 42.518 mW)
     - 15%
   * - partial-load cells and SRAM / full load, SRAM from Liberty
     - 59.1%
     - 59.1%
     - 50%

The check still fails, with the root branches (4.672 mW) and the dump input (2.770 mW) as the
largest parts of idle power.

Final layout of ce9d1fb
-----------------------

The clock gating of ``runs/power_gating.rst`` (merged in 9003fb2) and the ECO margin of ce9d1fb
give the final layout. ``make check_power`` on its hand-off views (netlist sha256 c331e352, SPEF
d0b90898) took 9 minutes 40 seconds and passes:

.. list-table::
   :header-rows: 1

   * - mW
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Macro
     - Total
     - SRAM count
   * - ``full_load``
     - 12.637
     - 6.919
     - 13.388
     - 32.944
     - 2.909
     - 35.853
     - 8.150
   * - ``partial_load``
     - 5.930
     - 2.718
     - 7.925
     - 16.573
     - 0.226
     - 16.799
     - 3.080
   * - ``idle``
     - 0.633
     - 0.160
     - 1.837
     - 2.630
     - 0.002
     - 2.632
     - 0.000

.. list-table::
   :header-rows: 1

   * - Ratio
     - Measured
     - Limit
     - Verdict
   * - idle cells / full-load cells
     - 8.0%
     - 15%
     - pass
   * - partial-load cells and SRAM / full load, SRAM from Liberty
     - 46.9%
     - 50%
     - pass
   * - the same with the counted SRAM energy
     - 47.8%
     - 50%
     - pass

Release layout of 19268a9
-------------------------

The closure work changed the flow (timing against the sign-off's parasitics, hold margin at the
RAM pins only, a clock tree of buffers, scan order by gated clock, floorplan for routing
headroom), not the RTL. ``make check_power`` ran in the own checks of ``make signoff`` on the
release layout (commit 022a067, which rebuilds the layout of 19268a9: netlist sha256 eed0755f,
DEF 97a5986b, extracted SPEF 191be978), and once before that in a clean checkout of the same
commit with four threads, with the same figures. It passes:

.. list-table::
   :header-rows: 1

   * - mW
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Macro
     - Total
     - SRAM count
   * - ``full_load``
     - 12.608
     - 7.486
     - 13.466
     - 33.559
     - 2.909
     - 36.468
     - 8.150
   * - ``partial_load``
     - 5.919
     - 2.938
     - 7.764
     - 16.621
     - 0.226
     - 16.847
     - 3.080
   * - ``idle``
     - 0.633
     - 0.115
     - 1.812
     - 2.560
     - 0.002
     - 2.562
     - 0.000

.. list-table::
   :header-rows: 1

   * - Ratio
     - Measured
     - Limit
     - Verdict
   * - idle cells / full-load cells
     - 7.6%
     - 15%
     - pass
   * - partial-load cells and SRAM / full load, SRAM from Liberty
     - 46.2%
     - 50%
     - pass
   * - the same with the counted SRAM energy
     - 47.2%
     - 50%
     - pass

Against ce9d1fb, full-load power rose by 0.615 mW (1.7%), although the layout has 3,855 fewer
cells: combinational power rose by 0.567 mW and clock power by 0.078 mW, while sequential power
fell by 0.029 mW. The cells that went are hold buffers and tree inverters, which switch little
or sit on short wires, and the cells that came are rebuffers and limit buffers on data paths
that switch at full load (``runs/closure.rst``, Cells added after synthesis). The closure
issue's target of lower full-load power than ce9d1fb is therefore missed. Idle power fell from
2.632 to 2.562 mW.

Two further layouts were built in scratch checkouts of 022a067 and run through ``make
check_power`` with the same checks, as attempts at the target (rows ``closure_s`` and
``closure_t`` of ``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Full load, mW (combinational, clock)
     - Against ce9d1fb
     - Overflow at 0.15
   * - ce9d1fb
     - 82,145
     - 35.853 (6.919, 13.388)
     -
     - 759
   * - release (19268a9)
     - 78,290
     - 36.468 (7.486, 13.466)
     - +1.7%
     - 44
   * - area recovery after every setup repair (``closure_s``)
     - 78,170
     - 36.081 (7.264, 13.334)
     - +0.6%
     - 52
   * - the same with PRED facing the geometry room again (``closure_t``)
     - 77,998
     - 36.340 (7.214, 13.651)
     - +1.4%
     - 87

Neither reaches the power of ce9d1fb. Area recovery takes back less than half of the
combinational rise, and turning PRED back removes 172 more cells but raises clock power by 0.317 mW
and doubles the routing overflow (its detailed route also left one router marker). The rise comes from timing the layout
against the sign-off's slow-corner capacitance, which the closure issue asked for and which
removed the 0.3 ns ECO margin. The target stays open at 36.468 mW, 1.7% above ce9d1fb; neither
attempt was taken into the release.

Estimates
---------

The SRAM figures are estimates. The kit models the macros with one typical Liberty energy per
clock edge for each state of ``MEN``, ``WEN`` and ``REN``, and the timing tool weights these by
state probabilities taken from the duty cycles of the pins as if they were independent. The
counted figure uses the same energies on the edges that the simulation counted in each state,
and it leaves out the address and data pins and leakage. The two differ by almost three times at
full load (2.92 against 8.16 mW), so the partial-load ratio is given with both, and the check
must hold with either. All figures are at the typical corner only, and the cell figures come
from Liberty with no glitches, because the runs have no cell delays.

Static drop
-----------

The maps are drawn from the sign-off's ``ir`` check of the full run in ``build/signoff_full``.
That check solves each rail statically at the power of its workload, the ``full_load`` test over
the filter window (1,737,133.5 to 1,974,814.2 ns, 59.5 mW), fed at the five points per rail of
``[power] sources``. A run of ``--only power,ir -j 2 --out build/signoff_power`` gave files
identical to the full run's. ``checks/power/ir_map.py`` draws the worst drop of the pins under
each pixel, with the feed points and the worst pin marked, and writes ``ir_summary.txt``. The
pictures ``runs/ir_VDD.png`` and ``runs/ir_VSS.png`` are copies of its output.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At
     - Mean drop
     - Limit
     - Verdict
   * - VDD
     - 4.357 mV (0.363%)
     - ``clkbuf_leaf_15__000731_`` at (2420.1, 427.6) um, east edge
     - 2.804 mV
     - 19.2 mV
     - pass
   * - VSS
     - 3.790 mV (0.316%)
     - ``clkbuf_leaf_9__000731_`` at (2050.5, 627.2) um
     - 2.615 mV
     - 19.2 mV
     - pass

The worst VDD figure equals the sign-off's own (``ir_drop_mv`` 4.357). On both rails the drop is
highest in the right half of the logic, between the RAM columns. The RAMs show only their Metal4
supply pins.

.. image:: ir_VDD.png

.. image:: ir_VSS.png

On the final layout of ce9d1fb the maps were drawn again from the ``ir`` check of its full
sign-off run (``make check_ir_maps IR_DIR=`` that run's ``ir`` folder), and the pictures above
are now those of ce9d1fb:

.. code-block:: text

    IR VDD worst 4.087 mV (0.341% of 1.20 V) at FILLER_147_4154 VDD (1999.7, 563.2) um, mean 2.404 mV
    IR VSS worst 3.662 mV (0.305% of 1.20 V) at clkbuf_leaf_0__001304_ VSS (2123.5, 657.4) um, mean 2.215 mV
    IR limit 19.2 mV: PASS

On the release layout of 19268a9 the own checks of ``make signoff`` drew the maps from the
``ir`` check of the release run (``build/signoff/attitude_engine/ir``, at 51.27 mW over the
``full_load`` filter window), and the pictures above are now those of the release:

.. code-block:: text

    IR VDD worst 4.556 mV (0.380% of 1.20 V) at FILLER_134_5008 VDD (2410.6, 517.9) um, mean 2.426 mV
    IR VSS worst 3.618 mV (0.302% of 1.20 V) at _055362_ VSS (2055.0, 605.0) um, mean 2.230 mV
    IR limit 19.2 mV: PASS

The sign-off's own figures are 4.56 mV on VDD, at a flop 10 um west of the same point, and
3.62 mV on VSS. The drop is highest at the east edge beside the lane room, where the lanes' flops
sit furthest from the feed points on the north and south edges.

Failures on bad inputs
----------------------

``make power_bad_inputs IR_DIR=build/signoff_full/ir`` makes a broken copy of one input for each
case from the outputs above, and passes only when the script exits non-zero with its own message.
Every case was caught.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Failing line
   * - ``window.py``
     - ``BENCH PASS`` replaced by a failure
     - ``has no passing verdict (BENCH FAIL: 1 errors)``
   * - ``window.py``
     - ``power_to_ns`` line removed
     - ``prints no FIGURE power_to_ns``
   * - ``saif_pins.py``
     - activity file cut at 2 MB
     - ``the activity file is cut short or unbalanced``
   * - ``saif_pins.py``
     - window one cycle longer than the file
     - ``the activity covers 657000000 ps, the window 657007300 ps``
   * - ``saif_pins.py``
     - toggle count replaced by a word
     - ``unreadable entry for net ...: ['TC', 'many']``
   * - ``power.tcl``
     - activity file missing
     - ``Error: cannot read build/checks/power/bad/missing.pins.saif``
   * - ``power_report.py``
     - ``-nan`` in the Clock row of one power report
     - ``Clock row: '-nan' is not finite``
   * - ``power_report.py``
     - a RAM edge line with a stray field
     - ``unreadable line 'POWER ram ...'``
   * - ``power_report.py``
     - idle window to strobe 4
     - ``idle: window from strobe 1 to 4, full load from 1 to 3``
   * - ``power_report.py``
     - one power report missing
     - ``No such file or directory``
   * - simulation rule
     - netlist cut after 2,000 lines
     - ``power: idle failed at gate level (exit 1)``
   * - simulation rule
     - netlist missing
     - ``power: missing build/checks/power/bad/missing.v``
   * - ``ir_map.py``
     - voltage file cut in its last line
     - ``the last line has no end, so the file was cut off``
   * - ``ir_map.py``
     - a voltage of ``n/a``
     - ``VDD.voltage.csv: 'n/a' is not a number``
   * - ``ir_map.py``
     - voltage file missing
     - ``No such file or directory``

``make check_ir_maps`` with the default ``IR_DIR`` also fails while no ``make signoff_run`` has
been done (``ir_map: no folder build/signoff/attitude_engine/ir``).

Not checked
-----------

Power is computed at the typical corner only, with no glitch power and with the SRAM estimates
above. In idle, 39,281 nets stay unknown for the whole window, because their flops were never
loaded after reset and their gates stay shut. They count as nets that do not toggle, which is
right for dynamic power, but their leakage state is unknown. Only strobes 1 to 3 of each test are
averaged. The static drop is judged at the workload's own power against the limit scaled from
1.25 times that power, and dynamic drop and current density are not judged (the per-segment
currents are read only for the summary). The checks are not part of ``make test``.
