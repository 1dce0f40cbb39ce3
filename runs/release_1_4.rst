Release 1.4: six port defects of release 1.3, mended in the RTL and laid out afresh
=================================================================================

Release 1.3 was the power floor as a functional ECO on release 1.2's layout.
Six defects were then found at its ports against the interface document and
the specification. Each is mended in the RTL, so release 1.4 is a new layout
of one RTL rather than a second ECO: the power floor's patch was merged into
``rtl/``, ``model/`` and ``tests/`` (c2f9bbf), the mends followed, and the
flow ran from synthesis. The ECO's make include, patch and scripts stay in
the tree outside the build and CI, and run as they did at a9baaaf (README,
Release 1.3).

One RTL and the locked bench
----------------------------

The locked testbench is release 1.2's bench, with release 1.3's register map
since 3c22ce6, plus an include of the owned file ``tb/regression_tests.svh``.
Release 1.3's bench changes had been made to the locked files inside the ECO's
patch, so they were moved into two owned files: ``tb/power_floor_tests.svh``
(runs ``power_floor``, ``regmap_floor``, ``power_floor_regmap``,
``partial_burst`` and ``integration_corners``, with their own case-runner
steps for ``POWER_MIN``) and ``tb/epoch_rule_tests.svh`` (run ``epoch_rules``,
the port rules of this release). ``signoff lock`` passes.

Until 3c22ce6 the locked ``regmap`` run checked release 1.2's register map,
where 0x02C is unmapped, and failed on this RTL (sign-off bench at c2f9bbf)::

    fail run/test=regmap: BENCH FAIL at 98935.0 ns: unmapped address after
    write: read ffffffff from 02c, expected 00000000 (mask ffffffff)

so the record runs at 96fda4b and 16d3ee1 ran ``regmap_floor`` in its place:
the same test with ``POWER_MIN`` as a plain register with its reset value and
0x02C taken out of the unmapped list, plus host resets in test mode. The lock
then took release 1.3's map (``tb/register_map.svh`` and
``tb/directed_tests.svh``: ``ADDR_POWER_MIN``, ``POWER_MIN_RESET_VALUE``, the
plain-register mask, the reset values and the unmapped list), and 3c22ce6
copied the two files, dropped the same two definitions from
``tb/power_floor_tests.svh`` and put ``regmap`` back into ``design.json``.
``make -C tb bench TEST=regmap`` passes on this RTL, and ``signoff lock``
passes. The sign-off allows twelve runs (``signoff run ... --only design``
failed "13 runs (at most 12)" with ``regmap`` added beside the rest), so
``power_floor`` and ``regmap_floor`` share the slot ``power_floor_regmap``,
as ``partial_load`` and ``dump_burst`` share ``partial_burst`` and
``integration`` and ``corner_cases`` share ``integration_corners``. No run's
content changed and no other file of the bench, RTL or layout did; the
record's figures come from ``full_load`` and the layout, so the record of
16d3ee1 stands for 3c22ce6. The twelve runs took 41 to 47 s of simulator
time together on a loaded machine, above the 40 s that the sign-off asks
for.

The defects and their mends
---------------------------

Each row's run fails on release 1.3's RTL and passes on release 1.4's
(``doc/design_review.rst``, rows P1 to P6). The ``epoch_rules`` cases check
headers that the bench computes from the rules, and for the replica phases a
correlator model in the bench: it integrates the rates sent, applies a
frame's words from the first strobe after its word marked last, and its
phases are compared through the NCO RAM window once tracking stops.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Defect
     - Mend
     - Release 1.3 in the run
     - Run
   * - 1, register port hangs after a core reset in the capture window
     - each synchronizer is cleared by its own domain's reset in functional
       mode; the reset crossing entry names only the reset synchronizers
     - 12 of 16 forced splits hang (54 errors over six seeds); the crossing
       check fails with the narrowed entry (rst_n and host_rst_n into the
       other domain's reset-seen flops)
     - unit bench ``test_core_reset_capture``; sign-off ``crossings``
   * - 2, dump judged when it leaves the queue
     - enable, length and hold of the transfer edge ride in the queue entry
     - header ``0000000300010402`` for ``...0400``; ``...041a`` for
       ``...0418``; ``...0008`` for ``...000a``
     - ``epoch_rules_dump_edge``, ``_dump_queued``, ``_channel_write_queued``
   * - 3, channel enabled again while tracking
     - every channel's replica advances; a disable ends the sums in progress
     - replica code ``212af94b``, correlator at ``21378c72``; header
       ``...0008`` for ``...0000``
     - ``epoch_rules_enable_phase``, ``_enable_sum``
   * - 4, NCO words taken after an overrun strobe
     - k counted to the word marked last; correction k x d after it; hold
       from the word marked last
     - replica ``20185e80``, correlator at ``20185b80``; header ``...0410``
       for ``...0408``
     - ``epoch_rules_late_words_phase``, ``_late_words_hold``
   * - 5, m saturates at 65,535
     - 32-bit m and E; the status field alone saturates
     - header ``00010001ffff0200`` for ``000101d3ffff0200``
     - ``epoch_rules_long_overrun``
   * - 6, ``EPOCH_SECONDS`` and ``PROCESS_NOISE`` read live
     - the time update uses values captured at the work start
     - beat 2 ``...189`` with the writes, ``...106`` without
     - ``epoch_rules_config_capture``

The NCO stage and the clock rules
---------------------------------

The first mend of defects 3 and 4 kept the old rates in the NCO RAM until
the word marked last had been taken and then wrote every channel back, about
900 cycles after the last word. The locked bench's clock rules require the
predictor, NCO and other work gates to be shut 8 cycles after the last NCO
word, and CI's ``clock_rules_page_switch`` and the sign-off's coverage and
mutant runs failed::

    BENCH FAIL at 306183.9 ns: clock rule: predictor gate open between works

The stage was reworked (661b1a1). Channels without words advance before the
send, and each sent word is stored as for k = 0 with its rate step d kept in
the prediction RAM word it has just consumed. Only when a strobe met the
words does a correction pass add k x d after the last word, so in every
other work the stage is done 3 cycles after that word. The three clock rule
runs pass, and the NCO unit bench now checks the prediction RAM image, the
done timing and that k is read only after the last word.

Layout
------

The merged RTL of release 1.3 needs 3,960,323 um2 of core by the 52% rule,
more than the frozen core of 3,937,034 um2 (release 1.3's ECO kept release
1.2's floorplan and never met the rule). The die already meets the
specification's area limit, so the outline stays frozen and the RTL grows
inside it: the floorplan stage now refuses a start above 55%, and both
utilization checks allow 4 points above the actual start after repair
(specification, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 10 10 10 18

   * - Layout
     - RTL
     - Start
     - Setup (slow)
     - Hold (fast)
     - Latency, latest register (slow)
     - Remark
   * - trial13
     - merged power floor (c2f9bbf)
     - 52.3%
     - +0.109 ns (global route)
     - +0.082 ns
     - 2.836 ns
     - global route overflow 69
   * - trial14
     - mends before the NCO rework
     - 53.7%
     - +0.184 ns (routed ECO)
     - +0.071 ns
     - 2.854 ns
     - standard-cell utilization 46.0% of at most 46.9%
   * - 661b1a1
     - release 1.4 before the port fix
     - 53.8%
     - +0.239 ns (routed ECO)
     - +0.079 ns
     - 2.884 ns
     - sign-off ``electrical`` failed, record run stopped

The record run at 661b1a1 failed ``electrical`` after 538 s, with every
other check finished by then passing (lock, design, size, placement,
structure, antenna, grid, parasitics, bench, slack, corners, crossings,
equiv, macros, constrained, clocks, exceptions, sdc, coverage)::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst host_clk 11 (at most 8)

The tree builder had hung host_clk's whole first level, 11 buf_8 for its 85
flops, on the port, which sign-off counts from the port's driving cell with
the Liberty's fanout of 8. Release 1.3's tree had one buffer there. The
tree stage now splits such a port's loads west to east behind buf_8s of
their own (96fda4b), and host_clk's port drives 2.

Review of the mended RTL
------------------------

A review of 661b1a1 worked cases through the RTL with simulations of its own
and found four faults (``doc/design_review.rst``, rows R1 to R4). The worst:
a strobe sampled at the edge where ``track_enable`` rises started a work
with E = 0 and the previous session's m (header ``0000000000020200``), a
fault that release 1.3 has as well. The second: after a strobe met the NCO
words, the correction pass after the last word kept the predictor and NCO
gates open in a quiet port, which the locked clock rules refuse::

    [55572.2 ns] review: last word at cycle 7613, late strobes 1; 3000 quiet cycles follow
    BENCH FAIL at 55633.3 ns: clock rule: predictor gate open between works

The correction now rides in the next work's catch-up, which runs between the
state output and the predictor program while the rate steps are still in the
prediction RAM, so nothing runs after the word marked last in any work
(c46f93d). A dropped dump no longer opens all four accumulator gates
(2f4a475), and the strobe count moved into the sequencer with enables.

Mutants 21 and 27 of the current draw survived the bench on 661b1a1. Mutant
27 (the host reset pin no longer driving the host reset in test mode) is now
caught by a test-mode case of ``regmap_floor``; mutant 21 shows at no port
and is caught by the register port's unit bench (``runs/mutants.rst``).

The clock tree after the review fixes
-------------------------------------

The layout of c46f93d (trial16) closed timing (routed ECO slow +0.181 ns,
fast hold +0.076 ns) but failed the own insertion check::

    clk      latest g_acc[3].u_accumulator.u_acc_ram.u_collar.group_fail[0]$_DFFE_PN0P_/CLK at 3.026 ns (limit 3.000 ns)
    Error: insertion delay over 3.0 ns on 1 clocks

Below root gate 3, which got its clock at 1.45 ns, that register's path held
seven levels, among them ``buf_1`` and ``buf_2`` cells at fanouts of 2 and 3
that took 0.18 to 0.19 ns each, as the leaves' slew aim of 0.15 ns allowed.
With an aim of 0.12 ns on the same placement (6c5f48d) the latest register
is ``u_dump_input.dump_data_q[94]`` at 2.895 ns, and every clock check passes.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Slew aim 0.15 ns
     - Slew aim 0.12 ns
   * - Latest ``clk`` register, slow, 5% derate (3.0 ns)
     - 3.026 ns
     - 2.895 ns
   * - Port registers from the mean arrival (0.3 ns)
     - 0.094 ns (flow)
     - 0.185 ns
   * - Routed ECO, slow setup / fast hold
     - +0.181 / +0.076 ns
     - +0.200 / +0.078 ns
   * - Standard cells
     - 81,130
     - 81,659
   * - Standard-cell utilization (at most 47.2%)
     - 
     - 46.5%

Power was not measured on either; the stronger leaves cost clock power.

The record run at 96fda4b
-------------------------

With the host_clk port split, ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` ran again in the same clean clone, brought to
96fda4b. Only the stages from the clock tree on ran again; the final DEF has
sha256 d8f03e5b (the views' manifest names the commit and the DEF). The
sign-off ran from 13:54 to 17:30 UTC, beside other runs, and passed::

    PASS  electrical   19 of 19 items passed, 682 s
    PASS  slack        36 of 36 items passed, 690 s
    PASS  gatesim      24 of 24 items passed, 6274 s
    PASS  mutants      2 of 2 items passed, 8584 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 8786 s
    PASS  lvs          12 of 12 items passed, 9021 s
    PASS  rtl          7 of 7 items passed, 10222 s
            note: not a full proof: 390 of 32888 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 12856 s
            note: density was not checked
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. ``make own_checks`` in the same clone, started
once the sign-off's drop results stood, passed every own check:

.. list-table::
   :header-rows: 1

   * - Own check (limit)
     - 96fda4b
   * - Flops behind a clock gate (90%)
     - 98.10% (9,686 of 9,874)
   * - Latest ``clk`` register, slow, 5% derate (3.0 ns)
     - 2.869 ns (``u_geometry_predictor.u_multiplier.b_q[30]``)
   * - Port registers from the mean arrival (0.3 ns)
     - 0.187 ns (``clk``), 0.008 ns (``host_clk``)
   * - Standard-cell utilization (at most 47.0%)
     - 45.9%
   * - Scan shift, four-state reset, MBIST clean and faulty
     - 16 chains of 9,874 cells, 8,505 shifts; pass; pass; faults at 5:200,
       8:200, 10:77
   * - Full-load power, typical (release 1.3: 34.676 mW)
     - 35.546 mW: sequential 12.876, combinational 7.273, clock 12.482,
       SRAM 2.914
   * - Idle and partial load against full load (15%, 50%)
     - 7.3%, 46.3% (47.4% with counted SRAM energy)
   * - Static drop (19.2 mV)
     - VDD 4.069 mV, VSS 3.521 mV (``runs/ir_VDD_96fda4b.png``,
       ``runs/ir_VSS_96fda4b.png``, drawn by ``make power_checks``)
   * - Proof of the final netlist against the RTL
     - equivalent

Sign-off figures beside release 1.3's: setup slack ``func`` slow +0.221 ns
(+0.192), fast hold +0.074 ns (+0.070), clock slew 103 ps, routed wire
7,410,595 um (6,970,775), power over the filter window 49.96 mW, 80,252
placed cells. Mutants 21 and 27 survived there; 27 is caught since 7f97b77,
21 is answered in ``runs/mutants.rst``.

This record is of 96fda4b. The review fixes (2f4a475, c46f93d), the bench
cases for them and the clock tree's slew aim (6c5f48d) came after it, so it
does not sign off release 1.4's final RTL; the record run at 16d3ee1 below
does.

The record run at 16d3ee1
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in a
clean clone of 16d3ee1 (the final RTL, the bench cases of the review fixes
and the slew aim of 0.12 ns), with ``HOME`` pointing at an empty folder. The
layout ran from synthesis from 18:10 to 18:17 UTC on 2026-12-25 and gave the
final DEF sha256 a4fb1f1e, the same as trial16_slew's. The sign-off ran from
18:17 to 22:06 UTC (13,760 s; the own checks below ran beside it) and
passed::

    PASS  bench        16 of 16 items passed, 670 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   19 of 19 items passed, 702 s
    PASS  slack        36 of 36 items passed, 719 s
    PASS  gatesim      24 of 24 items passed, 6605 s
    PASS  power        4 of 4 items passed, 7190 s
    PASS  coverage     3 of 3 items passed, 8903 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 97.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 9056 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 9225 s
    PASS  lvs          12 of 12 items passed, 9577 s
    PASS  rtl          7 of 7 items passed, 10918 s
            note: not a full proof: 387 of 33086 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 13760 s
            note: density was not checked
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (committed in 347c254). The survivors of the
mutation draw are 5, 21 and 107 (``runs/mutants.rst``). In the same clone,
``make clock_checks gatesim_checks final_equiv`` and ``make check_power``
ran while the sign-off ran, and ``make check_ir_maps`` once its drop results
stood; every one passed:

.. list-table::
   :header-rows: 1

   * - Own check (limit)
     - 96fda4b
     - 16d3ee1
   * - Flops behind a clock gate (90%)
     - 98.10% (9,686 of 9,874)
     - 98.10% (9,751 of 9,940)
   * - Latest ``clk`` register, slow, 5% derate (3.0 ns)
     - 2.869 ns
     - 2.895 ns (``u_dump_input.dump_data_q[94]``)
   * - Port registers from the mean arrival (0.3 ns)
     - 0.187 ns (``clk``), 0.008 ns (``host_clk``)
     - 0.185 ns (``clk``), 0.004 ns (``host_clk``)
   * - Standard-cell utilization (start + 4 points)
     - 45.9% (at most 47.0%)
     - 46.5% (at most 47.2%)
   * - Scan shift, four-state reset, MBIST clean and faulty
     - 16 chains of 9,874 cells, 8,505 shifts; pass; pass; faults at 5:200,
       8:200, 10:77
     - 16 chains of 9,940 cells, 8,557 shifts; pass; pass; faults at 5:200,
       8:200, 10:77
   * - Full-load power, typical (release 1.3: 34.676 mW)
     - 35.546 mW: sequential 12.876, combinational 7.273, clock 12.482,
       SRAM 2.914
     - 35.766 mW: sequential 12.850, combinational 7.184, clock 12.818,
       SRAM 2.914
   * - Idle and partial load against full load (15%, 50%)
     - 7.3%, 46.3% (47.4% with counted SRAM energy)
     - 8.2%, 46.9% (47.9% with counted SRAM energy)
   * - Static drop (19.2 mV)
     - VDD 4.069 mV, VSS 3.521 mV
     - VDD 4.090 mV, VSS 3.501 mV (``runs/ir_VDD_16d3ee1.png``,
       ``runs/ir_VSS_16d3ee1.png``)
   * - Proof of the final netlist against the RTL
     - equivalent
     - equivalent

The stronger clock leaves show in the clock power (12.818 mW against
12.482 mW) and in idle power (2.683 mW, 8.2% of full load). Once the
sign-off had passed, ``make signoff`` ran every own check again in the same
clone, in four minutes, with the same figures, and ended at 22:11 UTC with
``make signoff: SIGNOFF PASS and every own check passed`` (exit 0).

Sign-off figures at 16d3ee1 beside 96fda4b's: setup slack ``func`` slow
+0.199 ns (+0.221), typical +1.586 ns, fast +2.151 ns; hold +0.079 ns fast
(``reg_req`` into the request synchronizer), removal +0.077 ns fast
(``host_rst_n`` at the host reset synchronizer), typical hold +0.152 ns,
slow +0.253 ns; ``shift`` setup +5.779 ns; clock slew 86 ps (typical); port
skew 0.219 ns (``clk``, slow); routed wire 7,381,650 um (7,410,595), power
over the filter window 50.14 mW (49.96), 9,940 flops on 16 chains. The
placed layout by unit is ``runs/units_16d3ee1.png``.

Release runs
------------

Three release runs, ``signoff run signoff/attitude_engine.toml --release
--out build/signoff_release -j 14``, each in a clean clone with an empty
``HOME`` after ``make all THREADS=8`` there had found every stage's inputs
unchanged (final DEF a4fb1f1e, the record run's):

- 347c254, from 22:08 UTC on 2026-12-25: 22 checks had passed by 816 s; it
  was stopped at 23:40 UTC before lvs and drc had started, since it could
  not end within the working session, and gave no verdict.
- 34b8c18 (the locked bench with ``regmap``), from 00:48 UTC on 2026-12-26:
  26 checks passed up to drc (the bench's twelve runs took 58 s), but the
  mutation check ended in an error::

      ERROR mutants      0 of 1 items passed, 8981 s
              error run: mutant 2 was stopped from outside: no verdict after 10.4 minutes

  Mutant 2 is no hard case: each run started alone from the check's own
  build with ``+signoff_mutant=2`` fails in nine of the twelve runs, in
  1.4 s for ``full_load`` and 11 s at most; ``idle``, ``regmap`` and
  ``mbist`` pass. The check's record of that mutant is its passing
  ``mbist`` run, whose command file was written at 01:47:37 UTC and its log
  at 01:49:06 UTC. The gate-level check was running until it passed at
  02:35 UTC; before 02:32 UTC the check had written the logs of four mutants
  (13, 2, 7 and 6), and from 02:32 to 02:45 UTC at least 25 more, so
  the mutant most likely waited for a job slot past its time-out; that was
  read from the log times and not proved. The run was stopped at
  03:36 UTC, with rtl, goals and record unfinished. 5d60241 sets
  ``patience = 2`` in ``signoff/attitude_engine.toml``, which doubles every
  time-out of the sign-off for this block's size and changes no bar.
  (That commit's message counts 27 checks passed; there were 26.)
- 5d60241, from 03:36 UTC on 2026-12-26, with ``patience = 2``: passed at
  06:39 UTC (about 10,950 s)::

      PASS  bench        16 of 16 items passed, 444 s
              note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
      PASS  coverage     3 of 3 items passed, 719 s
      PASS  gatesim      24 of 24 items passed, 5205 s
      PASS  power        4 of 4 items passed, 6395 s
      PASS  mutants      2 of 2 items passed, 8595 s
      PASS  ir           2 of 2 items passed, 8843 s
      PASS  lvs          12 of 12 items passed, 9215 s
      PASS  drc          3 of 3 items passed, 9302 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
              note: density was not checked
      PASS  rtl          7 of 7 items passed, 10942 s
              note: not a full proof: 387 of 33086 compare points rest on 20000 random cycles (...)
      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS attitude_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Its figures equal the record's: setup +0.1986 ns, hold +0.0766 ns, power
  over the filter window 50.143 mW, wire 7.3816e6 um, 32,560 filter cycles;
  lines 99.2%, branches 97.6%; mutants 90.0% (27 of 30) and 95.0% (19 of 20)
  by the design's own bench, with survivors 5, 9, 21 and 107. Mutant 9
  (``mbist_request`` stuck at 1) was caught in the record run and survived
  here; it shifts the start of MBIST by one cycle, which no document fixes
  (``runs/mutants.rst``, mutant 9). Release 1.4 is signed off and released.

Not run or not met
------------------

- The twelve bench runs take over 40 s together (55 s in the record run at
  16d3ee1, 48 s in the release run at 5d60241).
- The release run's DRC left out the kit's extra rules, as the sign-off does
  at a release of over 10,000 cells; the record run's DRC ran them.
- Mutant 9 survived the release run's draw (above).
- Density and metal fill were not checked; the SRAM power is an estimate and
  power is taken at the typical corner only.
- The sign-off's RTL comparison left 387 points to random cycles; the own
  proof covers them.
- Global route headroom: 514 tracks over with 0.15 of the tracks held back
  at 96fda4b, 476 on trial16_slew, whose layout is 16d3ee1's (release 1.2:
  40), at the NCO corner and the west end of the geometry room.
