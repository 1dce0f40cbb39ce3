Closure with margin
===================

This record covers the layout work of the closure issue on the frozen RTL of 9003fb2: the
flow's parasitics against the sign-off's, the cells that the layout adds after synthesis, the
routing headroom for later ECOs and the tool commands in the stage scripts. The layout before is
ce9d1fb. The layout after is built by ``make signoff`` at 19268a9 (the run is in
``runs/signoff_release.rst``); its flow figures below come from a build of the same commit in a
scratch folder, whose final DEF is the one that run signed off (same sha256 in the manifest of
the views). The scratch builds of the working tree that decided each step are rows of
``runs/runs.csv``.

Flow against sign-off
---------------------

Sign-off extracts the routed layout with the kit's rules (the same file as the flow
platform's), takes the cut resistances that the technology LEF states, and reads the slow
corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times it. The
flow at ce9d1fb estimated and extracted nominal capacitance at both corners, and its platform
script had replaced the LEF's cut resistances in the database. The slow corner therefore read
about 0.13 ns better in the flow than at sign-off, and the routed ECO repaired setup to 0.3 ns
to cover it.

Now ``flow/settings.tcl`` spreads the platform's wire values by corner for every estimate
(placement, tree, global route), restores the LEF's cut resistances before each extraction,
extracts with OpenROAD's ``extract_parasitics -ext_model_file`` on the kit's rules, and reads the
SPEF back for each corner with its capacitance unit scaled, which is exactly what sign-off does.
The routed repair extracts on its own, so it gets a copy of the rules with every capacitance
scaled (``flow/spread_rules.py``): one pass on the slow corner's copy for setup and limits, one
on the fast corner's for hold.

.. list-table:: Worst slack, flow (last stage) against sign-off, in ns
   :header-rows: 1

   * - Check
     - ce9d1fb flow
     - ce9d1fb sign-off
     - 19268a9 flow
     - 19268a9 sign-off
   * - setup, slow
     - +0.328
     - +0.199
     - +0.040
     - +0.184
   * - setup, fast
     - +2.081
     - +2.149
     - +2.230
     - +2.248
   * - hold, fast
     - +0.101
     - +0.110
     - +0.056
     - +0.051
   * - hold, slow
     - +0.289
     - not recorded
     - +0.174
     - +0.228

The sign-off figures of 19268a9 are those of the release run (``runs/signoff_release.rst``),
``func`` mode: setup slow on the predictor RAM's read into its collar, as in the residual
measurement below, and hold fast on a scan input (``SCD``) path of the sequencer.

The residual was measured on the layout of the same flow with a setup margin of 0.05 ns
(``signoff run --only slack,electrical``): the flow read +0.096 ns on the worst slow path, from
the predictor RAM to its collar's ``group_fail[3]``, and sign-off read +0.191 ns on the same
path. The data arrive 0.025 ns later in the flow and the capture clock 0.096 ns earlier, because
the flow's clock buffers come out about 10% faster on their extracted nets. Fast hold read
+0.056 ns in the flow and +0.051 ns at sign-off, fast setup +2.230 and +2.248 ns. The flow is now
pessimistic for setup by about 0.1 ns and within 5 ps for hold, so the ECO's setup margin is 0
and hold keeps 0.02 ns.

At ce9d1fb the 0.3 ns margin cost 109 cells and 1,680 um2 in the routed ECO (from -0.042 to
+0.328 ns). With a margin of 0.05 ns the new layout's ECO resized one cell, and with 0 it changes
nothing, since detailed routing ends at +0.040 ns. The power that the margin saved was not
measured apart from the other changes; full-load power of the two layouts is in
``runs/power.rst``.

Cells added after synthesis
---------------------------

Synthesis gives 62,484 cells (973,320 um2) and the scan swap adds 132,263 um2 in place.
``make breakdown`` (``flow/breakdown.tcl``) classes every cell that the layout adds by cause. The
hold buffers are classed by the first endpoint that they reach and by the corner with the lower
hold slack there, clock cells by branch and level, rebuffers and limit buffers by the unit of
their first endpoint (the full reports are ``build/flow/reports/11_eco_breakdown.txt``).

.. list-table:: Added cells by class (cells, um2)
   :header-rows: 1

   * - Class
     - ce9d1fb
     - 19268a9
   * - hold buffers
     - 4,411 (33,082)
     - 1,013 (7,506)
   * - clock tree buffers and inverters
     - 4,645 (43,970)
     - 2,244 (36,508)
   * - rebuffers of setup repair
     - 4,148 (29,003)
     - 6,033 (46,812)
   * - slew, load and fanout buffers
     - 6,488 (51,754)
     - 7,056 (57,250)
   * - inferred clock gates
     - 1,398 (43,121)
     - 1,398 (43,121)
   * - port buffers
     - 358 (2,598)
     - 358 (2,598)
   * - all standard cells
     - 82,145
     - 78,290
   * - standard-cell utilization of the free core
     - 44.5%
     - 44.3%

.. list-table:: Hold buffers by endpoint class, all bound at the fast corner
   :header-rows: 1

   * - Endpoint
     - ce9d1fb
     - 19268a9
   * - scan shift (``SCD``)
     - 2,323
     - 368
   * - flop to flop
     - 2,000
     - 579
   * - RAM inputs
     - 61
     - 33
   * - ports
     - 18
     - 27
   * - clock gate enables and resets
     - 9
     - 6

Hold buffers. The routed ECO and the tree stage held 0.1 ns of hold margin at every endpoint,
where only the RAM inputs need it (their hold times are long and the RAM clock advance that
covers them shrinks from about 1.0 ns at the slow corner to 0.41 to 0.44 ns at the fast one).
Scan shift paths, from a flop's output straight to the next flop's scan input, have little
natural hold slack, so the margin put a buffer on one in four. The margin now stands only at
the RAM clock pins, as a pin uncertainty that the flow sets outside the constraints, and the rest
of the design keeps 0.02 ns. The scan chains now take the flops of one gated clock one after
another, so that most shift paths start and end on one leaf of the tree. Together these took
hold buffers from 4,411 to 1,013.

Clock tree. The tree builder put a pair of inverters behind most inferred gates (715 gates with
three tree cells below them, 365 with two), to balance the gated branches. Built from buffers
only, it puts one buffer behind 1,370 of the 1,398 gates, and the tree has 2,244 cells instead of
4,645. Its area falls less, since the buffers are larger than the inverters.

.. list-table:: Clock tree cells by branch and level below the root, the root gate or the
   inferred gate above them
   :header-rows: 1

   * - Branch
     - ce9d1fb, level 1 / 2 / 3 and more
     - 19268a9, level 1 / 2 / 3 and more
   * - below the inferred gates (1,398 gates)
     - 1,399 / 2,409 / 42
     - 1,408 / 42 / 0
   * - below the 15 root gates
     - 15 / 38 / 608
     - 21 / 32 / 643
   * - ``clk`` root branch
     - 1 / 1 / 116
     - 1 / 1 / 75
   * - ``host_clk``
     - 1 / 4 / 11
     - 1 / 6 / 14

.. list-table:: Rebuffers and limit buffers by the unit of their first endpoint or by kind
   (cells)
   :header-rows: 1

   * - Group
     - ce9d1fb
     - 19268a9
   * - rebuffers, filter engine (lanes, vector registers, control)
     - 1,560
     - 2,164
   * - rebuffers, geometry predictor
     - 663
     - 1,867
   * - rebuffers, all other units and flattened logic
     - 1,925
     - 2,002
   * - fanout buffers (the fanout limit of 8, ``scan_en`` tree among them)
     - 2,655
     - 2,908
   * - slew buffers
     - 1,589
     - 1,824
   * - load buffers
     - 2,242
     - 2,324

Rebuffers and limit buffers. These rose: setup is now repaired from placement on with the
sign-off's slow-corner capacitance, which is 12% above what the earlier flow repaired against,
and placement at 55% density (from 62%, for routing) spreads the nets. Before the tree the RAM
paths were also timed without the RAM clock advance, which made placement buffer read paths
that the tree then gave 1.0 ns more; that is now the RAM clock pins' ideal latency. The
predictor's rebuffers nearly tripled: with PRED facing the north-east room, its read data run
round PRED's west end to the predictor in the geometry room (111 mm of routed wire,
``runs/floorplan_dataflow.rst``). That change bought routing headroom at the cost of about
1,200 cells and 12,000 um2.

The target of the issue was a standard-cell utilization at least 2 points below the ceiling
(42.5% or less) and fewer cells and lower full-load power than ce9d1fb. The layout has 3,855
fewer cells, but the utilization is 44.3%, 0.2 points below the ceiling, so the area target is
missed. The three changes made for it (hold margin at the RAMs only, a tree of buffers, scan
order by gated clock with the RAM advance before the tree) removed 5,799 cells and 33,000 um2 of
hold and tree cells, and timing against the sign-off's parasitics added back 2,453 cells and
23,305 um2 of setup and limit repair.

A further attempt after the release layout was fixed (``closure_s`` in ``runs/runs.csv``, a
scratch build of 022a067 with four threads) ran OpenROAD's area recovery, ``repair_timing
-recover_power 100``, after every setup repair from placement to global route. Placement came
out 14,147 um2 smaller, but the tree and global-route repairs took most of it back: the routed
ECO ended with 78,170 cells and 1,249,975 um2, 6,543 um2 (0.5%) below the release layout, which
is about 44.1% of the free core, with the flow's slow setup slack at +0.008 ns and 52 tracks of
overflow at 0.15. Reaching 42.5% needs about 51,000 um2 less, a third of all the area that the
layout adds after scan. The cells that the layout adds are bound by the slow corner's setup
against the sign-off's parasitics and by the Liberty fanout, slew and load limits, so the rest
would have to come from the netlist (synthesis for area, or the RTL's wide fanouts such as the
state vector). The figure stays open with this cause, at 44.3%, and area recovery was not taken
into the release, whose layout it would have changed for 0.2 points. A third layout added to
area recovery PRED facing the geometry room again (``closure_t``), which takes back the
predictor's extra rebuffers: 77,998 cells and 1,242,955 um2, 43.8% of the free core, but 87
tracks of overflow at 0.15 instead of 44 and one router marker left after detailed routing. It
misses the target as well, and gives up routing headroom for it.

Full-load power, the issue's other target, is also missed: 36.468 mW on the release layout
against 35.853 mW on ce9d1fb (+1.7%), with combinational power up 0.567 mW from the rebuffers
and limit buffers on switching data paths. Area recovery (36.081 mW) and area recovery with
PRED facing the geometry room again (36.340 mW, 87 tracks of overflow at 0.15) did not reach it
either (``runs/power.rst``, Release layout of 19268a9).

Routing headroom
----------------

At ce9d1fb global route passed only with no tracks held back. Run on the placement of ce9d1fb
with 15% of the tracks held back on Metal2 to Metal5, it left 759 tracks of overflow on 322 gcell
edges, almost all of it horizontal in the residual room between RESID0 and RESID1, at its east
mouth (the picture below, grey boxes are the RAMs, red is horizontal and blue vertical
overflow, darker is more). With the sign-off's capacitance from placement on, the same floorplan
also overflowed vertically in the strip west of ACC1 and ACC2, where the dump link ran between
its two rooms (1,817 tracks in all).

.. image:: congestion_0.15_ce9d1fb.png

The floorplan changes, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow at 0.15 (tracks)
   * - none, with the new timing (flow_a)
     - 1,817
   * - dump link in one room, residual room 1.35 shares (flow_b1)
     - 190
   * - geometry room 1.3 shares (flow_b3)
     - 88
   * - PRED facing the north-east room (flow_b4)
     - 84
   * - placement density 0.55 (flow_b5, kept)
     - 44

The west column is now clean. What is left lies in the spine at the west end of the COV1 and
GEOM stack and at PRED's west end. The nets there are the vector registers' state vector
(``x_q``, 448 bits), which placement puts in the geometry room next to the predictor, on their
way south to the lanes and west to the register port.

.. image:: congestion_0.15_after.png

Several further attempts did not remove it (rows of ``runs/runs.csv``): a 40% density keep-out
in the geometry room's mouth (127), the spine beside the column at 30% to 50% density (20 to
855, depending on the rest of the placement), a wider east setback with a channel behind the
column (67 and 76), a fence that held the vector registers in the lane room (2,213) and other
room shares (84 to 163). The one layout that passed with no overflow moved the NCO link to the
north edge (flow_h30); the floorplan review found that this breaks the statement of work's
target that the correlator links are on the west edge, so it was dropped. A cure needs the RTL
to give the predictor and the register port their own registered copies of the state, which
the frozen RTL does not allow.

So global route measures the overflow with 15% held back and records it in
``build/flow/reports/9_route_overflow.txt`` (44 tracks on 37 gcell edges), then routes with
none held back, which passes, and detailed routing ends with no markers. With 5% held back 11
tracks still overflow. The headroom target stays open with its best figure, 44 tracks.

Tool commands in the stage scripts
----------------------------------

The stage scripts used commands that only the layout tool has: ``finish_route`` and
``check_wiring`` (detailed route, ECO), ``repair_routed_timing`` (ECO),
``set_extraction_rules_file`` (detailed route, ECO, final, views), ``write_gds`` (final), and
options of its own on ``repair_design`` (``-case_ports``), ``clock_tree_synthesis``
(``-latency_as_skew``) and ``report_checks`` (``-scene``). Each now stands in
``tools/layout_hooks.tcl`` under a neutral name, or was replaced by OpenROAD's own command
(extraction with ``extract_parasitics -ext_model_file``, ``write_spef`` and ``read_spef``;
``report_checks -corner``). ``tools/README.rst`` lists the hooks.

Every command that ``flow/*.tcl`` starts a line with was looked up in ``openroad`` 26Q2 (the
procedures of the flow and of the hooks aside), and each is known there. The options were
compared with OpenROAD's ``help`` for the commands listed above and for ``write_sdc``,
``place_pins``, ``make_tracks``, ``check_placement``, ``pdngen``, ``add_pdn_stripe``,
``set_wire_rc``, ``set_layer_rc`` and ``repair_antennas``; the other commands' options were not
compared one by one. The stages were not run in ``openroad`` itself.
