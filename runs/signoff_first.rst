First full sign-off
===================

The sign-off command was run in full on the routed engine, in both modes (``func`` and
``shift``) at the slow, typical and fast corners::

    signoff run signoff/attitude_engine.toml -j 8

The first run read the layout of 600dc0b (DEF sha256 123960ca, GDS 60cf3ade, synthesized
netlist 91effb97) and took 93 minutes. Every check ran. It failed on shift-mode timing and on
the missing run record, and passed everything else:

.. code-block:: text

    FAIL  slack        36 of 42 items passed, 258 s
          fail recovery/shift/slow_1p08V_125C: -6.0501 ns (at least 0), rst_n to u_register_port.u_ack_sync.stage1_q$_DFF_PN0_/RESET_B; 6 of 3626 endpoints miss, by 31.06 ns in all
          fail setup/shift/slow_1p08V_125C: -4.4687 ns (at least 0), host_rst_n to u_register_port.u_core.ack_level$_DFFE_PN0P_/D; 1 of 20955 endpoints miss, by 4.469 ns in all
          (the same two at the typical and fast corners)
    PASS  routing      6 of 6 items passed, 3603 s
    PASS  ir           2 of 2 items passed, 3766 s
    PASS  lvs          12 of 12 items passed, 3974 s
    PASS  rtl          7 of 7 items passed, 4839 s
    PASS  drc          3 of 3 items passed, 5572 s
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for attitude_engine: run once with --record, and commit it
    SIGNOFF FAIL attitude_engine (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Shift-mode reset paths
----------------------

In test mode each reset synchronizer passes its pin straight through, so ``rst_n`` clears the
``host_clk`` flops of the register port and ``host_rst_n`` reaches ``clk`` logic. The shift
constraints gave both pins 10 ns of input delay against their own clock, and the cross-clock
bound of one core period (7.3 ns, without clock latency) then timed them against the other
clock. The worst path starts 12.5 ns after the ``clk`` edge and must arrive within 7.3 ns::

    10.0000   12.5065 ^ input external delay
     0.0047   12.5112 ^ rst_n (in)
     0.3308   13.0997 ^ u_register_port.u_core_reset_seen.u_bypass/X (sg13g2_mux2_1)
               7.0517   data required time
              -6.0501   slack (VIOLATED)

The tester holds both resets released while the chains shift, which is now stated in the
interface, so the shift constraints hold both pins at 1 by case analysis (bbf1f7e). The entry
under ``[[crossing]]`` for the reset pins in shift mode then matched nothing and was removed.
Runs of ``--only slack,sdc,exceptions,crossings,constrained`` on the same layout gave:

.. code-block:: text

    PASS  crossings    6 of 6 items passed, 37 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  constrained  19 of 19 items passed, 328 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  sdc          23 of 23 items passed, 328 s
    figures: period_ns=7.3 setup_slack_ns=0.25774 hold_slack_ns=0.10753

The six items fewer are the shift-mode recovery checks, which have no path left with both
resets constant.

Figures of the first run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +0.258 / +1.514 / +2.070 ns
   * - Hold slack, ``func``, slow / typical / fast
     - +0.345 / +0.202 / +0.108 ns
   * - Hold slack, ``shift``, slow / typical / fast
     - +0.169 / +0.078 / +0.028 ns
   * - Placed cells, cell area, utilization with the RAMs
     - 78,706, 1,244,633 um2, 56.0%
   * - Wire length, vias
     - 6,423,793 um, 632,477
   * - Power over the filter window (``full_load``)
     - 59.5 mW
   * - Static drop, worst rail
     - 4.357 mV (0.363%)
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Line and branch coverage of the RTL
     - 99.1%, 97.3%
   * - Mutants caught, all and control
     - 93.3%, 90.0%

What the run leaves out
-----------------------

The command itself notes what it did not judge. The RAMs are black boxes in DRC and LVS, and
DRC does not check metal density, because the GDS has no metal fill. The proof of the final
netlist against the RTL is incomplete at 323 of 30,409 compare points (in ``u_dump_input``),
which rest on 20,000 random cycles. Equivalence holds ``scan_en`` at 0 and leaves the scan
outputs out, so the chains are checked only by the gate-level scan check. Glitch power is not
counted, because the activity comes from a run without cell delays. The static drop uses ideal
supplies at the five feeds of each rail. Four mutants survive: 7 and 9 in the MBIST collar and
request, 90 in the host side of the register port, and 106 in the filter's empty-update path.

Run on the final layout
-----------------------

After the first run, the layout changed four times: the unloaded buffers of the scan stitching
went (51ee415), global placement stopped buffering on rough places (52b0d8a), the RTL gained
the clock gating for power (9003fb2), and the routed ECO repairs setup to 0.3 ns (ce9d1fb). A
full run on 9003fb2 stopped after its timing checks had found one setup miss at the slow
corner, a clock gate enable of the dump input::

    FAIL  slack        35 of 36 items passed, 294 s
          fail setup/func/slow_1p08V_125C: -0.035492 ns (at least 0), u_dump_input.hold_count[3]$_DFFE_PN0P_/Q to clockgate$_1316/GATE; 6 of 21065 endpoints miss, by 0.1776 ns in all

The flow timed the same path at +0.249 ns. Its weak gates drive long wires (a ``nor4_1`` with
61 fF and a 1.63 ns slew), and sign-off reads the slow corner with 1.12 times the nominal
capacitance, which the flow's extraction gives. The ECO margin of 0.02 ns was therefore raised
to 0.3 ns, after a first try at 0.12 ns still left -0.0013 ns. The whole run was then made once more on
the layout of ce9d1fb (DEF sha256 62b8173e, GDS a8770462) with ``--record``, which wrote
``runs/signoff.csv``. It took 100 minutes:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 2865 s
    PASS  routing      6 of 6 items passed, 3786 s
    PASS  power        4 of 4 items passed, 3814 s
    PASS  ir           2 of 2 items passed, 4066 s
    PASS  lvs          12 of 12 items passed, 4188 s
    PASS  mutants      2 of 2 items passed, 4190 s
    PASS  rtl          7 of 7 items passed, 5246 s
    PASS  drc          3 of 3 items passed, 6000 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS attitude_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (600dc0b)
     - Final run (ce9d1fb)
   * - Setup slack, ``func``, slow / typical / fast
     - +0.258 / +1.514 / +2.070 ns
     - +0.199 / +1.652 / +2.149 ns
   * - Hold slack, worst of both modes
     - +0.028 ns (``shift``, fast)
     - +0.110 ns (``func``, fast)
   * - Placed cells, cell area, utilization with the RAMs
     - 78,706, 1,244,633 um2, 56.0%
     - 82,145, 1,262,325 um2, 56.0%
   * - Wire length, vias
     - 6,423,793 um, 632,477
     - 6,621,009 um, 668,426
   * - Power over the filter window (``full_load``)
     - 59.5 mW
     - 50.2 mW
   * - Static drop, worst rail
     - 4.357 mV (0.363%)
     - 4.087 mV (0.341%)
   * - Line and branch coverage
     - 99.1%, 97.3%
     - 99.1%, 97.4%
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 85.0%

The notes of the final run are those of the first, with two changes. The RTL comparison rests
on random cycles at 378 of 30,602 compare points, now in the lane multipliers. The five
surviving mutants are argued in ``runs/mutants.rst``. DRC still does not check metal density,
because the GDS has no metal fill.
