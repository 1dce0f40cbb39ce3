Clock gating in the whole-design synthesis
==========================================

Synthesis inferred no clock gate for the whole design, although the units got theirs when
synthesized alone. Its message was::

    Note: [SEQ-011] module attitude_engine: 0 clock gates for 0 bits, of which 0 keep a
    multiplexer; no gate for 5 bits in small sets and 1570 with a late or untimed enable

so every enabled register kept a multiplexer in front of its D pin. The cause was the bound
on the reset release, ``set_max_delay 7.3 -from [get_ports {rst_n host_rst_n}]``. Synthesis
keeps the enable multiplexer of every register whose clear lies behind an exception, and
through the reset synchronizer and its test-mode bypass that was every register.

We tried the exception in several scopes on the RTL of c26a93a. Removing it, or bounding only
the first synchronizer stages, gave the same 1,293 inferred gates. An exception that reached
the second stage of the core reset synchronizer (its clear pin as ``-to``, with or without
``-from``, ``-rise_to`` or ``-ignore_clock_latency``) gave none again, because that stage's
output drives every clear of the core. Without any bound, early sign-off fails the
constrained check::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an
    asynchronous one a set_max_delay): host_rst_n, rst_n

The fix bounds the release by one core period at the four first stages, with the hold check
cut there only. The second stages take the first stage's reset value when they are released,
so a late release cannot change them, and they are timed with the pins' input delays like
any other input. ``test_mode`` keeps its input delay in the functional mode, since case
analysis alone leaves the bypass select untimed.

The crossing check also failed in the shift mode, where ``test_mode`` takes every clear
straight from its reset pin. A ``[[crossing]]`` entry of scheme ``other`` for the shift mode
now lists that bypass.

Results
-------

Same RTL (c26a93a) and flow, with the old and the new reset exceptions. The placed figures
are at the slow corner with ideal clocks, after the second repair that the detailed placement
stage now makes (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old bound (all clears)
     - New bound (first stages)
   * - Cells after synthesis
     - 78,150
     - 66,185
   * - Logic cells (buffers and ties aside)
     - 73,622
     - 62,738
   * - Standard-cell area
     - 1,083,128 um2
     - 1,004,333 um2
   * - Clock gates (12 of them in the RTL)
     - 12
     - 1,305
   * - Flops behind a gate, root or inferred
     - 6,802 of 9,164 (74.2%)
     - 8,545 of 9,164 (93.2%)
   * - Core
     - 2496.00 x 1663.20 um
     - 2448.96 x 1632.96 um
   * - Early sign-off on the synthesized netlist (sdc, constrained, exceptions)
     - pass
     - pass
   * - Crossing check on the synthesized netlist
     - 7 of 8 (reset bypass in shift)
     - 9 of 9, with the shift-mode entry

``make synth_check`` now fails the flow in CI when fewer than 90% of the flops are behind a
gate.

Placement after gating
----------------------

With gating, the first placed run gave a worst slack of -0.800 ns, on the geometry
predictor's multiply-accumulate (``u_multiplier.b_q`` to ``u_multiplier.accumulator``). The
path held a ``sg13g2_nor2b_2`` driving 0.132 pF at a slew of 0.86 ns: its load stood on the
other side of the prediction RAM, and the estimate leads that wire around the RAM. A second
global placement seed showed the same kind of miss on ``u_dump_input.ram_din_q`` (-0.857 ns),
with a ``sg13g2_a22oi_1`` at 0.189 pF and a 2.4 ns slew. In that run timing repair had reached
-0.237 ns, and legalization then moved a cell by 146 um. More repair passes before
legalization made it worse (-1.358 ns). Repairing once more on the legal places and
legalizing again fixed both:

.. list-table::
   :header-rows: 1

   * - Run (c26a93a, new bound)
     - One repair
     - Second repair after legalization
   * - Default seed: worst setup slack
     - -0.800 ns
     - -0.303 ns
   * - Default seed: total negative slack
     - -9.746 ns
     - -1.428 ns
   * - Seed 2: worst setup slack
     - -0.857 ns
     - -0.247 ns
   * - Target density 0.70: worst setup slack
     - -0.376 ns
     - -0.348 ns
   * - Cells after repair (default seed)
     - 77,188
     - 77,217

The second repair costs about 10 s. What still fails after it is the MBIST collars' compare on
the raw RAM output (``u_collar.fail``), which the RTL owners are changing. The hold figure
(-0.51 ns, into the RAM input pins) is before any clock tree or hold repair.

The port buffers of ``scan_en`` and ``test_mode``, which ``buffer_ports`` passes over because
both are under case analysis, were added in the same stage. ``scripts/check_floorplan.py``
now checks that every connected port but the clocks has a buffer of its own. It fails on the
layout of the earlier flow (``scan_en``, ``test_mode``) and passes on the new one.

Not checked
-----------

Slack is on placement parasitics with ideal clocks, at the slow corner only. The crossing,
sdc, constrained and exception checks of a whole sign-off run need a routed layout, so the
early run and the crossing check on a floorplan DEF stood in for them.
