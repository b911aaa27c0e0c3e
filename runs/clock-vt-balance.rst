Clock balance by threshold after routing
========================================

The project's clock tree check failed on clk_div2's skew in run signoff-ninth: 83.4 ps at SS and
95.3 ps at FF against 80 ps, on the final database with extracted parasitics. It was 85.4 ps at SS
already after the first detailed routing, so the buffering ECO did not cause it. The tree stage
balances on global-route parasitics, where clk_div2's leaf pins spread 43 ps; by leaf, the routing
made the east subtrees behind ``clock_branch_div2_22`` 32 ps later and a central group of leaves
(``clock_leaf_div2_120`` to ``126``) 22 ps earlier than those figures
(`signoff-ninth <signoff-ninth.rst>`_).

Commit fc7c19f balances the trees on extracted parasitics by threshold swaps of their buffers
(``flow/eco_vt.tcl``, step ``clock``; specification, Clock plan). Every tree buffer is SLVT, and
its LVT and RVT twins share its footprint and pins, so a swap keeps every wire and needs no routing.
While a clock's skew is over ``ECO_VT_CLOCK_SKEW`` (75 ps), the buffer nearest the root above the
clock's earliest register takes its next slower twin, provided its subtree's latest register is
more than 1 ps earlier than the clock's latest; a swap that makes the latest register later, or does
not make the earliest one later, is taken back and that buffer is not tried again. The late side
cannot be made faster this way, since it is SLVT already.

Trial vt1: the step alone, on the ninth run's ECO-routed database
-----------------------------------------------------------------

The threshold ECO stage of commit fc7c19f's first version (clock step at FF and then SS ahead of the
existing hold-room, setup and hold sessions), run on ``5_2_eco_routed.odb`` of signoff-ninth at four
threads, and ``scripts/clock_tree.tcl`` on its output with the stage's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-ninth (final)
     - trial vt1
   * - clk_div2 at FF: earliest, latest, skew
     - 175.4, 270.8, 95.3 ps
     - 196.8, 270.5, 73.7 ps
   * - clk_div2 at SS: earliest, latest, skew
     - 272.5, 355.8, 83.4 ps
     - 297.6, 360.6, 63.0 ps
   * - swaps
     -
     - 11 at FF (below), none at SS
   * - worst crossing skew (clk_core to clk_div2)
     - 71.4 ps SS, 75.8 ps FF
     - 71.2 ps SS, 75.5 ps FF
   * - project's clock tree check
     - fails on clk_div2 skew at both corners
     - 0 failures at both corners
   * - hold after the clock swaps, before hold swaps
     - +12.4 ps SS, +4.6 ps FF
     - -16.7 ps SS, -8.7 ps FF
   * - hold after the threshold hold swaps (FF and TT sessions)
     -
     - -7.1 ps SS, -0.5 ps FF (9 ends left with no swappable cell)

The 11 swaps, in the order taken: ``clock_pad_13`` and ``clock_pad_14`` (BUFx4, the balance pads of
the west subtrees) SLVT to LVT to RVT, ``clock_trunk_div2_1`` and ``clock_trunk_div2_0`` (BUFx24) to
RVT, ``clock_branch_div2_0`` (BUFx16f) to RVT and ``clock_branch_div2_15`` to LVT. At SS the lifted
subtrees' latest register came 4.8 ps later than the ninth run's latest (the guard is kept at FF
only); insertion stays within 420 ps.

The swaps made capture later on the lifted registers, and hold failed on paths into
``u_deskew_read``'s capture registers (``captured_lane_number[92]`` -7.1 ps at SS). Threshold swaps
on the data paths fixed all but 9 ends at FF, where no cell on the path had a slower twin and the
setup room. Such paths need hold buffers, which need routing.

Decision: the balance runs first on the first routing's extracted parasitics, ahead of the
buffering ECO, whose hold repair then sees the balanced trees, and again in the threshold ECO after
the ECO's routing, for what that routing moves. A hold repair at the slow corner in the functional
mode joins the buffering ECO, and hold swaps at the slow corner join the threshold ECO.

Trial vt2: the buffering ECO's repair sessions with the balance ahead
---------------------------------------------------------------------

Commit fc7c19f's ECO steps on the ninth run's first routing (``5_2_route_unrepaired.odb``), two
threads, stopped before the ECO's routing (about 40 GB, which the release run beside it needed).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-ninth, same database
     - trial vt2
   * - clk_div2 on the first routing, FF
     - 175.4 to 271.9 ps, 96.5 ps
     - 197.7 to 271.7 ps, 74.0 ps (13 swaps)
   * - clk_div2 on the first routing, SS
     - 85.4 ps
     - 296.3 to 368.4 ps, 72.1 ps (no swap)
   * - setup at SS before the ECO
     - -35.1 ps
     - -35.1 ps
   * - design repair at SS
     - 104 cells on 213 nets
     - 104 cells on 213 nets
   * - hold repair: shift SS, func SS, func FF, shift FF
     - 87, none, 1,944, 711 cells (2,742)
     - 146, 12, 1,899, 515 cells (2,572)
   * - hold at FF before the func FF repair
     - -62.6 ps
     - -52.6 ps

The balance on the first routing lifted the same west subtrees (the 11 buffers of vt1 and
``clock_branch_div2_11`` and ``_9`` to LVT) and did not add to the hold repair. Whether the ECO's
routing keeps the skew under 80 ps, and how many swaps the second balance takes, is shown by the
next full run only.

Result in the full run
----------------------

Run `signoff-tenth <signoff-tenth.rst>`_ (commit fc7c19f, release 1.0) made the same 13 swaps on the
first routing. After the ECO's routing clk_div2 read 72.5 ps at FF and 71.4 ps at SS, so the second
balance made no swap, and the project's clock tree check passed at both corners on the final
database: clk_div2 71.4 ps at SS (297.2 to 368.6 ps) and 72.5 ps at FF, the largest crossing skew 76.1
ps at FF (clk_core to clk_div2). Hold met at every corner with no threshold hold swap (+4.8 ps at
FF in sign-off).
