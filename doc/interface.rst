Attitude engine interface
=========================

This document gives what is seen at the ports and registers of ``attitude_engine``.
The arithmetic behind the values is in the specification (Number formats and
Algorithms). A testbench can be written from these two documents.

Ports
-----

Every input is captured in a register at its pin and every output leaves from a
register, except ``nco_ready`` and ``state_ready``, which act on the output
registers of their links in the same cycle (see Output links).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - north
     - core reset, active low, asynchronous assertion
   * - ``host_clk``
     - in
     - 1
     -
     - north
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - 1
     - host_clk
     - north
     - register port reset, active low, asynchronous assertion
   * - ``dump_valid``
     - in
     - 1
     - clk
     - west
     - dump word valid
   * - ``dump_data``
     - in
     - 104
     - clk
     - west
     - dump word
   * - ``dump_ready``
     - out
     - 1
     - clk
     - west
     - the block accepts a dump word at this edge
   * - ``nco_valid``
     - out
     - 1
     - clk
     - west
     - NCO word valid
   * - ``nco_data``
     - out
     - 72
     - clk
     - west
     - NCO word
   * - ``nco_ready``
     - in
     - 1
     - clk
     - west
     - the receiver takes the NCO word at this edge
   * - ``epoch_strobe``
     - in
     - 1
     - clk
     - north
     - one cycle high at each 1 ms epoch
   * - ``state_valid``
     - out
     - 1
     - clk
     - east
     - state beat valid
   * - ``state_data``
     - out
     - 64
     - clk
     - east
     - state beat
   * - ``state_ready``
     - in
     - 1
     - clk
     - east
     - the receiver takes the state beat at this edge
   * - ``reg_req``
     - in
     - 1
     - host_clk
     - north
     - register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - host_clk
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - host_clk
     - north
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - host_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - host_clk
     - north
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - host_clk
     - north
     - read data, loaded as ``reg_ack`` rises
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - north
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - north
     - scan chain inputs (chain 15 is on ``host_clk``)
   * - ``scan_out``
     - out
     - 16
     - both
     - north
     - scan chain outputs, low until the chains are stitched

Timing is signed off at the rated 137 MHz on ``clk`` and 50 MHz on
``host_clk``. Slower clocks are supported, with ``clk`` periods from 7.30 to
9.0 ns and ``host_clk`` periods from 20 to 60 ns in any combination. These
ranges are an estimate, since they are the periods seen to work in simulation
at the ports rather than limits derived from the design.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. With ``test_mode`` high the synchronizer output
follows the pin, so the tester controls every clear directly. Both resets must
be held high while ``scan_en`` is high. In test mode each pin also clears
registers of the other clock, and its timing is only constrained in functional
mode and in shift with the pins held.

Core reset alone (``rst_n`` low, ``host_rst_n`` high)
   Every ``clk`` register returns to its reset value: tracking stops, MBIST
   stops, the state, covariance window staging, configuration registers and
   status counters are cleared. RAM contents are kept but must be treated as
   undefined by firmware, except the geometry pages, which a reset does not
   touch, and the covariance. A reset during the filter abandons the work with
   some covariance elements updated and others not, so firmware reloads the
   covariance after a core reset that met epoch work. ``dump_ready``,
   ``nco_valid`` and ``state_valid`` are low during the reset and in the first
   cycle after it. A register request that the host holds through a core reset
   is acknowledged after the reset and performed once. An acknowledge can still
   rise at one of the first three ``host_clk`` edges after ``rst_n`` falls. It
   belongs to an access that the core completed before the reset, so its read
   data are valid, and a register that it wrote returns to its reset value with
   the others. A core reset that starts while ``reg_req`` is high must last at
   least three ``host_clk`` cycles, so that the core cannot take such an access
   again after the reset. In test mode the pin also clears the acknowledge
   synchronizer, and no acknowledge rises during a core reset.

Host reset alone (``host_rst_n`` low, ``rst_n`` high)
   The host side handshake returns to idle and ``reg_ack`` goes low. A request
   whose level the core side has not yet captured is cancelled. A request that
   the core side has already captured is performed with its original address
   and data, and its acknowledge is dropped. After the reset the host side
   accepts no new request until it has seen the core side acknowledge low.
   Core registers, tracking and links are not affected.

Dump link
---------

A transfer happens at a rising ``clk`` edge with ``dump_valid`` and
``dump_ready`` both high. A word is taken only at a transfer, so the correlator
may lower ``dump_valid`` before one. ``dump_ready`` is a registered output.
It is low during reset, while tracking is stopped and while MBIST runs, and goes low for
back-pressure when the accumulators' input queue is nearly full. The block never
loses a word that was transferred.

.. list-table:: Dump word
   :header-rows: 1

   * - Bits
     - Field
   * - 103
     - ``bit_edge``: first dump of a navigation data bit
   * - 102:101
     - antenna (0 to 3)
   * - 100:96
     - channel (0 to 31)
   * - 95:80
     - early I
   * - 79:64
     - early Q
   * - 63:48
     - prompt I
   * - 47:32
     - prompt Q
   * - 31:16
     - late I
   * - 15:0
     - late Q

The correlator values are signed 16-bit numbers. A dump for a channel that is
not enabled, or whose satellite has changed at a page switch, is accepted and
dropped. The enable, the integration length and the hold that apply to a dump
are those at the ``clk`` edge of its transfer, even when the dump then waits in
the input queue. After a page switch that changes its satellite, a channel
drops dumps until the second strobe after its new NCO words have been sent, or
until tracking is stopped.

Output links
------------

The NCO link and the state link are valid/ready links. A transfer happens at a
rising ``clk`` edge with valid and ready both high. Once valid is high, the word
and valid are held until the transfer, so a receiver may lower ready for any
number of cycles. ``nco_ready`` and ``state_ready`` are used in the same cycle
to load the next word into the output register, so back-to-back transfers occur
with ready held high and no beat is repeated.

.. list-table:: NCO word
   :header-rows: 1

   * - Bits
     - Field
   * - 71
     - ``last``: final word of the epoch
   * - 70:69
     - antenna
   * - 68:64
     - channel
   * - 63:32
     - code rate, metres per epoch, signed Q12.20
   * - 31:0
     - carrier rate, metres per epoch, signed Q12.20

One NCO word is sent for each enabled channel and each antenna at the end of an
epoch's work, in order of channel, then antenna. ``last`` is set on the final
word. An epoch with no enabled channel sends no NCO word.

.. list-table:: State beats, eight per epoch
   :header-rows: 1

   * - Beat
     - Bits 63:32
     - Bits 31:0
   * - 0
     - epoch count
     - status word
   * - 1
     - state 1
     - state 0
   * - 2
     - state 3
     - state 2
   * - 3
     - state 5
     - state 4
   * - 4
     - state 7
     - state 6
   * - 5
     - state 9
     - state 8
   * - 6
     - state 11
     - state 10
   * - 7
     - state 13
     - state 12

.. list-table:: Status word in beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - scalar updates applied in this epoch (0 to 256)
   * - 9
     - set when m > 1, that is when an overrun happened before this epoch's
       work
   * - 10
     - active geometry page
   * - 15:11
     - zero
   * - 31:16
     - m, the epochs covered by the time update (1, or more after an
       overrun), saturated at 0xFFFF. After a longer overrun the full m is the
       step of the epoch count in bits 63:32.

The state numbering and formats are in the specification (State vector).

Register port
-------------

The register port is a four-phase handshake on ``host_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access in the core domain and raises ``reg_ack``. The host then
lowers ``reg_req``, and the block lowers ``reg_ack``. The host must hold all
request inputs until it sees ``reg_ack`` high, and raises no new request until
it has seen ``reg_ack`` low. A round trip takes about 4 ``host_clk`` and 6 ``clk``
cycles when the target is free.

``reg_rdata`` is loaded only at the ``host_clk`` edge that raises ``reg_ack``,
and keeps its value at every other edge, through a reset of either domain. After
a read it holds the read data until the next acknowledge, so the host may take
the data at any time before it starts another access. A write loads the value
that a read of the same address would have returned just before the write,
which is zero for write-only and unmapped addresses, and zero for ``GEOMETRY``.
Before the first acknowledge after power-up ``reg_rdata`` is undefined.

Reads of unmapped addresses return zero, and writes to them and to read-only
registers are ignored. Bits that the table does not name read as zero and
ignore writes. All registers reset to zero unless the table gives a value.

A strobe, a link transfer or the release of the core reset shows in
``STATUS``, ``OVERRUN_COUNT``, ``EPOCH_COUNT`` and ``PAGE_CONTROL`` within 8
``clk`` cycles, so a read that reaches the core sooner may return the value from
before it. The 8 cycles are an estimate, being the most seen in simulation at
the ports.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5654_4C01
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``track_enable``. A write of 1 is ignored while MBIST runs.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 tracking, 1 epoch work busy, 2 overrun (sticky), 3 window error
       (sticky), 4 MBIST busy, 5 MBIST done, 6 MBIST fail, 7 page pending,
       8 active page
   * - 0x00C
     - ``STATUS_CLEAR``
     - WO
     - write 1 to bit 2 to clear overrun and ``OVERRUN_COUNT``, to bit 3 to
       clear window error
   * - 0x010
     - ``OVERRUN_COUNT``
     - RO
     - missed epochs, 16 bits, saturating
   * - 0x014
     - ``EPOCH_COUNT``
     - RO
     - epoch count E of the state header being sent or sent last. It loads E
       when the work starts its state output, a few cycles before beat 0 is
       valid, and reads 0 from a tracking enable until then.
   * - 0x018
     - ``PAGE_CONTROL``
     - RW
     - write 1 to bit 0 to mark the inactive page ready (a write with bit 0 at
       0 has no effect); reads bit 0 pending, bit 1 active page
   * - 0x01C
     - ``EPOCH_SECONDS``
     - RW
     - epoch length in seconds, unsigned Q0.32, reset 0x0041_8937 (1 ms)
   * - 0x020
     - ``POWER_REF``
     - RW
     - prompt power at which the variances apply unscaled, reset 0x0000_1000
   * - 0x024
     - ``VAR_CODE``
     - RW
     - code variance, square metres, Q8.24, reset 0x0100_0000 (1.0)
   * - 0x028
     - ``VAR_CARRIER``
     - RW
     - carrier variance, square metres, Q8.24, reset 0x0000_01A3 (2.5e-5)
   * - 0x02C
     - ``POWER_MIN``
     - RW
     - prompt power floor, unsigned, same units as ``POWER_REF``, reset 0
       (nothing gated). A sum whose prompt power Pp is below the floor of its
       buffer writes its residual words but gives no measurement: it is not
       applied and not counted. Captured when a buffer opens, as
       ``POWER_REF`` is. Release 1.3; in earlier releases the address is
       unmapped and reads zero
   * - 0x030 to 0x050
     - ``BASELINE[0..8]``
     - RW
     - antenna 1, 2 and 3 body-frame baselines, x, y, z each, metres, Q12.20
   * - 0x060 to 0x094
     - ``PROCESS_NOISE[0..13]``
     - RW
     - added to each diagonal covariance element per epoch, Q8.24
   * - 0x0A0 to 0x0D4
     - ``STATE[0..13]``
     - RW
     - the state vector; writes are ignored while tracking
   * - 0x100 to 0x17C
     - ``CHANNEL[0..31]``
     - RW
     - bits 4:0 integration length in ms (0 reads as written and acts as 1,
       values above 20 act as 20), bit 8 enable
   * - 0x180
     - ``MBIST_CONTROL``
     - WO
     - write 1 to bit 0 to start; ignored while tracking or while MBIST runs
   * - 0x184
     - ``MBIST_STATUS``
     - RO
     - bit 0 busy, 1 done, 2 fail, bits 26:16 fail mask by macro number
   * - 0x188 to 0x1B0
     - ``MBIST_FAIL[0..10]``
     - RO
     - bits 7:0 first failing address, bit 8 valid, bit 9 port B
   * - 0x1C0
     - ``WINDOW_SELECT``
     - RW
     - bits 3:0 macro number, bits 15:8 word address
   * - 0x1C4
     - ``WINDOW_DATA_LO``
     - RW
     - bits 31:0 of the window word
   * - 0x1C8
     - ``WINDOW_DATA_HI``
     - RW
     - bits 63:32 of the window word (bits 47:32 for 48-bit macros). After a
       window read the bits above the macro's width read as zero, bits 31:16
       for the accumulator RAMs and the whole register for the covariance RAMs.
   * - 0x1CC
     - ``WINDOW_COMMAND``
     - WO
     - write 1 to write the data registers to the selected word, 2 to read the
       word into them. Any other value does nothing. A command for a macro
       number above 10 is not performed and sets window error.
   * - 0x800 to 0xBFC
     - ``GEOMETRY``
     - RW
     - the inactive geometry page, 128 words of 64 bits; address bit 2 selects
       the upper half. A write of the lower half is staged and a write of the
       upper half writes the whole word, taking the last staged lower half
       whichever word that was written for. The staging register is cleared by
       a core reset and kept through a host reset. A read returns the RAM
       word's half.

Macro numbers: 0 to 3 accumulator RAMs, 4 and 5 covariance RAMs of lanes 0 and
1 (6 for a third lane is then shifted up), 6 prediction RAM, 7 NCO RAM, 8
geometry RAM, 9 and 10 residual buffers. With two lanes the numbers are 0 to 10
as listed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write to ``BASELINE``, ``PROCESS_NOISE``, ``POWER_REF``, ``VAR_*``
       or ``EPOCH_SECONDS`` while epoch work runs
     - The new value is taken at the next work start. The running work uses the
       values captured at its start. ``BASELINE``, ``PROCESS_NOISE`` and
       ``EPOCH_SECONDS`` are captured at the third ``clk`` edge after the
       strobe's edge, so a write performed at that edge or later waits for the
       next work.
   * - ``POWER_MIN`` write while epoch work runs
     - The buffer that is open keeps the floor captured when it opened. The new
       value applies to sums of the buffer that opens at the next work start,
       and reads back at once.
   * - ``POWER_MIN`` write in the first cycle after a reset ends
     - After a core reset the register is 0 and the write is performed like any
       other once the access reaches the core. After a host reset the access is
       performed once; the register keeps the value it had before the host
       reset.
   * - Core reset alone in mid-traffic
     - ``POWER_MIN`` returns to 0, with every other core register, and the
       captured floors return to 0.
   * - Host reset alone in mid-traffic
     - ``POWER_MIN`` keeps its value, as every core register does.
   * - ``POWER_MIN`` write during MBIST
     - Performed: the register bank is not a macro under test. The floor is
       captured when tracking next opens a buffer.
   * - ``POWER_MIN`` write during an overrun
     - The open buffer keeps its floor, since the buffers do not swap. Each sum
       that the open buffer takes again during the overrun loads its flag with
       its own keep bit, so a sum below the floor withdraws the earlier
       measurement of the same slots.
   * - ``CHANNEL[n]`` write while tracking
     - Takes effect from the channel's next dump transferred after the write is
       performed. A change of integration length applies to the sum in
       progress. A disable ends the sums in progress without a result, and
       the first dump after the channel is enabled again starts a new sum.
       An enabled channel gets NCO words from the next work start. Its replica
       phases have followed its NCO at the rates sent last, so firmware loads
       the NCO RAM words of every channel that it may enable before it enables
       tracking (specification, NCO stage).
   * - ``STATE`` write while tracking
     - Ignored.
   * - ``STATE`` read while epoch work runs
     - Returns the word as it stands at one ``clk`` edge of the access, which
       may be before or after the filter's correction of it.
   * - Window command while tracking or MBIST runs
     - Not performed; sets window error. The acknowledge is still given.
   * - Window command while tracking is stopped
     - Performed. A read returns the word as stored.
   * - ``GEOMETRY`` write while the inactive page is pending
     - Ignored; sets window error.
   * - ``GEOMETRY`` access while MBIST runs
     - Not performed; sets window error. A read returns zero. The acknowledge
       is still given.
   * - ``GEOMETRY`` access while the predictor or filter reads the RAM
     - The functional read has priority. The access waits for a free cycle and
       is then performed, so only its acknowledge is delayed.
   * - ``MBIST_CONTROL`` start while tracking
     - Ignored.
   * - ``CONTROL.track_enable`` set while MBIST runs
     - Ignored.
   * - ``CONTROL.track_enable`` cleared while epoch work runs
     - The residual flags clear, so the filter stops after the update in
       progress. The work still sends its state beats, whose header counts the
       updates made, and its NCO words. ``STATUS`` bits 0 and 1 stay 1 until
       the work has ended, although ``CONTROL`` already reads 0, and until
       then ``STATE`` writes are ignored, window commands are refused with
       window error and an MBIST start is ignored. Firmware waits for both
       bits to fall before it reloads.
   * - Epoch strobe while MBIST runs, or while tracking is stopped
     - Ignored.
   * - Epoch strobe sampled at the ``clk`` edge where ``CONTROL.track_enable``
       rises
     - Ignored, as a strobe while tracking is stopped. The first work starts at
       the next strobe, with E = 1 and m = 1.
   * - Epoch strobe while epoch work runs (overrun)
     - Overrun status set, ``OVERRUN_COUNT`` incremented, the work in progress
       completes, the buffers do not swap, and the next strobe after the work
       ends starts work whose time update covers every elapsed epoch.
   * - ``nco_ready`` or ``state_ready`` low across a strobe
     - The epoch's work is not complete, so the strobe is an overrun.
   * - Dump accepted a few cycles before a strobe
     - Its result is written to the buffer that was open when the dump was
       accepted, and the filter waits for it before its first update.
   * - ``PAGE_CONTROL`` ready while epoch work runs
     - The page switches between the filter's end and the predictor's start of
       the next epoch's work that starts after the mark, never during a filter.
   * - Host reset during a transfer
     - See Resets. The outcome is the original access or none.
   * - Core reset during a transfer
     - See Resets. The access is performed once after the core leaves reset.
   * - Core reset during epoch work
     - The work is abandoned. Links go idle. Partly sent NCO or state frames are
       not completed.
