Fourth full sign-off run (stopped in detailed routing)
======================================================

A clean checkout of commit 96c988d, with an empty ``build/``, ran::

    make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

alone on the machine apart from trials t6 and t7 (`clock-wide-rule <clock-wide-rule.rst>`_) at three
threads. It was the first run of the cts stage through make as one stage on the gated-division
clock unit. The session ended while detailed routing was in its first iteration, so no detailed
routing result, sign-off or project check came from it.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - netlist (RTL read), synthesis
     - 6.6, 0.6
     - 
   * - floorplan
     - 2.3
     - 
   * - global placement, placement
     - 14.7, 4.8
     - 
   * - clock tree and repairs
     - 51.3
     - Balance on global-route parasitics at SS: means clk_core, clk_div2 and clk_div4 323, 377 and
       309 ps, then 2 root pads on clk_core and 3 on clk_div4, giving 356, 377 and 363 ps (the same
       as the third run). Shift-mode balance: 4, 1 and 0 buffers in three rounds, clk_reg's mean
       321 to 383 to 404 ps against 412. Setup repair at SS: -288.2 to +14.1 ps, 326 buffers on 153
       nets, 7 slew violations left. Hold at FF: 9,848 buffers in func mode (5,222 endpoints), 1,508
       in shift mode (1,079 endpoints), 11,356 in all against 14,333 in the third run
   * - global routing
     - 18
     - no overflow after 11 extra iterations; 1,095,755 um; 3.7 GB peak
   * - detailed routing
     - stopped
     - pin access and the first iteration at twelve threads; 35.5 GB resident 28 minutes in, 38 GB
       used on the machine; stopped with the session
