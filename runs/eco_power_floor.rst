Release 1.3: the power floor as a functional ECO
================================================

Release 1.3 adds ``POWER_MIN`` (specification, Variance) to release 1.2 after
sign-off. The base stays as it was: RTL of 7379ba5, layout of 1e6d0f1, final
DEF sha256 1622de76. The change is the patch ``eco/power_floor.patch``, which
``make eco_sources`` applies to a copy of ``rtl/``, ``model/``, ``tb/``,
``tests/`` and ``design.json`` under ``build/eco/src``. ``make eco`` builds
the base, synthesizes the copy with the same script, and runs the ECO stage
``flow/eco_function.tcl`` on the base's routed database. The ECO's sign-off
configuration is ``signoff/attitude_engine_eco.toml``.

This record is of work in progress. The function is done and passes the
sign-off's function checks on the patched copy. The ECO layout has been run
six times, and the last layout, signed off in part, still fails equivalence
on 39 of the changed registers, setup by 0.649 ns, the frozen placement list
and the goal on added cells. The record run and the release run of release
1.3 have not been made.

Base unchanged
--------------

Nothing under ``rtl/``, ``tb/``, ``model/`` or ``tests/cases/`` changed, and
``signoff lock`` passes. The layout scripts of the base are unchanged.
``tools/layout_hooks.tcl``, an input of every stage, gained one hook that
only the ECO stage calls, so ``make eco THREADS=8`` rebuilt the base from the
floorplan on 2026-12-24. That rebuild gave the final DEF
``1622de760db9a4c5ebc3d870a9c88e898cbc72f0dc40ee1afd0b7b50be766e80``, the
DEF of release 1.2, and the README's rebuild of release 1.2 holds.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Lines added, removed
   * - RTL (residual bank, residual buffer, discriminator, top, package)
     - 5
     - 52, 9
   * - Model (register, capture, ``arith.above_floor``, generator, self-checks)
     - 4
     - 168, 6
   * - Bench (``power_floor`` run, regmap, overrun, resets, ``+cases``)
     - 6
     - 310 and the case folder switch, 16
   * - Unit benches (front end and register port)
     - 6
     - 199, 29
   * - Generated cases ``power_floor`` and ``floor_overrun``
     - 13
     - 2,368, 0
   * - ``design.json`` (bench runs)
     - 1
     - 2, 2

The model changed first, then the RTL. The bench change was written from the
specification alone, without the RTL change. The sign-off allows twelve bench
runs, so ``power_floor`` takes the place of ``dump_burst``, which now runs
inside ``partial_load`` and still runs alone. The bench reads its vectors
from the folder that ``+cases`` names, so the ECO's runs read the patched
copy's cases.

Function checks on the patched copy
-----------------------------------

``signoff run signoff/attitude_engine_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_eco_fn`` on 01c8029
with the patch as committed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 847 s
          note: lines: 99.1% ... branches: 97.5% ... all: 93.3% ... control: 95.0%

``full_load`` with the floor at zero gives 32,560 filter cycles and the state
beats of release 1.2. The two surviving mutants are those of release 1.2
(5 and 106, ``runs/mutants.rst``). The sign-off drew no mutant in the new
logic. Eight mutants of the new logic, made by hand in a scratch copy (``>``
for ``>=``, the other buffer's floor, keep stuck at 1, no withdrawal, the
floor never captured or captured every cycle, a wrong reset value, no read
of 0x02C), were each caught by the bench. Each new test was seen to fail once
against a model with a wrong floor rule or a wrong expectation.

The cones
---------

``scripts/eco_patch.py`` compares the base's synthesized netlist, the
patched copy's and the base layout's DEF. Its summary for the patch as
committed (``build/eco/flow/eco_patch.txt``)::

    registers added 97, changed 288, clock gates added 18, with a new enable 44, cells copied 2885
    registers restructured by synthesis with equal signatures: 4976; cone inputs found in the layout by signature: 677

The 97 new registers are ``POWER_MIN`` (32), its copy for each buffer (64)
and the keep bit. The 288 changed registers are the 256 written flags and the
32 bits of the register read data. The 44 gates with a new enable are the
written flags' gates (finding E1), and the 18 new gates are the bank word's
and the buffer copies'. The script fails when a register that computes
something new is missing from ``eco/power_floor.registers`` and when a line
there matches no such register; both were seen to fail (flags left out, a
sequencer register added). ``scripts/eco_sources.py`` was seen to fail on a
patch with a corrupted context line.

Synthesis restructures logic that the patch never touched: 4,976 registers
have cones of other structure that give the same values under 4,096 random
assignments. Those are taken as they stand in the layout. Up to eco_9e5e17d
a cone input of the new netlist could also take an old net that had only
its signature, and 677 did; a net whose cone holds a new register never
could, since a rare condition such as one register address keeps the
difference from random values (bit 10 of the read data first matched that
way and came out unchanged). The sign-off's equivalence check on
eco_9e5e17d showed that decodes of the read data and flag cones also hide
differences between old nets, so from 06e53b6 the inputs match by structure
alone, and the copy grows to 3,905 cells::

    registers added 97, changed 288, clock gates added 18, with a new enable 44, cells copied 3905
    registers restructured by synthesis with equal signatures: 4976; cone inputs found in the layout by signature: 0

Layout runs
-----------

Each run starts from the base's ``11_eco.odb`` with every start cell locked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slow setup, ns
     - Hold, ns
     - Latest register, ns
     - Result
   * - eco_a (scratch)
     - copy and route, repair after routing only
     - -6.78 routed
     - -1.91
     - 
     - stopped: the new flops' resets hung on the reset tree's root (97 loads),
       and the copied comparator's 1x cells lay far apart
   * - eco_b (scratch)
     - inputs on the nearest net of their buffer tree, repair at placement
     - -1.011
     - -1.872 (slow)
     - 4.726
     - the new gates drove their flops through a buf_2 placed 108 um away
   * - eco_c (scratch)
     - repair at global route, a buffer behind each new gate
     - -0.353
     - +0.074
     - 4.572
     - the new gates' flops still spread over hundreds of um
   * - eco_01c8029
     - new gates one or two levels up the tree, flops drawn to their gate
     - -0.686
     - +0.071
     - 3.042
     - signed off in part, below
   * - eco_d (scratch)
     - no input on a buffer of the patch, buf_8 behind the gates, flops drawn
       closer
     - 
     - 
     - 
     - stopped in detailed routing once the chain-end fault below was found
   * - eco_9e5e17d
     - every chain keeps its last flop
     - -0.706
     - +0.072
     - 3.043
     - signed off in part, below; final DEF sha256 78c12bae
   * - eco_06e53b6
     - cone inputs matched by structure alone
     - 
     - 
     - 
     - stopped in detailed routing: 3,126 cells removed, 10,521 nets to
       route, and the router's violations stayed between 76,000 and 94,000
       over seven passes (eco_9e5e17d started at 23,000 and converged);
       global route had read -2.333 ns before its repair and -0.648 ns after
       it

The repairs at placement and global route see only the patch's cells, since
the start cells are held as they are. In eco_01c8029 global route read
+0.053 ns after repair, and the first extraction after detailed routing
read -2.960 ns, on the read data bits and the written flags' gate enables:
the copied read multiplexer and flag logic cross the spine with 1x cells on
long nets. The routed repair reached -0.686 ns and stopped; three more rounds
with the extra round kinds gained nothing.

Sign-off of eco_01c8029 in part
-------------------------------

``signoff run signoff/attitude_engine_eco.toml --only
frozen,goals,structure,equiv,slack,clocks,electrical,routing,antenna,placement
-j 6 --out build/so_eco_layout``::

    PASS  placement    3 of 3 items passed, 67 s
    FAIL  structure    fail loop: 9 combinational loops ... (eco_pf_1113), (eco_pf_146) ...
    PASS  antenna      1 of 1 items passed, 213 s
    FAIL  equiv        fail outputs: 2 of 172 outputs differ ... nco_data[44], nco_data[52]
                       fail registers: 267 of 9218 registers' next states differ ...
                       fail loops: only in the final netlist: the loop through eco_pf_1113_X ...
    FAIL  frozen       fail placement: 2167 changes: _055718_ (removed) ...
                       fail listed: 1 frozen.except names that match no change: eco_pf_leaf_*
    PASS  electrical   19 of 19 items passed, 420 s
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.59577 ns ... cmd_word[8] to rdata[15]; 70 of 21269 endpoints miss
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 159.21 ps (at most 150), u_residual_bank.power_min[6]/CLK
    PASS  routing      6 of 6 items passed, 1054 s
    FAIL  goals        fail cells_added: 5838 (at most 4500)

Sign-off of eco_9e5e17d in part
-------------------------------

The same command with ``-j 12 --out build/so_eco_layout_e`` on the layout of
9e5e17d::

    PASS  placement    3 of 3 items passed, 52 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 284 s
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.64889 ns ... track_enable to clockgate$_310/GATE; 82 of 21277 endpoints miss
    FAIL  frozen       fail placement: 2165 changes: _055718_ (removed) ...
    FAIL  equiv        fail registers: 39 of 9218 registers' next states differ ...: u_discriminator.keep, u_register_port.u_core.rdata[0] ...
    PASS  clocks       16 of 16 items passed, 622 s
    PASS  routing      6 of 6 items passed, 1108 s
    FAIL  goals        fail cells_added: 5915 (at most 4500)

The ECO's figures from this run: cells added 5,915, removed 2,175, resized
0, moved 0, nets rerouted 16,804 (goal 18,000); placed cells 81,089, wire
7,340,410 um, hold +0.069 ns. ``goals`` also names the locked goal on
``bench_filter_cycles``, which only the bench measures, as an error in a run
without it. The loops, the broken geometry predictor and NCO registers and the clock slew
are gone. What is left:

- Equivalence: 39 of the changed registers themselves differ, the keep bit,
  27 bits of the read data and 11 written flags. Their copied cones take some
  inputs from old nets that matched by signature, and the read multiplexer's
  and flags' terms are guarded by address and slot decodes that 4,096 random
  values seldom or never hit, so two different decodes can share a
  signature. A signature match must be confirmed by a solver (``z3`` is on
  the machine) or by structure before it is used; this is the next change to
  ``scripts/eco_patch.py``.
- Setup, -0.649 ns at sign-off: the written flags' gate enables and the read
  data, on the copied cones' long nets across the spine. Global route read
  -0.027 ns after its repair, and detailed routing then lost 0.7 ns.
- Cells added: 5,915 against the goal of 4,500. About 1,200 of them are
  buffers and inverter pairs that the placement stage's repair put on old
  nets in the north-east room, which the placement estimate reads worse than
  their routed wires; the picture shows them. The repair at placement should
  see only paths through the patch's cells.
- Frozen placement: the removed cells (2,165 by the sign-off's count) are not
  yet listed under ``except``.

.. image:: eco_cells_9e5e17d.png

The picture is eco_9e5e17d's layout against release 1.2's (``make
eco_picture``): new flops, gates and the patch's cells sit around the
residual bank and buffers near the middle of the die, and beside the residual
buffers' flags in the west; removed cells in grey.

Causes found on eco_01c8029:

- Loops: an input of a copied buffer was moved onto the nearest net of its
  signal's buffer tree, which was the buffer's own output. eco_d takes only
  the layout's own nets.
- Equivalence: besides the loops, 240 or so registers of the geometry
  predictor and the NCO stage, which the patch does not touch, differ from
  the new synthesis. The same check of release 1.2's final DEF against the
  new synthesis (a scratch configuration, ``--only equiv``) finds only the
  288 changed and 97 new registers, so the two syntheses agree there and the
  ECO broke them. Random values through the cone of
  ``u_geometry_predictor.program_step[0]`` led to one inverter whose input
  had moved from ``program_step[0]`` to ``epoch_seconds_q[7]``. On release
  1.2's layout the path from a chain's last flop to ``scan_out`` reuses a
  functional inverter of ``program_step[0]``; when the evening out gave that
  chain another last flop, the stage rewired the inverter's input as the
  chain's end. eco_e keeps every chain's last flop, so no chain end is
  rewired, and the stage stops if one would be.
- Frozen placement: the 2,177 removed cells must be listed under ``except``
  by name. Not done yet.
- Clock slew: one buffer behind a new gate drove six flops spread too far.
  eco_d uses buf_8 and draws the flops closer.
- Setup: open (above).

Figures of eco_01c8029 against release 1.2: setup -0.596 ns (+0.192), hold
+0.064 ns (+0.081), placed cells 81,010 (77,351), wire 7,337,695 um
(6,798,743), latest register 3.042 ns at the flow's slow corner (2.941),
utilization 56.2% by the sign-off's count. The ECO's own figures from the
sign-off: cells added 5,838, removed 2,177, resized 0, moved 0, nets rerouted
16,627.

Goals
-----

The goals were set before the first sign-off run, from the counts of the
patch on release 1.2's layout in the first runs (eco_a and eco_b): 3,000 cells copied, 2,195 removed,
6,134 nets whose pins changed. Cells added may be half as much again as the
patch for repair buffers, hold cells and diodes (4,500); cells removed a
quarter more (2,750); resized 500; moved 0; nets rerouted three times the
changed nets (18,000), for the neighbours and clock trunks that the router
moves. eco_01c8029 exceeds cells added: the repairs of the copied read
multiplexer and flag logic added about 2,800 buffers.

Scan chains
-----------

The new flops join the clk chain of the nearest chain flop, and the chains are
evened out at their ends, where chain i ends beside the start of chain i + 1.
Only scan inputs and chain ends are rewired (312 in eco_01c8029).

.. list-table::
   :header-rows: 1

   * - Chains 0 to 14 (clk), 15 (host_clk)
     - Lengths
   * - Release 1.2
     - 601, 602, 602, 601, 602, 602, 601, 602, 602, 601, 602, 602, 601, 602, 602; 87
   * - With the new flops, before evening out
     - 601, 602, 602, 601, 602, 602, 602, 637, 622, 622, 614, 603, 608, 602, 602; 87
   * - eco_01c8029
     - 608 in thirteen chains, 609 in chains 11 and 13; 87

CI
--

``scripts/run_tests.sh`` applies the patch, synthesizes the copy and runs the
ECO configuration's lock, design and bench checks in the background, beside
the steps it ran before. A dry run of ``env HOME= sh .ci/run`` in a clean
clone of 6904863 passed 13 of 13 steps in 726 s, the ECO step 686 s of it.

Next steps
----------

In order: keep eco_9e5e17d's small copy but confirm each signature match
with a solver (``z3`` is on the machine) and fall back to copying where it
fails, since the structural copy of eco_06e53b6 did not route. Keep the repairs
at placement and global route to paths through the patch's cells, and give
the read multiplexer's and flag enables' copied cones room to be sized before
detailed routing. Generate the ``[frozen]`` list of removed cells from the
ECO stage's report (``build/eco/flow/reports/11_eco_removed.txt``) with its
generator. Then the full sign-off, the own checks on the ECO's layout, the
record run from a clean checkout and the release run.

Not run
-------

The full sign-off of an ECO layout, the own checks on it (clock checks,
gate-level scan shift, four-state reset, MBIST, power and drop maps, the own
proof), ``make slack_compare``, the record run from a clean checkout and the
release run. The own proof of the final netlist against the patched RTL
waits for a layout whose equivalence with the new synthesis holds.
