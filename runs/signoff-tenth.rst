Tenth full sign-off run: release 1.0 (SIGNOFF OPEN)
===================================================

A clean checkout of commit fc7c19f with an empty ``build/`` ran the whole command from netlist to
the hand-off views (07:45 to 11:12, 12 threads)::

    make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

Against the ninth run, the commit adds the clock balance by threshold swaps of the tree buffers on
extracted parasitics, once on the first routing ahead of the buffering ECO and once after the ECO's
routing, and a hold repair at the slow corner in the functional mode (`clock-vt-balance
<clock-vt-balance.rst>`_). Every stage up to the first routing gave the ninth run's figures (36,102
markers after the first detailed iteration, as there).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - netlist, synthesis, floorplan
     - 3.2, 0.2, 1.2
     -
   * - global placement, placement
     - 6.5, 2.0
     -
   * - clock tree and repairs
     - 15.6
     -
   * - global and detailed routing
     - 63.9
     - one marker left from the middle iterations, 0 at the end
   * - ECO: clock balance on the first routing
     - about 8
     - clk_div2 at FF 175.4 to 271.9 ps (96.5 ps) before, 197.7 to 271.7 ps (74.0 ps) after 13
       swaps; 72.1 ps at SS with no swap
   * - ECO: buffering, five sessions
     - about 17
     - setup -35.1 ps at SS before, 104 cells on 213 nets; hold 146 cells at SS in shift mode, 12
       at SS in func mode, 1,899 at FF in func mode (from -52.6 ps), 515 at FF in shift mode
   * - ECO: detailed routing along the guides
     - 49.4
     - 36,925, 5,355, ... violations, 0 at the end; 39.9 GB peak; no antenna violation
   * - ECO: threshold swaps
     - about 20
     - no clock swap needed (clk_div2 72.5 ps at FF, 71.4 ps at SS), no setup or hold swap:
       setup +32.8 ps at SS, hold +4.8 ps at FF in func mode (the stage's own shift-mode view, with the
       scan-mode case lifted, read +4.0 ps)
   * - finish and GDS
     - 4.7
     -
   * - sign-off, project checks and hand-off views, side by side
     - about 30
     -

Sign-off
--------

``SIGNOFF OPEN palpa_pcs (not signed off): 27 passed; open: electrical; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and ``signoff: every check passed`` for the project's
checks and the hand-off views.

Passed: lock, design, bench (17 of 17), coverage, mutants (29 of 30 and 19 of 20, survivors 22 and
102), gatesim (24 of 24), size, equiv, rtl (7 of 7), structure, placement, macros, grid, routing,
power (173.0 mW at TT, 131.0 mW of it in the macros, an estimate), drc, lvs, corners, parasitics,
clocks (clock slew 43.7 ps at TT, port skew 21.8 ps on clk_core's port registers at SS against 50), sdc, constrained,
exceptions, crossings (11 of 11), goals, ir (1.58% on VDD at lane 10's deskew macro, 1.79% on VSS) and slack in every mode and
corner.

The open item, with the tool's lines::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 47 pins over; worst u_pcs_datapath.u_deskew_read.selected_q[0][129]$_DFF_P_/D
             0.7811 ns (at most 0.32), u_pcs_datapath.u_deskew_read.selected_q[0][63]$_DFF_P_/D 0.7084 ns
        fail slew/func/TT: 20 pins over; ...
        fail slew/func/FF: 9 pins over; ...

The shift mode shows the same pins. The causes are those of the ninth run (detours of the route
stage's global routing that the ECO keeps), and the pending row carries its six attempts.

Project checks (``scripts/clock_tree.tcl`` on the final database with extracted parasitics)::

    clock tree at slow, parasitics extracted, 6_final.odb
    clk_core       10959   278.7   302.0   326.2    47.5     350
    clk_div2        5029   297.2   329.2   368.6    71.4     420
    clk_div4        1612   273.5   292.7   341.8    68.3     420
    clk_core to clk_div2      825      -8.5      71.5      75.8
    clock tree check: 0 failures
    clock tree at fast, parasitics extracted, 6_final.odb
    clk_div2        5029   197.9   227.2   270.4    72.5     420
    clk_core to clk_div2      825      -8.7      76.1      80.0
    clk_div2 to clk_div4      799     -64.7      -1.4      78.4
    clock tree check: 0 failures
    vt share: pass, SLVT is 8.5% of 120993 cells

The crossing columns are the smallest and largest skew of the worst path of each endpoint, and the
spread of the registers on the crossing. The largest skew on a crossing, 76.1 ps at FF on clk_core
to clk_div2, is 3.9 ps under the limit. The floorplan check, scan shift and four-state simulation
passed, and the hand-off views' checks passed (LEF check, its two bad abstracts failing as they
must, and the timing models within 1.2 ps of the block at SS and 0.8 ps at FF).

Against the ninth run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-ninth (a88164d)
     - signoff-tenth (fc7c19f)
   * - clk_div2 skew, SS and FF
     - 83.4 and 95.3 ps
     - 71.4 and 72.5 ps
   * - clk_div2 insertion, SS
     - 355.8 ps
     - 368.6 ps
   * - setup, SS, func
     - +30.3 ps
     - +32.8 ps
   * - hold, worst over modes and corners
     - +4.6 ps (FF)
     - +4.8 ps (FF, both modes); +9.4 ps at SS in shift mode
   * - slew pins at SS, TT, FF
     - 49, 15, 9, worst 0.780 ns
     - 47, 20, 9, worst 0.781 ns
   * - ECO cells (design, hold)
     - 104, 2,742
     - 104, 2,572
   * - placed cells, wire
     - 122,450, 860,016 um
     - 122,280, 857,010 um
   * - IR drop, VDD and VSS
     - 1.58%, 1.79%
     - 1.58%, 1.79%

The clock balance ran once, on the first routing. After the ECO's routing clk_div2 read 72.5 ps at
FF, so the second balance had nothing to do, and the 2.5 ps left under its 75 ps target were
enough for the final extraction.

Pictures
--------

The layout picture ``images/palpa_pcs_final.png`` is this run's final database. The congestion
picture ``images/palpa_pcs_congestion_tenth.png`` is a global routing of this run's tree database
(``4_cts``) by ``make flow-congestion``, red where a routing cell is full, which is over the macros
and the notch.

Not run
-------

The run's slew misses were not analysed again beyond the ninth run's reading. No trial of a seventh
slew attempt ran.
