Fifth full sign-off run (SIGNOFF FAIL)
=====================================

A clean checkout of commit df32213, with an empty ``build/``, ran::

    make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

alone on the machine, apart from one run of ``scripts/clock_tree.tcl`` on the globally routed
database at two threads. It is the first run of the redesign (floorplan with corridors at the notch,
gated division, the project's own clock distribution and balance, repair after the tree, the
threshold-voltage swap ECO) to reach sign-off. The flow, the hand-off views and the project's
checks ran to their ends; sign-off's verdict was SIGNOFF FAIL on crossings, ir, slack, clocks and
electrical.

Stages
------

The machine was faster than the one of the fourth run: global placement took 6 minutes against 15,
the tree stage 26 against 51. The tree stage gave the same figures as the fourth run at every step
(the same thread count, the same inputs).

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - netlist, synthesis
     - 3.2, 0.3
     - 111,949 cells after synthesis (sign-off's count)
   * - floorplan
     - 1.3
     -
   * - global placement, placement
     - 5.9, 1.9
     -
   * - clock tree and repairs
     - 26.1
     - as in the fourth run (`signoff-fourth <signoff-fourth.rst>`_): means 356, 377 and 363 ps after
       the root pads; setup at SS -288.2 to +14.1 ps after 326 buffers; 9,848 hold buffers in func
       mode and 1,508 in shift mode at FF
   * - global routing
     - 7
     - no overflow; 1,095,755 um
   * - detailed routing
     - 55
     - 37,512, 5,145, 3,564, 86, 29, 5, 5, 0 violations; 866,226 um; 12 threads; 41.2 GB peak
   * - ECO (threshold-voltage swaps only)
     - 9.3
     - with extracted parasitics: setup at SS -43.5 to +6.7 ps (6 swaps); hold at FF in func mode
       -21.1 to -11.0 ps (127 swaps, 7 ends left), in shift mode -15.2 to -11.0 ps (23 swaps, 19
       ends left); at TT in shift mode -13.3 ps (3 swaps, 12 ends left); 156 swaps in all
   * - finish and GDS
     - 5.1
     -
   * - sign-off, project checks and hand-off views, side by side
     - 34
     - sign-off ended after 1,818 s at ``-j 8``, its rtl check last

Sign-off
--------

Passed: lock, design, bench, coverage (98.8% of lines, 98.2% of branches), mutants (28 of 30, 19 of
20), gatesim, size, equiv, rtl (7 of 7, beside the other checks at ``-j 8``), structure,
placement, macros, grid, routing, power (173.4 mW at TT on the workload; the macros' share is an
estimate), drc (0), lvs (no short, every port labelled), corners, parasitics, sdc, constrained,
exceptions and goals. Setup passed at every corner in both modes (func: +6.7 ps at SS, +225.7 ps
at TT, +258.5 ps at FF); clock port skew 54.5 ps and clock slew 49.5 ps passed.

Failed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - the tool's lines
     - cause
   * - crossings
     - ``1 crossings with no [[crossing]] entry: u_register_port.reg_ack (clk_reg) to scan_out[7]
       (clk_core)``; the entry for ``u_timestamp_log.hold_count[0]`` to ``scan_out`` matches nothing
     - chain 7 is now clk_reg's chain, numbered by the specification's table, and ends on
       ``reg_ack``'s register; the configuration still named the old chain end
   * - ir
     - ``power.sources: ['M7', 135.312, 85.0] lies on no wire of VDD``, and ``['M7', 135.696,
       75.0]`` for VSS
     - ``signoff/palpa_pcs.sources.toml`` was generated on the floorplan before the notch's corridors
       (commit e2a7674) and not again; on the current floorplan the two straps beside the notch's
       west edge do not reach those points (three points fewer)
   * - slack
     - ``hold/func/FF: -0.011046 ns``, 3 of 37,130 endpoints; ``hold/shift/SS: -0.028788 ns``, 20 of
       54,877; ``hold/shift/TT: -0.01235 ns``, 8; ``hold/shift/FF: -0.011046 ns``, 15; four pending
       rows no longer failing (setup, output hold)
     - the tree stage repairs hold at FF only, with global-route parasitics; at SS in shift mode the
       clk_reg tree's registers (``g_write_gray_sync[4]``, first synchronizer stage) are clocked
       110 ps after the clk_div4 register that feeds them through one inverter (below)
   * - clocks
     - two pending rows no longer failing (port skew, clock slew)
     -
   * - electrical
     - ``slew/func/SS: 196 pins over; worst u_pcs_datapath.u_deskew_read.selected_q[0][129]$_DFF_P_/D
       0.9819 ns (at most 0.32)``; 127 pins at TT, 109 at FF; two pending rows no longer failing
       (capacitance, port buffers)
     - nets repaired against global-route parasitics whose extracted slew is larger; nothing repaired
       slew after extraction (the buffering ECO was off by default)

The worst shift-mode hold path at SS (sign-off's ``timing/shift/SS/hold.rpt``), shortened::

    launch, clk_div4 tree                            capture, clk_reg tree
    scan_clk, input1511                0.0566        scan_clk, input1511                 0.0634
    root mux, div4 gate, 3 root pads   0.1773        place11166 (BUFx2, 27.8 fF)         0.1560
    driver, trunk, branch, leaf        0.3347        5 pads, clk_reg mux, driver         0.3748
    write_gray[4]/CLK                  0.3350        two tree levels, sync stage 0/CLK   0.4448
    QN, one inverter, D                0.4226        + uncertainty, CRPR, hold time      0.4513   slack -0.0288

The project's checks
--------------------

Clock trees on the final database with extracted parasitics (``scripts/clock_tree.tcl``)::

    corner  clock       min    mean   max    skew   limit
    SS      clk_core    311.0  338.7  371.6  60.5   350   insertion missed
    SS      clk_div2    315.0  351.0  397.0  82.0   420   skew missed
    SS      clk_div4    317.1  338.8  388.5  71.4   420
    SS      clk_div4_out              388.5         420
    FF      clk_core    204.3  228.0  270.2  65.9   350
    FF      clk_div2    212.2  235.9  278.5  66.3   420
    FF      clk_div4    215.8  237.9  267.1  51.3   420

    crossing skew, ps: worst path's      SS                  FF
    clock skew, lowest and highest       low    high         low    high
    clk_core to clk_div2                 -50.0  61.5         -57.4  47.5
    clk_core to clk_div4                  -8.7  13.1         -12.2   1.5
    clk_div2 to clk_core                 -45.1  44.8         -30.2  52.2
    clk_div2 to clk_div4                 -48.8  22.3         -42.2  30.9
    clk_div4 to clk_core                 -22.6  33.6         -22.9  45.4

Every crossing is within 80 ps at both corners; at SS clk_core's insertion is 21.6 ps over its
limit and clk_div2's skew 2.0 ps over. With global-route parasitics on the globally routed database
(``5_1_grt.odb``) the same script read 394.1, 445.7 and 416.4 ps and skews 71.2, 101.3 and 77.8 ps:
global routing's estimate came 22 to 49 ps above extraction. The latest clk_core register at global
routing hung from ``clock_trunk_core_1`` behind four balance pads (82 ps), and clk_core's two root
pads, which bring its mean to clk_div2's for the crossings, add about 42 ps to every clk_core sink.

The other checks passed: SLVT 8.6% of 122,224 cells; floorplan check, utilization over the L 56.3%
(56.8% with taps); scan shift through all 8 chains; four-state after reset. The hand-off views were
built and their checks passed (LEF, timing model at both corners).

Fixes (commit adc0c15)
----------------------

- The buffering ECO (``flow/eco.tcl``) is on by default, with a new session that repairs hold in
  shift mode at the slow corner before the fast-corner sessions; repair_design there works on
  extracted parasitics.
- ``signoff/palpa_pcs.sources.toml`` regenerated (``make power-sources``: 389 VDD and 365 VSS feed
  points); ``make power-sources-check``, now in CI, regenerates it from the floorplan and fails on any
  difference. Run on the old file it failed with the three points above; on the new one it passed.
- The scan_out crossing entry names ``u_register_port.reg_ack``.
- The pending rows that sign-off found no longer failing were removed, with the hold and slew rows,
  which the buffering ECO is meant to close; clk_core's insertion and clk_div2's skew stay.
