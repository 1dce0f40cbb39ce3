Release 1.3: record run of the ECO's sign-off
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of a3e6b88 (``/var/cache/muchalat/rec13/main``, with ``../shared``
beside it for the lock), started 2026-12-24 19:59 UTC. The base layout was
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
signoff``) were still running when the session ended, so their result is
not recorded. The same own checks ran on the same final DEF in the working
tree (``build/eco/checks``), beside the record run:

- clock checks: flops behind a gate 98.39%; latest ``clk`` register
  2.953 ns (``u_geometry_predictor.win_addr_q[3]``, limit 3.0 ns; release
  1.2: 2.941 ns); port registers within 0.150 ns of the mean (0.300 ns);
  standard-cell utilization 44.1% (ceiling 44.5%): pass;
- gate-level: ``SCAN PASS: 16 chains, 9209 cells, 7933 shifts``; ``RESET X
  PASS``; ``MBIST PASS`` clean after 395 polls and with faults at 5:200,
  8:200, 10:77: pass;
- power (typical, gate-level)::

    mW              sequential  combinational    clock    cells    macro    total  SRAM count
    full_load           12.619          7.122   12.026   31.767    2.909   34.676       8.150
    partial_load         5.922          2.793    6.943   15.658    0.226   15.883       3.080
    idle                 0.633          0.096    1.440    2.169    0.002    2.171       0.000
    idle cells / full-load cells                  6.8%  limit 15%  PASS
    partial load / full load, cells and SRAM     45.8%  limit 50%  PASS
    the same with counted SRAM energy            46.9%  limit 50%  PASS

  full load 34.676 mW against release 1.2's 34.490 mW, +0.54% (target at
  most +1%). The drop maps need the sign-off's ``ir`` results in
  ``build/signoff/attitude_engine_eco/ir``, which the working tree's partial
  runs did not write, so they were not drawn there.
- own proof of the final netlist against the patched RTL (``make
  final_equiv``): **inconclusive**, the equivalence checker's search for a
  relation between the registers used up its time share at 961 s, which
  counts as a failure (``Equivalence: FAIL (exit 2)``). It ran while the
  record run's DRC and own checks shared the machine; release 1.2's proof
  completes on its netlist. Open.

Not run: the release run ``signoff run signoff/attitude_engine_eco.toml
--release`` against this record.
