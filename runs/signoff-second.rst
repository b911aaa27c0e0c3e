Second full sign-off run (stopped in detailed routing)
======================================================

A clean checkout of commit 566409d with an empty ``build/`` (a link to a new cache folder) ran::

    make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--record

on the redesigned floorplan, clock unit and repair stages. It went through the tree, the repairs and
global routing as the trials had, but detailed routing did not converge and was stopped in its third
iteration, so no sign-off ran. The cause is the clock nets' non-default rule, whose doubled widths
the kit does not allow.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 25
     - netlist 380 s, floorplan 120 s, global placement 750 s, detailed placement 210 s
   * - clock tree and repairs
     - 27
     - clk_core 10,959 sinks in 518 leaves, 64 branches and 8 trunks; clk_div2 5,009 sinks, clk_div4
       1,610. Balance on global-route parasitics: clk_core, clk_div2 and clk_div4 means 287, 277 and
       270 ps at SS, seven buffers at clk_reg's root (mean 144 ps before). Setup repair at SS: 313
       buffers on 139 nets for slew and capacitance, then +22.7 ps setup, 3 slew violations. Hold at
       FF on the placement estimate: 6,529 buffers in func mode (4,113 endpoints, +6.2 ps after),
       2,370 in shift mode (788 endpoints, +9.9 ps after), 8,899 in all; by what the end of their
       chain feeds (``scripts/hold_buffers.tcl``): 1,923 a scan input, 526 a macro input, 779 a
       register's data pin, 5,671 a logic gate on the way to a register
   * - global routing
     - 22
     - no overflow; usage M2 50.5%, M3 46.9%, M4 31.4%, M5 23.4%, M6 20.1%, M7 6.7%; 1,089,940 um
   * - detailed routing
     - 187, stopped
     - table below; peak 38.1 GB on seven threads

Detailed routing, one row an iteration, with signoff-full's for comparison::

    iteration   violations   minutes   of them rect-only on M5   signoff-full
    0               45,156        55                     5,585         40,259
    1               11,297        77                     5,276          5,930
    2 (70%)         10,359        43                         -          4,546

Every other kind fell four to ten times from the first iteration to the second; the rect-only
markers on M5 did not. The clock trunk rule (``flow/clock_distribution.tcl``) asked for 0.048 um on
M5 and 0.064 um on M6 and M7. The kit's LEF gives M5 the width table 0.024, 0.12, 0.216 um and so
on, and M6 and M7 0.032, 0.16, 0.288 um, so neither width is legal, and the rule's 131 nets (roots,
trunks and branches of the three synchronous clocks) carry it on their longest wires. signoff-full
had no such rule and ended with no violation after five iterations. The run was stopped in the
third iteration, since the remaining markers would have held the router for the rest of its 64
iterations.

Fix
---

The rule keeps twice the spacing and takes the minimum width (commit e32166a). The next legal width
is five times the minimum, which the tree's buffers and tracks were not sized for. The clock tree
stage balances on global-route parasitics, so the narrower wires are balanced again when the tree
stage runs anew.

Trial ndr1 checks the fix without rebuilding the tree: the run's ``4_cts.odb`` with the rule's
widths set to the minimum in place, then global and detailed routing alone at seven threads. Global
routing again found no overflow (M2 50.6%, M3 47.0%). The first iteration of detailed routing reports
its running marker count as it goes, and it stayed about a quarter under the stopped run's at every
step it reached before the trial had to stop for the session's end:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - first iteration done
     - markers, rule with doubled width
     - markers, trial ndr1
   * - 30%
     - 8,743
     - 6,730
   * - 60%
     - 16,945
     - 13,087
   * - 80%
     - 24,184
     - 18,642

The running count does not say which markers are rect-only, and the iteration's closing table, which
does, was not reached. Whether the rect-only markers are gone, and whether the router then converges,
is left to the next full run.

Not run
-------

The threshold-voltage swap ECO (`eco-vt <eco-vt.rst>`_) was committed during this run and was to
take over at the eco stage; it never ran on this design. Fill, extraction, sign-off, the clock tree
check, the hand-off views and the release run did not run. Every pending row keeps its figure from
signoff-full and the trials.
