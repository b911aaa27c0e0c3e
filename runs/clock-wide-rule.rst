Clock trunks on the kit's next legal width
==========================================

Trials t6 and t7 (fourth attempt at clk_core's and clk_div2's insertion) start from the third full
run's placed database (`signoff-third <signoff-third.rst>`_), with the scripts of commit 96c988d
and one change to ``flow/clock_distribution.tcl``: a second rule with the kit's next legal width,
five times the minimum, for the long clock nets::

    create_ndr -name clock_wide -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.072 M6 0.072 M7 0.072}

The spacing is what the layers' spacing tables ask for a wire wider than the minimum. In t6 the rule
is on each clock's driver net and trunk nets (17 nets); in t7 on the trunk nets alone (14). Branch
nets keep the minimum-width rule. They ran at three threads beside the fourth full run (`signoff-fourth <signoff-fourth.rst>`_).

Why
---

On the unbalanced tree the long trunk wires set the late subtrees. On the third run's
``4_1_cts.odb`` with global-route parasitics at SS (``scripts/clock_tree.tcl``), the latest clk_div2
register hangs from ``clock_trunk_div2_1``, whose net spans about 80 x 90 um with eight branch
loads: from the trunk buffer's output to the branch buffer's output takes 92.8 ps, of which about
70 ps is the minimum-width wire. The balance then pads every earlier subtree up to such trunks, so
the means rise to 356 to 377 ps and the latest pins to 398 and 463 ps (trial t5's balanced tree).

Results
-------

Clock trees at SS with global-route parasitics (``scripts/clock_tree.tcl``), on the tree as built and
before any balance. The estimate scales a net's wire resistance by its rule's width, so the wide
nets come out at a fifth of the resistance; their larger capacitance is not in the estimate::

    tree                         clk_core              clk_div2              clk_div4
                                 min   mean   max      min   mean   max      min   mean   max
    minimum width (r2's tree)    235.7 290.1  346.7    247.5 317.8  375.1    280.9 310.1  358.2
    t6, wide driver and trunks   230.3 247.3  275.8    233.7 262.1  299.6    234.1 242.4  287.4

    skew                         clk_core  clk_div2  clk_div4  worst crossing
    minimum width                111.0     127.6     77.3      81.6 (clk_core to clk_div2)
    t6                            45.5      65.9     53.3      57.6 (clk_div2 to clk_div4)

On t6's tree the script passed with no balance at all, with every insertion at least 50 ps inside
its limit. Global routing, however, did not close:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - trial
     - global routing
   * - t6
     - one overflow on M6 after 30 extra iterations (GRT-0116), so the balance session stopped. With
       ``-allow_congestion`` the balance's first round padded the trunks, and its incremental routing
       then failed: ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (107, 219)
       usage=65448 limit=3300``
   * - t7
     - the first global routing failed at once: ``[ERROR GRT-0228] Horizontal edge usage exceeds
       the maximum allowed. (96, 219) usage=65440 limit=3300``. With the four trunk buffers that
       stood within 6 um of a macro moved 6 um away, it ran, and left one overflow on M5 and one
       on M6 after 30 extra iterations

A usage of 65,440 on an edge whose limit is 3,300 reads as a negative count held in 16 bits (65,536 less
88 and 96): the router's bookkeeping of the wide nets seems to have gone below zero; the router's
source was not read. Both failing edges lie at y = 125 um, on the bottom
edge of the deskew macros of lanes 5 and 6, where ``clock_trunk_core_6`` stood. The congestion
report of t6's first routing puts the overflow on one gcell row at y = 104 um, x = 49.6 to 54.2 um,
in the channel above lane 11's macro, where the three driver nets leave the clock block side by
side. M6 is the only horizontal layer that the clocks may use, and one wide M6 wire with its
spacing takes about five of a gcell's nine M6 tracks.

A separate detailed-routing test of the same rule on a small design is summarized below.

Detailed routing of the rule on a small design
----------------------------------------------

Whether the detailed router honours the rule at all was tried on the flow's own example design
(gcd, an 80 x 80 um block) with the same ``create_ndr`` line, assigned after the clock tree to its
clock trunk nets (44 and 77 um long), through global and detailed routing at the flow's settings:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - detailed routing
   * - minimum-width rule (baseline)
     - 0 markers
   * - wide rule on the trunk nets
     - 0 markers after 4 iterations (54, 4, 1, 0), 4 min 48 s; every segment of the two nets is
       0.120 um on M5 and 0.160 um on M6 and M7, with the kit's default single-cut vias; no
       rect-only, width-table, cut-spacing or end-of-line marker at any iteration
   * - wide rule, M5 capacity cut to 10% in global routing
     - 0 markers; the nets route on M6 and M7
   * - wide rule also on port nets whose M5 pins lie 0.096 um apart
     - 2 markers left, stopped after 59 iterations

So the detailed router routes the wide rule where it has room; the only failure came from pins
closer together than the rule's spacing allows. This is not shown at Palpa-PCS's size and
congestion, and antenna and timing were not checked on the small design.

Conclusion
----------

The wide trunks would bring every insertion inside its limit by the estimate, but on this floorplan
the global router does not route them: it overflows where the driver nets leave the clock block,
and its count of the wide nets' usage fails near the macros. The flow keeps the minimum-width rule.
Next steps, not tried: the driver and trunk buffers placed away from the macro edges by the
distribution script itself; the driver nets leaving the clock block in different rows; and the wide
rule on M7 only, with M6 at the minimum width, which needs the estimate's handling of per-layer
widths to be checked first, since the estimate scales by one ratio per rule.
