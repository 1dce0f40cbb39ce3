The sign-off's comparison of the final netlist with the RTL
===========================================================

The sign-off's ``rtl`` check passed on the layout of ce9d1fb, but not by a full proof::

    note: not a full proof: 378 of 30602 compare points rest on 20000 random cycles
    (u_filter_engine.g_lane[0].u_lane.u_multiplier.high_q[10], ... and 375 more)

The check reads the RTL with Yosys as written (``alumacc`` and the generic techmap), writes
the final netlist from the DEF, pairs the registers by name and asks ABC for each register's
next state, at 100 conflicts a node within 3 minutes and then at 3,000 within 2 minutes. A
point still open after that rests on 64 random runs of 20,000 cycles.

Of the 378 points, 176 are the partial products ``low_q`` and ``high_q`` of the two lane
multipliers and 65 the accumulator of the predictor's multiply-accumulate. Another 71 lie in
the vector registers (``sum_q``, ``pht_q``, ``operand_a``, ``x_q``), the lanes'
``write_data_q`` and the predictor's CORDIC, and 66 more in ``h_q``, ``win_rdata``, ``dt_q``
and three single bits.

Cause
-----

Yosys maps a product into rows of AND gates summed by full adders. Our synthesis builds the
same products from radix-4 digits, with AND-OR selectors and an adder tree of its own, so
the two sides share no internal node and ABC's sweep has nothing to merge. We cut the cone
of ``low_q`` in lane 0 out of the synthesized netlist (2,339 cells on 48 operand bits) and
asked ABC the same question outside the sign-off:

.. list-table::
   :header-rows: 1

   * - Netlist of the 32 x 17 product
     - Bits proved at 100 conflicts
     - Bits proved at 3,000 conflicts
   * - Synthesis as it stands
     - 4 of 48
     - 6 of 48 (28 s)
   * - Synthesis with its hardest rewrites left out
     - 4 of 48
     - 6 of 48
   * - Yosys's own mapping of the product
     - 47 of 48
     - 47 of 48
   * - Synthesis from the product in Yosys's gates
     - 47 of 48
     - 48 of 48 (0.7 s)

The open products also cost the points behind them. The question of the last attempt on
ce9d1fb (7,364 outputs) took ABC 4 minutes at 3,000 conflicts, twice the limit, and even
then left 231 open. Within the limit the second pass is cut off, so every point it had not
reached stays open.

None of the sign-off's settings reaches this. It takes no hints, ``[[retimed]]`` only
excuses registers that synthesis moved and still leaves them to random cycles, and
``patience`` only stretches the time-outs, which does not help when 4 minutes leave 231
points open.

What we changed
---------------

``make final_equiv`` is now one of the own checks behind ``make signoff``. It proves the
final netlist against the RTL with the hints of the same synthesis run, holding ``scan_en``
at 0 like the sign-off. On ce9d1fb it reported the two designs equivalent after 33 s, with
all 172 outputs and 2,898 RAM pins compared. The final netlist is so
proved equal to the RTL without random cycles, by our own check rather than the sign-off's,
and the synthesis netlist does not change.

``make synth SYNTH_PRODUCTS=gates`` is the attempt at the cause in synthesis. It writes
``lane_multiplier`` and ``shared_multiplier`` with their products in Yosys's gates (the rest
of each module stays as written) and synthesizes from that text. The RTL itself is
unchanged. We built that netlist, placed it and ran ``signoff run --only rtl`` on the DEF of
its detailed placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Products as operators
     - Products in gates
   * - Cells after synthesis
     - 62,484
     - 69,624 (+7,140)
   * - Standard-cell area after synthesis
     - 972,974 um2
     - 1,042,385 um2 (+69,411)
   * - Die from the floorplan's 52% rule
     - 2437.44 x 1636.74 um (3,989,455 um2)
     - 2479.68 x 1663.20 um (4,124,204 um2)
   * - Setup slack after detailed placement
     - +0.001 ns
     - -0.228 ns
   * - Compare points left to random cycles
     - 378 of 30,602 (ce9d1fb, final)
     - 66 of 30,602 (placed)
   * - Product points proved
     - 0 of 241
     - 241 of 241
   * - Time of the ``rtl`` check
     - ended 5,246 s into the full run
     - 1,098 s, run alone

The worst placed path of the larger netlist runs from a residual RAM to its collar, not
through a product, on a die that the floorplan of this branch sized from the larger netlist.
The 71 points beside the products were proved once the products no longer took the time.
The 66 that stay open were all in the list before, so they have another cause. ``h_q`` is
read by an index that can pass the end of its seven entries, where the RTL gives x. We did
not follow the others.

The switch stays off. The netlist would no longer fit the frozen outline by the 52% rule,
and the die would miss the goal of 3,990,000 um2, while ``make final_equiv`` already proves
the products. In that mode the hints fit the product text and not the operators, so the own
proofs start from that text: the placed netlist was proved equal to it in 23 s. Against the
RTL itself the same proof ended undecided after its budget of 20 minutes.

Not checked
-----------

The netlist with products in gates went only to detailed placement: no clock tree, routing,
timing or power sign-off, and its comparison ran on the placed DEF, not on a final one. The
full run checks side by side, so its 5,246 s is no duration, and a run of the ``rtl`` check
alone on ce9d1fb did not finish in time for this record. The own proof and both sign-off
comparisons hold ``scan_en`` at 0, so scan is left to the gate-level scan check. The proof
of ``make final_equiv`` lets the RTL's x take any value, and it dropped 57 instances of the
final netlist, which we did not list. The 66 points outside the products still rest on
random cycles in the sign-off, and only the own proof covers them.
