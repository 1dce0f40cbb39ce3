Flow timing against sign-off
============================

On the layout of release 1.0 the flow read the worst slow setup path 0.144 ns below sign-off
(+0.040 against +0.184 ns), so its repair bought setup that sign-off did not need. The capture
clock arrived about 0.1 ns earlier in the flow than at sign-off, because the flow's clock
buffers came out faster on their extracted nets. Two causes were found, and a third difference
remains.

Via resistance
--------------

The platform's wire settings put estimate values on the cut layers, and
``restore_cut_resistance`` was meant to put back the technology LEF's values before
extraction. Its single pattern over the LEF ran from ``LAYER Via1`` to the last ``END Via1...``
of the via definitions that follow, so only Cont and Via1 were restored, and Via2 to TopVia2
kept 2.0, 2.0, 2.0, 0.4 and 0.22 ohm against the LEF's 20, 20, 20, 4.0 and 2.2 ohm. The clock
nets, which climb to the upper layers, lost most of their resistance:

::

    net clk: flow 1 resistor, 49.1 ohm; sign-off 4 resistors, 121.4 ohm; fixed flow 121.1 ohm
    clock nets, flow against sign-off: R median 0.543, C median 1.07; fixed, R median 0.995

The procedure now reads the LEF line by line, stops the stage if a cut layer has no resistance,
and logs what it set (``Cut resistances from the LEF: Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20
TopVia1 4.0 TopVia2 2.2``). The routed ECO, which extracts on its own, now restores them first.

Liberty revision
----------------

Sign-off times the cells with the flow platform's Liberty (revision 0.1.3); the flow read the
kit's newer files (0.1.4), whose delay tables differ and whose inputs carry a range of
capacitance, which the timer reads as more load on late edges and less on early ones. Timed in
the flow's own session with the sign-off's parasitics on the release layout, the kit's Liberty
gave +0.048 ns of slow setup and +0.027 ns of fast hold, and the platform's gave +0.185 and
+0.051 ns, against sign-off's +0.184 and +0.051 ns, every endpoint within 2 ps at
the 5th and 95th percentiles. The layout stages and the hand-off views now read the platform's
Liberty. Synthesis still maps with the kit's files, which leaves the netlist as it was. The RAM
Liberty files are the same in both.

What remains
------------

The router's extraction gives small signal nets 3% to 7% more capacitance than the sign-off's
(41.7 fF against 39.6 fF on one net of a worst path), while the totals agree within 0.7%. On a
path with slow stages this costs up to about 0.09 ns, always on the pessimistic side for setup.

.. list-table:: Slack in ``func`` mode, flow / sign-off (difference), ns; release 1.0 RTL
   :header-rows: 1

   * - Path
     - Release layout, old flow
     - Release layout, fixed flow
     - Rebuilt with the fixed flow
   * - worst setup, slow
     - +0.040 / +0.184 (-0.144)
     - +0.169 / +0.184 (-0.015)
     - +0.053 / +0.142 (-0.089)
   * - worst setup, fast
     - +2.230 / +2.248 (-0.017)
     - +2.250 / +2.248 (+0.002)
     - +2.125 / +2.134 (-0.009)
   * - worst hold, fast
     - +0.056 / +0.051 (+0.005)
     - +0.056 / +0.051 (+0.005)
     - +0.055 / +0.061 (-0.006)
   * - worst hold, slow
     - +0.174 / +0.228 (-0.055)
     - +0.228 / +0.228 (-0.001)
     - +0.205 / +0.214 (-0.009)
   * - predictor RAM to ``group_fail[3]``, setup slow
     - +0.089 / +0.184 (-0.095)
     - +0.169 / +0.184 (-0.015)
     - +0.745 / +0.757 (-0.013)
   * - ``u_clock_control.enable_q[4]``, setup slow
     - +0.040 / +0.248 (-0.207)
     - +0.181 / +0.248 (-0.067)
     - +0.102 / +0.163 (-0.061)

The middle column times the release layout's own database again with the fixed flow. The last
column is a rebuild of release 1.0's RTL with the fix, timed by ``signoff run --only
slack,electrical`` (passed, setup +0.142, hold +0.061 ns, 77,592 cells against 78,290). Over
all endpoints of the rebuild, flow minus sign-off slack at the slow corner has a median of
-0.004 ns, a 5th percentile of -0.053 ns and a 95th percentile of +0.018 ns. The worst slow
path differs between the two (the flow's is the predictor multiplier's ``b_q[2]``), and there
the flow stays 0.089 ns low.

The router has an older extraction engine that agrees with sign-off within 0.01 ns on every row
of the table, but it reads optimistic by more than 0.03 ns on about 5% of slow setup endpoints
(95th percentile +0.043 ns), so it was not taken: a flow that is optimistic on some endpoints
lets them through below the margin.

The routed ECO's setup margin follows from the spread: with the flow at most about 0.02 ns above
sign-off, the 0.15 ns that sign-off must read takes 0.17 ns in the flow. Hold keeps 0.06 ns at
every stage for the 0.05 ns that sign-off must read. Not checked: shift mode and the typical
corner were not compared path by path.
