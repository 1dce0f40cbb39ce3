Release sign-off
================

Release 1.0 is the layout of 19268a9 on the RTL of 9003fb2. It was signed off from a clean
checkout of 022a067, whose later commits change documents and the clock checks' reading of the
flow's settings, not the layout: the final DEF that it built (sha256 97a5986b) is the same file
as the one built at 19268a9. The manifest of the hand-off views names the commit and the DEF.

Run A: ``make signoff`` with ``--record``
-----------------------------------------

In a fresh clone with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

This built the layout to GDS and the hand-off views, ran the sign-off command in full with eight
jobs (``signoff 1.6d``, 105 minutes for the sign-off alone), wrote ``runs/signoff.csv``, and then
ran the project's own checks. The sign-off's last lines:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 282 s
    PASS  bench        16 of 16 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  power        4 of 4 items passed, 2970 s
    PASS  gatesim      24 of 24 items passed, 3663 s
    PASS  routing      6 of 6 items passed, 3881 s
    PASS  ir           2 of 2 items passed, 4196 s
    PASS  lvs          12 of 12 items passed, 4368 s
    PASS  mutants      2 of 2 items passed, 4373 s
    PASS  rtl          7 of 7 items passed, 5505 s
    PASS  drc          3 of 3 items passed, 6323 s
            note: density was not checked
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, antenna, grid, parasitics,
electrical, corners, crossings, equiv, clocks, constrained, exceptions, sdc, macros, goals)
passed as well; ``rebuilt``, ``frozen``, ``levels`` and ``faults`` do not apply, since the
configuration lists no rebuilt view, freezes nothing, has no hardened partition and names no
fault.

.. list-table:: Figures of the sign-off
   :header-rows: 1

   * - Figure
     - ce9d1fb
     - Release (19268a9)
   * - Setup slack, ``func``, slow / typical / fast
     - +0.199 / +1.652 / +2.149 ns
     - +0.184 / +1.807 / +2.248 ns
   * - Hold slack, ``func``, fast / slow
     - +0.110 / not recorded
     - +0.051 / +0.228 ns
   * - ``shift``: setup slow, hold fast
     - +5.701, +0.113 ns
     - +5.889, +0.051 ns
   * - Cell area
     - 1,262,325 um2
     - 1,256,517 um2
   * - Wire length
     - 6,621,009 um
     - 6,758,470 um
   * - Power over the filter window (``full_load``, typical)
     - 50.2 mW
     - 51.27 mW
   * - Static drop, VDD / VSS (limit 1.6%)
     - 0.341% / 0.305%
     - 0.380% (4.56 mV) / 0.302% (3.62 mV)
   * - Line and branch coverage
     - 99.1%, 97.4%
     - 99.1%, 97.4%
   * - Mutants caught, all / control
     - 96.7% / 95.0%
     - 96.7% / 95.0% (93.3% / 95.0% by the design's own bench, which binds at a release)
   * - RTL comparison
     - 378 of 30,602 compare points on random cycles
     - the same 378 (8,850 of 9,228 register next states proved, every output, clock, reset
       and RAM input proved, no difference in 64 random runs of 20,000 cycles)

The worst ``func`` hold path is a scan input (``SCD``) of the sequencer's epoch counter at the
fast corner, the worst setup path the predictor RAM's read into its collar at the slow corner.

The project's own checks, in the same ``make signoff``:

.. code-block:: text

    gated 8964 of 9112 flops, 98.38% (at least 90%)
    clk      latest u_geometry_predictor.row_antenna[0]$_DFFE_PN0P_/CLK at 2.566 ns (limit 3.000 ns)
    host_clk latest u_register_port.u_host.reg_rdata[27]$_DFFE_PP_/CLK at 0.492 ns (limit 3.000 ns)
    clk       253 port registers, farthest +0.117 ns from the mean (u_sequencer.strobe_q$_DFF_PN0_), limit 0.300 ns
    host_clk   77 port registers, farthest -0.003 ns from the mean (u_register_port.u_host.hold_wdata[4]$_DFFE_PP_), limit 0.300 ns
    pass  standard-cell utilization 44.3%, from 39.0% at synthesis to at most 44.5% (56% of the core with the RAMs)
    SCAN PASS: 16 chains, 9112 cells, 7842 shifts (exit 0, 5 s): see build/checks/gatesim/scan.log
    RESET X PASS (exit 0, 1 s): see build/checks/gatesim/reset_x.log
    MBIST PASS: clean after 395 polls (exit 0, 3 s): see build/checks/gatesim/mbist_clean.log
    MBIST PASS: 5:200,8:200,10:77 after 395 polls (exit 0, 3 s): see build/checks/gatesim/mbist_faulty.log
    mW              sequential  combinational    clock    cells    macro    total  SRAM count
    full_load           12.608          7.486   13.466   33.559    2.909   36.468       8.150
    partial_load         5.919          2.938    7.764   16.621    0.226   16.847       3.080
    idle                 0.633          0.115    1.812    2.560    0.002    2.562       0.000
    idle cells / full-load cells                  7.6%  limit 15%  PASS
    partial load / full load, cells and SRAM     46.2%  limit 50%  PASS
    the same with counted SRAM energy            47.2%  limit 50%  PASS
    IR VDD worst 4.556 mV (0.380% of 1.20 V) at FILLER_134_5008 VDD (2410.6, 517.9) um, mean 2.426 mV
    IR VSS worst 3.618 mV (0.302% of 1.20 V) at _055362_ VSS (2055.0, 605.0) um, mean 2.230 mV
    IR limit 19.2 mV: PASS
    Equivalence: PASS
    make signoff: SIGNOFF PASS and every own check passed

The faulty MBIST run plants stuck cells in macros 5, 8 and 10 and reads them back from the
``MBIST_FAIL`` registers as macro and address (5:200, 8:200, 10:77), as ``runs/gatesim.rst``
describes; the clean run reports no failure. The power figures are the gate-level runs' activity
over two whole epochs at the typical corner (``runs/power.rst``). ``make final_equiv`` proved
the final netlist equal to the RTL with ``scan_en`` held at 0 and the synthesis hints
(``runs/rtl_comparison.rst``). The whole ``make signoff`` took about two hours (04:39 to 06:40
UTC on 2026-12-23).

The routed release layout with every signal wire (``make route_picture`` on the layout that this
run built, in a second clean checkout of 022a067, whose final DEF has the same sha256):

.. image:: routed_19268a9.png

Run B: the release comparison
-----------------------------

A release run compares the figures with the record and may not write it, so it ran after run A
in the same clone, on the same layout and ``runs/signoff.csv``::

    signoff run signoff/attitude_engine.toml --release --out build/signoff_release -j 8

It ran from 06:34 to 08:01 UTC on 2026-12-23 (87 minutes, beside a CI dry run for part of it)
and passed. Its figures equal the record, item by item:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 355 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  power        4 of 4 items passed, 3182 s
    PASS  gatesim      24 of 24 items passed, 3748 s
    PASS  routing      6 of 6 items passed, 4026 s
    PASS  ir           2 of 2 items passed, 4160 s
    PASS  drc          3 of 3 items passed, 4354 s
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 4354 s
    PASS  mutants      2 of 2 items passed, 4447 s
    PASS  rtl          7 of 7 items passed, 5242 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS attitude_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in run A. At a release only the design's own bench counts for
coverage and mutants: 99.1% of lines, 97.4% of branches, and 93.3% and 95.0% of the mutants,
where the MBIST clock request held on (caught only by the extra bench) counts as a survivor
(``runs/mutants.rst``).

What was not run
----------------

The kit's density rules were not run (the GDS has no fill, ``doc/integration.rst``). The
sign-off's equivalence and RTL comparisons hold ``scan_en`` at 0; the scan chains are checked by
the own gate-level scan shift instead. Power is at the typical corner only, without glitches,
with the SRAM power an estimate (``runs/power.rst``).
