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
truncation is stated.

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
   * - residual r
     - Q12.20 m
   * - variance R, innovation variance S, P h, P h times h
     - Q8.24
   * - gain K
     - Q8.24
   * - reciprocal mantissa y
     - unsigned Q2.30, in (0.5, 1]
   * - line of sight e (x, y, z)
     - Q2.30
   * - baseline b, rotated baseline r
     - Q12.20 m
   * - range, predicted phase, replica phase
     - Q12.20 m, modulo 4096 m (wraps)
   * - range rate, code and carrier rate
     - Q12.20 m per epoch
   * - range acceleration
     - signed, 2^-40 m per epoch squared
   * - time step dt
     - unsigned Q8.24 s
   * - accumulated sum
     - 24-bit signed, saturating
   * - carrier angle (CORDIC)
     - signed, 2^-32 cycle

Constants: carrier wavelength ``LAMBDA`` = round(0.190293673 x 2^20) = 199,537
in Q12.20 m; half chip ``HALF_CHIP`` = round(146.5261 x 2^20) = 153,643,752 in
Q12.20 m (one chip is 293.0522 m).

Epoch schedule
--------------

An epoch runs from one strobe to the next. Dumps arrive during the epoch and are
accumulated. When a channel's integration ends, the discriminator writes two
measurements per antenna (code and carrier) into the open residual buffer and
sets each slot's written flag. The slot number is
``{antenna[1:0], channel[4:0], type}``, with type 0 for code and 1 for carrier.

At a strobe, when tracking is enabled, MBIST is idle and no work is running, the
sequencer starts the epoch's work:

1. The residual buffers swap. The newly opened buffer's flags are cleared. The
   number of elapsed epochs m is 1 plus the overruns since the last start.
2. The filter waits until every discriminator result tagged with the closed
   buffer has been written.
3. Time update over m epochs.
4. One scalar update for each flagged slot of the closed buffer, in slot order.
5. The eight state beats are sent.
6. If a page is pending, the geometry pages switch (see Geometry pages).
7. The predictor computes the rotated baselines and, for every enabled channel
   and antenna, the predicted phase and geometric rate.
8. The NCO stage computes and sends the NCO words and advances the replica
   phases.

The work ends when the last NCO word has been taken. A strobe during the work is
an overrun: it is counted, the buffers do not swap, and the open buffer keeps
collecting, each slot holding its newest measurement.

The epoch count E advances by m at each work start. It starts at 0 when tracking
is enabled. Predictions made at the end of the work refer to epoch E + 1.

Accumulators
------------

Each accumulator serves one antenna. Its RAM word at address
``{half, tap[1:0], channel[4:0]}`` holds ``{Q[23:0], I[23:0]}`` of one tap
(0 early, 1 prompt, 2 late; tap 3 is unused). Per channel it keeps an integration
count, the open half and a pending flag.

A dump for an enabled channel is handled as follows:

1. If ``bit_edge`` is set and the count is not zero, the sum in progress is
   closed early.
2. If the count is zero the three taps are written with the dump (sign extended),
   otherwise they are added with saturation.
3. The count increments. When it reaches the channel's integration length, the
   sum is closed.

Closing a sum marks it pending for the discriminator with the half that holds
it and the tag of the residual buffer that was open when its last dump was
accepted. The count returns to zero and the other half opens.

Discriminator
-------------

The discriminator takes one pending sum at a time, in order of antenna, then
channel, starting after the last one served.

Carrier: the prompt vector is folded into the right half-plane (if I < 0, both
I and Q are negated), extended to 28 bits, and rotated by 16 CORDIC vectoring
iterations, i = 0 to 15: if y >= 0 then x += y >>> i, y -= x >>> i, z += a_i,
else x -= y >>> i, y += x >>> i, z -= a_i, with both updates taken from the old
x and y and a_i = round(atan(2^-i) / (2 pi) x 2^32). The carrier residual is
r = (z x LAMBDA) >>> 32 (truncated).

Code: Pe = Ie^2 + Qe^2 and Pl = Il^2 + Ql^2 (unsigned, 49 bits). Both are
shifted right by s = max(0, bitlength(Pe + Pl) - 31). With n = Pe' - Pl' and
d = Pe' + Pl', D = trunc((|n| << 20) / d) with the sign of n (D = 0 when d = 0).
The code residual is r = (D x HALF_CHIP) >>> 20 (truncated).

Variance: Pp = (Ip^2 + Qp^2) >> 16, saturated to 32 bits unsigned. The scale
k is 0 if Pp >= ``POWER_REF``, else the smallest k >= 1 with
(Pp << k) >= ``POWER_REF``, at most 7. R = ``VAR_CODE`` << k for the code slot and
``VAR_CARRIER`` << k for the carrier slot, saturated to 0x7FFF_FFFF.

The residual word is ``{R[31:0], r[31:0]}``.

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
flags in the open buffer are cleared, and its dumps are dropped until its NCO
words from the new page have been sent.

Predictor
---------

The attitude (roll, pitch, heading) gives the rotation R = Rz(heading)
Ry(pitch) Rx(roll). The rotated baseline of antenna a is r_a = R b_a, with
r_0 = 0. Sine and cosine come from CORDIC rotation; the exact sequence and
rounding are those of the reference model (``model/``), which the RTL must
match bit for bit.

For channel c at epoch E + 1, with d = E + 1 - reference epoch (signed):

- range = range_ref + rr x d + (acc x d^2) >>> 41
- rate_range = rr + (acc x d) >>> 20
- predicted phase p(a, c) = range - e . (pos + r_a) + bias
- geometric rate v(a, c) = rate_range - ((e . vel) - drift) x T, where T is
  ``EPOCH_SECONDS``

The prediction RAM holds ``{v, p}`` at word 4 c + a... (model defines the
rounding of each product).

The row of slot (a, c, type) is h_att = e x r_a (Q4.28), h_pos = -e, h_bias = 1,
and zero elsewhere. Rows of antenna 0 have only four non-zero entries, others
seven. Rows use the rotated baselines of the last prediction and the line of
sight of the active page.

Filter
------

Time update over m epochs with dt = (m x ``EPOCH_SECONDS``) >> 8:

- x_i += x_g(i) x dt for each level state i
- P'_ij = P_ij + dt P_g(i)j + dt P_ig(j) + dt^2 P_g(i)g(j), terms present where g
  is defined, each product rounded to Q8.24; old values are used throughout
- P'_ii += m x ``PROCESS_NOISE[i]``

The correction dx is cleared after the time update. Then, for each flagged
slot in order:

1. nu = r - h . dx
2. PHt_i = sum over j of P_ij h_j
3. S = h . PHt + R; a slot with S <= 0 is skipped
4. y = 1 / S by a seeded Newton iteration (mantissa and exponent)
5. K_i = PHt_i / S
6. dx_i += K_i nu
7. P_ij -= K_i PHt_j for i <= j

After the last slot x += dx. The exact rounding, the reciprocal seed table and
the cycle schedule are those of the reference model.

Covariance banks
----------------

P is symmetric and stored once, for i <= j. Each level state i and its
derivative g(i) form a pair. The elements of two pairs (up to four) form a
group, so that a time update reads only elements of its own group. The 28 groups
are dealt to the lanes' RAMs so that each lane holds 52 or 53 elements. The
element order within a bank is the reference model's.

NCO stage
---------

For each enabled channel c and antenna a, with replica phases q_code and q_carr
read from the NCO RAM (word 2 (4 c + a) holds the rates, word 2 (4 c + a) + 1
the replica phases):

- code rate = v + (p - q_code)
- carrier rate = v + (p - q_carr)
- q_code += code rate, q_carr += carrier rate

Phases wrap modulo 4096 m. Firmware loads the replica phases that match the
correlator's NCOs before it enables tracking.

MBIST
-----

Memory BIST runs March C- from Basics of Memory Testing in VLSI Memory BIST
(section March Test, bit-oriented March C algorithm):
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), over the
256 words of every macro at once, through the BIST ports at ``clk``. It runs
twice, with a solid background (0) and with a checkerboard background (data
bit k of word a is (k + a) mod 2 for "0"), the second value being its
complement. Both ports of each two-port macro are tested, port A first. The
controller broadcasts element, operation, address and background. Each collar
expands the data for its width, compares its read data one cycle after the read
data register, and keeps a fail flag, the first failing address and its port.
``BIST_EN`` changes only while ``MEN`` and ``BIST_MEN`` have been low for a
cycle, and stay low for a cycle after.

MBIST is started only while tracking is stopped. While it runs it forces the
unit clock gates of the macros on, holds every functional ``MEN`` low, ignores
strobes and refuses window accesses.
