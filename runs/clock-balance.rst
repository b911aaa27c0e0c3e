Clock balance held by each subtree's latest pin
===============================================

Trial tb (fifth attempt at clk_core's insertion and clk_div2's skew) reran the balance session of the
tree stage on the fifth full run's tree database (``4_1_cts.odb``, `signoff-fifth
<signoff-fifth.rst>`_), with one change to ``flow/clock_balance.tcl``, at four threads. Both it and
the fifth run's own balance output (``4_2_balance.odb``) were then read by ``scripts/clock_tree.tcl``
at SS with global-route parasitics.

Cause
-----

The balance pads each trunk, branch and leaf subtree by how far its mean arrival lies below its
level's target (the 90th percentile of the subtree means). A subtree with a wide spread has an early
mean and a late latest pin, so padding it by its mean puts its latest pin above every other subtree.
In the fifth run the latest clk_core register at global routing hung from ``clock_trunk_core_1``
behind four pads (82 ps), and clk_div2's leaf level added 171 pads, taking its mean from 377 to
410 ps at the leaves and its latest pin to 452.5 ps.

Change
------

A subtree is padded only as far as its own latest pin stays at or below the latest pin of its clock
at that level (``room = (clock latest - subtree latest) / step``, rounded down). The early parts of a
held subtree are left to the level below it.

Results
-------

::

    SS, global-route parasitics   clk_core              clk_div2              clk_div4
    after the balance session     min   mean  max  skew  min   mean  max  skew  min   mean  max  skew
    fifth run (mean only)         324.0 359.5 396.4 72.4 341.0 381.7 452.5 111.6 342.4 365.3 416.7 74.3
    trial tb (held by latest pin) 313.3 336.8 373.3 60.0 336.6 363.2 390.1 53.5  321.2 343.6 395.1 73.8

    crossing skew, worst          fifth run   trial tb
    clk_core to clk_div2          80.5        66.5
    clk_div2 to clk_div4          78.4        49.0
    clock tree check failures     4           1 (clk_core insertion)

    pads added                    fifth run   trial tb
    trunk level (core, div2)      12, 8       11, 7 (one subtree held in each)
    branch level (core, div2, div4) 19, 24, 2 21, 4, 2
    leaf level (core, div2)       24, 171     52, 0
    root (core, div2, div4)       2, 0, 3     1, 0, 2
    means after the root pads     356, 377, 363   333, 348, 342

In the fifth run, extraction read clk_core's insertion 24.8 ps below this script's global-route figure
on the balanced database (371.6 against 396.4 ps). If the same holds for the trial's tree, its
extracted insertion would be near 349 ps, against the 350 ps limit: an estimate, not a measurement.
The change went into the flow (commit 54942cc) and the seventh full run measures it. That commit's
message gives the root pads as "12 fewer"; the figures above are the right ones (3 in place of 5).
