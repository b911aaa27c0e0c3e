Tree, balance and hold trials after the third run
=================================================

Trials t1 to t4 start from the third full run's databases (`signoff-third <signoff-third.rst>`_,
commit 6431230) and run the tree stage's sessions and then the flow's global routing, at four
threads each (t1 at seven), side by side. They stop at global routing.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change
     - result
   * - t1
     - hold repair from global-route parasitics for every net, the placement estimate only for the
       nets that the repair makes or changes; from the run's ``4_3_setup.odb``
     - clock means at FF the same to 0.1 ps before and after each repair; 8,674 hold buffers in
       func mode (-61.5 ps before), 5,874 in shift mode (-155.4 ps before), 14,548 in all. The shift
       count stayed: its cause was clk_reg's balance (signoff-third). Stopped before its global
       routing ended, once t4 had started.
   * - t2
     - t1, and trunk groups of at most four branches within 100 um (16, 8 and 4 trunks for clk_core,
       clk_div2 and clk_div4 against 8, 4 and 2), from the run's ``3_place.odb``
     - balance means at SS: clk_core 339, clk_div2 369, clk_div4 327 ps against 323, 377 and 309 ps
       in the run. The shorter trunk nets gain nothing: the driver's net, now with twice the legs,
       takes it back. Stopped after the balance.
   * - t3
     - t2, and the clocks routed on M6 and M7 only (M6 0.0119 and M7 0.0125 against M5 0.0193
       ohm/um in the kit's layer table)
     - global routing in the balance session needed more than 77 extra iterations and dropped the
       clock rule on clk_core branch nets (GRT-0273): the 17,700 clock pins' wires fill M6 and M7.
       Stopped in the balance.
   * - t4
     - t1, and clk_reg balanced in shift mode on the muxes' scan inputs (``clock_balance::shift``),
       from the run's ``4_1_cts.odb`` (commit b27dcdd)
     - shift balance: clk_reg's registers 321 ps against the other trees' 412 ps at SS, four
       buffers on the scan input of clk_reg's mux. Setup -160.6 to +12.7 ps at SS, 1 slew violation.
       Hold: 10,185 buffers in func mode (5,384 endpoints, -71.0 ps before), 494 in shift mode (519,
       -30.5 ps before), 10,679 in all: 2,940 on a scan input, 522 on a macro input, 1,665 on a
       register's data pin, 5,552 on logic. Global routing: no overflow after 14 extra iterations
       (M2 51.2%, M3 47.4%), 1,098,763 um, 32 minutes with pin access at four threads.

In trial t4 clk_reg keeps no root buffers in func mode, and the setup repair started from -160.6 ps
against -88.8 ps in the run; after it the two match (+12.7 and +28.3 ps). Its func-mode hold repair
took 1,511 more buffers than t1's; a count of the endpoints under zero at FF on the placement
estimate (before the repair's 10 ps margin) found no path that starts or ends on clk_reg: 997
clk_core to clk_core, 662 clk_div2 to clk_div4, 315 clk_div4 scan inputs, 269 clk_core scan inputs,
238 to ``clk_div4_out``, 196 clk_core to clk_div2, and fewer on the others. Why the count rose was not
traced further.

Clock trees of trial t4 (``scripts/clock_tree.tcl`` at SS with global-route parasitics, on
``4_cts.odb``)::

    clock        sinks    min     mean    max     skew   limit
    clk_core     10959    338.0   363.9   397.5   59.5   350   insertion missed
    clk_div2      5029    351.7   382.8   437.5   85.8   420   insertion and skew missed
    clk_div4      1612    343.1   365.9   417.3   74.2   420
    clk_reg        148    141.2   144.6   147.3    6.2     -
    clk_div4_out     1    417.3                          420

    crossing              paths   skew min   skew max   spread
    clk_core to clk_div2    825      -25.1       67.7     92.0
    clk_core to clk_div4     17      -26.1       -7.1     26.4
    clk_div2 to clk_core    138      -43.2       20.0     58.5
    clk_div2 to clk_div4    799      -64.6       15.2     84.9
    clk_div4 to clk_core    115      -21.7       37.4     55.0

Every crossing is within 80 ps. Insertion is not: the minimum-width trunk and branch wires leave the
far subtrees 60 to 90 ps later than the near ones, and the balance pads the near ones up to them.
Neither of the two tree changes tried (t2, t3) made the far subtrees faster.

The shift-mode balance's buffers add about 15.5 ps each at SS, not the 18 ps step, so t4's one
round left clk_reg's registers at 383 ps against the other trees' 412 ps. Since commit
3573423 it takes up to three rounds; on the same balanced tree (trial t5, the balance sessions alone)
the second round added one buffer and the third found 404 against 412 ps. The between-clock balance
now also prints the means after the root buffers: clk_core 356, clk_div2 377 and clk_div4 363 ps.

Detailed routing of trial t4
----------------------------

Trial t4's globally routed database went on to the flow's detailed routing at seven threads, alone
on the machine apart from the short trials above, to see whether the clock rule at the minimum width
routes. Pin access took 20 minutes. The first iteration ended after 59 minutes with 38,319 markers,
at a 36.1 GB peak, and no rect-only marker on any layer (the second run had 5,585 on M5 at this
point)::

    Viol/Layer       M1     M2    V2     M3    V3    M4    V4    M5    V5    M6    V6    M7
    Corner Spacing    0      2     0      0     0     0     0     0     0     0     0     0
    CutSpcTbl         0      0     0      0   263     0   437     0    86     0    24     0
    EOL               0   1827     0    317     0   197     0    45     0    11     0     1
    Metal Spacing    27    711     0   1635     0   215     0   271     0   149     0     2
    Recheck          30   8008     0   5011     0  1325     0   374     0    83     0     6
    Short             0   2353    82    466    17   229    63   366    40   172     1     0
    eolKeepOut        0  11283     0    994     0   934     0   220     0    39     0     3

    iteration   markers   minutes   signoff-full   signoff-second
    0            38,319        59         40,259           45,156
    1 (60%)      20,478    53, stopped        5,930           11,297

The second iteration's running count was 28,332 at 30% to 50% and 20,478 at 60%, 53 minutes in, at a
37.0 GB resident size; the trial was stopped there for the session's end, so whether the router
converges on this design is not yet shown.

