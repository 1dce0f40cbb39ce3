Design review
=============

The plan was reviewed by reading it against the requirements and the kit's SRAM
and cell data, and later by a second reading of the plan alone. The closure
work on the layout of ce9d1fb then raised ten findings from reading what had
landed, with no flow run behind them. Each finding of the two reviews gives the
case that fails, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``), unit bench, check or run record in ``runs/``
that covers it now. Where nothing covers part of a finding, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The filter schedule of 1,600 cycles plus 150 per update is exactly
       40,000 before pipeline latency, the state correction and the fixed
       cycles to the first state beat, so the honest count is over the limit.
     - high
     - Time update within 800 cycles and each update within 140 cycles with
       every latency counted (36,640 with a 5% reserve), a Newton reciprocal
       on the lane multipliers and the state correction overlapped with the
       covariance pass. The reference model schedules every cycle before the
       filter RTL is written.
     - ``full_load``, whose ``FIGURE filter_cycles`` the sign-off holds to
       the 40,000-cycle goal, and the filter unit bench
       (``tests/unit/filter``), which holds the RTL to the model's cycles
       for one to three lanes
   * - 2
     - A channel integrating over 20 ms writes its slot once, but the buffer is
       filtered every epoch, so the measurement is applied many times. After
       reset the filter runs on uninitialised RAM.
     - high
     - A written flag per slot and buffer, set by the discriminator and cleared
       when the buffer opens. Only flagged slots are updated.
     - ``integration`` (1 to 20 ms, bit edges, an epoch with no channel);
       update counts in the state header against the model
   * - 3
     - A strobe during the filter swaps the buffer being read, so the
       discriminator overwrites unread slots and an epoch is lost. A stall of
       the state or NCO link across a strobe does the same.
     - high
     - No swap during an overrun, the open buffer keeps the newest measurement
       of each slot, the next strobe after the work swaps, and its time update
       covers every elapsed epoch. Overruns are counted.
     - ``overrun`` (early strobes, ``nco_ready`` and ``state_ready`` held low
       across a strobe)
   * - 4
     - A host reset while the core still sees the request clears the held
       address, so the write goes to address 0. An old acknowledge is taken
       for the next read after a host reset. A core reset can repeat an access.
     - high
     - Each reset synchronized into the other side, cancellation of an
       uncommitted request, no new request until the core acknowledge is seen
       low, no acknowledge during a core reset and one access after it.
     - ``host_reset`` and ``core_reset``, each with an access in the first
       cycle after the reset
   * - 5
     - MBIST started during tracking raises ``BIST_EN`` while a lane drives
       ``MEN``, and the filter then runs on test data. From idle every RAM
       clock is off. A separate ``BIST_CLK`` net would be untimed.
     - high
     - MBIST only while tracking is stopped. It forces the gates of the macros
       on, holds functional ``MEN`` low, ignores strobes and refuses window
       accesses. ``BIST_CLK`` shares the functional clock net.
     - ``mbist``, the gate-level MBIST runs with and without faults in
       ``runs/gatesim.rst``, the run ``mbist_port_b`` of the unit bench in
       ``tests/unit/infra`` for port B, and the timing of a BIST read path in
       ``runs/bist_read_path.rst``
   * - 6
     - Sixteen chains split by clock cannot be balanced within 2% when one
       clock has about 100 flops.
     - medium
     - Fifteen ``clk`` chains balanced within 2%, the ``host_clk`` flops in
       the sixteenth.
     - ``scripts/check_floorplan.py`` in ``make test``, which traces every
       chain and holds the ``clk`` chains within 2% and chain 15 to
       ``host_clk``, and the gate-level scan shift through every chain in
       ``runs/gatesim.rst``
   * - 7
     - SRAM data and mask hold is 1.05 to 1.1 ns at the slow corner. With the
       RAM clock only 0.5 ns early about 1,200 pins miss hold by 0.26 ns.
     - medium
     - RAM clock pins about 1.0 ns ahead of their registers.
     - hold at every corner in the sign-off runs of ``runs/signoff_first.rst``.
       The RAM clock advance is only reported, by the clock checks of
       ``runs/clock_checks.rst`` and the flow's clock reports, and no check
       holds it to a limit.
   * - 8
     - Choosing ``LANES`` by cell count alone can pick one lane, which needs
       about 66,000 cycles against a 45,000-cycle bench epoch.
     - medium
     - ``LANES`` nearest 31,000 cells among the counts whose schedule meets
       its own cycle figure.
     - first-synthesis counts and schedule totals in ``runs/lanes.rst``
   * - 9
     - A satellite's range rate changes by up to 0.94 Hz/s, so a rate held for
       a second leaves half a carrier cycle of error. Pages had no reference
       time.
     - medium
     - Each page holds range rate and acceleration at a reference epoch. The
       predictor extrapolates every epoch, and pages switch only at the point
       of the epoch work given in the specification.
     - ``page_switch`` with an accelerating satellite, against the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Each scalar update used the stored residual and ignored the correction
       already made in the epoch. Thirty-two direct measurements of 10 m with
       prior variance equal to the noise variance moved the state by 30.9 m
       instead of 9.7 m.
     - high
     - The innovation is the residual minus the row times the correction
       accumulated since the prediction (seven more products per update).
     - ``model/check_model.py`` (``make -C model check``), and every state
       beat of ``full_load`` against the model
   * - 11
     - The replica was driven by rates alone, so a position correction never
       moved it, and the same code error was measured and applied every
       epoch.
     - high
     - The NCO stage keeps each replica's phase and adds the difference
       between predicted and replica phase to the next rate.
     - the closed-loop check of the case generator (``model/scenario.py``,
       ``make -C model check``), and the NCO words of ``full_load``
   * - 12
     - With ``nco_ready`` and ``state_ready`` registered at their pins, a
       beat taken at one edge was still shown valid in the next cycle and a
       ready receiver took it twice.
     - high
     - Both ready inputs act on their link's output register in the same
       cycle. All other ports stay registered.
     - link monitors with random ready patterns in ``full_load`` and
       ``partial_load``, and ready held low across strobes in ``overrun``
   * - 13
     - A page switch at the strobe let the filter apply residuals measured on
       one satellite with the line of sight of another.
     - medium
     - Pages switch only between the filter's end and the predictor's start.
       A reassigned channel drops its sums, residuals and dumps until its new
       NCO words are sent.
     - ``page_switch`` with a reassigned channel
   * - 14
     - A dump accepted just before the strobe finished in the discriminator
       after the swap and was written to the new buffer, so the measurement
       was lost without an overrun.
     - medium
     - Each closed sum carries the tag of the buffer open when its last dump
       was accepted, and the filter waits for every result with that tag.
     - ``overrun`` with dumps ten cycles before a strobe
   * - 15
     - An asynchronous reset of the holding registers could change the
       crossing's address or data while the other domain sampled it.
     - medium
     - Address, write data, direction and read data holding registers have no
       functional reset and change only when the handshake permits.
     - ``host_reset`` and ``core_reset``, and the register port unit bench
       (``register_port_tb`` in ``tests/unit/infra``)

Closure findings
----------------

Each of these findings has a record in ``runs/`` with the cause, the fix, the
figures before and after, and what was not checked.

.. list-table::
   :header-rows: 1
   :widths: 4 46 22 28

   * - #
     - Finding
     - Status
     - Covered by
   * - 16
     - Flow and sign-off disagree at the slow corner. The flow extracts with
       the nominal wire capacitance while sign-off reads the slow corner with
       more, so the routed ECO repairs setup to a wide margin to cover the
       difference.
     - fixed: estimates, extraction and the routed repair take the
       sign-off's 1.12 and 0.88 spread; the ECO's setup margin is 0 from the
       measured residual
     - ``runs/closure.rst`` (Flow against sign-off), the slack of the sign-off
       run in ``runs/signoff_release.rst``
   * - 17
     - The layout grows 31% after synthesis. Hold buffers, clock buffers and
       rebuffers add about a third to the synthesized cells, and the hold
       margin meant for the RAM inputs is applied at every endpoint.
     - partly fixed: hold buffers 4,411 to 1,013 and tree cells 4,645 to
       2,244, 3,855 fewer cells; utilization 44.3%, the target of 42.5% or
       less is missed (setup repair against the sign-off's capacitance;
       area recovery after every repair gained only 0.2 points more);
       full-load power 36.468 mW against 35.853 mW at ce9d1fb, missed after
       three layouts
     - ``make breakdown``, ``runs/closure.rst`` (Cells added after synthesis),
       ``make clock_checks`` (utilization), ``runs/power.rst`` (Release
       layout of 19268a9)
   * - 18
     - No routing headroom. Global route overflows at the mouth of the east
       room between the geometry and prediction RAMs and in the strip west of
       the accumulator RAMs unless no tracks are held back, which leaves no
       room for a later ECO.
     - partly fixed: overflow with 0.15 held back from 1,817 (759 at ce9d1fb)
       to 44 tracks, west column clean; zero is not reached without moving the
       NCO link off the west edge or an RTL change
     - ``build/flow/reports/9_route_overflow.txt`` of every build,
       ``runs/closure.rst`` (Routing headroom) with both congestion maps
   * - 19
     - Floorplan against the data flow. The README's picture shows wires but
       no units, so it cannot show whether the floorplan follows the data
       flow, and buses may cross the die without need.
     - fixed for the picture and the bus report; the one move that shortened
       the crossing buses breaks the pin sides (finding 26), and the routed
       wire grew 2.1%
     - ``make unit_picture``, ``make unit_buses``, ``runs/floorplan_dataflow.rst``
   * - 20
     - Tool commands outside ``tools/``. Some layout scripts in ``flow/`` use
       commands that only the layout tool has, where OpenROAD's commands or a
       hook in ``tools/`` should stand.
     - fixed: hooks in ``tools/layout_hooks.tcl``, OpenROAD's extraction and
       ``report_checks -corner`` in the stages
     - ``tools/README.rst`` (Layout hooks), ``runs/closure.rst`` (Tool
       commands in the stage scripts)
   * - 21
     - Incomplete proof of the final netlist. The RTL comparison leaves
       compare points in the lane multipliers to random cycles.
     - fixed by an own proof: synthesis builds the products from radix-4
       digits that share no node with the sign-off's reading of the RTL;
       ``make final_equiv`` proves the final netlist equal to the RTL with the
       synthesis hints. Products given to synthesis in gates
       (``SYNTH_PRODUCTS=gates``) let the sign-off prove all 241 but cost
       7,140 cells and miss the frozen outline, so that stays off, and 66
       points outside the products still rest on random cycles there
     - ``make final_equiv`` in ``make signoff``, ``runs/rtl_comparison.rst``
   * - 22
     - One command for sign-off. Rebuilding the layout, the full sign-off run
       and the project's own checks take three make goals instead of
       ``make signoff`` alone.
     - fixed
     - ``make signoff``, run from a clean checkout in
       ``runs/signoff_release.rst``
   * - 23
     - Behaviour that the documents leave open. Mutants 96, 90 and 9 sit on a
       stop of tracking during a hold, on ``reg_rdata`` while ``reg_ack`` is
       low, and on the MBIST clock request held on, none of which the
       documents settle.
     - fixed: a stop ends every hold (the model follows the RTL);
       ``reg_rdata`` loads only as ``reg_ack`` rises and holds otherwise; the
       clocking section gives when each unit requests its clock and which
       gates are shut in idle
     - the ``page_switch`` run (stop and restart while channels 7 and 19 are
       held), the port monitor and the ``regmap`` run, the clock-rule checker
       in the extra sign-off bench (``idle``, ``mbist``, ``page_switch``) and in
       ``make -C tb bench``; ``runs/mutants.rst`` (the three mutants caught, 96.7%
       and 95.0%; at a release the extra bench does not count, so the MBIST
       request mutant survives there)
   * - 24
     - The faulty RAM of the MBIST bench. The bench's faulty two-port RAM
       takes the kit model's place only through the simulator's choice
       between two definitions of one module.
     - fixed in part: the sign-off configuration names the faulty model as the
       macro's model, so every simulation loads one definition. A force or
       bind from the bench into the kit's model, as asked, is refused by the
       sign-off's design check as reaching inside the design
     - the ``mbist`` run (``+cov_fault=1:200:9:1``), the faulty run of
       ``check_mbist``, ``runs/bench_fault_reset.rst``
   * - 25
     - A design change made for the simulator. The register map's clock gate
       is held open in reset so that a two-state simulation with no reset
       edge loads the reset values.
     - fixed in the bench: both resets start released with ``test_mode``
       high and are asserted before the first clock edge. The RTL term was
       taken out at the register bank change of release 1.1 (7379ba5, row 34)
     - every bench run, and ``regmap`` passing with the term taken out of a
       scratch copy of the RTL; ``runs/bench_fault_reset.rst``

Review of the floorplan change
------------------------------

The closure work changed the floorplan's plan (dump link in one room, room
shares, PRED facing the north-east room, for a while the NCO link on the north
edge, placement density and keep-outs). The changed part was reviewed once more,
from the statement of work and the architecture plan alone. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 46 22 28

   * - #
     - Finding
     - Status
     - Covered by
   * - 26
     - The NCO link on the north edge breaks the statement of work's target
       that the correlator links stand on the west edge, and the plan's pin
       counts.
     - fixed: the NCO link is back in the north-west room on the west edge
     - ``make floorplan_check`` (pin sides)
   * - 27
     - The vector registers do not sit between the lanes: placement puts their
       state words in the geometry room beside the predictor (gain and PHt
       stay beside the lanes), and the lane room is 1.7 shares instead of 2.
     - open: the placement was the same at ce9d1fb; keeping the registers in
       the lane room by a fence overflowed global route by 2,213 tracks. Timing
       is met at sign-off, so no added latency was needed; no check holds the
       lanes within 200 um of the registers
     - ``runs/closure.rst`` (Routing headroom), ``runs/floorplan_dataflow.rst``
   * - 28
     - PRED facing the north-east room and the predictor and NCO stage sharing
       a multiplier are not in the plan's floorplan and unit tables.
     - fixed in the specification's floorplan table and text; the shared
       multiplier is the RTL's and was already in the specification
     - the specification (Floorplan)
   * - 29
     - The description of the change said global route holds back 15%; the
       placement stage still sets 0.3 for the placer and the routing stage is
       not in the diff.
     - fixed in the record: global route measures its overflow at 0.15 and
       routes with none held back; the placer's own setting stays 0.3, which
       only steers its congestion estimate
     - ``build/flow/reports/9_route_overflow.txt``, ``runs/closure.rst``
   * - 30
     - The partial keep-outs and the 0.55 density are not in the plan, and a
       keep-out guides only global placement.
     - fixed: the keep-outs were taken out again (they gave no reliable gain);
       the density is in the specification's floorplan section
     - the specification (Floorplan), ``runs/runs.csv``
   * - 31
     - The whole dump link now enters one room, so the dumps of antennas 0 and
       1 run about 430 um south to their accumulators.
     - open as a risk: the run is inside the block and meets timing at
       sign-off; no congestion is left in the west column at 0.15; the RTL's
       register at the accumulator end was not checked
     - ``runs/closure.rst`` (congestion maps), the sign-off run
   * - 32
     - The plan's outline figures (core about 2,140 x 1,430 um, spine about
       530 um) are out of date, and the floorplan record does not hold the
       utilization to a band.
     - fixed in the specification (frozen outline, spine width); the
       utilization is held by ``make clock_checks``, not by the floorplan
       record
     - the specification (Floorplan), ``make clock_checks``
   * - 33
     - The RAM clock advance is now also set before the tree, and the ``clk``
       pin moved east with the north pins.
     - fixed: the advance before the tree is the same 1.0 ns that the tree
       builds and is recorded; the north pins are back over the whole spine
     - ``runs/closure.rst``, ``build/flow/reports/*_clock.txt`` (RAM advance)

Review of the register banks
----------------------------

The register map change moved the configuration words out of the register
port into four banks beside their units (the specification's Register banks
section). The proposal, which still had a fetch cycle with a read register in
every bank and two copies of ``EPOCH_SECONDS`` and of the channel enable bits,
was reviewed from the statement of work, the architecture plan, the
specification and the interface document, without the RTL. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - With the map gate's term for reset gone, a two-state simulation that
       starts in reset and never sees a reset edge leaves ``EPOCH_SECONDS``,
       ``POWER_REF``, ``VAR_CODE`` and ``VAR_CARRIER`` at zero, since the
       banks get neither a reset edge nor a clock edge.
     - high
     - none in the RTL: the term goes at this RTL change as row 25 asked. Every
       bank register is reset asynchronously, and the testbench asserts both
       resets after time zero with ``test_mode`` high, so every simulator sees
       the edge. Gate-level, four-state and silicon resets are unaffected
     - ``regmap`` (reset values read first), ``reset_x``, the register port
       unit bench (reset values while the map clock is stopped), the
       gate-level reset check
   * - 35
     - With the fetch cycle, a ``STATE`` write, a window command or a
       ``GEOMETRY`` access whose unit request still starts at commit would open
       the unit's gate one edge too early and lose the write.
     - medium
     - does not apply to the RTL as built: the fetch cycle was dropped (the
       first version did not fit the frozen outline), so an access keeps the
       cycles of release 1.0 and the requests still lead the unit access by
       four cycles from the execute cycle
     - ``regmap`` (``STATE`` write and read-back while stopped, the window on
       every macro, the geometry port), the unit bench's ``top_*`` runs
   * - 36
     - Registers that reset to one (17 bits now) have no reset-to-one scan
       flop in the plan's single flop type.
     - low
     - unchanged from release 1.0, where the same words reset the same way;
       synthesis maps them onto the one scan flop type
     - ``make final_equiv`` on the final netlist, the gate-level scan shift
       through every chain and the gate-level reset check
   * - 37
     - If the ``STATE`` select were a register loaded at the fetch edge, two
       reads of different ``STATE`` words in a row would return the first.
     - low
     - the select is decoded from the path's word address in the cycle that
       loads the read data, with no register of its own
     - the register port unit bench (reads of a state vector that changes
       every cycle), ``regmap``
   * - 38
     - The interface document gives the round trip as about 6 ``clk`` cycles,
       which the fetch cycle would make 7, and gives no outcome for a
       ``STATE`` read while the filter updates the state.
     - low
     - the round trip is unchanged without the fetch cycle; the interface
       document now has a row for a ``STATE`` read during epoch work (the
       word as it stands at one ``clk`` edge of the access)
     - the interface document (Where requests meet)
   * - 39
     - The change record named other run records by file instead of by title
       and section.
     - low
     - fixed in the record
     - the record (Register map beside its units)

Findings of the release 1.1 layout
----------------------------------

Found in the release 1.1 layout work by measurement and reasoning, not by a
review; each stays open where its status says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Since the flow reads the sign-off's Liberty revision, the tree builder
       picks larger clock buffers (810 ``buf_8`` and 199 ``buf_16`` against
       495 and 127), and full-load power rises to 38.237 mW, 4.9% above
       release 1.0.
     - medium
     - fixed in release 1.2: the tree is built by a plan on the sign-off's
       Liberty (finding 43); full-load power 34.490 mW
     - ``make check_power``, ``scripts/clock_power.py``,
       ``scripts/clock_tree.py``; ``runs/release_1_2.rst``
   * - 41
     - At the fast corner the flow reads hold up to 0.017 ns above sign-off,
       more than the 0.01 ns that the flow's hold margin of 0.06 ns keeps
       above the 0.05 ns that release 1.1 asks, so a later layout could read
       a few picoseconds under 0.05 ns at sign-off.
     - low
     - fixed in release 1.2: the hold margin is 0.07 ns; sign-off reads
       +0.081 ns, the flow +0.077 ns
     - ``make slack_compare`` (both modes, three corners);
       ``runs/release_1_2.rst``
   * - 42
     - A placement region that holds one unit to its room makes the placer
       fill the room it left with another unit (lane 0 moved into the
       geometry room when lane 1 and the filter control were held to the
       lane room), with thousands of tracks of overflow.
     - low
     - no region in the flow
     - ``regmap_g``, ``regmap_h``; ``runs/release_1_1.rst``

Findings of the release 1.2 layout
----------------------------------

Found in the release 1.2 layout work by measurement and reasoning, not by a
review; each stays open where its status says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Without a leaf slew the tree builder aims at the Liberty's own 84 ps
       and puts a ``buf_4`` to ``buf_16`` behind nearly every inferred clock
       gate, although each drives 3 to 6 flops that a ``buf_2`` serves.
     - medium
     - fixed: the specification's Clock tree plan; the tree stage gives the
       cells ``buf_1`` to ``buf_8`` and a leaf slew of 0.15 ns
     - ``scripts/clock_tree.py``, ``make check_power``;
       ``runs/release_1_2.rst`` (The clock tree against its plan)
   * - 44
     - The tree builder does not keep the plan's split of the insertion
       delay: it delays the root gates of short branches (their clock
       arrives at 0.98 to 1.81 ns, planned 0.6 ns), pads short branches
       with chains of ``buf_1`` and spends skew on setup paths, so the
       latest register sits at 2.941 ns of the 3.0 ns limit.
     - low
     - open: the stage checks the total only; a tree with ``buf_16`` on the
       trunk reached 2.743 ns for 1.08 mW more
     - ``make check_insertion`` (root gates reported);
       ``release_1_2_buf16``
   * - 45
     - With the delay cells allowed while the tree is built, the builder
       lengthened the tree to 3.098 ns at the tree stage.
     - low
     - fixed: the tree stage bars the delay cells while it builds the tree
       and lets the repairs after it use them
     - ``tree_no16_dly``; ``runs/release_1_2.rst``
   * - 46
     - The lane room of 1.7 shares holds about 170,000 um2 of cells at the
       placement density, less than the two lanes and the filter control
       (231,000 um2), so lane 1 went to the geometry room.
     - medium
     - fixed: the lane room takes 1.9 shares; 2.0 and 2.1 overflowed at the
       smaller rooms' mouths, regions for the lanes missed setup by 3.6 ns
     - ``lanes_regions``, ``lanes_21``, ``lanes_20``, ``lanes_19``;
       ``make unit_picture``, ``make unit_buses``
   * - 47
     - The routed layout has 77,351 cells, 468 more than release 1.1: the
       hold margin of 0.07 ns and the longer buffer trees of the filter
       control's nets to lanes that now stand apart.
     - low
     - open: listed as missed with three attempts
     - ``make breakdown``; ``runs/release_1_2.rst`` (Missed targets)
   * - 48
     - ``make slack_compare`` compared ``func`` at the slow and fast corners
       only.
     - low
     - fixed: both modes at the slow, typical and fast corners; the largest
       difference on a worst endpoint is 0.022 ns (slow hold)
     - ``make slack_compare``

Review of the release 1.3 ECO plan
----------------------------------

The plan's section on release 1.3 was reviewed by reading before the ECO was
built. Each finding has its failing case, the fix that the ECO carries and
the test or run that covers it; the status says what has run so far
(``runs/eco_power_floor.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Synthesis gives ``POWER_MIN`` its own clock gates, enabled by a write
       to 0x02C, and the written flags' gates get a new enable. An ECO that
       copies only D cones leaves a write to 0x02C without effect and lets a
       write to ``POWER_REF`` load both.
     - high
     - fixed in the ECO stage: ``scripts/eco_patch.py`` maps each gate of the
       new netlist to the layout's by the registers it clocks, copies the
       enable cone of each changed gate (44 written-flag gates) and adds the
       new gates (18) with their enables; new gates take ``scan_en`` as test
       enable. The script proves with z3 that its edits give all 832 target
       pins (registers' D and reset, gate enables) the new netlist's function
     - bench run ``regmap`` (0x02C and 0x020 to 0x028 in turn) on the
       patched RTL: passed. The sign-off's ``equiv`` and ``frozen`` on the
       layout of 69e2737 (eco_i, in part): passed; on the same layout the
       record and release runs passed in full, and the own proof of the final
       netlist against the patched RTL passed (``runs/signoff_release_1_3.rst``)
   * - E2
     - A leaf that drives eight sinks takes a ninth flop, or an added leaf
       buffer adds a level to a tree whose latest register is at 2.941 ns.
     - medium
     - fixed: free sinks are counted on the start database; each group of new
       gates hangs from one leaf buffer beside the driver of the net two
       levels above the neighbour's (hung directly they pushed old registers
       to 3.031 ns, on the neighbour's net the new ones to 3.002 ns); each new
       gate drives its flops through a buf_8
     - the sign-off's ``electrical`` and ``clocks`` passed on eco_i; the flow
       reads the latest register at 2.937 ns at its slow corner (release 1.2:
       2.941 ns); the own insertion check of the release run read the latest
       register at 2.953 ns of 3.0 ns: passed
   * - E3
     - During an overrun a slot kept and then overwritten by a sum below the
       floor keeps its flag.
     - medium
     - fixed in the RTL: every carrier-word write loads the flag with the
       keep bit
     - case ``floor_overrun`` in bench run ``overrun``, against the model:
       passed (three slot pairs withdrawn, four restored)
   * - E4
     - 97 new flops in the chains near the residual bank lengthen them by
       more than 2%.
     - medium
     - fixed: each new flop joins the nearest chain, and the chains are
       evened out at their ends by moving flops across chain boundaries,
       with only scan nets rewired; every chain keeps its last flop (moving
       chain ends broke logic that shared a chain end's path to
       ``scan_out``)
     - chains of 608 and 609 flops on eco_i (release 1.2: 601 and 602), within
       0.2% of each other; the gate-level scan shift through every chain on
       the ECO's layout (9,209 cells, 7,933 shifts): passed in the release
       run's own checks
   * - E5
     - Goals set from the patch alone are exceeded, since the router moves
       neighbouring nets and rerouted nets can break antenna rules.
     - low
     - the goals carry allowances (nets rerouted three times the changed
       nets, cells added half again the patch), antennas are repaired after
       each route of the ECO, and the repairs are held to the patch's cells
       and nets by ``dont_touch`` (on eco_9e5e17d they had put about 1,200
       buffers on old nets)
     - on eco_i every goal passed: cells added 3,664 (at most 4,500), removed
       2,165 (2,750), resized 0, moved 0, nets rerouted 10,875 (18,000);
       ``antenna`` passed on eco_g, and on eco_i in the record and release
       runs

Findings at the ports of release 1.3
------------------------------------

Found at the ports of release 1.3 against the interface document and the
specification. Each defect was mended in the RTL of release 1.4, which is laid
out afresh, and each has a run that fails on release 1.3's RTL and passes on
release 1.4's (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A core reset that falls in the capture window of a ``host_clk`` edge
       while the host waits for a read's acknowledge can split the host's
       flops, because the acknowledge synchronizer was cleared by the core
       reset. The port then hangs until a host reset.
     - high
     - each synchronizer is cleared by its own domain's reset alone in
       functional mode, so a reset reaches the other domain only as the
       handshake level falling through both stages; the sign-off's reset
       crossing entry names only the reset synchronizers' own flops
     - unit test ``test_core_reset_capture`` of the register port bench
       (every split forced for one edge); the sign-off's ``crossings`` check,
       which fails on release 1.3's netlist
   * - P2
     - The dump input judged enable, integration length and hold when a dump
       left the input queue, up to thousands of cycles after its transfer, so
       a reassigned channel's dump at the strobe's edge or one queued across
       the strobe was filtered, and a ``CHANNEL`` write reached dumps
       transferred before it.
     - high
     - each dump carries the enable, length and hold of its transfer edge in
       its queue entry; a hold that starts while it waits still drops it
     - bench run ``epoch_rules``: cases ``epoch_rules_dump_edge``,
       ``epoch_rules_dump_queued``, ``epoch_rules_channel_write_queued``
   * - P3
     - A channel disabled and enabled again while tracking kept a replica
       phase that had stopped while its NCO ran on, and its first sum added
       dumps from before the disable.
     - high
     - the NCO stage advances every channel's replica, enabled or not; a
       disable ends the sums in progress and the first dump after the enable
       starts a new sum
     - cases ``epoch_rules_enable_phase`` (replica phases read through the
       RAM window against the bench's correlator model) and
       ``epoch_rules_enable_sum``
   * - P4
     - NCO words whose last word is taken after an overrun strobe apply one
       strobe later than the replica advance assumed, and the hold of a
       reassigned channel ended on its antenna 3 word instead of the word
       marked last.
     - high
     - strobes between the work start and the word marked last are counted
       (k); each word is stored for k = 0 as it is sent, with its rate step
       kept in the prediction RAM, and the next work's catch-up adds k times
       the step before the predictor overwrites it; the hold ends from the
       word marked last
     - cases ``epoch_rules_late_words_phase`` and
       ``epoch_rules_late_words_hold``
   * - P5
     - The elapsed-epoch count m saturated at 65,535, so the epoch count,
       the time update and the replica advance lagged after a long overrun.
     - medium
     - m and the epoch count are 32-bit counts modulo 2^32; the status word's
       m field alone saturates, and the time update limits m to 2^31 - 1
     - case ``epoch_rules_long_overrun`` (66,000 overrun strobes)
   * - P6
     - The time update read ``EPOCH_SECONDS`` and ``PROCESS_NOISE`` live, so
       a write soon after the strobe changed the running work.
     - medium
     - the time update uses the predictor's captured ``EPOCH_SECONDS`` and a
       copy of ``PROCESS_NOISE`` captured at the work start
     - case ``epoch_rules_config_capture``

Review of the release 1.4 RTL
-----------------------------

The mended RTL was reviewed by working cases through it at the ports, with
simulations of its own, before the second layout. The review found these.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``nco_ready`` held low across a strobe before the word marked last,
       then a quiet port: the correction pass after the last word kept the
       predictor and NCO gates open, which the clock rules forbid ("clock
       rule: predictor gate open between works").
     - medium
     - the correction moves into the next work's catch-up, which runs
       before the predictor program while d is still in the prediction RAM;
       nothing runs after the word marked last
     - bench run ``epoch_rules`` with the clock rules bound (extra bench of
       the sign-off and CI); NCO unit bench (done within 4 cycles of the last
       word for every k)
   * - R2
     - A strobe sampled at the edge where ``track_enable`` rises started a
       work with E = 0 and the m of the previous session (header
       ``0000000000020200``), so E lagged the strobes for the whole session.
     - high
     - such a strobe is ignored, as one while tracking is stopped
       (interface document, Where requests meet)
     - bench run ``epoch_rules``; sequencer unit bench
   * - R3
     - A dump of a disabled channel opened all four accumulator gates while
       it waited at the head of the queue.
     - low
     - a dropped dump opens its own antenna's gate only
     - front-end unit bench (fails with the earlier expression)
   * - R4
     - The count of strobes that meet the NCO words stood in the top level on
       the root clock without enables, and the specification still listed
       the reset synchronizers that the register port no longer has.
     - low
     - the count moved into the sequencer with enables; the crossing text
       corrected
     - synthesis: every new flop but one start pulse is gated
