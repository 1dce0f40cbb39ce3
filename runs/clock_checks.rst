Clock, gating and utilization checks
====================================

The engine's clock plan asks for at least 90% of the flops behind a clock gate, an insertion
delay of at most 3.0 ns, port registers clocked within 300 ps of the mean arrival of their
clock, and an outline that follows the 52% rule. ``make clock_checks`` runs one short script for each (``check_gating``,
``check_insertion``, ``check_port_skew``, ``check_utilization``) on the final layout in
``build/flow/final``, and writes its reports to ``build/checks/clock``. An earlier stage is
checked by naming its files::

    make build/checks/clock/8_cts.v
    make clock_checks THREADS=2 DEF=build/flow/8_cts.def NETLIST=build/checks/clock/8_cts.v

Both layouts below come from the flow at 5e8e8a3, the clock tree stage
(``8_cts.def``, sha256 91c9eaac) and the hand-off views (``attitude_engine.def``, sha256
f0f0c5e9, with its typical SPEF).

How the figures are taken
-------------------------

The gating check reads the netlist and walks back from each flop's clock pin through the
buffers and inverters of the tree. A flop counts as gated when the walk meets the ``GCLK`` of a
``sg13g2_slgcp_1`` before it reaches ``clk`` or ``host_clk``. It stops on any other driver,
because the tree should hold nothing else.

The timing checks run OpenSTA in openroad at the slow corner (1.08 V, 125 C) with the functional
constraints and propagated clocks, on the SPEF when ``SPEF`` is given and on the placement
estimate otherwise. The insertion delay is the late arrival of the rising clock edge, derate
included, at every register clock pin. The RAM clock pins are listed apart from the flops,
because they are meant to be 1.0 ns early. The skew check uses the arrival midway between early
and late, which is what the port budgets in ``constraints/func.sdc`` count from. A port register
takes an input or drives an output, with the clocks, ``scan_en``, ``test_mode``, the scan pins
and the resets left out. Each is compared with the mean of the flops on its own clock, so the
77 register port flops on ``host_clk`` are held to the ``host_clk`` mean.

The utilization check reads the DEF with the kit's LEF sizes. It holds the die and core to
``build/flow/floorplan.txt``, the core size and area to the floorplan table of the specification
and the starting utilization to its 52%. The standard cells (fill and decap cells left out) are
then divided by the core less the RAMs and their 10 um halos. The specification gives only the
starting figure, so we take the bounds from it. The lower bound is the synthesized cell area with
the scan flops on the same free core, since a layout with fewer cells has lost some. The upper
bound is the ceiling of the placement check in ``scripts/check_floorplan.py``, cells and RAMs on
at most 56% of the core, written as a share of the free core.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Clock tree, placement estimate
     - Final, placement estimate
     - Final, typical SPEF
   * - Flops behind a gate
     - at least 90%
     - 94.58% (8,616 of 9,110)
     - 94.58% (8,616 of 9,110)
     -
   * - ``clk`` insertion delay, flops, min / mean / max
     - 3.0 ns
     - 2.503 / 2.671 / 2.953 ns
     - 2.503 / 2.671 / 2.953 ns
     - 2.069 / 2.207 / 2.364 ns
   * - ``clk`` RAM clock pins, min / max
     -
     - 1.535 / 1.688 ns
     - 1.535 / 1.688 ns
     - 1.150 / 1.245 ns
   * - ``host_clk`` insertion delay, min / mean / max
     - 3.0 ns
     - 0.431 / 0.438 / 0.441 ns
     - 0.431 / 0.438 / 0.441 ns
     - 0.413 / 0.415 / 0.417 ns
   * - ``clk`` port registers (253), farthest from the mean
     - 300 ps
     - -0.133 ns (``u_dump_input.dump_valid_q``)
     - -0.139 ns (``u_dump_input.dump_valid_q``)
     - +0.097 ns (``u_state_output.done``)
   * - ``host_clk`` port registers (77), farthest from the mean
     - 300 ps
     - -0.006 ns
     - -0.006 ns
     - +0.002 ns
   * - RAM clock advance
     - about 1.0 ns (not checked)
     - 0.975 to 1.073 ns
     - 0.975 to 1.073 ns
     - 0.898 to 1.012 ns
   * - Die
     - 2430.72 x 1629.18 um
     - 2430.72 x 1629.18 um
     - 2430.72 x 1629.18 um
     -
   * - Standard-cell utilization of the free core
     - 38.8% to 44.4%
     - 43.3% (1,215,833 um2)
     - 44.0% (1,234,968 um2)
     -

Every check passes on both layouts. Of the 9,110 flops, 1,540 hang straight off the twelve root
gates, 7,076 sit behind the 1,295 gates that synthesis inferred, and 494 are ungated (407 on
``clk`` and the 87 on ``host_clk``). The 2.953 ns on the placement estimate comes within 47 ps
of the limit, but the estimate overstates the long wires at the top of the tree (0.140 ns on the
first wire below the root buffer alone). The extracted figure of 2.364 ns is the one that counts.
The final layout gives nearly the same estimated figures as the clock tree stage, because the
routed stages moved only 33 of its 5,835 clock buffers and gates. The utilization leaves little room. The final layout is
0.4 points below the ceiling after the routing repairs (2,324 more cells), so any further repair
should be watched.

The stage's own clock report (``build/flow/reports/8_cts_clock.txt``) gives 2.107 to 2.287 ns
midway on the clock tree stage, lower than ours, because the layout tool estimates the wires
differently. On the extracted final layout our port register spread (0.097 ns) and RAM advance
(0.898 to 1.012 ns) agree with the detailed route figures in ``runs/first_route.rst`` within
7 ps.

Layout of 51ee415
-----------------

The layout was rebuilt after the clock gates' test enables moved to ``scan_en`` (600dc0b) and
the unloaded buffers of the scan stitching were removed (51ee415). ``make clock_checks`` now
reads the hand-off SPEF by default. Its first run on this layout stopped on the SPEF, because one
dead inverter of the scan stitching had no parasitics ("Found 1 unannotated drivers"), which
led to the fix of 51ee415. On the layout of 51ee415 (DEF sha256 d0d2dadc, netlist a48a5fb1,
SPEF 52799e10):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Final, typical SPEF
     - Verdict
   * - Flops behind a gate
     - at least 90%
     - 94.58% (8,616 of 9,110)
     - pass
   * - ``clk`` insertion delay, flops, min / mean / max
     - 3.0 ns
     - 2.354 / 2.464 / 2.675 ns (placement estimate 3.117 ns)
     - pass
   * - ``host_clk`` insertion delay, max
     - 3.0 ns
     - 0.439 ns
     - pass
   * - ``clk`` port registers (253), farthest from the mean
     - 300 ps
     - +0.201 ns (``u_state_output.state_data[31]``)
     - pass
   * - RAM clock advance
     - about 1.0 ns (not checked)
     - 0.905 to 1.013 ns
     -
   * - Standard-cell utilization of the free core
     - 38.8% to 44.4%
     - 44.7% (81,490 cells, 1,254,395 um2)
     - FAIL

The utilization check failed by 0.3 points. The placer's timing-driven mode had buffered and
sized the netlist on rough places (``GPL-0107 ... repair_design delta area: 124716.415 um^2
(+9.76%)``), and most of its 12,237 buffers stayed to the end. With that repair left to the
legal places (52b0d8a) the same checks on the new layout (DEF sha256 b0008abb, netlist cd09bf21,
SPEF 08e2116b) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 51ee415
     - Layout of 52b0d8a
   * - Flops behind a gate
     - 94.58%
     - 94.58%
   * - ``clk`` insertion delay, min / mean / max
     - 2.354 / 2.464 / 2.675 ns
     - 2.196 / 2.365 / 2.562 ns
   * - ``clk`` port registers, farthest from the mean
     - +0.201 ns
     - +0.121 ns (``u_nco_stage.last_taken``)
   * - Standard cells, utilization of the free core
     - 81,490, 44.7% (FAIL)
     - 77,416, 44.1% (pass)

Every clock check passes on the layout of 52b0d8a.

Layout of 9003fb2
-----------------

The clock gating for power (``runs/power_gating.rst``) added three root gates, for the dump
input, the register map and the residual buffers, and grew the outline to a core of 2427.84 x
1621.62 um. On the hand-off views of 9003fb2 (DEF sha256 2a26f8dc, netlist 151d4be0, SPEF
1bab2212) every check passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Layout of 9003fb2
   * - Flops behind a gate
     - at least 90%
     - 98.38% (8,964 of 9,112)
   * - ``clk`` insertion delay, min / mean / max
     - 3.0 ns
     - 2.150 / 2.316 / 2.570 ns
   * - ``clk`` port registers, farthest from the mean
     - 300 ps
     - +0.107 ns (``u_state_output.state_data[49]``)
   * - ``host_clk`` port registers, farthest from the mean
     - 300 ps
     - -0.005 ns
   * - Standard cells, utilization of the free core
     - 39.0% to 44.5%
     - 82,145 cells, 44.5% (1,261,536 um2 on 2,837,467 um2)

Utilization is at its ceiling, so any later growth of the layout will fail this check.

Failures on bad inputs
----------------------

Each check was run once on a broken input to see it fail. The broken layouts were written by a
short odb script from ``build/flow/8_cts.def`` under other names in ``build/checks/clock/bad``,
so the flow's own files were not touched. The truncated files are the first half (the DEF the
first 60%) of the good ones.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Gating
     - root gate 8 (vector registers) bypassed, its tree moved onto the gate's clock net
     - exit 1: "gated 8138 of 9110 flops, 89.33%", "only 89.33% of the flops are behind a clock
       gate" (478 more ungated flops)
   * - Gating
     - netlist cut in half
     - exit 1: "netlist ends inside a statement"
   * - Gating
     - netlist missing
     - exit 1: "No such file or directory"
   * - Insertion delay
     - ``MAX_INSERTION_NS=0.5`` on the clock tree stage
     - exit 1: "latest ... read_address_q[5]$_DFFE_PN0P_/CLK at 2.953 ns (limit 0.500 ns)",
       "insertion delay over 0.5 ns on 1 clocks" (``host_clk`` passes at 0.441 ns)
   * - Insertion delay
     - DEF cut short
     - exit 1: "DEFPARS-6002 Incomplete def file", "ODB-0421"
   * - Insertion delay
     - final SPEF cut in the middle of a net
     - exit 1: "STA-1670 ... syntax error"
   * - Insertion delay
     - final SPEF with only the first half of its nets
     - exit 1: "leaves nets without parasitics: Found 39819 unannotated drivers"
   * - Insertion delay, utilization
     - DEF missing
     - exit 1: "missing build/flow/nothing.def", "No such file or directory"
   * - Port register skew
     - ``u_dump_input.dump_valid_q`` clocked from the ``clk`` port net
     - exit 1: "over the limit: u_dump_input.dump_valid_q$_DFF_PN0_ -1.973 ns"
   * - Utilization
     - die widened by one site (2431.20 um)
     - exit 1: "FAIL die 2431.20 x 1629.18 um ..., floorplan 2430.72 x 1629.18 um"
   * - Utilization
     - DEF cut at 60%, inside the special nets
     - exit 1: "no END DESIGN, the file is cut short"

Two of these failed only after a fix. The utilization check first passed the cut DEF, because
the components come before the cut and it did not look further. It now wants ``END DESIGN``.
A SPEF that stops cleanly between nets is read without a message, so the timing checks now ask
for every driver to be annotated.

Note that moving the port register onto the port net also slowed the root, and the mean
``clk`` arrival rose from 2.505 to 2.905 ns in that run.

Not checked
-----------

The SPEF is the typical extraction of the hand-off views, read against the slow-corner Liberty,
so the extracted figures mix corners. No fast-corner figures were taken. 26 inferred clock gates
take an enable from an input port. They are not port registers and the skew check only counts
them. The ceiling on utilization is the team's placement rule, not a figure of the
specification. The top Makefile already uses ``NETLIST`` for the synthesized netlist, so
``checks/clock.mk`` takes a netlist only from the command line or the environment and otherwise
checks ``build/flow/final/attitude_engine.v``.
