Third full sign-off run (stopped in global routing)
===================================================

A checkout of commit 6431230 ran::

    make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--record

with ``build/`` holding the second run's stages up to placement (their inputs' content had not
changed since commit 566409d, so synthesis, floorplan and placement came back from the cache). The
clock tree stage ran anew on the clock rule with the minimum width (commit e32166a). Global routing
did not converge and the run was stopped, so no detailed routing or sign-off ran.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 0
     - from the cache (the second run's)
   * - clock tree and repairs
     - 25
     - Balance on global-route parasitics at SS: trunk-level means clk_core 244 to 323 ps, clk_div2
       268 to 361, clk_div4 307 to 313 before padding; 12, 8 and 0 buffers at the trunk level, 19,
       24 and 2 at the branches, 24, 171 and 0 at the leaves; then clk_core, clk_div2 and clk_div4
       means 323, 377 and 309 ps, and 2, 0 and 3 buffers at their roots (the second run: 287, 277
       and 270 ps). Setup repair at SS: 281 buffers on 134 nets for slew and capacitance, then
       -88.8 to +28.3 ps, 8 slew violations. Hold at FF on the placement estimate: 8,120 buffers in
       func mode (4,678 endpoints, -37.9 to +9.1 ps), 6,213 in shift mode (804 endpoints, -171.8 to
       +10.0 ps), 14,333 in all against 8,899 in the second run; by what the end of their chain
       feeds: 2,165 a scan input, 527 a macro input, 1,365 a register's data pin, 10,276 a logic gate
   * - global routing
     - 92, stopped
     - 30 extra iterations left overflow; the router then dropped the clock rule on two clk_div4
       nets (GRT-0273) and began 30 more; it was at the 18th, each now taking about five minutes,
       when it was stopped. The tree stage's own global routing of the same design before the hold
       buffers needed 14 extra iterations and 4 minutes.

Cause
-----

The hold buffers in shift mode went from 2,370 to 6,213, and the worst shift-mode hold endpoints
before that repair were the clk_reg registers that take data from clk_div4: the first stages of the
log's write-pointer synchronizers and ``reg_rdata``. Their paths, from ``report_checks -path_delay min
-format full_clock_expanded`` at FF in shift mode on the shift repair's input (trial t1's
``4_4_hold_func.odb``, placement estimate, scan_mode's case analysis lifted as the repair does)::

    launch, clk_div4 tree                          capture, clk_reg tree
    scan_clk port, input buffer       27.0         scan_clk port, input buffer         30.2
    root mux, div4 gate               58.3         three wire buffers                 147.3
    three root pads, driver          111.9         clk_reg mux                        185.8
    trunk, branch, leaf              258.8         twelve root pads, driver           374.3
    register clock pin               259.1         two tree levels, clock pin         425.9
    data at D                        295.7         required (hold)                    437.2   slack -141.6 ps

The balance brings clk_reg's mean up to the other clocks' by buffers at its root, measured from the
clk_reg port in functional mode, where clk_reg is asynchronous. The buffers exist for shift mode,
where every tree carries scan_clk; but scan_clk reaches clk_reg's mux through 117 ps of wire buffers
that the functional clock does not pass. With the slower trees of the minimum-width rule the balance
put 12 buffers there (7 in the second run), and clk_reg came about 140 ps late in shift mode.

A second mismatch was found on the way and is fixed too, although it did not make the count. The
hold repair timed the clocks on the placement estimate, which models every clock wire as M6 and
knows no rule, while the tree is balanced on global-route parasitics, which follow the rule's width.
``scripts/clock_views.tcl`` compares the two on this run's setup-repaired database
(``4_3_setup.odb``)::

    FF, mean clock latency (ps)   global route   placement, M6   placement, M5
    clk_core                             243.4           214.2           232.9
    clk_div2                             256.4           217.6           241.0
    clk_div4                             257.9           239.6           281.1
    clk_reg                              251.1           245.7           247.3

With global-route parasitics the four clocks lie within 15 ps of each other at FF; on the placement
estimate clk_core and clk_div2 are 29 and 39 ps early on the mean, and single pins 1 to 70 ps off.
No single wire layer fixes it: with M5 wires clk_div4 comes 20 to 29 ps late instead. Trial t1 ran
the hold repair from global-route parasitics for every net, with the placement estimate only for the
nets that the repair makes or changes (clock means unchanged to 0.1 ps before and after): 8,674
buffers in func mode (worst -61.5 ps before) and 5,874 in shift mode (-155.4 ps before), 14,548 in
all, so the shift-mode clk_reg skew above, not the estimate, made the count.

The tree itself is also slower. ``scripts/clock_tree.tcl`` with global-route parasitics at SS on
the same database::

    clock        sinks    min     mean    max     skew   limit
    clk_core     10959    329.2   357.5   397.4   68.2   350
    clk_div2      5029    335.0   369.2   419.3   84.2   420
    clk_div4      1612    342.3   364.7   415.8   73.5   420
    clk_div4_out     1    415.8                          420

Trial fp5's 304.2, 296.6 and 314.4 ps rested on the doubled width's estimate and do not stand for
the tree that can be built. The stages of the latest registers show where the time goes: on
clk_div2, the net from a trunk buffer to its eight branch buffers, which spans about a quarter of the
die, takes 105 ps to the far branch; on clk_core, the balance put four pad buffers (104 ps) ahead of
an early trunk and two (42 ps) at the root to meet the slowest trunk's subtree, so the earliest
subtrees end as the latest registers.

Fixes
-----

- clk_reg is balanced in a session of its own in shift mode (``clock_balance::shift``): the mean of
  clk_reg's registers against that of the other trees' registers, with buffers on the scan input of
  clk_reg's mux (or of the root mux), which delay scan_clk alone. The functional clk_reg keeps no root
  buffers.
- Hold repair starts from global-route parasitics (``flow/grt_repair.tcl``).

Trials of these and of a faster tree are in `tree-speed <tree-speed.rst>`_.
