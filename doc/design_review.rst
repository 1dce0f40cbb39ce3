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

Each of these findings gets a record in ``runs/`` once it is fixed at its
cause, with the cause, the fix, the figures before and after, and what was not
checked. The status and the covering run are filled in as each record lands.

.. list-table::
   :header-rows: 1
   :widths: 4 56 10 30

   * - #
     - Finding
     - Status
     - Covered by
   * - 16
     - Flow and sign-off disagree at the slow corner. The flow extracts with
       the nominal wire capacitance while sign-off reads the slow corner with
       more, so the routed ECO repairs setup to a wide margin to cover the
       difference.
     - open
     - none yet
   * - 17
     - The layout grows 31% after synthesis. Hold buffers, clock buffers and
       rebuffers add about a third to the synthesized cells, and the hold
       margin meant for the RAM inputs is applied at every endpoint.
     - open
     - none yet
   * - 18
     - No routing headroom. Global route overflows at the mouth of the east
       room between the geometry and prediction RAMs and in the strip west of
       the accumulator RAMs unless no tracks are held back, which leaves no
       room for a later ECO.
     - open
     - none yet
   * - 19
     - Floorplan against the data flow. The README's picture shows wires but
       no units, so it cannot show whether the floorplan follows the data
       flow, and buses may cross the die without need.
     - open
     - none yet
   * - 20
     - Tool commands outside ``tools/``. Some layout scripts in ``flow/`` use
       commands that only the layout tool has, where OpenROAD's commands or a
       hook in ``tools/`` should stand.
     - open
     - none yet
   * - 21
     - Incomplete proof of the final netlist. The RTL comparison leaves
       compare points in the lane multipliers to random cycles.
     - open
     - none yet
   * - 22
     - One command for sign-off. Rebuilding the layout, the full sign-off run
       and the project's own checks take three make goals instead of
       ``make signoff`` alone.
     - open
     - none yet
   * - 23
     - Behaviour that the documents leave open. Mutants 96, 90 and 9 sit on a
       stop of tracking during a hold, on ``reg_rdata`` while ``reg_ack`` is
       low, and on the MBIST clock request held on, none of which the
       documents settle.
     - open
     - none yet
   * - 24
     - The faulty RAM of the MBIST bench. The bench's faulty two-port RAM
       takes the kit model's place only through the simulator's choice
       between two definitions of one module.
     - open
     - none yet
   * - 25
     - A design change made for the simulator. The register map's clock gate
       is held open in reset so that a two-state simulation with no reset
       edge loads the reset values.
     - open
     - none yet

A change of the floorplan's plan gets a fresh review of the changed part, from
the requirements and the plan alone, and its findings are added to this table.
