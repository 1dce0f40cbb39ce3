Port buffers through timing repair
==================================

In the first placement, timing repair removed the output buffers that synthesis had left,
and 63 outputs (``nco_data``, ``state_data`` and others) were driven straight by their
flops. Sign-off wants a buffer or pad at each port that switches. The detailed placement
stage now puts a buffer on every port with ``buffer_ports`` and marks these buffers
``dont_touch`` before repair, so that buffer removal passes them over. The clocks and the two
case-analysis inputs (``scan_en``, ``test_mode``) get none from ``buffer_ports``, and the
unread ``reg_addr[1:0]`` need none.

A first try used ``repair_timing -skip_buffer_removal`` instead, which kept the port buffers
but also every other buffer, and left a worst slack of -0.492 ns. Keeping only the port
buffers gave the result below, at commit ef7c25a (the RTL had moved on a little since the
first run: 102,650 logic cells). The output count in the first column was taken with the
earlier script on the RTL of ef7c25a, the slacks and sizes at 5792558.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (5792558)
     - Port buffers kept (ef7c25a)
   * - Outputs with a buffer
     - 125 of 188
     - 188 of 188
   * - Inputs with a buffer (clocks, case-analysis and unread inputs aside)
     - 170 of 170
     - 170 of 170
   * - Worst setup slack
     - -0.193 ns
     - -0.343 ns
   * - Total negative slack
     - -5.545 ns
     - -9.545 ns
   * - Cells after repair
     - 121,491
     - 120,926
   * - Core
     - 2792.16 x 1859.76 um
     - 2784.48 x 1859.76 um

The failing endpoints are still only ``u_geometry_predictor.hold_mask`` (32 bits), behind the
geometry RAM's read data, and the setup target of -0.37 ns holds. The loss against the first
run is on that path alone, where repair had less room. Registering the RAM output in the RTL,
as the plan asks, removes it. All CI flow checks passed on this commit (3 min 25 s).

.. image:: placed_ef7c25a.png
