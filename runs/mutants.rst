Mutants that survived the testbench
===================================

The sign-off's mutation check passed its bars, but four mutants of its draw survived every
testbench run. We looked at each against the specification and the interface. One breaks a
documented MBIST result and is now caught by the ``mbist`` run. The other three change nothing
that the documents define, and the reasons are given below instead of a test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 7 (all)
     - ``mbist_collar.sv:65``, odd bits of compare group 0 on port A of the lane 1 covariance
       RAM never flagged
     - survived
     - caught by ``test=mbist,cov_fault=1:200:9:1``
   * - 9 (all)
     - ``attitude_engine.sv:279``, MBIST clock request stuck at 1
     - survived
     - survives, no documented difference
   * - 90 (control)
     - ``register_host.sv:55``, ``reg_rdata`` load condition inverted
     - survived
     - survives, no documented difference
   * - 106 (control)
     - ``filter_engine.sv:181``, ``newton_step_q == 3'd4`` stuck at 1 in ``apply_empty``
     - survived
     - survives, equivalent

Mutant 7: a fault in an odd bit of the lane 1 covariance RAM
------------------------------------------------------------

In the sign-off's netlist the mutant sits in the port A compare of group 0 (bits 15 to 0) of
macro 5. A faulty odd bit there is not flagged in the port A pass. The specification has
both ports of a two-port macro tested, port A first, and each collar keeps the first failing
address and its port. So a stuck cell must be reported at port A, and with the mutant it is
reported only in the port B pass, with bit 9 of ``MBIST_FAIL[5]`` set.

The kit's RAM models have no faults, and no input reaches the data that the collar reads while
MBIST runs, so the bench now brings its own model of the two-port RAM
(``tb/faulty_sram_2p_256x32.sv``). It wraps the kit's behavioural core, and with
``+cov_fault=LANE:WORD:BIT:VALUE`` one bit of one word of that lane's bank reads as VALUE on
both ports. The ``mbist`` run is given ``+cov_fault=1:200:9:1`` (bit 9 of word 200 stuck at 1,
a word that tracking never uses), and both of its MBIST runs must now report macro 5 alone,
with ``MBIST_STATUS`` reading ``0x0020_0006`` and ``MBIST_FAIL[5]`` reading ``0x1C8`` (valid,
port A, word 200). Every other macro must still pass. The option and the model's file are added
to ``design.json``. The sign-off takes the bench's model in place of the kit's, because the
bench's file list defines the module.

On the mutant the run fails with::

    BENCH FAIL at 91395.0 ns: first run: MBIST_FAIL[5]: read 000003c8 from 19c, expected 000001c8 (mask 000003ff)

We saw this twice: in a scratch worktree of 64face4 with the port A compare of group 0 left
without its odd bits, and on the sign-off's own mutated netlist with ``+signoff_mutant=7``,
built with the new bench. Without the mutant both passed.

Mutant 9: the MBIST clock request stuck at 1
--------------------------------------------

The gate of the MBIST controller's clock then never closes. The controller holds every register
while idle (phase, element, address and the result flags keep their values and the bus outputs
load zero), so the extra edges change nothing there. The one difference is that the start from
``MBIST_CONTROL`` is seen one ``clk`` cycle earlier, because the gate no longer has to open
first. The whole run then moves one cycle earlier and keeps its length. A probe in a scratch
build gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Start command
     - Busy rises
     - Busy falls
     - Busy cycles
   * - unmutated
     - 1000
     - 1002
     - 12281
     - 11,279
   * - mutant 9
     - 1000
     - 1001
     - 12280
     - 11,279

The specification fixes the busy time (11,279 cycles), which both meet, but neither document
gives the delay from the ``MBIST_CONTROL`` write to busy. The shift shows only in a register
read whose core cycle lands on the first or the last cycle of the run, so a test would check
the RTL's latency rather than a documented one. If the team wants that latency fixed, the interface
has to state it first.

Mutant 90: ``reg_rdata`` loaded in every host cycle but the acknowledge
-----------------------------------------------------------------------

With the condition inverted, ``reg_rdata`` follows the core's read register one host cycle
behind, except in the cycle that raises ``reg_ack``. The core loads that register in the same
``clk`` edge that raises its acknowledge level (or earlier, for window and geometry reads), and
holds it until it performs the next request. That request can only start after the host has
lowered its request level, which happens with ``reg_ack`` rising. The synchronized acknowledge
reaches the host two host edges after the core's edge, so in the host cycle before ``reg_ack``
rises the mutant has already loaded the final value, and it reloads the same value while
``reg_ack`` stays high. A core reset clears the acknowledge synchronizer at once, so no
acknowledge follows a change that the reset could cause, and the read register itself has no
reset. The difference is thus only while ``reg_ack`` is low, where ``reg_rdata`` now changes up
to a few cycles before the acknowledge and also after writes.

The interface defines ``reg_rdata`` only while ``reg_ack`` is high. A probe sampled
``reg_rdata`` at every falling ``host_clk`` edge in all twelve runs. The values seen while
``reg_ack`` was high were the same on the mutant as unmutated, in every run (for example 1,934
acknowledged values in ``full_load``), while ``reg_rdata`` changed with ``reg_ack`` low 26 to
3,243 times per run on the mutant and at most once without it. A check that ``reg_rdata`` holds
between reads would test the RTL's choice, so none was added. If the interface is to promise
that ``reg_rdata`` holds the last read until the next acknowledge, the port monitor can check it.

Mutant 106: the Newton step term of ``apply_empty`` stuck at 1
--------------------------------------------------------------

``apply_empty`` is read only in ``update_finished``, together with ``update_active_q`` and
``decided_q``, and it matters only when the update is not skipped. In that case every lane's
K queue is empty only once the lane has planned its last K product. Each lane's queue is
refilled at the start of every update, in the same cycle that clears the Newton step count, and
a K product can be planned only when y is ready, which needs the step count at 4. The count
stops at 4, because a further Newton step needs a count other than 4, and only the start of the
next update, the final phase or a new time update clears it, each of which also ends the update
or refills the queues. So whenever the other terms of ``update_finished`` hold, the step count
is 4 and the mutant changes no signal at all. A probe of this invariant found no violation in
any of the twelve runs, over 4,976 finished updates. The sign-off's proof did not settle it
within its time limit, because the invariant spans a whole update.

What was run
------------

All on 64face4 with the new bench and the simulator that the sign-off uses: the ``mbist`` run
with and without mutant 7 in the worktree and on the sign-off's mutated netlist, all twelve runs
with each of the four mutants and without one in a scratch build with probes, and the sign-off's
design and bench checks on the repository, which passed. The full mutation check was not run
again, so the new count of caught mutants is not yet known.

Survivors after the clock gating change
---------------------------------------

A later draw of the mutation check again passed its bars, but two of its mutants survived. Both
sit in logic that the clock gating rewrote (see "Clock gating for the power ratios"): the residual
buffers' written flags, now loaded per buffer as one bank, and the dump input's hold counts, now
loaded as one bank through ``hold_next``. Neither gets a new check. Mutant 5 is equivalent at the
ports, and mutant 96 changes what a stop does to a hold, which the documents leave open and the
reference model treats as the mutant does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 5 (all)
     - ``residual_buffer.sv:143``, ``open_buffer`` stuck at 1 in the held-channel clear of
       buffer 1
     - survived
     - survives, equivalent
   * - 96 (control)
     - ``dump_input.sv:160``, ``track_enable`` stuck at 0 as the condition that clears
       ``hold_next``
     - survived
     - survives, no documented difference

Mutant 5: held flags of buffer 1 cleared while it is closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The term ``open_buffer == 1'(b) && held_pairs[p]`` clears a held channel's flags in the open
buffer. With ``open_buffer`` stuck at 1 in the term of buffer 1, a held channel's flags in
buffer 1 are cleared whether buffer 1 is open or closed. Buffer 0 keeps its own term. The same
stuck value in buffer 0's term would be caught, because it stops the clear of the open buffer
at a switch: ``page_switch`` switches in the work of strobe 2 with buffer 0 open, and a scratch
build with the value forced in both terms, or in buffer 0's alone, fails with::

    BENCH FAIL at 1358398.6 ns: state beat 24 (frame 3 beat 0): expected 0000000400010458, seen 0000000400010460

(96 updates in the work of strobe 3 where the model has 88, because channel 7's results from
before the switch stay flagged.)

The extra clear in buffer 1 never reaches the filter. A hold starts only at a page switch, which
comes after the filter's end, so by then the filter has scanned the closed buffer of that work
for the last time. While the channel is held, no flag of it is set in either buffer: its pending
sums are cleared, its dumps are dropped, and the discriminator drops its results. A result that
reaches the write port in the first held cycle is tagged with the open buffer, whose clear wins,
since the filter has already waited for every result tagged with the closed one. The flags that
the mutant can clear are therefore only those in the buffer that was closed when the hold
started. The filter has already read them, and the next swap opens that buffer and clears them
anyway. Every buffer that closes later in the hold was open since its start and holds no flag
of the channel. A stop clears both buffers. The filter thus reads the same flags in every work,
and only the flag registers of buffer 1 differ, from the switch to the next swap.

A probe in a scratch build counted the cycles in which buffer 1 was closed and held a flag of a
held channel, which are exactly the cycles in which the mutant changes a register. It found
32,521 cycles in ``page_switch`` (the flags of channel 7 at all four antennas, from the switch
in the work of strobe 2 to the swap of strobe 3) and 11,629 cycles in ``corner_cases``, one
stretch each, none in the other ten runs, and none while the filter was scanning. With only
buffer 1's term mutated, all twelve runs pass.

Mutant 96: hold counts kept over a stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the clear, a stop leaves every hold count as it was, because strobes are ignored while
tracking is stopped. After a restart the channel stays held for the strobes it had left, or until
the second strobe after its next NCO words if it was still waiting for them. Its dumps are dropped
meanwhile and the work after the restart has fewer updates. Unmutated, the stop ends the hold and
the channel's dumps count from the restart. The difference therefore shows in the state beats
and NCO words after a restart, but only when tracking stops while a channel is held, which no run
does.

Neither document says what a stop does to a hold. The specification (Geometry pages) and the
interface (Dump link) drop a reassigned channel's dumps until the second strobe after its new
NCO words, the specification counts every strobe while tracking, and the interface ignores a
strobe while tracking is stopped. Read literally, a stop suspends a hold rather than ending it,
which is what the mutant does. The reference model does the same: enabling tracking clears its
sums and both buffers but keeps its table of holds, and a strobe while stopped is not counted.
A check built from the model would thus fail the unmutated RTL, and a check of the RTL's
behaviour would test a choice that the documents do not make and the model contradicts, so none
was added. The specification should settle the point. If a stop is to end every hold, the model
needs the same change, and the case generator can then give ``page_switch`` a stop and restart
while channel 7 is held.

Two probes confirmed the difference. In a scratch bench, ``page_switch`` was stopped 3,000 cycles
after strobe 3, with channel 7 held and its count at 1, and restarted 200 cycles later.

.. list-table::
   :header-rows: 1

   * - Channel 7 hold count
     - Before the stop
     - Stopped
     - Restarted
   * - unmutated
     - 1
     - 0
     - 0
   * - mutant 96
     - 1
     - 1
     - 1

The model, given a hold of 1 and then a stop, a strobe and a restart, still held the channel
with 1 strobe left.

What was run
~~~~~~~~~~~~

All on 0faf5ff with the sign-off's simulator. ``signoff run signoff/attitude_engine.toml --only
design,bench -j 4`` passed on the repository (14 of 14 design items, 16 of 16 bench items), and
the same bench checks on scratch copies of the RTL gave: mutant 96 and mutant 5 in buffer 1's
term pass every run, and the stuck value in both terms or in buffer 0's term fails
``page_switch``. The probes read internal signals, which the sign-off's design check rejects,
so they ran only in scratch builds and are not part of the bench. The mutation check itself was
not run again.

Behaviour settled for three survivors
-------------------------------------

The draw on 52ba719 (the RTL of 9003fb2) passed its bars, 28 of 30 and 17 of 20 caught, with
five survivors. Mutants 5 and 107 (106 above) are the equivalent ones argued earlier. The other
three sat on behaviour that neither document settled, so we settled each in the specification
or the interface, made the reference model follow where it was concerned, and tested what was
settled. This draw numbers the MBIST clock request 10 (9 above).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 10 (all)
     - ``attitude_engine.sv:288``, MBIST clock request stuck at 1
     - survived
     - caught by the clock rules, extra bench run ``test=mbist``
   * - 90 (control)
     - ``register_host.sv:55``, ``reg_rdata`` load condition inverted
     - survived
     - caught by ``test=regmap`` (port monitor)
   * - 96 (control)
     - ``dump_input.sv:160``, ``track_enable`` stuck at 0 in the clear of ``hold_next``,
       channel 19
     - survived
     - caught by ``test=page_switch``
   * - 5 (all)
     - ``residual_buffer.sv:143``, see above
     - survived
     - survives, equivalent
   * - 107 (control)
     - ``filter_engine.sv:181``, see above
     - survived
     - survives, equivalent

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control logic
     - Survivors
   * - before, ``build/so_mut_before``
     - 93.3% (28 of 30)
     - 85.0% (17 of 20)
     - 5, 10, 90, 96, 107
   * - after, ``build/so_mut_after``
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - 5, 107

The sign-off notes that the main bench alone catches 93.3% and 95.0%, which is what binds at a
release, because mutant 10 is caught only by the extra bench described below.

Mutant 96: a stop during a hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Geometry pages) now says that a stop of tracking ends every hold, which is
what the RTL does and what firmware would expect of a restart, since it loads the NCO words
again anyway. It also says how firmware restarts: the epoch count starts again at 0, so the
reference epochs of the active page move back by the epochs that the count loses. The
interface's dump link adds "or until tracking is stopped". The reference model now clears its
holds at a stop, and its self-test checks that a held channel's dump is taken after a stop, a
strobe and a restart.

The mutant in this draw is not the one argued above. Yosys unrolls the loop over the channels,
and the mutant sits in channel 19's copy, where ``track_enable`` stuck at 0 takes the clearing
branch at every load. Channel 19 is then never held, and it survived because no case reassigned
channel 19. The stop question is real all the same, so the test covers both.

Case ``page_switch`` now enables channel 19 beside channels 0 to 11 and reassigns it with
channel 7. Tracking stops in epoch 3, after the work of strobe 3, while both channels have one
strobe of hold left. Strobe 4 comes while tracking is stopped, and in epoch 4 the generator's
firmware writes (469 of them) move the page's reference epochs back by 5, load the NCO words
with the phases at strobe 6, and enable tracking. The work of strobe 5 must then apply all 104
updates. The bench waits until ``STATUS`` shows the work ended before it writes the stop,
because a stop clears the residual buffers' flags, and it reads the strobe missed while stopped
from ``stopped_strobes`` in ``meta.txt``. On the mutant, with the sign-off's netlist and
``+signoff_mutant=96``::

    BENCH FAIL at 1365406.6 ns: state beat 24 (frame 3 beat 0): expected 0000000400010458, seen 0000000400010460

(96 updates in the work of strobe 3 where the model has 88, because channel 19 is not held.)
With a scratch copy of the RTL in which a stop keeps every hold count::

    BENCH FAIL at 2015011.7 ns: state beat 32 (frame 4 beat 0): expected 0000000100010468, seen 0000000100010458

(88 updates after the restart, because the held channels still drop their dumps.)

Mutant 90: ``reg_rdata`` while ``reg_ack`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface (Register port) now says that ``reg_rdata`` loads only at the ``host_clk`` edge
that raises ``reg_ack`` and keeps its value at every other edge, through a reset of either
domain. After a read it holds the read data until the next acknowledge. A write loads what a
read of the same address would have returned just before it, and zero for write-only,
unmapped and ``GEOMETRY`` addresses. These are the RTL's choices: the core loads its read
register in the execute step of every access. The model does not cover the port's cycles, so
it did not change.

The port monitor now checks ``reg_rdata`` in every host cycle of every run, allowing a change
only in the sample where ``reg_ack`` has just risen, or where a host reset has just cleared an
acknowledge raised at the same edge. The ``regmap`` run checks the value of each write's
acknowledge for every plain register (both passes), the read-only registers, unmapped
addresses and ``GEOMETRY`` writes. On the mutant the monitor fails at once::

    BENCH FAIL at 263.0 ns: reg_rdata changed from ffffffff to 56544c01 with no acknowledge rising

and with a scratch RTL whose writes leave the read register alone, the write check fails::

    BENCH FAIL at 24155.0 ns: plain register: write of 01c acknowledged with reg_rdata 00000000, expected 00418937

Mutant 10: the MBIST clock request held on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Clocking and power) now says when the predictor, lanes, vector registers,
NCO stage and state output request their clocks, so that their gates are shut from 8 cycles
after the last NCO word of a work until the next strobe, that MBIST requests its clock from the
start write to the end of its run (11,281 cycles), and that every root gate but the register
map's is shut once tracking is stopped and no work or MBIST run is left.

No port shows a root gate's enable, and the sign-off's design check refuses a main bench that
binds into the design (here an earlier form of the probe)::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/root_gates.svh:40 bind sg13g2_slgcp_1

So ``tb/clock_rules.sv`` binds a probe into every instance of the gate cell, which reports the
fifteen root gates by their instance names, and a checker into ``attitude_engine``, which
follows the ports and fails the run with ``$fatal`` when a rule breaks. It runs as an extra
bench of the sign-off (the main bench plus this file; runs ``idle``, ``mbist`` and
``page_switch``) and through ``make -C tb bench TEST=NAME`` in the simulator. An extra bench
counts for coverage and mutants but not at a release, where mutant 10 counts as a survivor
again. A copy of the checker that counted its checks found 174,739 idle cycles checked in
``idle``, 134,686 cycles between works and 31,597 stopped cycles in ``page_switch``, and the
MBIST gate open for 11,281 cycles per run.

On the mutant the gate is open from reset, and every run of the extra bench fails::

    BENCH FAIL at 109.5 ns: clock rule: MBIST gate opened with no start
    [110000] %Fatal: clock_rules.sv:104: Assertion failed in attitude_engine_tb.dut.u_clock_rules.broken: clock rule: MBIST gate opened with no start

A scratch RTL with a request held on by a plusarg failed the other rules in Verilator and in the
simulator: the predictor's request in ``page_switch`` ("predictor gate open between works") and
in ``idle``, the residual buffers' in ``idle`` ("residual buffers gate open while idle") and the
register map's in ``regmap`` ("register map gate open with no register access"). The simulator
exits with status 1 on the ``$fatal``, and ``make -C tb bench`` fails on that status or on any
``BENCH FAIL`` line.

What was run, and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the ``verif`` branch: ``signoff run signoff/attitude_engine.toml --only mutants`` before and
after, ``--only lock,design,bench,coverage,mutants`` at the end (all pass, lines 99.1% and
branches 97.4%, also by the main bench alone), ``make -C model check``, the four unit
benches, ``make -C tb reset-x``, and ``make -C tb bench`` for ``idle``, ``regmap``, ``mbist``
and ``page_switch``. The project's test suite now runs the last three of these as well. The fault runs
used scratch copies of the RTL outside the repository and the sign-off's mutated netlist. The
runs in Verilator on the scratch RTL used an earlier form of the checker that raised
``$error``; the ``$fatal`` form was run on the mutant by the sign-off and on the scratch RTL in
the simulator.

Not checked: the clock rules at gate level (the power runs list their own bench files, and the
sign-off's gate-level runs were not part of these checks), the accumulators' and
discriminator's gates during tracking (their work follows each dump, so they are checked only
once tracking has stopped), and the dump input's gate during tracking. While the ``before``
draw ran, the ``page_switch`` files were replaced for about 20 seconds; no mutant's verdict
came from ``page_switch`` in that draw, and its five survivors are the ones named in the
earlier sections.

Release 1.3: mutant 98, operands of lane 0 loaded while idle
------------------------------------------------------------

The record run of release 1.3 (the ECO configuration's sign-off on a clean clone of a3e6b88)
drew the same mutants as release 1.2's draw in the unchanged modules and passed its bars
(all 93.3%, control 90.0%). Mutants 5 and 106 survived as before. A third survived there and
was not seen in the earlier draws:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
     - Now
   * - 98 (control)
     - ``vector_registers.sv:328``, ``valid_next[0]`` stuck at 1 as the load condition of lane
       0's operand registers (``operand_a``, ``operand_b``, ``a_from_ram``, ``ram_zero``,
       ``write_add``)
     - survived (record run); in the function run of the patched copy ``build/so_eco_fn``,
       which ran beside other work, it was not listed as a survivor
     - survives, equivalent; no test can catch it

The mutant makes lane 0's five operand registers load in every cycle instead of only with a
valid operation. In a cycle with a valid operation both designs load the same values. In
the other cycles the mutant loads the defaults of the planning logic (zeros, ``add_next`` 0),
where the design holds the last values. ``operand_valid[0]`` is loaded from the same
``valid_next[0]`` on the same edge (line 321, not part of the mutant), so the two designs'
operand registers differ only in cycles in which ``operand_valid[0]`` is 0. The five
registers go nowhere but to lane 0 (``filter_engine.sv``, the lane's ports ``a_in``,
``b_in``, ``a_from_ram_in``, ``ram_zero_in`` and ``write_add_in``), and in
``filter_lane.sv``:

- ``a_in``, ``b_in``, ``a_from_ram_in`` and ``ram_zero_in`` are read only under
  ``if (operand_valid_in)`` (lines 166 to 169; ``ram_read`` on line 142 is read only there);
- ``write_add_in`` enters the three-stage shift ``write_add_q`` (line 171), whose last stage
  is read only by ``difference`` (line 201), which reaches only ``write_data_q`` and only under
  ``write_back_q[2]`` (line 257). ``write_back_q`` shifts ``operand_valid_in &&
  write_back_in`` (line 160) in step with ``write_add_q``, so whenever ``difference`` is
  written, ``write_add_q[2]`` was taken in a cycle with ``operand_valid_in`` at 1, where both
  designs agree. ``write_back_q`` is reset; ``write_add_q`` is not and needs no reset.

So no register other than the five, and no output, ever differs: the mutant is equivalent,
and the sign-off's proof, which gets about a minute for each mutant, left it undecided in
the record run. The bars do not need the mutant, and no test was added, since no input can
make it fail.

``make mutant_proofs`` (``checks/mutants/operand_hold.py``, also a step of ``make test``)
proves the lane's part of this with Yosys's SAT solver, in about two seconds: two copies of
``filter_lane`` with the covariance RAM cut out (its outputs shared, its input pins compared)
and the reset held off get the same inputs but for the five operands, which the second copy
takes from free inputs whenever ``operand_valid_in`` is 0. With every flop equal but
``write_add_q``, whose stages must agree only where ``write_back_q`` is set, one step keeps
that invariant and gives equal outputs and RAM pins (43 flops; 29 outputs and RAM pins). That
``operand_valid[0]`` and the five registers reach nothing but lane 0 is read from the RTL, as
above. The check fails unless a control, the same proof with ``a_in`` free in every cycle, is
refuted, and it was seen to fail (2026-12-25) on a scratch copy of the RTL whose ``a_q`` loads
in every cycle, and with ``write_add_in`` free in every cycle as the control's input (refuted,
as it must be). Undefined constants read as 0 in both copies; the proof is of the RTL in
``rtl/``, which the patch leaves unchanged for these two files.

Test-mode resets of the register port: mutants 21 and 27
--------------------------------------------------------

The draw on 661b1a1 passed its bars with four survivors. Mutants 5 and 107 are the equivalent
ones argued above. The other two sit in the test-mode terms of the resets, where no run of the
bench drove the host reset pin with ``test_mode`` high (``core_reset`` does so only for
``rst_n``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
   * - 27 (all)
     - ``reset_sync.sv:20``, pin A1 of ``u_host_reset.u_bypass`` stuck at 1
     - survived
     - caught by ``test=regmap_floor``
   * - 21 (all)
     - ``register_port.sv:83``, ``test_mode`` stuck at 0 in ``!test_mode`` of
       ``req_clear_n``
     - survived
     - survives, no difference at the ports; caught by the register port unit bench

Mutant 27: the host pin ignored in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With A1 stuck at 1 the host reset stays released for as long as ``test_mode`` is high. The pin
still clears the core's request synchronizer through ``req_clear_n``, but the host side keeps
its state, ``req_level`` and ``reg_ack``. The interface (Resets) says that with ``test_mode``
high the reset follows its pin, and that a host reset returns the handshake to idle with
``reg_ack`` low, so this breaks a documented outcome.

The ``regmap_floor`` run now ends with eight host resets in test mode, one at each host cycle
of a write to ``BASELINE[3]``, with ``reg_req`` lowered at the reset and a read in the first
host cycle after it. ``reg_ack`` must be low in the cycle after the pin falls (the port monitor
also checks it at every falling ``host_clk`` edge of the reset), the read must return the new
value or, if no acknowledge was seen, the old one, and at least one reset must meet a raised
acknowledge. It adds 4.7 us to the run (198.8 us before). The same case runs alone as
``test=regmap_test_mode_host_reset``. On the RTL, 5 of the 8 writes are performed and 2 resets
meet ``reg_ack`` high. On a scratch copy of the RTL with A1 of the host instance tied high::

    BENCH FAIL at 201003.0 ns: reg_ack not low during host reset
    BENCH FAIL at 201535.0 ns: test mode: reg_ack 1 in a host reset 5 cycles into a write

Mutant 21: the request synchronizer cleared by the core reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` stuck at 0 inside ``!test_mode`` the term is always true, so
``req_clear_n`` is ``rst_n`` in both modes. Functional mode is unchanged. In test mode the host
pin no longer clears the core's request synchronizer. Its own domain's ``req_level`` still
falls at once, so a level already in the synchronizer reaches the core one or two ``clk`` edges
later, and the core takes the request during the reset and performs it with the held address
and data. The design cancels that request. A request taken before the reset is performed in
both, and a reset that lasts two ``clk`` edges leaves both synchronizers empty. Later accesses
return the same data, and only the first one after the reset may wait a few cycles longer on the
mutant, while the core finishes the request it took.

The interface cancels a request that the core side has not yet captured and performs one that it
has, and the ``host_reset`` run accepts either outcome. Where the capture lies within a round
trip is not documented (a round trip takes "about" 4 ``host_clk`` and 6 ``clk`` cycles), and in
test mode the pin's path to the other clock's registers is not timed (interface, Resets), so the
design itself may see the clear any number of ``clk`` edges late. The mutant looks at the ports
like the design with a late clear. The new ``regmap_floor`` case shows this: on a scratch copy
with the mutant it passes, and only the write met by the reset 2 host cycles in is performed
where the RTL cancels it.

The register port unit bench (``tests/unit/infra/register_port_tb.sv``) now checks the clear
itself. After its functional host resets it sets ``test_mode`` and drops the host pin at 12
half-cycle steps of ``clk`` from the rise of ``req_level``, twice. The request synchronizer must
read 0 right after the pin falls, the core must take no request while the pin is low, and
the write must land exactly when the core took it before the reset. The six seeds met the level
in the synchronizer in 4 to 9 of their 24 resets. The bad input ``bad_register_req_clear``
forces ``req_clear_n`` to the core reset, as the mutant does, and fails. A scratch copy of the
RTL with the mutant fails ``register_seed1`` with 38 errors, the first ones::

    test mode: the core took a request during a host reset (step 1, level in the synchronizer)
    test mode: host reset at step 1: 1c0 reads 0000460c, expected 0000b903 (write not taken before the reset)
    test mode: request synchronizer not cleared by the host reset pin (step 3)

If the interface is to promise that no request is taken during a host reset in test mode, as it
does for the acknowledge during a core reset, a port test still cannot see it, because the bench
does not know when the core takes a request.

What was run
~~~~~~~~~~~~

All on 9e5cb29 with the changes above. ``signoff run signoff/attitude_engine.toml --only
design,bench -j 4`` passed (14 of 14 design items, 16 of 16 bench items, ``regmap_floor`` ending
at 203.4 us), and the mutation check was run again on the same tree:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control logic
     - Survivors
   * - before, on 661b1a1
     - 86.7%
     - 95.0%
     - 5, 21, 27, 107
   * - after, on 9e5cb29 with the new case
     - 90.0%
     - 95.0%
     - 5, 21, 107

In the run after, mutant 27 was caught by ``test=regmap_floor`` on the sign-off's mutated
netlist with the same two messages as on the scratch copy. The infra unit benches passed in the
simulator (17 runs, 11 bad inputs caught), and ``regmap_floor`` and
``regmap_test_mode_host_reset`` passed with ``make -C tb bench``. The scratch copies of the
RTL were built outside the repository. Not checked: the test-mode resets at gate level, since
capture (``test_mode`` high, ``scan_en`` low) has no timing mode, and the unit bench's new case
only at the six seeds of the ``register_seed`` runs.

A fault outside the draw: rotated baselines kept valid through MBIST
--------------------------------------------------------------------

In ``rtl/geometry_predictor.sv`` the flag ``rotated_valid`` says that the
prediction RAM's words of the rotated baselines (words 128 + 4 a + k) hold a
prediction's result. It is cleared at reset and in every cycle of an MBIST
run, set when the predictor has rotated the last angle, and rows of antennas
1 to 3 take their attitude entries from those words only while it is set.
The one-line fault at line 1057, ``rotated_valid <= 1'b1`` where the design
has ``1'b0`` under ``if (mbist_busy)``, marks the words valid after every
MBIST run. Rows computed between that run and the next prediction then take
attitude entries from what MBIST left in the words (the checkerboard
background) or from what the window wrote there since, where the
specification (Measurement rows) has them zero from a reset or MBIST until
the first prediction.

No run saw it, because a row is computed only for an update and no run made
an update between an MBIST run and a prediction. Every vector case's first
work has no update, since no dump arrives before the first strobe
(``tests/cases/README.rst``); the ``mbist`` run's epoch after MBIST has no
channel; and ``power_floor`` runs MBIST before a case of that kind.

Case ``epoch_rules_mbist_rows`` (``tb/epoch_rule_tests.svh``, in run
``epoch_rules``, also runnable alone) gives the first work of a session
updates of every antenna. Each of its three sessions writes the set-up of
case ``partial_load`` without its enable, writes each antenna's baseline
into its rotated words through the window, enables tracking and sends the
case's 48 first-interval dumps before the first strobe:

- reference: from a reset;
- after MBIST: from a reset, one work without channels (its prediction sets
  the flag), a stop and an MBIST run without a fault;
- after a prediction: the same without the MBIST run.

The first work after MBIST must send the reference's eight beats. The
reference must make updates (it makes 96), and its attitude states must
equal those of the model's first work of ``partial_load``, which has the
same set-up and time update and no update: with zero attitude entries and a
prior without attitude cross terms the updates leave the attitude alone. The
session after a prediction must send the same header and different states,
since there the window's words do reach the rows (specification,
Measurement rows); this shows that the case sees the attitude entries. The
MBIST session makes a prediction before its MBIST run, so the case also
fails when the clear is lost rather than inverted.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=epoch_rules_mbist_rows``
   * - design
     - ``BENCH PASS``: the first work after MBIST sent the reference's beats
       (96 updates); after a prediction the rotated words changed 7 of 7
       state beats
   * - line 1057 set to ``1'b1`` (the fault)
     - ``BENCH FAIL``: first work after MBIST: beat 1 is
       ``ffffad470000528e`` after MBIST, ``ffffa7f90000581b`` from a reset
       (7 beats differ)
   * - line 1057 deleted
     - ``BENCH FAIL``, the same message
   * - reset value at line 1049 set to ``1'b1``
     - ``BENCH FAIL``: attitude states ``ffffad470000528e 0004d2a2`` from a
       reset, the model's first work gives ``ffffa7f90000581b 0004d720``; the
       beats after MBIST differ from the reference's; the session after a
       prediction does not differ from the reference

What was run
~~~~~~~~~~~~

On 19aa23e, ``make -C tb bench TEST=epoch_rules_mbist_rows`` (four-state
simulator, clock rules bound) on the RTL and on three scratch copies of the
repository outside it, each with one of the changes above. The case adds
1.27 ms of simulated time to ``epoch_rules``, which now ends at 3.70 ms
(watchdog 12 ms). The fault is not in the sign-off's mutation draw
(``mutants/mutants.csv`` of the run below names geometry_predictor.sv lines
314, 497, 879 and 1152 only), so the draw's figures do not measure it.

``signoff run signoff/attitude_engine.toml --only
lock,design,bench,coverage,mutants -j 12`` on 19aa23e passed every check it
ran: bench 16 of 16 items, the twelve runs taking 37.4 s of simulator time
together (``--only design,bench`` on a8ef951, before the case, gave 35.8 s,
the first beside two other simulations, the second beside a layout build); coverage 99.2% of lines and 97.6% of
branches; mutants 90.0% of the general draw and 95.0% of the control draw by
the design's own bench, survivors 5, 21 and 107, and mutant 9 caught only by
the extra bench with the clock rules bound (``epoch_rules_late_words_gates``),
so the own bench's figures count it among the misses.

At 16a7721 (the case and these records), ``make signoff THREADS=8
SIGNOFF_JOBS=12`` in a clean clone with an empty ``HOME`` found every layout
stage's inputs unchanged (DEF a4fb1f1e) and ran the sign-off from 21:00 to
23:14 UTC on 2026-12-26. It ended in ``SIGNOFF PASS`` with every own check
passing. The new case passed in the bench and, inside ``epoch_rules``, on the
synthesized and the final netlist from all four starts; the twelve runs took
38.5 s of simulator time together. Excerpt of ``build/signoff_run.log``::

    PASS  bench        16 of 16 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 3239 s
    PASS  gatesim      24 of 24 items passed, 4252 s
    PASS  mutants      2 of 2 items passed, 4830 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 7052 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS attitude_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: SIGNOFF PASS and every own check passed

A CI dry run of 16a7721 (``env HOME= sh .ci/run`` on a clean clone, at low
priority beside that sign-off's last checks) passed 14 of 14 steps.
