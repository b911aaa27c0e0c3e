Fifteenth run: structure changes in the closing ECO, stopped after the finish stage
===================================================================================

The run adds to the closing ECO the three changes that the fourteenth run's misses called for
(`signoff-fourteenth <signoff-fourteenth.rst>`_), in two sessions after the hold repair and ahead of
the second routing (commit c39bf10, ``flow/eco.tcl``):

- at SS, a clock pad comes out of a subtree whose latest register is over 340 ps (clk_core) or
  410 ps (the divided clocks): ``clock_pad_26``, 43.5 ps, whose 172 registers were clk_core's
  latest at 359.8 ps on the first routing's extraction;
- at SS, the register port's output buffers stand beside their pins: 31 of the 34 ``reg_*``
  buffers were 4.2 to 28.0 um from their pins (``reg_rdata[21]``'s 15.6 um);
- at TT, a clock leaf whose worst register slew is over 50 ps is split, its twin beside the far
  group driving that group: ``clock_leaf_core_390`` (65.5 ps), whose twin took 9 of its 21
  registers. The twin hung on the leaf's input net, the branch net.

How the run was made: ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` in the checkout at
``/work/rel13``, moved forward to c39bf10, with the fourteenth run's build (``/var/cache/palpa/rel14``).
Only ``flow/eco.tcl`` and ``flow/eco.mk`` changed among the stages' inputs, so the run started at the
ECO stage (106.1 minutes) and ran the finish stage (6.6 minutes). It was then stopped, before
sign-off, the project's checks and the hand-off views: the ECO's last threshold session had already
left three hold misses at FF (below), which no later step repairs. The final database was copied
first and read with the project's own checks, one at a time.

What the ECO logs show
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - session
     - result
   * - buffering ECO on the first routing
     - as in the fourteenth run: 36 cells for slew and setup, 515 and 221 hold buffers at FF (func,
       shift), 21 at SS in shift mode
   * - structure, SS
     - ``clock_pad_26`` out, clk_core's latest reckoned at 331.3 ps; 31 port buffers moved, the
       furthest 2.2 um in legalisation
   * - clock slew, TT
     - ``clock_leaf_core_390`` split, 9 of 21 registers to ``clock_leaf_split_0``
   * - second routing
     - 0 violations
   * - threshold ECO
     - clk_core 287.9 to 337.6 ps at SS (skew 49.6 ps), no clock swap; at FF in func mode hold
       -14.8 ps before, 19 swaps (LVT to RVT), -7.1 ps after with 3 ends left; the same ends at FF
       in shift mode with no cell left to swap; hold at SS +9.9 and +9.7 ps (func, shift), at TT
       +9.3 and +8.4 ps; setup +26.4 ps at SS

The hold misses
---------------

The three ends are scan inputs of ``u_register_port.u_status_snapshot`` registers on
``clock_leaf_core_384``, worst ``lane_marker_address[1]$_DFF_P_/SI`` at -7.1 ps (FF), launched by
``lane_slip[2]`` on ``clock_leaf_core_390`` through one RVT hold buffer. Both leaves hang on
``clock_branch_core_48``. In the fourteenth run the same path held +19.3 ps; here the capture leaf's
arrival came 29 ps later (49.9 ps from the branch output to the leaf output at FF, against 21.0).
The twin's input pin joined the branch net, so the session routed that net globally again as a new
tree: its guide now runs from the branch east and down past the twin at (114.8, 92.6) um and back
west to ``clock_leaf_core_384`` at (104.2, 63.7) um, where the old guide went south on M7 from the
branch at (99.4, 88.0) um. The launch flop and the hold buffer were already in RVT, so the
threshold ECO had nothing to swap.

The fix (4661c6e): the twin hangs on the leaf's own output net, so the branch net keeps its wire and
guide, and the split runs first, ahead of the setup and hold sessions, which then see the twin's
registers one buffer later.

The project's checks on the copied final database
-------------------------------------------------

These are the project's checks and probes, run by hand on the copy with the flow's extraction
(``6_final.spef``, which equals sign-off's); sign-off itself did not run.

.. code-block:: text

   clock tree at slow, parasitics extracted, 6_final.odb
   clock          sinks     min    mean     max    skew   limit
   clk_core       10960   287.9   307.5   337.6    49.6     350
   clk_div2        5029   283.4   308.5   322.2    38.8     420
   clk_div4        1612   270.7   283.8   308.7    38.0     420
   clk_reg          148   128.9   133.2   136.8     7.9       -
   clk_div4_out       1   281.7   281.7   281.7       -     420
   clk_core to clk_div2      3365       825     -29.5      31.3
   clock tree check: 0 failures

   timing model against the block at slow
   reg_rdata[21] rise clock to output clk_reg   325.7   326.2   -0.4   342.5
   check_timing_model: pass at slow

- clk_core's insertion at SS is 337.6 ps against 350 (359.6 ps in the fourteenth run), and the
  clock check passes at SS.
- The hand-off model check passes at SS: the largest clock-to-output difference is -0.6 ps
  (``mac_ts[82]``), and ``reg_rdata[21]`` reads -0.4 ps (-8.1 ps before). The fast check was not
  run.
- Clock slew at TT (a probe, ``get_property slew_max`` on every register clock pin with the
  typical Liberty and ``6_final.spef``): no register clock pin over 45 ps (64.2 ps on 6 pins
  before).
- Hold at TT in func mode read +9.3 ps in the same probe.

What was not done
-----------------

- Sign-off, the fast clock check, the SLVT, floorplan, scan-shift and four-state checks and the rest
  of the hand-off views did not run on this database.
- The guide of ``clock_branch_core_48_out`` was read; no other net that the sessions routed again
  was compared with its old guide.
