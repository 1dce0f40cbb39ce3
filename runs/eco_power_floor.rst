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

The ECO's layout (eco_i, the layout stage of 69e2737; final DEF sha256
924bf106) is signed off: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of a3e6b88 ended in ``SIGNOFF PASS``, and ``make signoff
SIGNOFF_FLAGS=--release`` in the same clone brought to c82eeb7 ended in
``SIGNOFF PASS`` against that record (31 checks, record included) with every
own check passing (``runs/signoff_release_1_3.rst``). The sections below
follow the work from the first ECO run (eco_a) to that layout.

Base unchanged
--------------

Nothing under ``rtl/``, ``tb/``, ``model/`` or ``tests/cases/`` changed, and
``signoff lock`` passes. The layout scripts of the base are unchanged.
``tools/layout_hooks.tcl``, an input of every stage, gained one hook that
only the ECO stage calls, so ``make eco THREADS=8`` rebuilt the base from the
floorplan on 2026-12-24. That rebuild gave the final DEF
``1622de760db9a4c5ebc3d870a9c88e898cbc72f0dc40ee1afd0b7b50be766e80``, the
DEF of release 1.2, and the README's rebuild of release 1.2 holds. On
2026-12-25 ``tools/tools.mk`` changed (the equivalence driver), every stage
ran again inside the release run, and the base's final DEF was again
1622de76 (the ECO's 924bf106).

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
assignments. Those are taken as they stand in the layout. How a cone input
of the new netlist finds its net in the layout changed three times:

- Up to eco_9e5e17d an input could take an old net that had only its
  signature, and 677 did. The sign-off's equivalence check on eco_9e5e17d
  failed on 39 changed registers, whose read data and flag cones are guarded
  by address and slot decodes that random values seldom hit.
- 06e53b6 matched by structure alone: 3,905 cells, which did not route
  (below).
- 1cb0d2b takes a signature match only where the SMT solver z3 proves the two
  nets equal (or complements, behind a new inverter), and passes synthesis
  buffers through instead of copying them: 503 matches proved, 44 refuted,
  2,785 cells. eco_g, built so, still failed equivalence on 21 bits of the
  read data. The matches had been proved against the old synthesis, but the
  base layout's repairs moved inputs of cells that kept their names: the
  inverter ``_055717_`` reads another net in the layout than in the
  synthesis, and its output computes another function there.
- From the commit that follows eco_g, the cones are matched against the base
  layout's own final netlist (``build/flow/final/attitude_engine.v``), by
  structural key and by solver-proved signature, and the script then applies
  its edits to that netlist in memory and has the solver prove that every
  target pin (the D and reset of each new and changed register, the enable of
  each new gate and of each gate with a new enable, 832 pins) computes what
  the new netlist's does; it stops otherwise. Run on eco_g's edits
  (``--check-edits``) the check failed on exactly the 21 read data bits that
  the sign-off found. The summary::

    check: the solver proved all 832 target pins of the patched layout's netlist equal to the new netlist's
    registers added 97, changed 288, clock gates added 18, with a new enable 44, cells copied 2754
    registers restructured by synthesis with equal signatures: 4976; synthesis buffers passed through: 305
    cone inputs found in the layout by signature and proved by the solver: 472, as complements behind a new inverter: 45; solver answers: proved 517, differ 45, undecided 0

The layout stage keeps functions from there on (buffer trees, taps, repairs);
the sign-off's equivalence check of the final layout judges that.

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
   * - eco_f (scratch, on 1cb0d2b)
     - solver-proved matches; repairs held to the patch by dont_touch; a tap
       buffer on layout nets read more than 50 um from their driver
     - -0.697
     - +0.042
     - 
     - the 50 um taps took 1,872 buffers, so taps were kept to nets without
       fanout room (111); the copied read multiplexer heaped up between the
       register bank and the read data, global route overflowed by 3,176
       tracks near (1498, 1094) um, and a copied nand3_1 drove 109 fF at
       1.5 ns of slew after detailed routing; the gates hung directly on the
       tree made old residual buffer registers latest, 2.662 to 3.031 ns
   * - eco_g (scratch)
     - the placer spreads the copied logic among the locked cells; one leaf
       buffer for each group of new gates
     - +0.123 (sign-off +0.161)
     - +0.076 (sign-off +0.072)
     - 3.002
     - overflow 421 tracks, routed in minutes; signed off in part: slack,
       clocks, electrical, routing and nine more pass; equivalence fails on 21
       read data bits (the synthesis-name matches above), frozen lists 12
       decaps that did not change
   * - eco_h (scratch)
     - the leaf buffer two levels above the neighbour's net
     - +0.190
     - +0.074
     - 2.935
     - new registers no longer latest
   * - eco_i (69e2737)
     - cones matched against the layout's netlist, edits proved; decaps not
       counted
     - +0.162 (sign-off +0.192)
     - +0.067 (sign-off +0.070)
     - 2.937
     - signed off in part, below; final DEF sha256 924bf106; the record run
       from a clean checkout of 69e2737 follows

The repairs at placement and global route see only the patch's cells, since
the start cells are held as they are. In eco_01c8029 global route read
+0.053 ns after repair, and the first extraction after detailed routing
read -2.960 ns, on the read data bits and the written flags' gate enables:
the copied read multiplexer and flag logic cross the spine with 1x cells on
long nets. The routed repair reached -0.686 ns and stopped; three more rounds
with the extra round kinds gained nothing.

The ECO stage of eco_i
----------------------

``make eco THREADS=8`` on 69e2737, from release 1.2's ``11_eco.odb``
(``build/eco/flow/11_eco.log``):

- 2,754 copied cells, 97 flops, 18 gates with a buf_8 each, 3 leaf buffers
  for the gate groups and 114 taps (3,004 cells of the patch); 760 inputs
  moved to the nearest net of their signal's buffer tree; 2,488 layout nets
  read by copied cells, 19 of them without fanout room for a tap, left open
  to the repairs.
- The 2,165 cells that the copied cones left without loads removed; 77,350
  start cells locked and, with 72,924 of the layout's nets, held by
  ``dont_touch`` while the repairs ran (6,068 nets, those whose pins the ECO
  changed, left open). 6,713 nets routed again.
- The placer spread the copied logic; the legalizer moved 49 cells over 12
  rows (up to 100 um, the buffer copies' flops beside the residual buffer).
- Timing by stage, slow setup and fast hold: placed -4.164 ns before repair;
  global route -0.034 / -0.049 ns, after repair -0.004 / +0.079 ns, overflow
  34 tracks above the adjusted capacity on 6 edges, all with free tracks;
  first extraction after detailed routing -0.270 / +0.067 ns; after one round
  of routed repair +0.162 / +0.067 ns. 0 router markers, 0 wiring faults, 0
  antenna violations.
- Latency of the clk registers at the flow's slow corner 2.424 to 2.937 ns
  (release 1.2: 2.941 ns latest); old residual buffer registers 2.69 to
  2.70 ns against 2.66 ns in release 1.2.
- Cells added 3,664 (of which 717 repair and hold cells), removed 2,165,
  resized 0, start cells moved 0.

.. image:: eco_cells_cb9f2f1.png

The picture (``make eco_picture``, on eco_i's layout against release 1.2's):
the copied read multiplexer and flag logic sit by the register bank near the
middle, in the north and in the residual buffers' flag rows in the west; the
new flops and gates by the residual bank; the repair cells that eco_9e5e17d
put on old nets in the north-east room are gone. The picture counts 2,167
removed instances: the 2,165 cells and two decaps, which neither the stage nor
the sign-off counts.

Sign-off of eco_i in part
-------------------------

``signoff run signoff/attitude_engine_eco.toml --only
equiv,frozen,slack,clocks,goals,electrical -j 12 --out
build/so_eco_layout_i``, on the layout of 69e2737::

    PASS  equiv        6 of 6 items passed, 114 s
    PASS  frozen       7 of 7 items passed, 223 s
    PASS  electrical   19 of 19 items passed, 249 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  clocks       16 of 16 items passed, 540 s
    ERROR goals        5 of 7 items passed, 0 s
            error bench_filter_cycles: this run measured no figure bench_filter_cycles ...
            error die_area_um2: this run measured no figure die_area_um2 ...
    figures: period_ns=7.3 setup_slack_ns=0.19203 hold_slack_ns=0.06986

The two goal errors name figures that only the bench and the layout checks
measure, which this run left out. The ECO's own goals all pass: cells added
3,664 (at most 4,500), removed 2,165 (2,750), resized 0 (500), moved 0 (0),
nets rerouted 10,875 (18,000). eco_g's partial run with the same layout
stage had also passed size, placement, structure, antenna, macros,
parasitics, corners and routing.

Flow against sign-off on eco_i
------------------------------

``make eco_slack_compare THREADS=4
ECO_SIGNOFF_TIMING=build/so_eco_layout_i/timing`` compares the flow's
endpoint slacks of the ECO's layout with the partial sign-off's above, in
both modes at three corners. The first run read the output ports' fast hold
0.27 ns worse than sign-off (``nco_valid`` +0.007 against +0.277 ns) and the
typical and fast setup of ``clockgate$_1390`` 0.19 to 0.22 ns worse: the
endpoint script read the constraints before its parasitics, so the register
at the mean clock arrival that the port budgets take as reference was chosen
on estimated wires, and it was another register than sign-off's.
``flow/endpoint_slacks.tcl`` now reads them after the extraction (this
changes nothing of the layout). The second run (the script passes: no
endpoint beyond 0.03 ns with less than 0.10 ns of sign-off slack):

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's worst
     - Sign-off's worst
     - Flow on sign-off's worst endpoint
   * - func slow setup
     - +0.162 (``x_q[407]``, sign-off +0.207 there)
     - +0.192 (``u_pred_ram`` collar ``group_fail[3]``)
     - +0.194
   * - func slow / typ / fast hold
     - +0.252 / +0.139 / +0.071
     - +0.248 / +0.137 / +0.070
     - the same endpoint (``u_host.req_q``)
   * - func typ / fast setup
     - +1.748 / +2.235
     - +1.760 / +2.238
     - the same endpoint (``clockgate$_1390``)
   * - shift, all six
     - within 0.004 ns of sign-off
     - 
     - the same endpoints

So the worst figures of all twelve checks agree within 0.030 ns, on sign-off's
worst endpoints within 0.004 ns. The flow reads some setup paths up to
0.06 ns worse than sign-off (``x_q[407]``, the keep bit), which only makes
its repairs cautious.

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
patch on release 1.2's layout in the first runs (eco_a and eco_b): 3,000 cells
copied, 2,195 removed, 6,134 nets whose pins changed. Cells added may be half
as much again as the patch for repair buffers, hold cells and diodes (4,500);
cells removed a quarter more (2,750); resized 500; moved 0; nets rerouted
three times the changed nets (18,000), for the neighbours and clock trunks
that the router moves. They have not been changed since. eco_01c8029 and
eco_9e5e17d exceeded cells added (5,838 and 5,915); eco_i meets every goal:
3,664 added, 2,165 removed, 0 resized, 0 moved, 10,875 nets rerouted.

Scan chains
-----------

The new flops join the clk chain of the nearest chain flop, and the chains are
evened out at their ends, where chain i ends beside the start of chain i + 1;
every chain keeps its last flop. Only scan inputs and chain ends are rewired
(283 in eco_i). The fifteen clk chains end within 1 flop, 0.2%, of each
other.

.. list-table::
   :header-rows: 1

   * - Chains 0 to 14 (clk), 15 (host_clk)
     - Lengths
   * - Release 1.2
     - 601, 602, 602, 601, 602, 602, 601, 602, 602, 601, 602, 602, 601, 602, 602; 87
   * - eco_i, with the new flops before evening out
     - 601, 602, 603, 601, 602, 602, 641, 656, 604, 601, 602, 602, 601, 602, 602; 87
   * - eco_i
     - 608 in thirteen chains, 609 in chains 11 and 13; 87

CI
--

``scripts/run_tests.sh`` applies the patch, synthesizes the copy and runs the
ECO configuration's lock, design and bench checks in the background, beside
the steps it ran before. A dry run of ``env HOME= sh .ci/run`` in a clean
clone of 6904863 passed 13 of 13 steps in 726 s, the ECO step 686 s of it;
one in a clean clone of 2f1c00f passed 13 of 13 in 763 s, beside the record
run.

Record run
----------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of a3e6b88 ended the ECO configuration's sign-off in ``SIGNOFF PASS``
(30 checks passed, none failed) on the final DEF 924bf106 and wrote the ECO's
record rows; its lines, figures and the own checks are in
``runs/signoff_release_1_3.rst``. A first record run, of 69e2737, was stopped:
its power and drop checks could not run, since the bench runs of the patched
copy carried a ``+cases`` option in their names and the locked limits name
the power workload ``test=full_load``; a3e6b88 gives the copy's bench its own
folder of cases as the default instead.

Release run and what stays open
-------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` in the
record run's clone, brought to c82eeb7, rebuilt both layouts to the same
DEFs, ended the ECO configuration's release run in ``SIGNOFF PASS`` (31
checks, record 20 of 20) and passed every own check on the ECO's layout, the
own proof included (``runs/signoff_release_1_3.rst``). What was open before
it:

- The own proof (``make final_equiv``) had ended inconclusive: the ECO's
  layout keeps the base synthesis's internal names, which the new synthesis's
  hints do not fit. It now goes in two steps through the new synthesized
  netlist (``tools/README.rst``), which pass in 59 s and 93 s.
- Mutant 98 (``valid_next[0]`` stuck at 1 in the vector registers), which
  survived the record run, is equivalent; ``make mutant_proofs`` proves the
  lane's part (``runs/mutants.rst``), and the release run's own mutant proof
  settled it as equivalent.

Still open: the views' SDC is written with the port budgets' reference
register chosen before parasitics are read (``doc/integration.rst``).

Checks written for the ECO and seen to fail on a bad input: the edits' proof
in ``scripts/eco_patch.py`` (on eco_g's edits, 21 read data bits),
``scripts/eco_frozen.py --check`` (an empty list), the register list of
``scripts/eco_patch.py`` (flags left out, a sequencer register added) and
``scripts/eco_sources.py`` on a patch with a corrupted context line, and
on a patch whose bench no longer sets ``folder = "tests/cases";`` (``eco_sources:
.../tb/case_runner.svh does not set its default folder of cases once``, exit 1).
The ECO stage's die checks were seen to fail in scratch copies of
``flow/eco_function.tcl`` run on the same start database and edits
(2026-12-25): with the fanout limit set to 1, so that no branch of the tree
has room, it stopped with ``ECO: no room on the clock tree for a leaf buffer
near clknet_leaf_42__000728_``; with the line that keeps a chain's last flop
last taken out of the rebalancing, it stopped with ``ECO: chain 0 would end
on another flop`` (exit 1 both).
