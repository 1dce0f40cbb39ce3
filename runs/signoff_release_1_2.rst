Release 1.2 sign-off
====================

Release 1.2 is the layout of 1e6d0f1 on the RTL of 7379ba5 (final DEF sha256 1622de76). The
release's before-and-after table, the clock tree against its plan, the attempts and flow
against sign-off are in ``runs/release_1_2.rst``.

Record run: ``make signoff`` with ``--record``
----------------------------------------------

In a fresh clone of 1e6d0f1 with an empty ``build/``, on 2026-12-24 from 04:40 to 08:28 UTC::

    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

This built the layout to GDS and the hand-off views (the final DEF's sha256 1622de76, the same
file as the working build of 1e6d0f1), ran the sign-off command in full with twelve jobs
(``signoff 1.6d``, 11,615 s for the sign-off alone, from 04:48 to 08:02 UTC; a CI dry run
shared the machine for its first 12 minutes), wrote ``runs/signoff.csv`` (committed in dd8460d),
and then ran the project's own checks (26 minutes). The sign-off's lines, as printed:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  grid         7 of 7 items passed, 304 s
    PASS  antenna      1 of 1 items passed, 310 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  crossings    6 of 6 items passed, 612 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  electrical   19 of 19 items passed, 702 s
    PASS  coverage     3 of 3 items passed, 720 s
    PASS  slack        36 of 36 items passed, 721 s
    PASS  corners      12 of 12 items passed, 725 s
    PASS  macros       15 of 15 items passed, 788 s
    PASS  exceptions   3 of 3 items passed, 2924 s
    PASS  constrained  19 of 19 items passed, 2925 s
    PASS  clocks       16 of 16 items passed, 2925 s
    PASS  sdc          23 of 23 items passed, 2928 s
    PASS  gatesim      24 of 24 items passed, 4501 s
    PASS  routing      6 of 6 items passed, 5562 s
    PASS  power        4 of 4 items passed, 5570 s
    PASS  mutants      2 of 2 items passed, 7224 s
            note: survivor 5 (all): rtl/residual_buffer.sv:143: u_sequencer.open_buffer stuck at 1 ...
            note: survivor 106 (control): rtl/filter_engine.sv:181: 'newton_step_q == 3'd4' stuck at 1 ...
    PASS  ir           2 of 2 items passed, 7503 s
    PASS  lvs          12 of 12 items passed, 7795 s
    PASS  rtl          7 of 7 items passed, 9356 s
            note: not a full proof: 358 of 30602 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 11615 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ellipses shorten two notes; the other notes (for example the coverage and mutation rates by
the design's own bench, 99.1% / 97.5% and 93.3% / 95.0%) are as in release 1.1's record.

.. list-table:: Figures of the sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1 (4983b87)
     - Release 1.2 (1e6d0f1)
   * - Setup slack, ``func``, slow / typical / fast
     - +0.199 / +1.584 / +2.137 ns
     - +0.192 / +1.763 / +2.240 ns
   * - Hold slack, ``func``, fast / typical / slow
     - +0.056 / +0.116 / +0.229 ns
     - +0.081 / +0.156 / +0.265 ns
   * - ``shift``: setup slow, hold fast
     - +5.854, +0.056 ns
     - +6.011, +0.081 ns
   * - Cell area (cells placed)
     - 1,239,530 um2
     - 1,233,077 um2 (77,339)
   * - Wire length
     - 6,921,510 um
     - 6,798,743 um
   * - Power over the filter window (``full_load``, typical), of it clock
     - 53.63 mW
     - 48.79 mW, clock 14.15 mW
   * - Static drop, VDD / VSS (limit 1.6%)
     - 0.381% (4.58 mV) / 0.325% (3.91 mV)
     - 0.329% (3.95 mV) / 0.282% (3.38 mV)
   * - Clock slew at the registers, typical; mean ``clk`` arrival, slow
     - 
     - 106 ps; 2.569 ns
   * - Filter cycles at full load
     - 32,560
     - 32,560
   * - Line and branch coverage; mutants caught, all / control
     - 99.1%, 97.5%; 96.7% / 95.0%
     - 99.1%, 97.5%; 96.7% / 95.0%
   * - RTL comparison, compare points on random cycles
     - 358 of 30,602
     - 358 of 30,602

The worst ``func`` setup path is PRED's collar ``group_fail`` from the RAM's read data at the
slow corner; the worst hold path is the register port's request synchronizer input
``u_register_port.u_host.req_q`` at the fast corner, in both modes. The sign-off and the own
utilization check count 77,339 placed cells; the flow's own count of the routed layout is
77,351. Which 12 cells the two counts treat differently was not traced; the table of targets
uses the flow's count, as release 1.1 did.

The project's own checks, in the same ``make signoff``:

.. code-block:: text

    gated 8964 of 9112 flops, 98.38% (at least 90%)
    clk      latest u_geometry_predictor.win_addr_q[1]$_DFFE_PP_/CLK at 2.941 ns (limit 3.000 ns)
    host_clk latest u_register_port.u_host.hold_wdata[7]$_DFFE_PP_/CLK at 0.786 ns (limit 3.000 ns)
    clk      root gates 15 pins  min 0.980  mean 1.196  max 1.810 ns, for information
    clk       253 port registers, farthest +0.154 ns from the mean (u_nco_stage.nco_data[19]$_DFFE_PN0P_), limit 0.300 ns
    host_clk   77 port registers, farthest -0.022 ns from the mean (u_register_port.u_host.hold_wdata[25]$_DFFE_PP_), limit 0.300 ns
    pass  standard-cell utilization 43.5%, from 38.9% at synthesis to at most 44.5% (56% of the core with the RAMs)
    SCAN PASS: 16 chains, 9112 cells, 7842 shifts (exit 0, 6 s): see build/checks/gatesim/scan.log
    RESET X PASS (exit 0, 0 s): see build/checks/gatesim/reset_x.log
    MBIST PASS: clean after 395 polls (exit 0, 4 s): see build/checks/gatesim/mbist_clean.log
    MBIST PASS: 5:200,8:200,10:77 after 395 polls (exit 0, 3 s): see build/checks/gatesim/mbist_faulty.log
    mW              sequential  combinational    clock    cells    macro    total  SRAM count
    full_load           12.608          7.094   11.879   31.581    2.909   34.490       8.150
    partial_load         5.918          2.782    6.801   15.500    0.226   15.726       3.080
    idle                 0.633          0.096    1.428    2.157    0.002    2.159       0.000
    idle cells / full-load cells                  6.8%  limit 15%  PASS
    partial load / full load, cells and SRAM     45.6%  limit 50%  PASS
    the same with counted SRAM energy            46.8%  limit 50%  PASS
    IR VDD worst 3.952 mV (0.329% of 1.20 V) at FILLER_142_5041 VDD (2426.4, 548.1) um, mean 2.322 mV
    IR VSS worst 3.384 mV (0.282% of 1.20 V) at FILLER_164_3973 VSS (1913.8, 627.5) um, mean 2.128 mV
    IR limit 19.2 mV: PASS
    Equivalence: PASS
    make signoff: SIGNOFF PASS and every own check passed

``make final_equiv`` proved the final netlist equal to the RTL with ``scan_en`` held at 0 and the
synthesis hints (``runs/rtl_comparison.rst``). The power table is the same, to the last digit, as
``make check_power`` gave on the working build of 1e6d0f1 before the record run. Both rails'
drop maps from this run's ``ir`` results:

.. image:: ir_VDD_1e6d0f1.png

.. image:: ir_VSS_1e6d0f1.png

The routed release layout with every signal wire (``make route_picture`` on the same final DEF):

.. image:: routed_1e6d0f1.png

Release run
-----------

``signoff run signoff/attitude_engine.toml --release --out build/signoff_release -j 12`` in a
fresh clone of dd8460d (which holds the record), after ``make all THREADS=8`` there rebuilt the
layout from 08:16 to 08:23 UTC with the same final DEF (sha256 1622de76). It started at 08:23 UTC
and ended at 10:53 UTC (9,026 s) in ``SIGNOFF PASS attitude_engine: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``record`` among the passed checks (20 of 20
figures matched ``runs/signoff.csv``). Its figures: setup +0.19169 ns, hold +0.080543 ns, cell area
1.2331e+06 um2, wire 6.7987e+06 um, power over the filter window 48.792 mW. The mutation draw's
survivors and the RTL comparison's 358 of 30,602 random-cycle points are as in the record run.
