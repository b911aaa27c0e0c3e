Clock distribution
==================

The signoff-full run missed insertion on all three synchronous clocks (clk_core 424.6, clk_div2
537.3, clk_div4 455.3 ps at SS with extracted parasitics) and skew on three crossings (125.6 ps
worst). Its trees came from the tree builder, six to seven levels deep, behind the root mux, the
matched delay cell or a divider register, and the clock mux of each clock. This record gives the
trials on the new floorplan that chose gated division and the flow's own distribution.

Cause
-----

The clock tree script's stage listing on the old trees put about 130 ps ahead of every tree (root
mux 45 to 57 ps, divider register or matched delay cell 76 to 88 ps) and seven buffer levels below
it. Placement had also spread the clock block: in trial fp2 the root mux stood 41 um from the pin
and the divided clocks' gates 100 um further east, beside their enables' logic, with repair buffers
on the nets between them. The tree builder's ``-repair_clock_nets`` added buffers on the long nets
of our own trees too.

Trials
------

All at SS with the placement estimate unless a column says otherwise, from ``scripts/clock_tree.tcl``
on each trial's ``4_1_cts.odb`` (min / mean / max of the sinks' insertion, in ps).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - clk_core
     - clk_div2
     - clk_div4
   * - fp1: flop dividers, tree builder (seven levels)
     - 423.6 / 616.9 / 652.8, skew 229.1
     - 689.3 / 706.8 / 800.0, skew 110.6
     - 656.7 / 699.7 / 729.4
   * - fp2: gated division, own four-level tree, clock block where placement put it
     - 259.3 / 322.5 / 410.0, skew 150.7
     - 323.7 / 340.8 / 454.4, skew 130.8
     - 322.8 / 336.8 / 368.4
   * - fp3, first pass: clock block at the pin, no tree builder repair, balance
     - 326.4 / 344.7 / 373.6, skew 47.2
     - 343.2 / 358.6 / 420.6, skew 77.4
     - 347.4 / 357.5 / 402.0
   * - fp3: trunk buffers halfway, a leaf buffer for each macro clock pin
     - 281.1 / 292.7 / 311.1, skew 30.0
     - 276.6 / 299.6 / 320.0, skew 43.4
     - 290.2 / 301.9 / 348.1, skew 57.9

In the last row every crossing was within 40 ps (clk_core to clk_div2 39.5 ps worst) and the clock
tree script passed. In fp1 the crossings reached 125.8 ps and the flop dividers' registers came
out 290 ps ahead of the clk_core sinks, as the clock revision's review had worked out. The fp1
figures also carry the tree builder's depth, so the trial does not isolate the dividers alone;
the stage tables do: a divider register and its mux take 110 to 130 ps at SS where a clock gate
takes 26 to 40 ps (fp3's listing). Gated division was built.

Fix
---

- Gated division in the RTL: one root mux, three identical ICGx1 gates, the counter on the tree.
- ``flow/pre_cts.tcl`` moves the root mux, the gates and the gate-enable flop beside the
  ``clk_core`` pin, with a BUFx24 after each gate.
- ``flow/clock_distribution.tcl`` builds driver, trunk, branch and leaf levels (see the
  specification's clock plan), with a double-spacing rule on the long nets (double width too until the second full run, whose
  detailed routing it stopped) and a leaf
  buffer of its own for each 25 fF macro clock pin and for ``clk_div4_out``.
- ``flow/clock_balance.tcl`` pads early subtrees level by level, then the earlier clocks' roots, on
  the placement estimate after the tree and again on global-route parasitics.

With global-route parasitics
----------------------------

Trial fp4 (commit 05c9323) balanced the trees on the placement estimate after the tree and again on
global-route parasitics, then repaired setup; ``scripts/clock_tree.tcl`` with global routing in its
own session (``CLOCK_GLOBAL_ROUTE=1``) read, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - clk_core min / mean / max
     - clk_div2
     - clk_div4
     - worst crossing
   * - SS
     - 294.0 / 322.9 / 349.1
     - 313.8 / 330.3 / 361.5
     - 314.9 / 323.4 / 369.0
     - 42.9 (clk_div2 to clk_div4)
   * - FF
     - 189.4 / 207.1 / 228.8
     - 197.9 / 214.0 / 243.9
     - 208.9 / 216.2 / 241.8
     - 25.7 (clk_core to clk_div2)

Domain skew was 55.1, 47.7 and 54.1 ps at SS, ``clk_div4_out`` 369.0 ps, and the check passed at
both corners. clk_core's latest register, though, stood 0.9 ps under its 350 ps limit, and its clock
path carried four pad buffers (about 90 ps): one at the root from the balance between the clocks,
and three that the placement estimate had asked for on its trunk and branch and that global routing
no longer needed. The listing with the late derate put that register's clock at 376.7 ps. So the
balance now runs on global-route parasitics only. Trial fp5 (the scripts of commit b3152bb, before the
clk_reg balance, on fp4's placement) then read, after its setup repair at global routing:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - clk_core min / mean / max
     - clk_div2
     - clk_div4
     - worst crossing
   * - SS
     - 269.2 / 283.7 / 304.2
     - 265.5 / 277.6 / 296.6
     - 251.6 / 266.9 / 314.4
     - 46.8 (clk_div4 to clk_core)
   * - FF
     - 167.6 / 184.7 / 212.1
     - 164.8 / 183.8 / 202.6
     - 161.0 / 179.6 / 205.5
     - 40.6 (clk_div4 to clk_core)

Domain skew was 35.0, 31.0 and 62.8 ps at SS, ``clk_div4_out`` 314.4 ps at SS and 205.5 ps at FF,
and the check passed at both corners, with clk_core's latest register 46 ps under its limit. The
late-derated figure of that register is not taken from this run. Setup was +25.4 ps at SS after the
repair at global routing.
