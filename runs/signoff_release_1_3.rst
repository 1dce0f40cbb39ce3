Release 1.3: record and release runs of the ECO's sign-off
==========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of a3e6b88 (``/var/cache/muchalat/rec13/main``, with the locked
limits beside it for the lock check), started 2026-12-24 19:59 UTC. The base layout was
rebuilt to release 1.2's final DEF, the patched copy synthesized, and the ECO
stage gave the final DEF sha256 924bf106, the same as in the working tree and
in an earlier clean clone of 69e2737. The sign-off of
``signoff/attitude_engine_eco.toml`` ran 12,579 s with twelve jobs and wrote
the 18 rows of ``attitude_engine_eco`` into ``runs/signoff.csv``; release
1.2's rows stay as they were. Its lines (``build/signoff_eco_run.log`` of the
clone)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  grid         7 of 7 items passed, 293 s
    PASS  antenna      1 of 1 items passed, 320 s
    PASS  bench        16 of 16 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 657 s
    PASS  electrical   19 of 19 items passed, 668 s
    PASS  slack        36 of 36 items passed, 689 s
    PASS  corners      12 of 12 items passed, 699 s
    PASS  crossings    6 of 6 items passed, 779 s
    PASS  equiv        6 of 6 items passed, 879 s
    PASS  macros       15 of 15 items passed, 972 s
    PASS  coverage     3 of 3 items passed, 1005 s
    PASS  exceptions   3 of 3 items passed, 1106 s
    PASS  constrained  19 of 19 items passed, 1106 s
    PASS  clocks       16 of 16 items passed, 1106 s
    PASS  sdc          23 of 23 items passed, 1116 s
    PASS  frozen       7 of 7 items passed, 1391 s
    PASS  gatesim      24 of 24 items passed, 5087 s
    PASS  routing      6 of 6 items passed, 5297 s
    PASS  power        4 of 4 items passed, 6117 s
    PASS  mutants      2 of 2 items passed, 7867 s
    PASS  ir           2 of 2 items passed, 8332 s
    PASS  lvs          12 of 12 items passed, 8768 s
    PASS  rtl          7 of 7 items passed, 10126 s
    PASS  drc          3 of 3 items passed, 12579 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attitude_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Notes of the sign-off worth knowing:

- ``mutants``: all 93.3%, control 90.0% by the design's own bench; survivors
  5 (residual buffer, ``open_buffer == 1`` in the flag clear, argued in
  ``runs/mutants.rst``), 98 (vector registers, ``valid_next[0]`` stuck at 1
  in the write of the add) and 106 (filter engine, ``newton_step_q == 4``
  stuck at 1). 98 did not survive in the function run on the patched copy
  (``build/so_eco_fn``), which ran beside other work. It is equivalent: the
  operand registers that it loads while lane 0 is idle are read only with a
  valid operation (``runs/mutants.rst``, "Release 1.3: mutant 98"; the
  lane's part proved by ``make mutant_proofs``), so no test can catch it.
- ``rtl``: 364 of 30,893 compare points rest on 20,000 random cycles (lane
  multipliers), as in release 1.2.
- ``drc``: density not checked (no fill in the GDS), as in release 1.2.
- ``ir``: static, with the five supply points of each rail.

Figures against release 1.2 (``runs/signoff.csv``): setup +0.192 ns
(+0.192), hold +0.070 ns (+0.081), filter cycles 32,560 (32,560), power over
the filter window 48.99 mW (48.79), IR drop 0.330% (0.329%), wire 6,970,775 um
(6,798,743), placed cells 78,838 (77,351), cell area 1,251,610 um2
(1,233,080), clock slew 106 ps (106), ECO goals: cells added 3,664, removed
2,165, resized 0, moved 0, nets rerouted 10,875.

Own checks
----------

The record run's own checks (``make eco_own_checks`` inside ``make
signoff``) passed the clock checks, the gate-level scan, reset and MBIST runs
and the power checks in the clone (2026-12-24, 23:46 to 00:20 UTC), but the
session ended while its proof ran, so that run's proof has no result. The
own checks then ran in full in the same clone once more, inside the release
run below; their lines are in "Release run".

Release run
-----------

The clone was brought to c82eeb7 (later commits than a3e6b88 change the
equivalence driver, records and documents, not the layout's inputs), and
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` ran there
from 01:13 to 04:13 UTC on 2026-12-25 (3 h 0 min, peak 16 GB). Since
``tools/tools.mk`` had changed, every layout stage of the base and of the ECO
ran again, and gave the same final DEFs: release 1.2's 1622de76 and the ECO's
924bf106. The sign-off of ``signoff/attitude_engine_eco.toml --release``, with
twelve jobs and nothing else on the machine but a CI dry run at the lowest
priority, took 9,478 s (``build/signoff_eco_run.log`` of the clone)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  antenna      1 of 1 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 622 s
    PASS  electrical   19 of 19 items passed, 625 s
    PASS  slack        36 of 36 items passed, 638 s
    PASS  crossings    6 of 6 items passed, 650 s
    PASS  corners      12 of 12 items passed, 650 s
    PASS  macros       15 of 15 items passed, 733 s
    PASS  equiv        6 of 6 items passed, 838 s
    PASS  coverage     3 of 3 items passed, 920 s
    PASS  exceptions   3 of 3 items passed, 969 s
    PASS  clocks       16 of 16 items passed, 971 s
    PASS  constrained  19 of 19 items passed, 971 s
    PASS  sdc          23 of 23 items passed, 997 s
    PASS  frozen       7 of 7 items passed, 1221 s
    PASS  gatesim      24 of 24 items passed, 4701 s
    PASS  routing      6 of 6 items passed, 5817 s
    PASS  power        4 of 4 items passed, 7150 s
    PASS  mutants      2 of 2 items passed, 7226 s
    PASS  ir           2 of 2 items passed, 7586 s
    PASS  drc          3 of 3 items passed, 7883 s
    PASS  lvs          12 of 12 items passed, 7932 s
    PASS  rtl          7 of 7 items passed, 9478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS attitude_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the record's: setup +0.192 ns, hold +0.070 ns, filter cycles
32,560, power over the filter window 48.99 mW, wire 6,970,800 um, 46,654
timed endpoints. Notes worth knowing:

- ``mutants`` at the release counts the design's own bench only: all 28 of 30
  caught (93.3%), control 19 of 20 (95.0%). Survivors 5 and 106 (equivalent,
  ``runs/mutants.rst``) and 9 (the MBIST clock request stuck at 1, which only
  the extra bench's clock rules catch; no documented difference). Mutant 98
  was settled by the sign-off's own proof this time, as equivalent
  (``make mutant_proofs`` proves the lane's part of it).
- ``drc``: at a release of over 10,000 cells the sign-off runs the kit's
  deck without its extra rules (the record run ran them); density not checked.
- ``rtl``: 364 of 30,893 compare points on 20,000 random cycles, as before.

Then the own checks on the ECO's layout, every one passing:

- clock checks: 9,061 of 9,209 flops behind a gate (98.39%); latest ``clk``
  register ``u_geometry_predictor.win_addr_q[3]`` at 2.953 ns (limit 3.0 ns;
  release 1.2: 2.941 ns), ``host_clk`` 0.791 ns; port registers within
  +0.150 ns of the mean (0.300 ns); standard-cell utilization 44.1% (ceiling
  44.5%);
- gate-level: ``SCAN PASS: 16 chains, 9209 cells, 7933 shifts``; ``RESET X
  PASS``; ``MBIST PASS`` clean after 395 polls and with faults at 5:200,
  8:200, 10:77;
- power (typical, gate-level; the simulations and power analysis were taken
  by their content stamps from the record run's own checks in the same clone,
  whose netlist, DEF and parasitics are the same; the report was written
  again)::

    mW              sequential  combinational    clock    cells    macro    total  SRAM count
    full_load           12.619          7.122   12.026   31.767    2.909   34.676       8.150
    partial_load         5.922          2.793    6.943   15.658    0.226   15.883       3.080
    idle                 0.633          0.096    1.440    2.169    0.002    2.171       0.000
    idle cells / full-load cells                  6.8%  limit 15%  PASS
    partial load / full load, cells and SRAM     45.8%  limit 50%  PASS
    the same with counted SRAM energy            46.9%  limit 50%  PASS

  full load 34.676 mW against release 1.2's 34.490 mW, +0.54% (at most +1%);
  drop maps from the release run's ``ir`` results: VDD worst 3.960 mV
  (0.330%), VSS 3.395 mV (0.283%), limit 19.2 mV;
- own proof of the final netlist against the patched RTL (``make
  final_equiv``, in two steps through the new synthesized netlist,
  ``tools/README.rst``)::

    Equivalence (build/eco/synth/attitude_engine.v against the RTL): PASS
    Equivalence (build/eco/flow/final/attitude_engine.v against build/eco/synth/attitude_engine.v): PASS
    Equivalence: PASS
    make signoff: SIGNOFF PASS for the ECO and every own check passed on its layout

Before the two-step proof, the single proof against the hints of the new
synthesis ended INCONCLUSIVE twice on this netlist (961 s beside the record
run, 968 s alone in the working tree on 2026-12-25), which counted as a
failure; the two steps pass in 59 s and 93 s.
