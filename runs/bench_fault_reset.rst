Testbench RAM fault and power-on reset
======================================

The ``mbist`` run of the testbench puts a stuck bit into the lane 1 covariance RAM
(``+cov_fault=1:200:9:1``) and expects MBIST to report that macro alone, at word 200 on port A.
Every run of the bench starts by resetting both domains. Two review findings touched these
parts of the bench. The first is how the stuck bit gets into the kit's RAM model, and the
second is that the bench relied on a term of the RTL that keeps the register map's clock gate
open in reset.

The faulty two-port RAM
-----------------------

Cause
~~~~~

The fault came from ``tb/faulty_sram_2p_256x32.sv``, a model of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` that wraps the kit's behavioural core. It was listed among
the bench files in ``design.json``, so the bench defined the module a second time, and the kit's
model stood aside only because of how the simulation resolved the two definitions.

What we tried first
~~~~~~~~~~~~~~~~~~~

We planted the fault without a second definition, as the review proposed. A small bench module
was bound into every instance of the kit's model and set the cell again at every falling edge
of either port's clock. A ``force`` was not usable, because it takes only constant selects and
the word and bit come from the plusarg. The bound module worked in both simulators. The sign-off's bench
check passed 16 of 16 with it, and the gate-level MBIST bench on the hand-off netlist with the
kit's own two-port model gave ``MBIST PASS: 5:200 after 395 polls``. The sign-off's design check refuses it, because the bench must
not reach inside the design, so that it can run unchanged on netlists and mutated netlists::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/covariance_fault.sv:43 bind RM_IHPSG13_2P_256x32_c2_bm_bist

A hierarchical ``force`` from the bench into the macro would break the same rule. That attempt
was not committed.

Fix
~~~

The sign-off configuration now names ``tb/faulty_sram_2p_256x32.sv`` as the model of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (``model`` under its ``[[macro]]``), and ``design.json`` no
longer lists it among the bench files. The sign-off then loads that model instead of the kit's,
and the bench's build holds one definition of the module. The model's logic is unchanged. It
still wraps the kit's core, so the kit's core is what is simulated, and without
``+cov_fault`` it behaves as the kit's model. The gate-level MBIST check lists the same model
in place of the kit's two-port model in its faulty run, which now also takes
``+cov_fault=1:200:9:1`` and expects macro 5 at word 200 beside its two 256x64 faults.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Before, model in the bench files (52ba719)
     - After, model named in the sign-off configuration
   * - sign-off ``design``
     - 14 of 14
     - 14 of 14
   * - sign-off ``bench``, ``mbist`` run
     - ``BENCH PASS``, fault in macro 5 at word 200
     - ``BENCH PASS``, fault in macro 5 at word 200
   * - gate-level ``check_mbist``, faulty run, hand-off netlist
     - no fault in a two-port RAM (macros 8 and 10 only)
     - ``MBIST PASS: 5:200,8:200,10:77 after 395 polls``
   * - gate-level faulty run with the bit moved to word 201
     - not run
     - ``MBIST_FAIL[5]: 19c reads 000001c9, expected 000001c8``
   * - collar mutant (``mbist_collar.sv:65``)
     - mutant 7 of the earlier draw, caught by the ``mbist`` run
     - mutant 8 of the draw on e19e8a2, caught by the ``mbist`` run

The ``mbist`` run prints the same lines before and after::

    fault in attitude_engine_tb.dut.u_filter_engine.g_lane[1].u_lane.u_cov_ram.u_macro: word 200 bit 9 reads 1
    [0.0 ns] stuck bit in macro 5, word 200
    [89935.0 ns] MBIST took 11332 cycles
    [176775.0 ns] MBIST with a second start took 11326 cycles
    BENCH PASS

The sign-off's mutation check on e19e8a2 draws the collar mutant as number 8. On the mutated
netlist the ``mbist`` run fails with the same lines as in the mutation record::

    BENCH FAIL at 91395.0 ns: first run: MBIST_FAIL[5]: read 000003c8 from 19c, expected 000001c8 (mask 000003ff)
    BENCH FAIL at 178235.0 ns: second run: MBIST_FAIL[5]: read 000003c8 from 19c, expected 000001c8 (mask 000003ff)

The check passed with 28 of 30 mutants caught over all modules and 17 of 20 in control logic.
Its five survivors are the ones that the mutation record already explains, under new numbers.

The power-on reset
------------------

Cause
~~~~~

The bench held both resets low from time zero. In a four-state simulation the reset
synchronizers start at X and fall to 0 at their first clock edge, which every flop behind them
takes as a reset edge. The sign-off's simulator has two states and starts the bench's runs with
every variable at zero, so the synchronizers start with their outputs low and the internal
resets never fall. A flop with an asynchronous reset then loads its reset value only
when its clock runs during the reset. The register map's clock gate was closed in reset, so its
registers with a reset value of one read zero. Commit 4b35ac0 holds that gate open in reset
(``OPEN_IN_RESET`` in ``rtl/clock_control.sv``) for this reason alone.

Giving the pins an edge is not enough. Released at time zero and asserted 1 ns later, before the
first clock edge, the pins fall, but the synchronizers were already at zero and their outputs
do not change. The synchronizers would need two clock edges of their own domain with the pin
released before an assertion reached their outputs, and in that time the engine would run from
whatever state the simulator started it in, with the bench's monitors judging its ports.

Fix
~~~

Every run now starts with both resets released and ``test_mode`` high, asserts both resets
1 ns later and lowers ``test_mode`` 1 ns after that, all before the first clock edge at 3.65 ns.
With ``test_mode`` high each synchronizer output follows its pin, as the interface document
states (Resets), so the falling edge reaches every internal reset. When ``test_mode`` falls the
synchronizers, which the pins have cleared, hold the resets asserted. The first reset of each
test then releases both domains through the synchronizers as before. The sign-off's gate-level
runs start the netlists from random values and from all ones, and the mutation check starts
its runs from all ones. All of them pass with the new reset.

Results
~~~~~~~

To show that the bench no longer needs the RTL term, a scratch copy of the repository outside
the worktree had ``enable_q <= OPEN_IN_RESET`` replaced by ``enable_q <= '0``, and the sign-off's
design and bench checks were run on it with each version of the bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench reset
     - Sign-off ``bench``
   * - as frozen at 9003fb2
     - held low from time zero
     - 16 of 16
   * - term taken out
     - held low from time zero
     - 15 of 16, ``regmap`` fails
   * - term taken out
     - released at zero, asserted at 1 ns
     - 15 of 16, ``regmap`` fails
   * - term taken out
     - released at zero, asserted at 1 ns with ``test_mode`` high
     - 16 of 16
   * - as frozen at 9003fb2
     - released at zero, asserted at 1 ns with ``test_mode`` high
     - 16 of 16

Without the term, both of the failing versions read zero from the four registers that reset
to a value other than zero::

    BENCH FAIL at 4115.0 ns: reset value: read 00000000 from 01c, expected 00418937 (mask ffffffff)
    BENCH FAIL at 4335.0 ns: reset value: read 00000000 from 020, expected 00001000 (mask ffffffff)
    BENCH FAIL at 4555.0 ns: reset value: read 00000000 from 024, expected 01000000 (mask ffffffff)
    BENCH FAIL at 4755.0 ns: reset value: read 00000000 from 028, expected 000001a3 (mask ffffffff)
    BENCH FAIL: 4 errors

On the frozen RTL the new reset changes nothing at the ports. The logs of all twelve runs are the
same as before apart from the time of one note (2.0 ns instead of 0.0 ns), and the sign-off's
reset probe counts 1 ns more of released reset in each run. The figures are unchanged
(``bench_filter_cycles`` 32,560). The four-state reset check (``make -C tb reset-x``), which has
its own bench, passes with and without the term.

The RTL term stays. It is harmless, and the RTL is frozen at 9003fb2, so it will be taken out
only when an RTL change with its own reason, from a report, a review finding or a failing test,
opens the RTL again.

What was run
------------

All on e19e8a2 with three threads, except the bad inputs, which ran on 2a8060e with the same
gate-level benches. The netlists are copies of the current layout's placed netlist (sha256
c4a96418) and hand-off netlist (sha256 c331e352), with their chain list (sha256 71692243).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/attitude_engine.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 16 of 16
   * - ``signoff run signoff/attitude_engine.toml --only mutants``
     - 28 of 30 and 17 of 20 caught
   * - ``signoff run signoff/attitude_engine.toml --only gatesim``, on a copy of the
       synthesized netlist (sha256 795655ed) and the hand-off netlist
     - 24 of 24, every run from three random starts and from all ones
   * - ``make -C tb reset-x``
     - ``RESET X PASS``
   * - ``make gatesim_checks``, placed and hand-off netlists
     - all three checks pass on both
   * - ``make gatesim_bad_inputs``, hand-off netlist
     - every bad input caught
   * - design and bench checks on the scratch copies of the power-on reset table
     - as in that table

Not checked
-----------

The coverage check was not run. The sign-off's ``gatesim`` ran on a synthesized netlist from
the main build of the frozen RTL, not one synthesized from this branch, which has no RTL
change. The bench still plants its fault through a model of its own in place of the kit's
wrapper, now named in the sign-off configuration instead of the bench files. No form that the
sign-off accepts puts the fault into the kit's own model, since the bench may not reach inside
the design. The gate-level MBIST check likewise replaces the kit's 256x64 model by leaving it
out of its faulty file list. The hand-made collar mutation of the mutation record was not
repeated, because the sign-off's own mutant was run.
