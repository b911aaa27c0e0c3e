Sixteenth run: the closing ECO's structure sessions, every target met
=====================================================================

The run lays out the mended RTL again with the closing ECO of 4661c6e: the three structure changes
of the fifteenth run (`signoff-fifteenth <signoff-fifteenth.rst>`_), with the clock leaf split moved
ahead of the timing repair and its twin hung on the leaf's own net, so that the branch net above
keeps its wire and guide.

How the run was made: ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` in the checkout at
``/work/rel13``, moved forward to 4661c6e, with the fifteenth run's build (``/var/cache/palpa/rel14``),
from 10:55. The netlist, floorplan, placement, tree and route stages are the fourteenth run's, since
their inputs' content is unchanged; the run started at the ECO stage. During the ECO stage the
checkout moved forward to 0591427, which changes only ``signoff/pending`` (emptied: the clock slew
row left it) and documents; no flow stage reads them, and sign-off read the emptied file. So the
layout is 4661c6e's and the sign-off verdict is 0591427's. ``runs/signoff.csv`` holds this run's
``--record``.

The run is therefore not the requirements' sign-off, which is one ``make signoff`` of one commit
from a clean checkout with an empty build: it met every target, but no stage before the ECO ran in
it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result
   * - netlist to route stage
     - 0
     - the fourteenth run's, unchanged
   * - ECO
     - 104.9
     - clock balance on the first routing as before; ``clock_leaf_core_390`` (65.6 ps at TT) split,
       9 of its 21 registers to ``clock_leaf_split_0``; 36 cells for slew and setup; hold buffers
       614 (func) and 213 (shift) at FF, 21 (shift) at SS; ``clock_pad_26`` out (43.5 ps, 172
       registers, clk_core's latest reckoned at 331.3 ps); 31 register-port output buffers beside
       their pins; the second routing to 0 violations; the threshold ECO took the one end at FF
       from -7.0 to +1.2 ps with 17 swaps (LVT to RVT) and made no setup swap
   * - finish
     - 5.3
     -
   * - sign-off, project checks and hand-off views, side by side
     - 32
     - see below

Sign-off
--------

Sign-off's verdict: ``SIGNOFF PASS palpa_pcs  28 passed; not applicable  frozen, antenna, rebuilt,
levels, faults, record``, with an empty ``signoff/pending``. ``make signoff`` ended with
``signoff: every check passed``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - slack
     - setup func +26.3, +266.5 and +291.4 ps at SS, TT and FF; shift +3,696.6 ps at SS. Hold
       +9.9, +9.1 and +1.2 ps at SS, TT and FF in both modes. Output hold: MAC outputs against
       ``clk_div4_out`` +65.4 ps at SS in func mode and +61.1, +41.6 and +32.1 ps in shift mode;
       the worst output hold in func mode at TT and FF is ``scan_out[7]``, +35.2 and +10.8 ps
   * - clocks
     - clock slew 41.8 ps at TT (limit 60), 0 of 17,727 pins over; clk_core's port registers
       19.2, 14.4 and 15.3 ps from their mean at SS, TT and FF (limit 50)
   * - electrical
     - data slew and capacitance met at every corner in both modes
   * - ir
     - 1.58% on VDD (11.0 mV), 1.79% on VSS (12.5 mV)
   * - power
     - 172.8 mW on the workload at TT, 131.0 mW in the macros (an estimate), 13.4 mW in the clock
       network, 3.0 mW of leakage
   * - every other check
     - passed: lock, size, structure, design, bench, coverage, equiv, crossings, lvs, gatesim,
       placement, macros, parasitics, corners, drc, mutants, rtl, exceptions, constrained, sdc,
       grid, routing, goals

The FF hold end at +1.2 ps is a scan hop from ``u_marker_lock.count_q[7]`` of lane 13, on
``clock_branch_core_37`` (whose pad came out), to ``count_q[6]`` on ``clock_branch_core_36``: the
pad's removal made the launch earlier, and the threshold ECO took the launch flop
to RVT.

The project's checks on the final database, with the flow's extraction:

.. code-block:: text

   clock tree at slow, parasitics extracted, 6_final.odb
   clock          sinks     min    mean     max    skew   limit
   clk_core       10960   288.7   308.7   335.9    47.3     350
   clk_div2        5029   281.7   308.2   321.9    40.3     420
   clk_div4        1612   270.9   284.1   308.6    37.7     420
   clk_reg          148   128.9   133.1   136.8     7.9       -
   clk_div4_out       1   281.9   281.9   281.9       -     420
   crossing                 pairs endpoints  skew min  skew max
   clk_core to clk_div2      3365       825     -31.3      29.3
   clk_core to clk_div4        18        17      -6.4       4.4
   clk_div2 to clk_core       138       138     -15.8      29.3
   clk_div2 to clk_div4       922       799     -32.0       6.0
   clk_div4 to clk_core       352       116      -4.9      30.8
   clock tree check: 0 failures

   clock tree at fast, parasitics extracted, 6_final.odb
   clk_core       10960   187.3   207.2   248.0    60.7     350
   clk_div2        5029   192.8   215.2   231.6    38.8     420
   clk_div4        1612   195.7   204.4   213.0    17.2     420
   clk_reg          148    79.7    84.1    87.9     8.2       -
   clk_div4_out       1   205.1   205.1   205.1       -     420
   clk_core to clk_div2      3365       825     -47.8      31.6
   clk_core to clk_div4        18        17      -4.5       3.5
   clk_div2 to clk_core       138       138     -10.9      31.9
   clk_div2 to clk_div4       922       799     -32.1       0.8
   clk_div4 to clk_core       352       116     -10.0      37.7
   clock tree check: 0 failures

The SLVT share (8.7% of 118,966 cells), the floorplan check (utilization over the L 55.7%, 56.2%
with taps), scan shift on all eight chains and the four-state reset passed.

The hand-off views were written and both model checks passed. The largest differences:

.. code-block:: text

   slow: mac_ts[82] fall clock to output    clk_div4_out   188.6   189.2   -0.6
         reg_rdata[21] rise clock to output clk_reg        325.8   326.3   -0.4
   fast: mac_ts[82] rise clock to output    clk_div4_out    88.9    89.3   -0.4
         reg_rdata[21] fall clock to output clk_reg        181.5   181.8   -0.3

Against the fourteenth run
--------------------------

- clk_core's insertion at SS: 335.9 ps (359.6); skew 47.3 ps at SS and 60.7 at FF (70.9, 72.8).
- Clock slew at TT: 41.8 ps, no pin over 60 (64.2 ps on 6 pins).
- Model check: ``reg_rdata[21]`` -0.4 ps at SS (-8.1), and the fast check ran and passed.
- Hold at FF: +1.2 ps (+5.7); at SS and TT +9.9 and +9.1 ps (+10.1, +9.3).
- Setup at SS: +26.3 ps (+21.1).
- Hold buffers of the buffering ECO: 848 (757).

What was not done
-----------------

- No run was repeated, and no run of this layout started from a clean checkout with an empty build.
- The hold buffers on the MAC output paths were not counted by group.
