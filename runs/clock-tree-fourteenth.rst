Clock tree trials for the fourteenth run
========================================

Six trials of the clock distribution on the placed database of the thirteenth run (``3_place.odb``
of a7720ff; the RTL, the floorplan and the placement inputs are unchanged since). Each ran the flow's
tree step (``do-4_1_cts``) and then its balance session (``grt_repair.tcl``, ``GRT_STEP=balance``),
which routes globally and reads the latencies at SS with global-route parasitics. No trial was
routed in detail. The figures are the balance session's own lines: the mean over each clock's
register and macro clock pins after the root buffers (FLW-0156), and the latest pin of each clock
when the leaf level was balanced (FLW-0151). The project's clock check and sign-off read the final
database, where the thirteenth run's latest clk_core pin came 4 ps later than in its balance session
(416 against 420.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - trial (commit)
     - means after the root buffers, ps (clk_core, clk_div2, clk_div4)
     - latest pins, ps
     - decided
   * - 1 (7ff0178): a stem at the centre of each clock's sinks, then trunk, limb, branch and leaf,
       each buffer at the centre of what it drives; two repeaters on every way from the driver to a
       stem; LVT root mux and gates
     - 369, 370, 375
     - 396, 396, 386
     - dropped: the extra levels cost more than the shorter nets saved
   * - 2 (5b4ab86): as 1, repeaters by distance (one for each 150 um after the first), no trunks for
       a clock of at most eight limbs, BUFx24 branches, macro leaves on the nearest limb, SLVT root
     - 387, 388, 397
     - 401, 358, 409
     - dropped
   * - A' (5b4ab86 with the level and repeater rules of 1)
     - 385, 394, 379
     - 410, 412, 381
     - dropped
   * - B (d556792's trunk, branch and leaf, with the SLVT root; the port buffer on the output of the
       branch nearest ``clk_div4_out``)
     - 330, 343, 346
     - 360, 391, 358
     - the base of D
   * - C (as B, the port buffer on the trunk but placed beside the branch; macro leaves on the trunk
       of the nearest branch)
     - 384, 393, 387
     - 377, 414, 399
     - dropped: the deskew macros' leaves stretched clk_div2's trunk nets (trunk level 408 ps)
   * - D (666833f): as B, the macro leaves made before the branches and grouped with the register
       leaves
     - 320, 333, 312
     - 323, 359, 322
     - kept for the fourteenth run

What the trials showed
----------------------

The stage delays were read on trials 1 and 2 by walking up from each clock's latest pin
(global-route parasitics, SS):

.. code-block:: text

   trial 1, clk_core   gate 94.0  driver 122.0  repeaters 154.6 186.1  stem 223.0  trunk 273.7
                       limb 320.2  branch 371.2  leaf 393.3
   trial 1, clk_div4   gate 94.8  driver 123.0  repeaters 166.2 207.0  stem 248.6  trunk 276.2
                       limb 317.6  branch 350.7  leaf 382.3
   trial 2, clk_div4   gate 79.9  driver 107.2  repeater 233.4  stem 292.9  limb 334.6
                       branch 373.3  leaf 405.7

- The SLVT twins of the root mux and the clock gates brought the gates' outputs from 94 to 79 ps.
- A repeater hop of about 94 um took 41 ps. In trial 2 clk_div4 had two stems, and the two
  repeater chains left the driver along one way, so the first hop carried both: 126 ps.
- Each stage of a fanout level took 28 to 61 ps, so the five-level tree came out later than the
  three-level one, although no net in it was longer than about 140 um.
- In the three-level tree (B), the latest pins were macro clock leaves and the subtrees below long
  trunk nets. Grouping the macro leaves with the register leaves (D) made each branch stand at the
  centre of its macro pins as well, and took 32 to 37 ps off each clock's latest pin.
- Hung from the trunk, even beside the branch, the port buffer and the macro leaves stretched the
  trunk nets (C). The port buffer stays on the branch output, where its pin's edge came 2 ps before
  the mean of the MAC output registers in D (309 against 311 ps).

Not done
--------

- None of the trials was routed, so the figures are global-route estimates. The final figures are
  in ``signoff-fourteenth.rst``.
- The trials ran one after another on one placement; no trial was repeated.
