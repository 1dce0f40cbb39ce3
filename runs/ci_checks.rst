CI flow checks on bad inputs
============================

Each check of the flow stage of CI was run once on a deliberately broken input, taken from
the placed database of commit 5792558, to see that it fails. The clean inputs passed in the
same runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Unconstrained endpoint (``flow/check_design.tcl``, ``check_setup``)
     - ``constraints/func.sdc`` without the state link's output delays
     - exit 1: "There are 65 output ports missing set_output_delay", "There are 65
       unconstrained endpoints"
   * - Constraint that matches nothing (``read_constraints`` in every stage)
     - ``constraints/func.sdc`` plus ``set_false_path -from [get_ports no_such_port]``
     - exit 1: "2 constraints match nothing" (the port not found, and the false path that
       does nothing)
   * - Illegal macro (``flow/check_design.tcl``)
     - the NCO RAM unfixed and moved onto the second residual RAM
     - exit 1: "macro u_nco_stage.u_nco_ram.u_macro is PLACED", "macro
       u_residual_buffer.g_ram\[1\].u_resid_ram.u_macro overlaps u_nco_stage.u_nco_ram.u_macro"
   * - Unconnected supply (``flow/check_design.tcl``, also in the grid stage)
     - ``VDDARRAY!`` of the geometry RAM disconnected
     - exit 1: "supply pin u_geometry_predictor.u_geom_ram.u_macro/VDDARRAY! is not on a
       POWER net"
   * - Floorplan and scan targets (``scripts/check_floorplan.py``)
     - the placed DEF with the prediction RAM turned MX
     - exit 1: "macro PRED ... MX (plan R0)"
   * - Port buffers (``scripts/check_floorplan.py``)
     - the placed DEF of the flow before ``scan_en`` and ``test_mode`` were buffered
     - exit 1: "2 ports without a buffer of their own ['scan_en', 'test_mode']"
   * - Gated flops (``make synth_check``, ``flow/count_cells.py``)
     - the netlist of c26a93a synthesized with the reset bound on every clear
     - exit 1: "only 74.2% of flops are behind a clock gate (at least 90% wanted)"
   * - Equivalence with the RTL (``tools/equiv.sh``)
     - the placed netlist with one ``sg13g2_nand2_1`` changed to ``sg13g2_nor2_1``
     - exit 1: the proof ended without an answer (exit 2) once the changed gate made paired
       registers differ, and only exit 0 passes

The broken databases were made by a short odb script on ``build/flow/5_place.odb`` (an
instance unfixed and moved with ``setLocation``, a supply pin disconnected) and saved under
other names, so the flow's own stages were not touched.
