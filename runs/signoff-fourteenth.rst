Fourteenth full run: the mended RTL with the trees rebuilt and the flow timing as sign-off does
==============================================================================================

The run lays out the four RTL mends of commit 0d640e9 again, on the thirteenth run's placement, with
three changes at the causes that the thirteenth run left open:

- The clock trees (666833f and the commits before it): the root mux and the clock gates in SLVT,
  the forwarded clock's port buffer on the branch nearest its pin in place of that branch's trunk,
  and the macro clock leaves grouped with the register leaves into branches. The six trials that
  chose them are in `clock-tree-fourteenth <clock-tree-fourteenth.rst>`_.
- Shift mode in the flow's own sessions (645c731): they read a copy of the sequential Liberty whose
  clock gates' clock arcs carry no condition, as sign-off does, and hold ``scan_mode`` as the SDC
  says. With the kit's Liberty, the shift-mode SDC's ``at_mean_arrival scan_clk`` had averaged over
  clk_reg's 149 registers alone, so the flow's shift-mode port budgets were late and its hold repair
  passed the ``reg_addr`` paths that sign-off failed.
- The ECO's extractions (645c731) set the kit's via resistance on the cut layers first, as sign-off's
  extraction does; the technology LEF gives them none.

How the run was made: ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` in a clean checkout of
666833f at ``/work/rel13``, from 04:14. Its build folder (``/var/cache/palpa/rel14``) held the
thirteenth run's netlist, floorplan and placement with their stamps, copied from that run's build:
their inputs' content is unchanged since a7720ff, so the run started at the tree stage. The
checkout was later reset to 6697b6a, which changes only ``signoff/pending`` and documents, for the
sign-off run below; that reset also put back the committed ``runs/signoff.csv`` over the one that
``--record`` had written, so ``runs/signoff.csv`` was written again from this run's
``report.json``, with the same 19 figures to six significant digits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result
   * - netlist to placement
     - 0
     - the thirteenth run's, unchanged
   * - clock tree and repairs
     - 17.6
     - balanced means 320, 333 and 312 ps (clk_core, clk_div2, clk_div4) on global-route
       parasitics at SS; setup +12.6 ps after repair; 6,655 hold buffers in func mode (4,125
       endpoints, -46.1 ps before, FF) and 660 in shift mode (609 endpoints, -26.1 ps)
   * - route stage
     - 70.1
     - global routing without overflow; detailed routing to 0 violations
   * - ECO
     - 85.2
     - on the first routing's extraction: setup +23.7 ps at SS before repair, 36 slew misses; 34
       buffers for slew and setup, 757 hold buffers (515 func and 221 shift at FF, 21 shift at SS);
       the second routing to 0 violations; the threshold ECO found no end within its margins
   * - finish
     - 4.9
     -
   * - sign-off, project checks and hand-off views, side by side
     - 30
     - see below

Against the thirteenth run's tree stage, the func-mode hold repair needed 6,655 buffers in place of
10,876 and the shift-mode one 660 in place of 2,070.

Sign-off
--------

Sign-off's verdict: ``SIGNOFF FAIL palpa_pcs (not signed off): 25 passed; failed: slack, clocks,
electrical``, on the thirteenth run's ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - slack
     - met in both modes at every corner. Setup: func +21.1, +265.5 and +289.1 ps at SS, TT and FF;
       shift +3,690.5 ps at SS. Hold: +10.1, +9.3 and +5.7 ps in both modes. Output hold of the MAC
       outputs against ``clk_div4_out`` at its pin +65.4, +37.7 and +20.5 ps (``mac_data[99]``).
       The item that failed is the pending row for hold, under which nothing fails.
   * - clocks
     - clock slew at TT 64.177 ps on 6 register clock pins, over 60
       (``u_register_port.u_status_snapshot.lane_bip_errors[0]$_DFF_P_/CLK``), in both modes;
       port skew met (clk_core's port registers 19.2, 14.3 and 15.2 ps from their mean at SS, TT
       and FF, against 53.4 ps at FF in the thirteenth run), so its pending row failed
   * - electrical
     - data slew and capacitance met at every corner; the pending row for data slew failed
   * - every other check
     - passed: lock, size, structure, design, bench, coverage, equiv, crossings, lvs, placement,
       grid, gatesim, power, parasitics, corners, drc, mutants, exceptions, constrained, sdc,
       macros, rtl, ir, routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults,
       record (19 figures)

``signoff/pending`` then lost the rows for hold, port skew and data slew, and the clock slew row
took this run's figure (6697b6a). ``signoff run signoff/palpa_pcs.toml --only
slack,clocks,electrical --out /var/cache/palpa/so14`` on the same build, with that file, read:
``SIGNOFF PARTIAL palpa_pcs (not signed off): 2 passed; open: clocks``: slack and electrical passed,
and clocks is open on the clock slew row alone.

The project's checks on the final database, with the flow's extraction:

.. code-block:: text

   clock tree at slow, parasitics extracted, 6_final.odb
   clock          sinks     min    mean     max    skew   limit
   clk_core       10960   288.8   308.9   359.6    70.9     350
   FAIL clk_core insertion 359.6 ps over 350 ps
   clk_div2        5029   282.5   308.7   322.4    39.9     420
   clk_div4        1612   270.6   284.0   309.4    38.8     420
   clk_reg          148   128.9   133.2   136.7     7.8       -
   clk_div4_out       1   281.6   281.6   281.6       -     420
   crossing                 pairs endpoints  skew min  skew max
   clk_core to clk_div2      3365       825     -52.7      28.7
   clk_core to clk_div4        18        17      -6.6       4.7
   clk_div2 to clk_core       138       138     -16.5      23.7
   clk_div2 to clk_div4       922       799     -32.7       5.9
   clk_div4 to clk_core       352       116      -5.2      50.6

   clock tree at fast, parasitics extracted, 6_final.odb
   clk_core       10960   187.1   207.0   259.9    72.8     350
   clk_div2        5029   194.0   215.6   231.6    37.6     420
   clk_div4        1612   195.4   204.3   213.7    18.3     420
   clk_reg          148    79.7    84.1    87.8     8.1       -
   clk_div4_out       1   204.8   204.8   204.8       -     420
   clk_core to clk_div2      3365       825     -54.6      31.0
   clk_div2 to clk_div4       922       799     -32.6       0.4
   clk_div4 to clk_core       352       116     -10.5      46.3

The clock check fails at SS on clk_core's insertion, 359.6 ps against 350 (420.3 ps in the
thirteenth run); both divided clocks and ``clk_div4_out`` are within 420 ps (322.4, 309.4 and
281.6 ps, against 440.0, 421.7 and 406.2). Skew within every domain and on every crossing is within
80 ps at both corners. The SLVT share (8.7% of 118,875 cells), the floorplan check (utilization over
the L 55.7%, 56.2% with taps), scan shift on all eight chains and the four-state reset passed.

The hand-off views were written, and their model check failed at SS on one arc: ``reg_rdata[21]
fall clock to output: the model is -8.1 ps from the block, over the tolerance of 5.0 ps`` (292.6
against 300.7 ps; -5.1 ps in the thirteenth run). The fast check did not run after the slow one
failed.

The two misses
--------------

clk_core's latest registers hang from ``clock_branch_core_37``, below ``clock_trunk_core_4``. On
the final database at SS the arm of the trunk net to that branch's balance pad, ``clock_pad_26``,
takes 98.1 ps with the pad (early path, 118.1 ps late), where the other stages take 21 to 26 ps:

.. code-block:: text

   driver 107.2   clock_pad_8 159.0   clock_trunk_core_4 181.3   clock_pad_26 279.4
   clock_branch_core_37 303.5   clock_leaf_core_279 326.1   register 329.4 (early path)

The balance session put that pad there on global-route parasitics, where clk_core's latest pin
came at 323 ps; on the first routing's extraction the same registers came at 361.0 ps, the latest of
clk_core. The trunk net's arm was not compared between the two parasitics. The threshold ECO can
only slow the early subtrees, and no later stage takes a pad out, so these registers stayed up to
51 ps after clk_core's mean (308.9 ps). Taking ``clock_pad_26``
out of the routed database and routing its net again is the smallest fix; it was not tried.

``reg_rdata[21]``'s path ends in the flow's port buffer ``output2299`` (BUFx2 in LVT), 52.7 ps with
the wire it drives to the pin, and 5.4 ps of wire after it. The model's arc is that buffer's own
table at the pin's load, 8.1 ps under the block's figure. A stronger port buffer beside the pin would
leave less of the arc to the wire; it was not tried.

Clock slew at TT is worst at ``lane_bip_errors[0]``, whose leaf ``clock_leaf_core_390`` (BUFx12f)
clocks 21 registers within a box of 20 by 20 um beside the register port; the leaf's routed wire
was not read.

What was not done
-----------------

- The hand-off views' model figures in the integration notes (port arcs, clock arcs, the forwarded
  clock's delay) were not read from this run's views; they stay release 1.0's, and the notes say so.
- The hold buffers on the MAC output paths were not counted by group in this run.
- No run was repeated; the six tree trials and this run ran once each.
