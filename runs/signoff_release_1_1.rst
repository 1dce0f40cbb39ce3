Release 1.1 sign-off
====================

Release 1.1 is the layout of 4983b87 on the RTL of 7379ba5. It was signed off from a clean
checkout of ce9ce76, whose changes since 4983b87 are documents and pictures only: the final DEF
that it built (sha256 2ea407de) is the same file as the one built at 4983b87. The manifest of the
hand-off views names ce9ce76 and the DEF. The release's before-and-after table, the attempts at
the missed targets and flow against sign-off are in ``runs/release_1_1.rst``.

Run A: ``make signoff`` with ``--record``
-----------------------------------------

In a fresh clone of ce9ce76 with an empty ``build/``, on 2026-12-23 from 17:54 to 21:55 UTC::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

This built the layout to GDS and the hand-off views, ran the sign-off command in full with eight
jobs (``signoff 1.6d``, 198 minutes for the sign-off alone, beside layout and power runs of the
attempts in ``runs/release_1_1.rst``), wrote ``runs/signoff.csv``, and then ran the project's own
checks (37 minutes). The sign-off's lines after the quick checks:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 665 s
    PASS  bench        16 of 16 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 713 s
    PASS  gatesim      24 of 24 items passed, 5836 s
    PASS  routing      6 of 6 items passed, 7155 s
    PASS  power        4 of 4 items passed, 7235 s
    PASS  ir           2 of 2 items passed, 7650 s
    PASS  mutants      2 of 2 items passed, 7680 s
    PASS  lvs          12 of 12 items passed, 7977 s
    PASS  rtl          7 of 7 items passed, 10019 s
            note: not a full proof: 358 of 30602 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 11840 s
            note: density was not checked
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, grid, antenna, equiv, crossings,
macros, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, goals) passed as
well; ``rebuilt``, ``frozen``, ``levels`` and ``faults`` do not apply, since the configuration
lists no rebuilt view, freezes nothing, has no hardened partition and names no fault. The
mutation draw's survivors are 5 (all) and 106 (control), both argued in ``runs/mutants.rst``.

.. list-table:: Figures of the sign-off
   :header-rows: 1

   * - Figure
     - Release 1.0 (19268a9)
     - Release 1.1 (4983b87)
   * - Setup slack, ``func``, slow / typical / fast
     - +0.184 / +1.807 / +2.248 ns
     - +0.199 / +1.584 / +2.137 ns
   * - Hold slack, ``func``, fast / typical / slow
     - +0.051 / +0.129 / +0.228 ns
     - +0.056 / +0.116 / +0.229 ns
   * - ``shift``: setup slow, hold fast
     - +5.889, +0.051 ns
     - +5.854, +0.056 ns
   * - Synthesized cells
     - 62,484
     - 62,256
   * - Cell area
     - 1,256,517 um2
     - 1,239,530 um2
   * - Wire length
     - 6,758,470 um
     - 6,921,510 um
   * - Power over the filter window (``full_load``, typical)
     - 51.27 mW
     - 53.63 mW
   * - Static drop, VDD / VSS (limit 1.6%)
     - 0.380% (4.56 mV) / 0.302% (3.62 mV)
     - 0.381% (4.58 mV) / 0.325% (3.91 mV)
   * - Filter cycles at full load
     - 32,560
     - 32,560
   * - Line and branch coverage
     - 99.1%, 97.4%
     - 99.1%, 97.5%
   * - Mutants caught, all / control, by the design's own bench
     - 93.3% / 95.0%
     - 93.3% / 95.0%
   * - RTL comparison, compare points on random cycles
     - 378 of 30,602
     - 358 of 30,602

The worst ``func`` setup path is the COV0 collar's ``group_fail[0]`` from the RAM's read data at
the slow corner; the worst hold path is the scan input of the CORDIC's ``angle[20]`` from
``scan_in[12]`` at the fast corner, in both modes.

The project's own checks, in the same ``make signoff``:

.. code-block:: text

    gated 8964 of 9112 flops, 98.38% (at least 90%)
    clk      latest u_filter_engine.row_slot[2]$_DFFE_PN0P_/CLK at 2.600 ns (limit 3.000 ns)
    host_clk latest u_register_port.u_host.reg_rdata[23]$_DFFE_PP_/CLK at 0.496 ns (limit 3.000 ns)
    clk       253 port registers, farthest -0.104 ns from the mean (u_sequencer.strobe_q$_DFF_PN0_), limit 0.300 ns
    host_clk   77 port registers, farthest +0.004 ns from the mean (u_register_port.u_host.reg_rdata[23]$_DFFE_PP_), limit 0.300 ns
    pass  standard-cell utilization 43.7%, from 38.9% at synthesis to at most 44.5% (56% of the core with the RAMs)
    SCAN PASS: 16 chains, 9112 cells, 7842 shifts (exit 0, 11 s): see build/checks/gatesim/scan.log
    RESET X PASS (exit 0, 1 s): see build/checks/gatesim/reset_x.log
    MBIST PASS: clean after 395 polls (exit 0, 6 s): see build/checks/gatesim/mbist_clean.log
    MBIST PASS: 5:200,8:200,10:77 after 395 polls (exit 0, 4 s): see build/checks/gatesim/mbist_faulty.log
    mW              sequential  combinational    clock    cells    macro    total  SRAM count
    full_load           12.574          7.540   15.214   35.327    2.909   38.237       8.150
    partial_load         5.904          2.960    8.714   17.578    0.226   17.804       3.080
    idle                 0.633          0.126    1.908    2.667    0.002    2.669       0.000
    idle cells / full-load cells                  7.6%  limit 15%  PASS
    partial load / full load, cells and SRAM     46.6%  limit 50%  PASS
    the same with counted SRAM energy            47.5%  limit 50%  PASS
    IR VDD worst 4.576 mV (0.381% of 1.20 V) at rebuffer67402 VDD (2034.7, 608.1) um, mean 2.541 mV
    IR VSS worst 3.905 mV (0.325% of 1.20 V) at FILLER_157_3962 VSS (1906.8, 604.8) um, mean 2.383 mV
    IR limit 19.2 mV: PASS
    Equivalence: PASS
    make signoff: SIGNOFF PASS and every own check passed

``make final_equiv`` proved the final netlist equal to the RTL with ``scan_en`` held at 0 and the
synthesis hints (``runs/rtl_comparison.rst``). The power figures are the gate-level runs'
activity over two whole epochs at the typical corner; ``make check_power`` on the same final
files in the working checkout, before the own checks ran, gave the same table. Both rails' drop
maps from this run's ``ir`` results:

.. image:: ir_VDD_4983b87.png

.. image:: ir_VSS_4983b87.png

The routed release layout with every signal wire (``make route_picture`` on the layout of
4983b87, the same final DEF):

.. image:: routed_4983b87.png

Run B: the release comparison
-----------------------------

A release run compares the figures with the record and may not write it, so it ran after run A
in the same clone, on the same layout and ``runs/signoff.csv``::

    signoff run signoff/attitude_engine.toml --release --out build/signoff_release -j 10

It started at 21:55 UTC on 2026-12-23, with ten jobs against run A's eight, and ran beside a CI
dry run for its first 31 minutes. When this work was landed at 23:40 UTC it had not finished.
Every check that had ended had passed; the comparison with the record (``record``) comes last and
had not run:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    3 of 3 items passed, 97 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 252 s
    PASS  grid         7 of 7 items passed, 272 s
    PASS  crossings    6 of 6 items passed, 674 s
    PASS  equiv        6 of 6 items passed, 685 s
    PASS  electrical   19 of 19 items passed, 826 s
    PASS  parasitics   3 of 3 items passed, 828 s
    PASS  slack        36 of 36 items passed, 893 s
    PASS  corners      12 of 12 items passed, 900 s
    PASS  coverage     3 of 3 items passed, 1006 s
    PASS  exceptions   3 of 3 items passed, 1534 s
    PASS  constrained  19 of 19 items passed, 1535 s
    PASS  clocks       16 of 16 items passed, 1536 s
    PASS  sdc          23 of 23 items passed, 1538 s
    PASS  macros       15 of 15 items passed, 4626 s
    PASS  gatesim      24 of 24 items passed, 4938 s
    PASS  routing      6 of 6 items passed, 5263 s
    PASS  power        4 of 4 items passed, 5380 s

The release run therefore has no result in this record. Release 1.1 is signed off by run A but
is not released until this command passes against the record, in run A's clone (kept outside
the repository) or after a new run A in a clean checkout of ce9ce76.
