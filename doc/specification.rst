Attitude engine specification
=============================

The attitude engine is the vector tracking core of a four-antenna GNSS compass
receiver. Every 1 ms epoch it takes one correlator dump per antenna and
channel, integrates the dumps coherently, forms code and carrier-phase errors,
and runs sequential scalar Kalman updates on a 14-state filter. It then sends
code and carrier rates back to the correlator bank and the state to the
navigation processor. Firmware configures it and loads line-of-sight
assistance once a second through a register port on its own clock.

The block is one flat level, ``attitude_engine``, in IHP SG13G2 at 137 MHz.
Ports, link words and registers are given in the interface document.

State vector
------------

.. list-table::
   :header-rows: 1

   * - Index
     - State
     - Unit
   * - 0, 1, 2
     - roll, pitch, heading
     - rad
   * - 3, 4, 5
     - roll, pitch and heading rate
     - rad/s
   * - 6, 7, 8
     - position x, y, z in the local level frame, from a reference point
     - m
   * - 9, 10, 11
     - velocity x, y, z
     - m/s
   * - 12
     - clock bias
     - m
   * - 13
     - clock drift
     - m/s

States 0 to 2, 6 to 8 and 12 are level states. Each has a derivative state
(3 to 5, 9 to 11 and 13), written g(i) below. Derivative states have no g.

Number formats
--------------

All values are two's complement. Qm.n has m integer bits including the sign
and n fraction bits. Every result below is saturated to its format; rounding
is "add half an LSB, then shift right arithmetically" (round half up) unless
truncation is stated. Truncation is an arithmetic shift right, which rounds
towards minus infinity. Products and sums of products are exact until the one
rounding that the text names, so the order in which a unit adds its products
never changes a result.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - state x, correction dx
     - Q12.20 in the state's unit
   * - covariance element P
     - Q8.24
   * - measurement row h
     - Q4.28
   * - residual r, innovation nu
     - Q12.20 m
   * - variance R, innovation variance S, P h
     - Q8.24
   * - gain K
     - Q8.24
   * - reciprocal mantissa y
     - unsigned Q2.30, at most 1.0
   * - line of sight e (x, y, z)
     - Q2.30
   * - sine and cosine
     - Q2.30
   * - baseline b, rotated baseline r
     - Q12.20 m
   * - range, predicted phase, replica phase
     - Q12.20 m, modulo 4096 m (wraps)
   * - range rate, code and carrier rate, geometric rate
     - Q12.20 m per epoch
   * - range acceleration
     - signed, 2^-40 m per epoch squared
   * - time step dt
     - unsigned Q8.24 s, at most 0x7FFF_FFFF
   * - ``EPOCH_SECONDS`` (T)
     - unsigned Q0.32 s
   * - accumulated sum
     - 24-bit signed, saturating
   * - carrier angle (CORDIC)
     - signed, 2^-32 cycle

Phases wrap: a sum that gives a range or a phase, and the difference of two
phases, is taken modulo 2^32 LSB and is never saturated. Rates, states and
covariance elements saturate.

Constants: carrier wavelength ``LAMBDA`` = round(0.190293673 x 2^20) = 199,537
in Q12.20 m; half chip ``HALF_CHIP`` = round(146.5261 x 2^20) = 153,643,752 in
Q12.20 m (one chip is 293.0522 m).

Both CORDIC units use one arctangent table, a_i = round(atan(2^-i) / (2 pi) x
2^32) in 2^-32 cycle. The discriminator uses entries 0 to 15, the predictor 0
to 23:

.. list-table::
   :header-rows: 1

   * - i
     - a_i
     - i
     - a_i
     - i
     - a_i
   * - 0
     - 536,870,912
     - 8
     - 2,670,163
     - 16
     - 10,430
   * - 1
     - 316,933,406
     - 9
     - 1,335,087
     - 17
     - 5,215
   * - 2
     - 167,458,907
     - 10
     - 667,544
     - 18
     - 2,608
   * - 3
     - 85,004,756
     - 11
     - 333,772
     - 19
     - 1,304
   * - 4
     - 42,667,331
     - 12
     - 166,886
     - 20
     - 652
   * - 5
     - 21,354,465
     - 13
     - 83,443
     - 21
     - 326
   * - 6
     - 10,679,838
     - 14
     - 41,722
     - 22
     - 163
   * - 7
     - 5,340,245
     - 15
     - 20,861
     - 23
     - 81

Epoch schedule
--------------

An epoch runs from one strobe to the next. Dumps arrive during the epoch and are
accumulated. A dump transferred at the ``clk`` edge that samples the strobe
still belongs to the epoch that the strobe closes, and a dump transferred at any
later edge belongs to the new epoch. The same rule decides how a dump is
handled. It is dropped or counted with its channel's enable, integration length
and hold as they stand at the edge where it was transferred, so a dump
transferred at the strobe's own edge still sees the hold of the epoch that the
strobe closes. The dump keeps them while it waits in the input queue, however
long that takes. A hold that starts while a dump waits still drops it, because
the hold drops the channel's sums in progress.

When a channel's integration ends, the discriminator writes two measurements
per antenna (code and carrier) into the open residual buffer and sets each
slot's written flag. The slot number is ``{antenna[1:0], channel[4:0], type}``,
with type 0 for code and 1 for carrier.

At a strobe, when tracking is enabled, MBIST is idle and no work is running, the
sequencer starts the epoch's work:

1. The residual buffers swap. The newly opened buffer's flags are cleared. The
   number of elapsed epochs m is 1 plus the overruns since the last start.
2. The filter waits until every discriminator result tagged with the closed
   buffer has been written.
3. Time update over m epochs.
4. One scalar update for each flagged slot of the closed buffer, in slot order.
5. The eight state beats are sent. While they are sent, and only when m is
   not 1, the NCO stage advances the replica phases over the missed epochs
   (the catch-up, see NCO stage).
6. If a page is pending, the geometry pages switch (see Geometry pages).
7. The predictor computes the rotated baselines and, for every enabled channel
   and antenna, the predicted phase and geometric rate.
8. The NCO stage computes and sends the NCO words and advances the replica
   phases.

The work ends when the last NCO word has been taken. A strobe during the work
is an overrun: it is counted, the buffers do not swap, and the open buffer
keeps collecting, each slot holding its newest measurement. A strobe sampled at
any of the four edges after the edge that takes the last NCO word is still an
overrun, and one sampled at the fifth edge or later starts work. With no
enabled channel there is no NCO word, and the work ends once the NCO stage has
advanced the replicas of all 32 channels, 1,181 cycles after the last state
beat when m = 1 and 2,593 cycles after it when m = 2.

Enabling tracking opens the residual buffer that is not open (buffer 1 after a
core reset), clears its flags and captures ``POWER_REF``, ``VAR_CODE``,
``VAR_CARRIER`` and ``POWER_MIN`` for it, as a work start does. The first
epoch's sums go to that buffer with those values.

The epoch count E advances by m at each work start. It starts at 0 when tracking
is enabled. Predictions made at the end of the work refer to epoch E + 1. A
strobe sampled at the edge where tracking is enabled is ignored, as one while
tracking is stopped, so the first work of a session starts with E = 1 and
m = 1.

Neither m nor E saturates. Both are 32-bit counts modulo 2^32, and an m of 0,
reached after 2^32 - 1 overruns, stands for 2^32. For example, 66,000 overruns
at E = 2 give m = 66,001 and E = 0x0001_01D3 at the next start. Only
``OVERRUN_COUNT`` and the m field of the status word stop at 0xFFFF.

Filter cycles
~~~~~~~~~~~~~

Each lane multiplier takes one operation per cycle. In every cycle the filter
control plans one operation per lane, taking the first class in the order
below whose next operation is ready, and the model (``model/schedule.py``)
replays the same rules, so that the cycle counts of the RTL and the model agree
exactly. An operation planned in cycle t has its RAM address registered in
t + 2, its read data and operands in the lane's input registers in t + 4 and its
product in t + 6, and the product reaches the filter control in t + 7. A
covariance element is written back in t + 7, five cycles after its read.

.. list-table::
   :header-rows: 1

   * - Class
     - Operation
     - Ready when
   * - Newton (last lane)
     - M x y, then y x (2^31 - t), twice
     - 10 cycles after the last S product, then every 5 cycles
   * - K
     - PHt_i x y
     - y known and all P h products summed
   * - P
     - K_i x PHt_j, element read and written back
     - K_i known (6 cycles after its product)
   * - S
     - h_j x PHt_j
     - P h products of the row states summed (7 cycles after the last)
   * - P h, row states
     - P_ij x h_j for i with h_i non-zero
     - update start
   * - dx of the previous update
     - K_i x nu
     - update start
   * - nu
     - dx_j x h_j, subtracted from r
     - 6 cycles after the last dx product
   * - P h, other states
     - P_ij x h_j for the other i
     - update start

Each lane forms its P h products row by row, the level states first and then
their derivatives, each row in address order, and sums every row in a register of
its own. At the last product of a row the lane's partial sum is queued, and the
partial sums of a row are added in one cycle once every lane with products for
that row has delivered, so PHt_i is readable from the ninth cycle after its last
product is planned. Each lane queues at most LANES partial sums, which the model
checks for every row pattern.

The next update starts in the cycle after every operation of the current one is
planned and its sums have taken their last products, once the row of its slot is
loaded. The row of the next slot is requested as soon as
the last operation that reads h has selected its operands, which leaves more
than the predictor's row latency. The elements that hold two level states are
written back first, because they are the only ones that the next update reads
in its first cycles. After the last update every lane forms its share of that
update's dx, and x_i += dx_i is then formed one state per cycle on the lane that
holds dx_i (dx_i x 2^24 through its multiplier, rounded back).

The correction dx is kept in spare words of the covariance RAMs, dx_i at address
112 + i of one lane, and that lane forms every product that reads or updates it.
With two lanes, lane 0 holds dx for states 0, 2, 3, 5, 6, 9 and 12 and lane 1 for
the others, so that both row patterns give each lane its share of the nu products.
With one or three lanes, dx_i is held by lane i mod LANES. A word that has not been
written since the filter started reads as zero, which clears dx at each start.

With two lanes an update takes the cycles below (offsets from its first cycle,
rows of antenna 0 in brackets):

.. list-table::
   :header-rows: 1

   * - Operations
     - Cycles
   * - P h, row states
     - 0 to 24 (0 to 7)
   * - S
     - 31 to 34 (14 to 15)
   * - Newton steps
     - 44 to 59 (25 to 40)
   * - K
     - 71 to 77 (49 to 55)
   * - P
     - 78 to 130 (56 to 108)
   * - next update
     - 132 (110)

At full load (256 updates, 64 of them with antenna 0 rows) the model gives:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Time update
     - Update (antenna 0, others)
     - Strobe to first state beat
     - Budget
   * - 1
     - 251
     - 194 to 208, 256
     - 62,751
     - 66,000
   * - 2
     - 135
     - 107 to 110, 132
     - 32,559
     - 36,640
   * - 3
     - 105
     - 87, 98
     - 24,530
     - 26,000

A total counts the ``clk`` edges from the edge that samples the strobe to the
edge before which beat 0 is first valid, which is the first edge that could
take the beat.
These totals include 5 cycles from the strobe to the filter start and 4 from
the filter's done to the first state beat. The two-lane total leaves 4,081
cycles (11%) of the plan's 36,640 and 7,441 of the 40,000-cycle limit. The
filter RTL takes exactly the model's cycles, which its unit test checks for one
to three lanes.

In a light epoch the total depends on where the flagged slots lie. The slot
scan looks at one slot per cycle from the filter's start and stops at a flagged
slot until its row can be requested. An update starts at the earliest 18 cycles
after its row request, and never before the time update has ended. The filter
ends only once the scan has passed slot 255. With two lanes the model gives
288 cycles for an epoch with no flagged slot, and for one flagged sum (its code and carrier slots)
from 405 cycles (antenna 0, channel 31) to 574 (antenna 3, channel 31).

Accumulators
------------

There is one accumulator RAM per antenna, and one sequencer in the dump input
works on all four through a shared RAM port, one operation at a time. Each RAM
keeps its own read register at the macro. The RAM word at address ``{tap[1:0],
channel[4:0]}`` holds ``{Q[23:0], I[23:0]}`` of one tap (0 early, 1 prompt, 2
late). Per antenna and channel there is an integration count and a pending flag.
The count is held in bits 4:0 of the channel's tap 3 word, and every write of
the count (after a dump, at a close and in the sweep) writes the word's other
bits as zero. A closed sum writes it back as zero. When tracking starts, a
sweep writes a zero count for every
channel into all four RAMs at once, one channel per cycle, before the first dump
is taken, and a hold does the same for the held channels. A channel's next dump
waits until its closed sum has been read, so one sum per channel is enough and
the upper half of the RAM (addresses 128 to 255) is unused.

A dump for an enabled channel is handled as follows:

1. If ``bit_edge`` is set and the count is not zero, the sum in progress is
   closed early.
2. If the count is zero the three taps are written with the dump (sign extended),
   otherwise they are added with saturation.
3. The count increments. When it reaches or passes the channel's integration
   length, the sum is closed, so a sum whose count already reaches a newly
   written, smaller length closes at its next dump.

Closing a sum marks it pending for the discriminator with the tag of the
residual buffer that was open when the dump that closed it was accepted. For a
sum closed by the count this is its last dump, and for one closed early by
``bit_edge`` it is the bit-edge dump, so that a result is never tagged with a
buffer that the filter has already read. The count returns to zero.

A disable ends the channel's sums in progress without a result, and the first
dump after the channel is enabled again starts a new sum. The dump input keeps
one restart flag per channel, which is set while the channel is disabled and
goes with the channel's next dump that is counted. Instead of reading its
count, that dump writes a zero count into all four RAMs at once, so every
antenna of the channel starts afresh. A closed sum that is still pending is
read as usual.

The sequencer works on the dump at the head of the dump queue and releases it in
its last cycle, so the dump word is not copied. A dump takes eight RAM cycles:
the count and the three taps are read, then the taps and the count are written.
Dumps of different antennas are thus taken one after the other, at most one per
eight cycles, which is far above the link's rate of one dump per antenna and
channel and epoch. Between dumps the discriminator's read of a pending sum is
served first. A dump for a channel whose last sum is still pending waits at the
head of the queue, which holds back the dump link. With one dump per channel and
epoch this does not happen in normal operation, because the discriminator serves
every pending sum long before the channel's next dump.

Discriminator
-------------

The discriminator takes one pending sum at a time, in order of antenna, then
channel, starting after the last one served. Its residuals are signal minus
replica in metres of range. We assume the correlator's convention for this: a
positive prompt angle means that the signal's carrier phase, in metres, is
ahead of the replica's, and the early and late taps sit half a chip before and
after the prompt.

Carrier: the prompt vector is folded into the right half-plane (if I < 0, both
I and Q are negated), extended to 28 bits, and rotated by 16 CORDIC vectoring
iterations, i = 0 to 15, from z = 0: if y >= 0 then x += y >>> i,
y -= x >>> i, z += a_i, else x -= y >>> i, y += x >>> i, z -= a_i, with both
updates taken from the old x and y. The 28 bits never overflow (at most
2^23 sqrt(2) times the gain of 1.647). The carrier residual is
r = (z x ``LAMBDA``) >>> 32, truncated. The fold makes the measurement blind to
the data bit, so r lies within a quarter wavelength.

Code: Pe = Ie^2 + Qe^2 and Pl = Il^2 + Ql^2 (unsigned, 49 bits). Both are
shifted right by s = max(0, bitlength(Pe + Pl) - 31). With n = Pl' - Pe' and
d = Pl' + Pe', the restoring divider gives the 21-bit quotient
D = trunc((abs(n) << 20) / d), which takes the sign of n (D = 0 when d = 0). The
code residual is r = (D x ``HALF_CHIP``) >>> 21, truncated. Near lock the power
ratio is about four times the code error in chips, so the shift by 21 rather
than 20 gives a gain of one (0.96 at a tenth of a chip). A signal later than
the replica gives Pl > Pe and a positive residual.

Variance: Pp = (Ip^2 + Qp^2) >> 16, saturated to 32 bits unsigned. The scale
k is 0 if Pp >= ``POWER_REF``, else the smallest k >= 1 with
(Pp << k) >= ``POWER_REF``, at most 7 (so 7 when Pp = 0). R = ``VAR_CODE`` << k
for the code slot and ``VAR_CARRIER`` << k for the carrier slot, both registers
taken as unsigned, saturated to 0x7FFF_FFFF.

Power floor (as of release 1.3): a sum is kept if Pp >= ``POWER_MIN``, both
unsigned, where ``POWER_MIN`` is the value captured when the sum's buffer was
opened, as ``POWER_REF`` is. Pp equal to the floor is kept. Every sum still
writes both residual words, and the carrier word, which is written second,
loads the slot pair's written flag with the keep bit: a kept sum sets the flag,
and a sum below the floor clears it. During an overrun the open buffer takes a
second sum of the same channel and antenna, so a sum below the floor then
withdraws the measurement of an earlier one. A clear (a stop, the swap that
opens the buffer, a held channel) wins over the write as before. The reset
value 0 gates nothing, since Pp >= 0 always holds, so the engine behaves as in
release 1.2 until firmware writes the register. The NCO stage and the state
output do not change. For example, with ``POWER_MIN`` = 0x0000_2000 in the
open buffer, a prompt sum of (I, Q) = (8,192, 8,192) gives
Pp = (2 x 8,192^2) >> 16 = 2,048 = 0x800 and is not applied; (23,170, 23,170)
gives Pp = 16,383 (0x3FFF) and is applied, and a sum with Pp = 0x2000 exactly
is applied.

A sum takes about 155 cycles in the discriminator. Its arithmetic runs on one
adder with a radix-4 Booth digit per cycle, so the three powers take 72 cycles,
the variance scale 16 and the divider 21, while the CORDIC runs beside them. The
carrier product is formed as the sum of the arctangents times ``LAMBDA`` with
the CORDIC's signs, which equals z x ``LAMBDA`` exactly. 128 sums that close
together just before a strobe delay the filter's first update by about 20,000
cycles, which the 137,000-cycle epoch in the field absorbs. The bench cases
spread their dumps over the epoch.

The residual word is ``{R[31:0], r[31:0]}``. For example, a prompt sum of
(I, Q) = (-1,000,000, -176,327) folds to (1,000,000, 176,327), an angle of
10 degrees (119,304,647 in 2^-32 cycle), and gives z = 119,319,716 and
r = 5,543 (5.29 mm).

Geometry pages
--------------

The geometry RAM holds two pages of 128 words. Page p starts at word 128 p.
Channel c uses four words from 128 p + 4 c:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - line of sight y
     - line of sight x
   * - 1
     - range rate at the reference epoch
     - line of sight z
   * - 2
     - range acceleration
     - range at the reference epoch
   * - 3
     - bits 7:0 of 39:32 satellite number, rest zero
     - reference epoch (an epoch count)

Firmware writes the inactive page, then marks it ready. The pages switch at
step 6 of the next work, so residuals are always filtered with rows from the
page they were measured under. A channel whose satellite number differs between
the old and the new page is reassigned: its sums in progress are dropped, its
flags in the open buffer are cleared, its results still in the discriminator
are discarded, and its dumps are dropped until the second strobe after the
last NCO word of the work that sends its words from the new page has been
taken. The correlator runs those words from the first strobe after that word
(see NCO stage), and in that epoch the new rate slews the replica
from the old satellite's phase to the new one, so those dumps are of no use
either. Every strobe while tracking counts, an overrun strobe included. Before
it enables tracking, firmware loads the first page directly into the active
page through the RAM window, so no switch is needed.

A stop of tracking ends every hold, so from a restart a channel that was held
has its dumps taken like any other. A restart is a fresh start: firmware loads
the NCO words again, and since the epoch count starts again at 0, it moves the
reference epochs of the active page back by the epochs that the count loses.
For example, when tracking stops after the work of epoch count 4 and one strobe
passes before the restart, the reference epochs move back by 5.

Predictor
---------

The attitude (roll, pitch, heading) gives the rotation R = Rz(heading)
Ry(pitch) Rx(roll). The rotated baseline of antenna a is r_a = R b_a, with
r_0 = 0, and b_1 to b_3 from ``BASELINE``.

Sine and cosine of a state angle (rad Q12.20) come from one CORDIC unit in
rotation mode:

1. The angle becomes a binary angle t = round((angle x ``INV_TWO_PI``) >> 20)
   in 2^-32 cycle, modulo 2^32, with ``INV_TWO_PI`` = round(2^32 / (2 pi)) =
   683,565,276.
2. If t lies outside [-2^30, 2^30), that is beyond a quarter cycle, t += 2^31
   (modulo 2^32) and both outputs are negated at the end.
3. From x = ``ROTATE_START`` = round(2^30 / G) = 652,032,874, y = 0 and z = t,
   24 iterations i = 0 to 23: if z >= 0 then x -= y >>> i, y += x >>> i,
   z -= a_i, else x += y >>> i, y -= x >>> i, z += a_i, both updates from the
   old x and y. G = 1.6467602 is the gain of the 24 iterations, so no
   multiplier is needed afterwards.
4. cos = x and sin = y, in Q2.30 (32-bit registers throughout). The error is
   below 1.3e-7.

Each rotation is a planar rotation of two components (u, w) by an angle,
u' = round((c u - s w) >>> 30) and w' = round((s u + c w) >>> 30), each from an
exact sum of two products, saturated to Q12.20. The three rotations are
applied in this order to b = (x, y, z):

1. roll on (u, w) = (y, z)
2. pitch on (u, w) = (z, x)
3. heading on (u, w) = (x, y)

A dot product e . v of a line of sight with a Q12.20 vector is the exact sum of
its three products, rounded once (>>> 30) to Q12.20 and saturated.

The predictor serves the channels enabled at the start of the work. For
channel c at epoch E + 1, d = E + 1 - reference epoch, computed modulo 2^32
and saturated to 16 bits signed. With range_ref, rr and acc from the active
page:

- range = range_ref + rr x d + ((acc x d) x d) >>> 21, modulo 2^32
- rate_range = rr + (acc x d) >>> 20, saturated

The products are exact and the shifts truncate. Note that acc has its LSB at
2^-40 m, so the shift by 21 gives acc d^2 / 2 in Q12.20.

Then for each antenna a:

- predicted phase p(a, c) = range - round((e . (pos + r_a)) >>> 30) + bias,
  where e . (pos + r_a) is the exact sum of six products, and the result wraps
- geometric rate v(a, c) = rate_range - round((u x T) >>> 32), saturated, with
  u = (e . vel) - drift saturated to Q12.20 m/s and T = ``EPOCH_SECONDS``

The rate is the same for the four antennas of a channel. The prediction RAM
holds ``{v, p}`` (v in bits 63:32) at word 4 c + a. Once the NCO stage has
sent a channel's words, these words hold the rate steps d instead, so a window
read after a work shows d for every enabled channel. The next work's NCO
catch-up reads them before the predictor starts. The rotated baselines are
kept in spare words of the same RAM: component k (x, y, z) of r_a is in bits
31:0 of word 128 + 4 a + k, for a = 1 to 3. The predictor first copies the
captured baselines there and then rotates each pair of components in place, one
angle at a time, and rows read them from there.

The row of slot (a, c, type) is h = {e x r_a, -e, 1.0} in the order (att0,
att1, att2, pos0, pos1, pos2, bias), all Q4.28:

- h_att = e x r_a, each component the exact difference of two products
  rounded once (>>> 22) and saturated
- h_pos = round((-e) >>> 2) for each component
- h_bias = 1.0 = 0x1000_0000

Other states have a zero entry. Rows of antenna 0 have only four non-zero
entries, others seven. Rows use the rotated baselines of the last prediction
and the line of sight of the active page. From a reset or MBIST until the first
prediction the attitude entries of every row are zero, whatever the window
writes to the words of the rotated baselines. After it, a window write to those
words changes the rows that follow. The row treats the three
attitude states as small rotations about the local level axes x, y and z. This
is exact for heading and holds for roll and pitch while the heading is small.

Filter
------

The time update covers m epochs. It takes ``EPOCH_SECONDS`` (T) and
``PROCESS_NOISE`` as captured at the work start, and m saturated at 2^31 - 1,
written M = min(m, 2^31 - 1). Then dt = min((M x T) >> 8, 0x7FFF_FFFF)
(truncated) and dt2 = round((dt x dt) >>> 24), saturated:

- x_i += round((x_g(i) x dt) >>> 24) for each level state i, saturated
- P'_ij = P_ij + round((dt P_g(i)j) >>> 24) + round((dt P_ig(j)) >>> 24) +
  round((dt2 P_g(i)g(j)) >>> 24), terms present where g is defined
- P'_ii also adds M x ``PROCESS_NOISE[i]`` (register unsigned, product exact)

Each element is one sum of its rounded terms, saturated once. Old values are
used throughout, so the order of elements does not matter.

The limit on m keeps M within a signed 32-bit multiplier operand. It only
matters after about 25 days of 1 ms epochs without a work start, since dt
saturates long before. M x T passes 2^39 (dt of 128 s) once m passes 128,000
for T = 1 ms, and at M = 2^31 - 1 for any T of 257 LSB (60 ns) or more. The noise
term stays below 2^63. The other terms of an element stay within 2^40 in
magnitude, so a noise term of 2^48 or more saturates the element whatever they
are, and the lanes need only the low 48 bits of the noise term and a flag.

The correction dx is cleared after the time update. Then, for each flagged slot
in slot order, with the slot's residual r and variance R (a slot of a sum below
the power floor is not flagged, see Variance, so it is neither applied nor
counted):

1. nu = r - round((h . dx) >>> 28), saturated (Q12.20). The term h . dx
   removes what the updates of this epoch have already corrected.
2. PHt_i = round((sum over j of P_ij h_j) >>> 28) for every i, saturated
   (Q8.24). The sum of up to seven products is exact (at least 67 bits), so
   the way the products are split between lanes does not change PHt.
3. S = round((sum over i of h_i PHt_i) >>> 28) + R, saturated. A slot with
   S <= 0 is skipped and not counted.
4. Reciprocal, see below.
5. K_i = round((PHt_i x y) >>> (L + 5)), saturated (Q8.24), for every i.
6. dx_i += round((K_i x nu) >>> 24), saturated, for every i.
7. P_ij -= round((K_i x PHt_j) >>> 24), saturated, for every i <= j.

After the last slot x_i += dx_i, saturated. The state beats send this x.

The reciprocal of S > 0 is formed as a mantissa and an exponent. With
L = bitlength(S) (1 to 31), the mantissa M = S << (31 - L) lies in
[2^30, 2^31), that is [1, 2) in Q2.30, and 1/S = (y / 2^30) 2^(25 - L) in
real units, which step 5 uses. The seed is taken from M[29:26]:
``SEED[k]`` = round(2^35 / (33 + 2 k)), the reciprocal of the middle of the
interval, for k = 0 to 15:

.. list-table::
   :header-rows: 1

   * - k
     - SEED[k]
     - k
     - SEED[k]
   * - 0
     - 1,041,204,193
     - 8
     - 701,219,150
   * - 1
     - 981,706,811
     - 9
     - 673,720,360
   * - 2
     - 928,641,578
     - 10
     - 648,296,950
   * - 3
     - 881,018,933
     - 11
     - 624,722,516
   * - 4
     - 838,042,399
     - 12
     - 602,802,428
   * - 5
     - 799,063,683
     - 13
     - 582,368,447
   * - 6
     - 763,549,742
     - 14
     - 563,274,399
   * - 7
     - 731,058,263
     - 15
     - 545,392,673

Two Newton steps on the lane multipliers follow, each with two truncated
products: t = (M x y) >> 30, then y = (y x (2^31 - t)) >> 30. The seed error is
at most 1/32, so the result is within 1e-6 of 1/M. For example, S = 1.0
(0x0100_0000) gives L = 25, M = 2^30 and y = 1,073,740,918, so K = PHt x
(1 - 8.4e-7).

A worked case shows why step 1 matters. Take 32 measurements of the clock bias
alone (h_bias = 1.0, other entries zero), each with r = 10 m and R = 1 m^2, and
a prior variance of 1 m^2. The gains are 1/2, 1/3 and so on to 1/33, and the
innovations fall as the correction grows, so dx ends at 10 x 32/33 = 9.70 m.
Applying the stored 10 m each time would give 30.9 m.

Covariance banks
----------------

P is symmetric and stored once, for i <= j. Each level state and its
derivative form a pair, numbered 0 to 6: (0, 3), (1, 4), (2, 5), (6, 9),
(7, 10), (8, 11) and (12, 13). Group G(p, q), p <= q, holds the elements
between pairs p and q, so that a time update reads only elements of its own
group. For p = q these are (l, l), (l, g), (g, g), and for p < q (l_p, l_q),
(l_p, g_q), (g_p, l_q), (g_p, g_q), each with its indices in ascending order.
The 28 groups are numbered in the order G(0, 0), G(0, 1) ... G(0, 6),
G(1, 1) ... G(6, 6), so the seven groups of one pair (3 elements each) are
numbers 0, 7, 13, 18, 22, 25 and 27, and the other 21 hold 4 elements.

Each lane's bank holds its groups in the order listed, and each group's
elements in the order above, from address 0 upwards:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Lane
     - Groups
     - Elements
   * - 1
     - 0
     - 0 to 27
     - 105
   * - 2
     - 0
     - 0, 2, 4, 6, 8, 10, 12, 15, 17, 19, 21, 23, 25, 27
     - 53
   * - 2
     - 1
     - 1, 3, 5, 7, 9, 11, 13, 14, 16, 18, 20, 22, 24, 26
     - 52
   * - 3
     - 0
     - 0, 3, 6, 7, 10, 13, 14, 17, 18, 22
     - 35
   * - 3
     - 1
     - 1, 4, 8, 11, 15, 19, 21, 24, 25
     - 35
   * - 3
     - 2
     - 2, 5, 9, 12, 16, 20, 23, 26, 27
     - 35

For example, with two lanes, lane 0 starts with G(0, 0) = (0, 0), (0, 3),
(3, 3) at addresses 0 to 2 and G(0, 2) = (0, 2), (0, 5), (2, 3), (3, 5) at
addresses 3 to 6. With two lanes, the products of P h are 50 in lane 0 and 48
in lane 1. Firmware loads P through the RAM window at these addresses.

NCO stage
---------

For each channel c enabled at the start of the work and each antenna a, in
order of channel, then antenna,
the stage reads {v, p} from the prediction RAM and the NCO RAM words: word
2 (4 c + a) holds the rates sent last {code rate, carrier rate}, and word
2 (4 c + a) + 1 the replica phases {q_code, q_carr}, code in bits 63:32 in both.
For each of the code and the carrier replica:

1. q = q + (m - 1) x old rate + k x d, modulo 2^32. After an overrun the
   correlator kept its previous rates through the missed epochs, so the
   replica is advanced by them first. The term k x d is described below. With
   m = 1 nothing changes.
2. rate = v + (p - q), the difference wrapped to 32 bits, the sum saturated.
3. q = q + rate, modulo 2^32.

The rates go into the NCO word and into word 2 (4 c + a), and q + rate goes
into word 2 (4 c + a) + 1 as each word is sent. The stage also writes the rate
step d = old rate - rate (modulo 2^32) over the word's ``{v, p}`` in the
prediction RAM, d of the code in bits 63:32 and of the carrier in bits 31:0.
With k = 0 the replica phase after step 3 equals p + v unless the rate
saturated, so a position or bias correction moves the replica once and is not
applied again in the next epoch.

k is the number of strobes sampled after the work's start, up to and including
the edge that takes its word marked last. It is known only once that word has
been taken, so the sequencer keeps it for the next work, and that work's
catch-up (step 1) adds k x d to the replicas of every channel that got words,
with d read from the prediction RAM before the predictor overwrites it. Each of
those k strobes is an overrun, so m >= k + 1 and the catch-up always runs in
that work. Nothing runs after the word marked last. A tracking enable and a
core reset clear k. If tracking stops after a work whose words met a strobe,
the correction stays outstanding: the NCO RAM then holds the phases for k = 0,
and the first work of the next session starts with m = 1 and no catch-up.
Firmware therefore loads the NCO RAM words before it enables tracking (below).

Phases wrap modulo 4096 m. The correlator applies an epoch's NCO words from the
first strobe after the word marked last. A strobe sampled at the edge that
takes that word counts as before it, so the words then apply from the next
strobe. After step 1, q is the phase that the correlator's NCO will have at the
first strobe after the work's start. Step 3 and step 1 of the next work
together advance q by k epochs of the old rate and m - k epochs of the new
rate, which is what the correlator runs from there to the first strobe after
the next work's start. For example, when ``nco_ready`` is held low across one
strobe, k = 1 and the next work starts with m = 2. Step 3 leaves q one epoch of
the new rate on, and step 1 of the next work adds one epoch of the new rate and
one of d, so the epoch that ran the old rate is counted at the old rate.

A channel that is not enabled at the start of the work gets no word, and the
correlator's NCO keeps running at the rates sent last. The catch-up covers all
32 channels, and after the predictor a second pass adds the old rate once more
to the replicas of every channel without words, m x old rate in all, as steps 1
and 3 do with the old rate kept. A channel that got words in the last work gets
its k x d in the catch-up whether or not it is still enabled. A channel that
firmware enables while tracking therefore gets its first words, from the next
work, steered from the phase that its NCO really has.

Before it enables tracking, firmware loads both words of every channel that it
enables, and of every channel that it may enable while tracking, since window
commands are refused then: the rates that the correlator's NCOs run at, and
the phases that they will reach at the second strobe, where the words of the
first work apply. A channel that is enabled later keeps its NCO at the loaded
rates until its first words.

The stage handles one word at a time and uses the predictor's multiplier for
the products of step 1, which it runs while the predictor is idle. A pass steps
over a channel outside its set in one cycle. The stage is done three edges
after the edge that takes the word marked last, and the work ends two edges
later. With no enabled channel the stage runs only the catch-up and the pass
for channels without words.

.. list-table::
   :header-rows: 1

   * - Pass
     - Words
     - Cycles per word
   * - Catch-up, when m is not 1
     - every channel
     - 11, plus 6 for a channel with words in the last work when k is not 0
   * - Channels without words
     - channels not enabled
     - 5
   * - Send
     - enabled channels
     - 6, plus link stalls

MBIST
-----

Memory BIST runs March C- from Basics of Memory Testing in VLSI Memory BIST
(section March Test, bit-oriented March C algorithm):
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over the
256 words of every macro at once, through the BIST ports at ``clk``. It runs
twice, with a solid background (0) and with a checkerboard background (data
bit k of word a is (k + a) mod 2 for "0"), the second value being its
complement. Both ports of each two-port macro are tested, port A first. The
controller's registers drive the BIST pins of every macro directly with the
operation, address and background. Every read is followed by a write of the
complement to the same word, and the last element puts an idle cycle of the
same form after each read. In the cycle after a read the bus thus still
carries the read's address and port, with the data bit inverted. Each collar
expands the data for its width, compares the macro output in that cycle
against the complement of the background on the bus, and keeps a fail flag,
the first failing address and its port. The compare is split into groups of
16 neighbouring data bits, each with a sticky flag of its own, so that only a
short local reduction follows the macro's 5.3 ns clock-to-output before a
register. The collars clear their results in the two cycles after ``BIST_EN``
rises, when every macro clock is running. A run keeps MBIST busy for 11,279
``clk`` cycles.
``BIST_EN`` changes only while ``MEN`` and ``BIST_MEN`` have been low for a
cycle, and stay low for a cycle after.

MBIST is started only while tracking is stopped. While it runs it forces the
unit clock gates of the macros on, holds every functional ``MEN`` low, ignores
strobes and refuses window accesses.

Register banks
--------------

The register port's core side keeps the access sequence and the words that
belong to the spine: ``CONTROL``, the status and page words, MBIST, the RAM
window and the geometry port. The configuration words sit in four banks, each
beside the unit that uses them, so that only a narrow path crosses the die.

.. list-table::
   :header-rows: 1

   * - Bank
     - Words
     - Used by
   * - predictor bank
     - ``EPOCH_SECONDS``, ``BASELINE[0..8]``
     - predictor, filter time update
   * - filter bank
     - ``PROCESS_NOISE[0..13]``, read select of ``STATE[0..13]``
     - vector registers
   * - channel bank
     - ``CHANNEL[0..31]``
     - dump input, predictor (enable bits)
   * - residual bank
     - ``POWER_REF``, ``VAR_CODE``, ``VAR_CARRIER``, ``POWER_MIN`` (bank word
       0x0B, as of release 1.3)
     - residual buffers

The path carries the word address (address bits 8 to 2), the write data and a
write strobe from the access sequence's command registers, which hold them from
the commit of an access to its end. The strobe is given in the execute cycle of
a write to an address below 0x200 and loads the addressed word at the end of
that cycle. Each bank returns a 32-bit read word, which is its addressed word
or zero, and the register port loads its read data from the OR of the four and
its own words in the same execute cycle, so a write's read data are the word
from before the write. The ``STATE`` words are selected in the filter bank, next
to the vector registers, so 32 bits travel to the register port instead of
448. ``STATE`` writes keep their own path to the vector registers, which opens
their clock first. Every word has one register, and every bank register is
reset asynchronously by the core reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Use
   * - ``clk``
     - 7.30 ns (137 MHz)
     - 0.219 ns
     - everything but the register port's host side, MBIST at speed
   * - ``host_clk``
     - 20.0 ns (50 MHz), asynchronous
     - 0.600 ns
     - register port host side
   * - both, in mode ``shift``
     - 40.0 ns (25 MHz)
     - 1.200 ns
     - scan shift

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps. Timing is
signed off at the slow corner (1.08 V, 125 C), with hold also at the fast
corner, and with 5% derates on cells and nets.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own domain. With ``test_mode`` high the
synchronizer output follows the pin, so that scan can control the reset. The
interface document gives what a reset of one domain alone does at the ports.
Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 and includes MBIST. Mode
``shift`` holds both at 1 and times the shift paths only.

The only signals that cross between the domains are the register port's
request and acknowledge levels, each through a two-stage synchronizer, and the
held address, data and direction qualified by them. Their delay is bounded by
one ``clk`` period. In mode ``func`` each synchronizer is cleared by the reset
of its own domain, so a reset of one domain reaches the other only as a change
of the level that it clears.

Clocking and power
------------------

The clock enters on the north edge and its root sits in the middle of the logic
spine. Fifteen root gates (``sg13g2_slgcp_1``, test enable from ``scan_en``)
sit beside the root, one for each accumulator, the discriminator, the
predictor, each lane, the vector registers, the NCO stage, the state output,
MBIST, the dump input, the register map and the residual buffers. Each gate's
enable comes straight from a flip-flop beside it on the short ungated branch,
because a root gate's enable is checked about 2.2 ns before a leaf flop's
launch. Synthesis adds gates on register banks with an enable below the root
gates. Only the sequencer, the register port's host side, request registers and
access sequence, the synchronizers and the gate-enable flops stay ungated. At
least 90% of the flip-flops must be behind a gate. Insertion delay is at most
3.0 ns, planned as 0.6 ns to the root gates and 2.2 ns below them.

A request in one cycle opens its gate for the edge at the end of the next
cycle, so a unit must request its clock a cycle before any of its registers
would change. The dump input requests it while tracking is enabled, in the
cycle of the register write that enables tracking, and while any of its
registers is away from its rest value. Its gate is therefore shut in idle even
while dumps are offered. The register map (the window and read data registers
and the four register banks) requests its clock from the synchronized request
of an access to the end of that access.

The accumulators and the discriminator request their clocks only for their own
work: an accumulator from the cycle in which the dump input chooses a RAM
command for its antenna until its read register has loaded, and the
discriminator while a sum is pending, one cycle ahead of the pending flag, or
being worked on. At partial load they therefore run in proportion to the
enabled channels. The residual buffers keep their clock for as long as
tracking is enabled or work is running, because a buffer swap, a stop and the
filter's reads must all find it running.

The predictor, the lanes, the vector registers, the NCO stage and the state
output request their clocks from the sequencer for their steps of a work, and
otherwise only for a register access that reaches them (a window command, a
``GEOMETRY`` access or a ``STATE`` write). Their gates are therefore shut from
8 cycles after the last NCO word of a work until the next strobe. MBIST
requests its clock from the register write that starts it to the end of its
run, so its gate is open for 11,281 cycles per run and shut at every other time.
Once tracking is stopped and no work or MBIST run is left, every root gate is
shut, except the register map's for the length of an access. Like every other
gate, it is shut during a core reset, and the registers behind it take their
reset values from the asynchronous reset.

Port budgets count from the mean clock arrival at the registers, so every port
is registered at its pin (``nco_ready`` and ``state_ready`` load their link's
output register in the same cycle) and the port registers are clocked within
300 ps of that mean.

Clock tree plan
~~~~~~~~~~~~~~~

The tree is derived from the design's own figures: the sinks that the synthesized netlist puts
under each gate (``scripts/clock_tree.py`` on any layout of the frozen netlist), the kit's
limits, and the slow-corner Liberty that sign-off times with.

*Sinks.* ``clk`` reaches 9,025 flip-flops and 26 RAM clock pins (the functional and the MBIST
clock pin of the 13 RAM ports), ``host_clk`` 87 flip-flops.
Of the ``clk`` flops, 7,652 sit behind 1,398 gates that synthesis inferred on register banks
with an enable, each with 3 to 6 flops (median 6), and 1,373 hang directly on a root gate or,
61 of them, on the ungated trunk. A sink of a branch is a flop, a RAM clock pin or an inferred
gate:

.. list-table::
   :header-rows: 1

   * - Root gate (unit)
     - Flops, RAM pins, inferred gates
     - Sinks
     - Buffer levels at fanout 8
   * - trunk (root gates, ungated flops and gates)
     - 61, 0, 30, and the 15 root gates
     - 106
     - 2
   * - 0 to 3 (accumulators)
     - 7, 2, 10 each
     - 19
     - 1
   * - 4 (discriminator)
     - 76, 0, 68
     - 144
     - 2
   * - 5 (predictor)
     - 80, 4, 158
     - 242
     - 2
   * - 6, 7 (lanes)
     - 279, 4, 46 each
     - 329
     - 2
   * - 8 (vector registers)
     - 478, 0, 508
     - 986
     - 3
   * - 9 (NCO stage)
     - 23, 2, 40
     - 65
     - 2
   * - 10, 11 (state output, MBIST)
     - 8, 0, 11; 15, 0, 2
     - 19, 17
     - 1
   * - 12 (dump input)
     - 26, 0, 127
     - 153
     - 2
   * - 13 (register map)
     - 2, 0, 220
     - 222
     - 2
   * - 14 (residual buffers)
     - 18, 4, 102
     - 124
     - 2
   * - below each inferred gate
     - 3 to 6 flops
     - 3 to 6
     - 1

*Levels.* The Liberty's fanout limit of 8, which sign-off holds on clock nets too, gives a
branch of S sinks ceil(log8 S) - 1 levels of buffers below its gate, and at least one: sign-off
counts a gate that drives its flops directly as a clock without a tree.

*Cells.* At the slow corner, with 0.12 ns at its input, a cell reaches a slew of 0.15 ns at
about 43 fF (``buf_2``), 85 fF (``buf_4``) and 165 fF (``buf_8``); ``buf_1`` and the clock gate
itself reach it at about 20 fF. A flop's clock pin is 2.75 fF and a wire about 0.15 fF/um.

- Leaves: 8 clock pins (22 fF) and a cluster of up to 60 um of wire (9 fF), 31 fF: ``buf_2``,
  about 0.11 ns of slew.
- Below an inferred gate: up to 6 clock pins (16.5 fF) and about 50 um of wire, 24 fF:
  ``buf_2``; the gate itself would pass 0.15 ns.
- The level above the leaves: 8 ``buf_2`` inputs (20 fF) and about 300 um of wire, 63 fF:
  ``buf_4``.
- Higher levels and the trunk: 8 ``buf_4`` inputs (28 fF) and up to 800 um of wire, 144 fF:
  ``buf_8``.
- No level needs ``buf_16``. ``buf_1`` serves only as a delay where the tree balances a short
  branch against the long ones.

*Slew.* The leaves aim at 0.12 ns at the slow corner. The typical corner's slew is about 0.65
of the slow one's, so this keeps sign-off's limit of 150 ps at the typical corner with room for
the routes. An aim of 0.15 ns left release 1.4's latest register at 3.026 ns, because the
builder put ``buf_1`` and ``buf_2`` cells at fanouts of 2 and 3 on its path, and 0.12 ns
brings it to 2.895 ns.

*Clusters.* Leaf clusters hold at most 8 sinks; their diameter is left to the tree builder,
which fills them up to 8 by distance (the flops of an inferred gate spread over about 50 to 80 um
in the median).

*Inferred gates.* Placement puts each inferred gate among its flops: median 8 um from their
centre. A gate whose flops are spread over a unit (up to about 1 mm in the vector registers)
stands near the middle of them.

*Layers.* Clock nets route on Metal2 to Metal5 like signals; the tree builder gives the nets
of the upper levels a rule of wider spacing, and none to the nets at the registers.

*Insertion delay.* 0.6 ns to the root gates and 2.2 ns below them, at most 3.0 ns at the slow
corner. The tree builds the RAM clock advance (about 1.0 ns) as skew, so the RAM clock pins
arrive that much earlier than the registers around them. The limit holds for the total, which
``make check_insertion`` checks; it reports the root gates' arrival beside it, since the tree
builder balances short branches by delaying their root gates rather than below them.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The RAM clock pins are clocked about 1.0 ns ahead of the registers around them.
The slow-corner Liberty gives these figures for the macros:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock to ``DOUT``
     - 5.15 to 5.46 ns
   * - hold of ``ADDR``
     - up to 0.85 ns
   * - hold of ``DIN`` and ``BM``
     - up to 1.05 ns (1.1 ns on the two-port macro)
   * - setup of ``ADDR``, ``DIN`` and ``BM``
     - negative (-0.2 to -0.9 ns)

For a read, the data leave the RAM 5.46 ns after its clock edge and are
captured by the next register edge. With the RAM clock 1.0 ns early this
leaves 7.30 + 1.0 - 5.46 = 2.84 ns before setup, uncertainty (0.219 ns) and
the 5% derate of the RAM delay (0.27 ns), so about 2.3 ns of slack for the
read register's setup and wire. Without the advance the slack would be about
1.3 ns.

For the inputs, the hold requirement counts from the RAM's own edge, 1.0 ns
before the register edge that launches the data, so the data may change
1.05 - 1.0 = 0.05 ns after the launching edge, and the launching flop's
clock-to-output of about 0.3 ns covers it with about 0.25 ns to spare before
the 50 ps uncertainty. With only 0.5 ns of advance the same pins would miss
hold by about 0.25 ns and need a delay cell each. The setup of the inputs
is then checked at the next RAM edge, 6.3 ns after the launch, which leaves
about 4.5 ns for the path after clock-to-output and derates.

Power
~~~~~

Idle (tracking stopped, strobe and register port live) leaves only the root
branch and the ungated flops clocking, and every RAM has ``MEN`` low. With
about 7% of the flops ungated and a root branch of a few hundred sinks, idle
standard-cell power is estimated at 8 to 10% of full load (limit 15%). At
partial load (12 channels, 96 updates) the dump handling scales with the
channels and the filter runs 96 of 256 updates before its lanes stop, so cell
plus SRAM power is estimated at 40 to 45% of full load (limit 50%). The ratios
are measured on the routed netlist with extracted parasitics, from gate-level
runs of the ``full_load``, ``partial_load`` and ``idle`` testbench runs, each
averaged over the same whole epochs.

Static drop must stay within 2% per rail at 1.25 times full-load power
averaged over the filter window. Static drop scales with the current, so the
limit at the workload's own power is 2% / 1.25 = 1.6%, or 19.2 mV of the
1.20 V typical supply at which power is computed. The filter window runs from
the strobe of the last full-load epoch to its first state beat (the
testbench's ``filter_start_ns`` and ``filter_end_ns``).

The grid has Metal1 rails, Metal5 straps across the RAMs' Metal4 supply pins
and over the logic, TopMetal1 vertical straps and TopMetal2 horizontal straps.
Supply enters at five feed points per rail on TopMetal2 along the north and
south edges, three on one edge and two on the other, interleaved between the
rails. Signals use Metal1 to Metal5 only.

Test
----

Every flip-flop becomes a scan flop (``sg13g2_sdfrbpq_1``) in one of 16 chains,
stitched by placement. Fifteen chains hold the ``clk`` flops, balanced within
2%, and the sixteenth holds the ``host_clk`` flops, so that no chain mixes
clocks. No chain ends on a synchronizer's first stage. ``scan_en`` reaches the
scan flops through a buffer tree and the clock gates' test enables directly.

Floorplan
---------

The outline is a rectangle, 1.5 times as wide as it is high. Its core area is
the synthesized cell area with the scan flops swapped in, plus the RAM area,
divided by the starting utilization of 52%. The numbers of the floorplan stage
at commit 4b35ac0 (two lanes, fifteen root gates) are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area
     - 973,320 um2
   * - scan swap (9,112 flops, 14.5 um2 each)
     - 132,263 um2
   * - RAM area (11 macros)
     - 941,836 um2
   * - core area, sum over 0.52
     - 3,937,343 um2
   * - core, 1.5:1 on whole rows and sites
     - 2427.84 x 1621.62 um

The outline was recomputed by the floorplan stage at every synthesis until the
RTL freeze at 9003fb2. It is now frozen at a die of 2437.44 x 1636.74 um
(3,989,456 um2, against the goal of at most 3,990,000 um2), and the floorplan
stage fails if the synthesized design no longer fits that core by the rule
above, allowing for the rounding to whole rows and sites. The register banks of
release 1.1 opened the RTL once more. It is frozen again at 7379ba5, whose
synthesis (971,429 um2 of cells, 9,112 flip-flops) fits the same core. A first
form of the banks, with a read register in each and two copies of two words,
needed 3,958,533 um2 of core and was refused by this rule.

The die is already at its area limit, so later RTL grows inside the frozen
outline. The power floor and the mends of release 1.4 add about 2,000 cells,
and release 1.4's synthesis starts at 53.9% of the core. The floorplan stage
now fails only when the starting utilization in the frozen core passes 55%,
and after repair the cells may fill the core up to 4 points above the
starting utilization, which the placement check and the own utilization
check both hold.

The RAMs keep their orientation (R0 with pins down, MX with pins up) and stand
in two columns, one along the west edge and one along the east edge, each set
back 20 um from the edge so that pin wires reach the logic. Within a column
they face each other in pairs across a logic room that opens onto the spine
and the outer edge.

.. list-table::
   :header-rows: 1

   * - Column
     - South to north
     - Logic in the rooms
   * - West
     - ACC0 (MX), ACC1 (R0), ACC2 (MX), ACC3 (R0), RESID0 (MX), RESID1 (R0),
       NCO (MX)
     - accumulator ports of antennas 0 and 1, then 2 and 3 with the dump
       input, residual buffer ports, NCO RAM port in the north-west corner
   * - East
     - COV0 (MX), COV1 (R0), GEOM (MX), PRED (MX)
     - lane 0 above COV0 and lane 1 below COV1 with the state output at the
       east edge, predictor above GEOM, PRED port and NCO stage arithmetic
       in the north-east corner

The rooms are not equal. In the west column the four rooms take 1, 1, 1.35 and
0.65 shares of the free height (south to north), because the residual room
carries both residual RAMs' ports and the filter's reads out of its mouth. In
the east column the lane room takes 1.9 shares (513 um), the geometry room 1.1
(297 um) and the north-east room the rest (1.0, 270 um). PRED faces the
north-east room rather than GEOM, so that the two predictor RAMs' ports leave
through two mouths instead of one.

The lane room holds about 190,000 um2 of cells at the placement density, less
than lane 0, lane 1 and the filter control together (91,000, 91,000 and
49,000 um2). Lane 1 sits below COV1 in the east part of the room, whose ports
face it; the filter control sits above the east half of COV0, between the two
lanes that it drives, and lane 0 above the west half of COV0 and in the south
spine west of it, where its buses to the vector registers are short. With the
1.7 shares of release 1.1 the room held lane 0 and the filter control, and
lane 1 went to the geometry room between GEOM and PRED, away from COV1; its
branch of the clock tree and its buses to the vector registers grew. With 2.0
or 2.1 shares lane 1 stayed in the lane room too, but the geometry room, then
smaller, overflowed global route at its mouth. Holding the lanes and the
filter control to placement regions moved the vector registers and the
residual buffer instead and missed setup by 3.6 ns at placement.

The spine between the columns holds the dump input, discriminator, sequencer,
filter control and reciprocal, register port, MBIST controller, the clock root
and the root gates. At 66fd86e it is 2421 - 2 x (20 + 784.48) = 812 um wide,
wider than the plan's 530 um because the logic is larger than planned. Dump
pins enter the room of accumulators 2 and 3 from the west edge, NCO link pins
leave the north-west room on the west edge, state pins leave the lane room on
the east edge, and the register port, strobe, clocks, resets and test pins are
on the north edge. A signal between rooms is registered at both ends. Every
signal pin stands where release 1.0 placed it: the floorplan stage places each
from the table ``flow/pins.txt``, taken from release 1.0's final layout, and
fails on a pin outside its side and span.

The register banks are placed by connectivity, between the register port and
the unit that each one serves: the predictor bank at the predictor's west end
in the north of the spine, the filter bank in the middle of the spine next to
the state vector, and the channel and residual banks on the west side of the
spine, towards the dump input and the residual room.

Placement targets 55% cell density. Global route holds back none of the
tracks, and its overflow with 15% held back on Metal2 to Metal5 is measured
and recorded as the headroom for later ECOs. That figure is not yet zero. Placement puts
the vector registers' gain and PHt words beside the lanes but their 448-bit
state vector at the spine's east edge, in the mouth of the geometry room, and
the state runs from there to the lanes, the predictor and the state output.
Reads of the state are selected in the filter bank, so only one 32-bit word
runs west to the register port.
