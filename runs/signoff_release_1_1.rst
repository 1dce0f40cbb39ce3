Release 1.1 sign-off
====================

Release 1.1 is the layout of 4983b87 on the RTL of 7379ba5. It was signed off from a clean
checkout of ce9ce76, whose changes since 4983b87 are documents and pictures only: the final DEF
that it built (sha256 2ea407de) is the same file as the one built at 4983b87. The manifest of the
hand-off views names ce9ce76 and the DEF. The release's before-and-after table, the attempts at
the missed targets and flow against sign-off are in ``runs/release_1_1.rst``. The release run
(run B) passed against run A's record in a clean checkout of d37bc8f, on the same final DEF.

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

A release run compares the figures with the record and may not write it. A first release run,
in run A's clone on 2026-12-23 from 21:55 UTC with ten jobs, had passed 23 checks and failed
none (lock to power) when that work was landed at 23:40 UTC; the machine was replaced before it
ended, and it has no result.

The release run of record ran in a new clean clone of d37bc8f, whose changes since ce9ce76 are
documents and the scripts of ``make slack_compare`` and ``scripts/clock_power.py``, none of
which the layout reads. ``make all THREADS=8`` rebuilt the layout to GDS and the hand-off views
in 5 minutes (00:04 to 00:10 UTC on 2026-12-24), and the final DEF has the sha256 of run A's
(2ea407de3a5acf22...). Then, with nothing else heavy on the machine but a CI dry run until
00:25 UTC, and against the ``runs/signoff.csv`` of run A as committed::

    signoff run signoff/attitude_engine.toml --release --out build/signoff_release -j 10

It ran from 00:10 to 02:26 UTC (8,155 s) and ended in ``SIGNOFF PASS``. Its lines, as printed:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  structure    7 of 7 items passed, 79 s
            note: unread inputs that are listed: 2
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 488 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        36 of 36 items passed, 497 s
    PASS  corners      12 of 12 items passed, 507 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    6 of 6 items passed, 538 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 540 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  macros       15 of 15 items passed, 586 s
    PASS  coverage     3 of 3 items passed, 610 s
            note: 38 points in constant functions, or in code that constants switch off, are not counted
    PASS  constrained  19 of 19 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 736 s
    PASS  exceptions   3 of 3 items passed, 736 s
    PASS  sdc          23 of 23 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 4788 s
    PASS  power        4 of 4 items passed, 5022 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 1.73713e+06 to 1.97481e+06 ns of the run's 2.02144e+06
    PASS  routing      6 of 6 items passed, 6199 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 6291 s
            note: survivor 5 (all): rtl/residual_buffer.sv:143: u_sequencer.open_buffer stuck at 1 in 'open_buffer == 1'(b) && held_pairs[p]', in the logic of u_residual_buffer.flag_clear
            note: survivor 9 (all): rtl/attitude_engine.sv:339: u_clock_control.mbist_request stuck at 1
            note: survivor 106 (control): rtl/filter_engine.sv:181: 'newton_step_q == 3'd4' stuck at 1, in the logic of u_filter_engine.apply_empty
    PASS  ir           2 of 2 items passed, 6549 s
            note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
    PASS  drc          3 of 3 items passed, 6834 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 6863 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 8130 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 358 of 30602 compare points rest on 20000 random cycles (u_filter_engine.g_lane[0].u_lane.u_multiplier.high_q[10], u_filter_engine.g_lane[0].u_lane.u_multiplier.high_q[11], u_filter_engine.g_lane[0].u_lane.u_multiplier.high_q[12] and 355 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_filter_cycles=32560 bench_filter_start_ns=1.7371e+06 bench_filter_end_ns=1.9748e+06 bench_epochs_start_ns=4.2313e+05 bench_epochs_end_ns=1.7371e+06 synth_cells=62256 die_area_um2=3.9895e+06 core_area_um2=3.937e+06 cell_area_um2=1.2395e+06 wire_length_um=6.9215e+06 power_mw=53.626 period_ns=7.3 setup_slack_ns=0.19866 hold_slack_ns=0.055888 timed_endpoints=46134 exceptions=15 excepted_endpoints=324 max_delays_ns=7.3
    SIGNOFF PASS attitude_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared 20 figures with run A's record and found each within its bar; the figures
are run A's to the digits printed (setup +0.19866 ns, hold +0.055888 ns, 53.626 mW, 6.9215e6 um
of wire). The release's bars add that nothing may be open and that extra benches do not count
for mutants: the mutation draw's survivors are therefore 5, 9 and 106, where run A's were 5 and
106. Mutant 9 holds the MBIST clock request at 1; it is caught by the clock rules of the extra
bench (``tb/clock_rules.sv``), which counts at a record run but not at a release, as
``runs/mutants.rst`` (Mutant 10: the MBIST clock request held on) says. The check passed its
bars with it.

The own checks were not run again in this clone; they are run A's. ``make slack_compare
THREADS=4 SIGNOFF_TIMING=build/signoff_release/timing/func`` ran through make in this clone on
the release layout after the release run's timing was written (18 s): it passed, with the same
figures as the two steps run by hand on run A's timing (``runs/release_1_1.rst``, Flow against
sign-off).
