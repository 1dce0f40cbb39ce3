Gate-level checks
=================

Three simulations check the netlist rather than the RTL: a scan shift through every chain, the
four-state reset check of the testbench, and MBIST run from the register port. They run in the
four-state simulator with the kit's cell and RAM models and no timing, so the netlist starts
from X. Each is a make target in ``checks/gatesim.mk``, and ``make gatesim_checks`` runs all
three and fails if any of them does. The routed netlist ``build/flow/final/attitude_engine.v``
is the default. Another netlist is named on the command line::

    make gatesim_checks NETLIST=build/flow/7_detail_place.v

A run passes only when the simulator exits 0 and the bench's own verdict line (``SCAN PASS``,
``RESET X PASS``, ``MBIST PASS``) is the last one in its log. Logs and generated files go to
``build/checks/gatesim``.

How each check works
--------------------

The scan bench holds ``test_mode`` and ``scan_en`` high and both resets released, and shifts all
16 chains at once at 40 ns per shift. It reads the chain list ``build/flow/scan_chains.txt``
through ``checks/gatesim/chain_table.py``, which also fails when a listed cell is not a scan
flop of the netlist or when the netlist has flops that no chain lists. A model of each chain
shifts beside the netlist, and every ``scan_out`` bit is compared with it after every shift,
unknowns included. The netlist is not reset, so a short chain shows a known bit too early and a
long one shows X too late. After each load the bench reads the ``Q`` pin of every listed cell
by its instance name, so the order of the cells is checked as well. The loads are two
complementary 0011 patterns and one pattern for each bit of the position (ten for 602 cells),
so any two cells of a chain hold different values in at least one load. Between the first two
loads, eight shifts pulse only ``clk`` and eight only ``host_clk``, which moves only the chains
that the list gives for that clock. A full run is 7,842 shifts.

The reset check is ``tb/reset_x_tb.sv`` unchanged, because it reads only ports.

The MBIST bench drives only the ports. It releases both resets, reads ``ID``, writes
``MBIST_CONTROL``, polls ``MBIST_STATUS`` until busy drops, and then compares ``MBIST_STATUS``,
all eleven ``MBIST_FAIL`` registers and the MBIST bits of ``STATUS`` with what was expected.
``check_mbist`` runs it twice. The clean run expects done and no failure. The faulty run
replaces the kit's 256x64 RAM model with ``checks/gatesim/faulty_sram_256x64.sv`` (the kit's
behavioural core with cell faults) and the two-port model with the testbench's
``tb/faulty_sram_2p_256x32.sv``, which the sign-off takes as that macro's model, and puts in
three faults:

.. list-table::
   :header-rows: 1

   * - Fault
     - Macro
     - Expected ``MBIST_FAIL``
   * - bit 9 of word 200 of the lane 1 covariance RAM reads 1 (``+cov_fault=1:200:9:1``)
     - 5, lane 1 covariance RAM
     - ``0x1C8`` (valid, port A, address 200)
   * - bit 37 of address 200 stuck at 1
     - 8, geometry RAM
     - ``0x1C8`` (valid, port A, address 200)
   * - bit 3 of address 77 inverted when bit 3 of address 12 rises
     - 10, residual buffer 1
     - ``0x14D`` (valid, port A, address 77)

``MBIST_STATUS`` must then read ``0x0520_0006``.

Results
-------

The first runs were on the layout of 5e8e8a3, where the scan check failed on 15 chains (see the
next section). After the fix in the scan swap stage (600dc0b) the layout was rebuilt, and all
three checks pass on its placed netlist ``build/flow/7_detail_place.v`` (sha256 6551589e) and
on its hand-off netlist (sha256 95576499, DEF 123960ca). Both share the chain list of the scan
stitching stage (sha256 bd83ef1f). Times are wall clock with four threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Layout of 5e8e8a3, placed and routed
     - Layout of 600dc0b, placed and routed
     - Time
   * - ``check_scan``
     - FAIL, chains 0 to 14
     - ``SCAN PASS: 16 chains, 9110 cells, 7842 shifts``
     - 12 s failing, 4 s passing
   * - ``check_reset_x``
     - pass
     - pass
     - under 1 s
   * - ``check_mbist``, clean and faulty
     - pass, 395 polls each
     - pass, 395 polls each
     - 4 s
   * - ``gatesim_bad_inputs``, with the three checks first
     - every bad input caught (on copies with the test enables mended)
     - every bad input caught, on the hand-off netlist as written
     - 25 to 31 s

The three checks also pass on the hand-off netlist of 9003fb2 (sha256 151d4be0), after the clock
gating for power, with 9,112 cells in the 16 chains.

On the release layout of 19268a9 (hand-off netlist sha256 eed0755f, built at 022a067) the
three checks pass in the own checks of ``make signoff`` (``runs/signoff_release.rst``): the scan
check through 16 chains of 9,112 cells in 7,842 shifts, the four-state reset run, and MBIST clean
and with the three faults above, found at 5:200, 8:200 and 10:77.

``make test`` runs ``gatesim_checks`` on the placed netlist, and ``make signoff`` runs it on the
hand-off netlist.

Clock gates shut during shift (fixed in 600dc0b)
------------------------------------------------

On the layout of 5e8e8a3 every ``clk`` chain fails from the first bit that should reach ``scan_out``::

    ERROR: checks/gatesim/scan_shift_tb.sv:83: chain 0 scan_out after shift 601 is x, expected 0
    SCAN FAIL: 108622 scan_out mismatches, 125608 cell mismatches in 7842 shifts, chains 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14

The test enable (``SCE``) of all 1,295 clock gates that synthesis inferred is tied low. The
synthesized netlist already ties it to a ``sg13g2_tielo``, and placement only buffered the tie
net (up to ten inverters, always an even count). Only the twelve root gates take ``scan_en``.
During shift a flop behind an inferred gate is therefore clocked only while its functional
enable happens to be high, and 7,076 of the 9,110 flops sit behind such a gate. The X in the
log is the enable of flops that start unknown. We reran the bench with the flops starting from
random values and the X checks of the first load left out, and the same 15 chains failed with
known wrong bits (54,657 mismatches at ``scan_out``), so this is not X pessimism. The
equivalence check cannot see it, because it holds ``scan_en`` at 0.

To check everything else about the chains, ``checks/gatesim/edit_netlist.py
connect-test-enables`` writes a copy of the netlist with each tied test enable moved to
``scan_en``. On both copies the scan check passes, with X starts and with random starts:

.. list-table::
   :header-rows: 1

   * - Netlist
     - As written by the flow
     - Gate test enables on ``scan_en``
   * - placed
     - FAIL, 15 chains
     - ``SCAN PASS: 16 chains, 9110 cells, 7842 shifts``
   * - routed
     - FAIL, 15 chains
     - ``SCAN PASS: 16 chains, 9110 cells, 7842 shifts``

The scan swap stage now moves the test enable of every clock gate from its tie cell to
``scan_en`` and stops if any gate is left off it. It moved 1,295 of the 1,307 gates. The scan
check itself was not changed. The mended copies of the first layout were made with::

    python3 checks/gatesim/edit_netlist.py build/flow/final/attitude_engine.v \
        build/checks/gatesim/final_test_enables.v connect-test-enables

Failures on bad inputs
----------------------

``make gatesim_bad_inputs`` first runs the three checks on the netlist and stops if any fails,
because a bad input proves nothing when the good one fails too. It then makes each broken copy
from that netlist and passes only when every run ends in its own FAIL verdict, or in the
failure of the make target for the last two. It was run on both mended copies, for example::

    make gatesim_bad_inputs NETLIST=build/checks/gatesim/final_test_enables.v \
        GATESIM_OUT=build/checks/gatesim/final_bad

Both runs gave the same lines.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - scan
     - chain 3, cells 100 and 104 swapped (four apart, so the 0011 loads alone do not see it)
     - ``chain 3 position 100 (u_residual_buffer.flag_q[42]$_DFFE_PN0P_) holds 0 after load 4,
       expected 1``, with 0 ``scan_out`` mismatches
   * - scan
     - chain 7, scan input of cell 300 tied low
     - ``chain 7 scan_out after shift 302 is 0, expected x``
   * - scan
     - chain 12, cell 450 bypassed, so the chain is one cell short
     - ``chain 12 scan_out after shift 600 is 0, expected x``
   * - reset
     - reset of the flop behind ``reg_ack`` tied high
     - ``unknown control output at a clk edge: dump_ready 0 nco_valid 0 state_valid 0 reg_ack
       x``, ``RESET X FAIL: 699 samples with an unknown control output``
   * - MBIST
     - stuck-at fault moved to address 201, expectation unchanged
     - ``MBIST_FAIL[8]: 1a8 reads 000001c9, expected 000001c8``
   * - any (``check_reset_x``)
     - netlist missing
     - ``FAIL: build/checks/gatesim/final_bad/missing.v is missing``
   * - any (``check_reset_x``)
     - netlist cut after 2,000 lines, so the simulator stops with an error
     - ``no verdict (exit 1, 0 s)``, after ``module attitude_engine ... has no end``

Not checked
-----------

The runs have no timing, so shift at speed, hold on the scan paths and the RAM clock advance
are left to static timing. The scan check loads and unloads but never captures, so it says
nothing about the functional paths in test mode. MBIST faults are placed only in the 256x64
macros and the lane 1 covariance RAM, and only port A is seen failing. The port B read of the
covariance RAMs is covered by the unit bench ``mbist_port_b`` on the RTL, not here.
