MBIST read path
===============

The design review (first review, finding 5) asks for the timing of an MBIST read, because
``BIST_CLK`` shares the functional clock net and the collar compares the read data in the cycle
after the RAM edge. The worst such path ends on a compare-group flag of the collar. It was timed
on the hand-off views of 52b0d8a (DEF sha256 b0008abb, typical SPEF 08e2116b) with the slow
Liberty and the functional constraints, by ``checks/clock/layout.tcl`` followed by::

    report_checks -path_delay max -from [get_pins u_filter_engine.g_lane\[1\].u_lane.u_cov_ram.u_macro/B_CLK] \
        -to [get_pins -hierarchical *u_cov_ram.u_collar.group_fail*/D] -format full_clock_expanded

The port B read of the lane 1 covariance RAM is the worst of the two-port macros:

.. code-block:: text

   0.002    1.356 ^ u_filter_engine.g_lane[1].u_lane.u_cov_ram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.579    6.935 ^ u_filter_engine.g_lane[1].u_lane.u_cov_ram.u_macro/B_DOUT[30] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   ...      (six gates of the group compare)
   0.087    8.406 v u_filter_engine.g_lane[1].u_lane.u_cov_ram.u_collar.group_fail[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   0.000    9.417 ^ u_filter_engine.g_lane[1].u_lane.u_cov_ram.u_collar.group_fail[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           8.999   data required time
           0.593   slack (MET)

The RAM clock pin is reached at 1.356 ns and the collar flag at 9.417 - 7.300 = 2.117 ns, so the
advance of the RAM clock gives the compare about 0.76 ns more than a balanced tree would. The
port A read of the geometry RAM into its collar has 0.614 ns of slack. The sign-off's own timing
of every path at every corner passed on the same layout. The figures mix a typical extraction
with slow cells, so they are indicative and the sign-off slack is the one that counts.
