Seventh full sign-off run (SIGNOFF FAIL)
===================================

A clean checkout of commit 6999346, with an empty ``build/``, ran::

    make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

with one side run of ``make flow-congestion`` (two threads) while the closing ECO ran. Against the
fifth run it carries the clock balance held by each subtree's latest pin (`clock-balance
<clock-balance.rst>`_), the regenerated IR feed points, the scan_out[7] crossing entry and the
pending list cut to what was still missed; the buffering ECO stays off (`signoff-sixth
<signoff-sixth.rst>`_).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - netlist, synthesis
     - 3.9, 0.3
     -
   * - floorplan
     - 1.5
     -
   * - global placement, placement
     - 8.1, 2.5
     -
   * - clock tree and repairs
     - 26.8
     - balance as in trial tb: means 333, 348 and 342 ps after 3 root pads; shift-mode balance 3
       and 1 pads, clk_reg's mean 385 ps against 384; setup at SS -37.8 to +23.4 ps after 288
       buffers on 132 nets, 1 slew violation left; hold at FF 8,940 buffers in func mode and 1,775
       in shift mode (10,715 in all against 11,356 in the fifth run)
   * - global routing
     - about 6
     - no overflow after 12 extra iterations; 1,094,790 um
   * - detailed routing
     - 56
     - 38,140, 5,101, 3,997, 81, 7, 7, 0 violations; 865,410 um; 12 threads; 41.2 GB peak
   * - ECO (threshold-voltage swaps)
     - 9.4
     - with extracted parasitics: setup at SS -54.5 to +8.8 ps (8 swaps); hold at FF in func mode
       -2.0 to +2.1 ps (29 swaps), in shift mode -23.0 ps (7 swaps, 2 ends left); at TT in shift
       mode -3.6 ps (1 swap, 1 end left); 45 swaps in all
   * - finish and GDS
     - 5.2
     -
   * - sign-off, project checks and hand-off views, side by side
     - 33
     -

Sign-off
--------

Verdict: ``SIGNOFF FAIL palpa_pcs (not signed off): 25 passed; failed: ir, electrical; open: slack``.

Passed: lock, design, bench, coverage (98.8% of lines, 98.2% of branches), mutants (28 of 30, 19 of
20), gatesim, size, equiv, rtl (at ``-j 8``, beside the other checks), structure, crossings (11 of
11, with the new scan_out[7] entry), placement, macros, grid, routing, power (173.3 mW at TT, 131.0
mW of it in the macros, an estimate), drc (0), lvs, corners, parasitics, clocks (port skew 47.4 ps,
clock slew 45.2 ps), sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - the tool's lines
     - reading
   * - slack (open)
     - ``hold/shift/SS: -0.004221 ns``, 7 endpoints, ``u_timestamp_log.write_gray[4]`` to its
       synchronizer's first stage; ``hold/shift/TT: -0.004009 ns`` and ``hold/shift/FF: -0.011651
       ns``, 1 endpoint, ``scan_in[5]`` to ``captured_period_offset[33]/SI``
     - functional hold now met at every corner (+5.5, +3.1 and +2.1 ps) and setup at every corner
       (+8.8 ps at SS); the shift-mode miss at SS fell from -28.8 to -4.2 ps with the new balance
   * - electrical
     - ``slew/func/SS: 208 pins over; worst ...selected_q[0][261]$_DFF_P_/D 1.038 ns (at most
       0.32)``; ``capacitance/func/SS: 1 pins over; worst _117466_/Y 53.43 fF (at most 46.08)``
     - slew was pending; the capacitance pin was not, since the fifth run had none
   * - ir
     - ``drop/VDD: 3.2651 % (at most 2.5), 22.9 mV at _173027_ (255.933, 105.03)``; VSS 1.79%
     - the first IR figure on the redesigned floorplan; the worst cell sits on the row along the
       notch's south edge near the east side, where the M7 straps end at the notch

The project's checks
--------------------

Every one passed. Clock trees with extracted parasitics (``scripts/clock_tree.tcl``)::

    corner  clock       min    mean   max    skew   limit
    SS      clk_core    291.9  314.1  344.3  52.4   350
    SS      clk_div2    311.9  329.8  366.9  55.0   420
    SS      clk_div4    301.4  322.4  372.9  71.5   420
    SS      clk_div4_out              372.9         420
    FF      clk_core    188.9  211.3  238.8  49.9   350
    FF      clk_div2    196.4  228.8  260.7  64.4   420
    FF      clk_div4    207.3  228.6  258.7  51.5   420

    crossing, worst path's clock skew    SS low  SS high   FF low  FF high
    clk_core to clk_div2                 -22.5   43.7      -31.8   41.1
    clk_core to clk_div4                  -7.1   11.7      -12.1   -0.2
    clk_div2 to clk_core                 -37.2   18.2      -22.7   16.7
    clk_div2 to clk_div4                 -59.2   -0.5      -46.9   12.6
    clk_div4 to clk_core                 -25.4   17.0      -25.4   21.8

Before and after the balance change, at SS with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-fifth
     - signoff-seventh
   * - clk_core insertion (limit 350 ps)
     - 371.6 ps
     - 344.3 ps
   * - clk_div2 insertion, skew
     - 397.0, 82.0 ps
     - 366.9, 55.0 ps
   * - clk_div4 insertion
     - 388.5 ps
     - 372.9 ps
   * - worst crossing skew
     - 61.5 ps
     - 59.2 ps
   * - hold buffers after the tree
     - 11,356
     - 10,715
   * - setup at SS, func
     - +6.7 ps
     - +8.8 ps
   * - worst hold, func and shift
     - -11.0 and -28.8 ps
     - +2.1 and -11.7 ps

SLVT 8.5% of 121,378 cells; utilization over the L 56.1% (56.6% with taps); scan shift through all
8 chains; four-state after reset; the hand-off views and their checks.

After the run
-------------

The clock tree rows left ``signoff/pending``; the hold and slew rows took this run's figures; the
capacitance pin and the IR drop on VDD were added. The IR miss has had no attempt yet. The routing
congestion picture of this run's tree database is ``images/palpa_pcs_congestion_seventh.png`` and
the layout picture ``images/palpa_pcs_final.png``.

