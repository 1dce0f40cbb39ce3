Design review
=============

The plan was reviewed by reading it against the requirements and the kit's SRAM
and cell data, and later by a second reading of the plan alone. Each finding
below gives the case that fails, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that shows
it. Runs are listed in ``runs/`` once they exist.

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
     - ``model/schedule.py`` totals in the specification; ``FIGURE
       filter_cycles`` of ``full_load`` against the 40,000-cycle goal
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
     - ``mbist``; gate-level MBIST pass and fail runs in ``runs/gatesim.rst``;
       timing of a BIST read path in ``runs/bist_read_path.rst``
   * - 6
     - Sixteen chains split by clock cannot be balanced within 2% when one
       clock has about 100 flops.
     - medium
     - Fifteen ``clk`` chains balanced within 2%, the ``host_clk`` flops in
       the sixteenth.
     - floorplan and scan check in CI; scan shift simulation of every chain in
       ``runs/gatesim.rst``
   * - 7
     - SRAM data and mask hold is 1.05 to 1.1 ns at the slow corner. With the
       RAM clock only 0.5 ns early about 1,200 pins miss hold by 0.26 ns.
     - medium
     - RAM clock pins about 1.0 ns ahead of their registers.
     - hold at every corner in ``runs/signoff_first.rst``; RAM clock advance
       in ``runs/clock_checks.rst``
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
     - ``model/check_model.py``; every ``full_load`` state beat against the
       model
   * - 11
     - The replica was driven by rates alone, so a position correction never
       moved it, and the same code error was measured and applied every
       epoch.
     - high
     - The NCO stage keeps each replica's phase and adds the difference
       between predicted and replica phase to the next rate.
     - closed-loop scenario of the model; NCO words of ``full_load``
   * - 12
     - With ``nco_ready`` and ``state_ready`` registered at their pins, a
       beat taken at one edge was still shown valid in the next cycle and a
       ready receiver took it twice.
     - high
     - Both ready inputs act on their link's output register in the same
       cycle. All other ports stay registered.
     - link monitors with random ready patterns in ``full_load`` and
       ``overrun``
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
     - ``host_reset`` and ``core_reset``; the register port unit test
