First full sign-off run
=======================

A checkout of commit 91134e4 in its own folder, with ``build/`` a link to a cache folder that held
the stages up to the clock tree from the `signoff-first <signoff-first.rst>`_ run (their inputs'
content is unchanged, so the flow kept them), built and judged by::

    make signoff FLOW_CORES=7 SIGNOFF_FLAGS=--record

The router ran alone on the machine. The run went end to end: routing, finish and GDS, then
``signoff run signoff/palpa_pcs.toml`` with every check in both modes at the slow and fast
corners, then the project's own checks on the final database. Its verdict is below; every item
that failed stands in ``signoff/pending`` with its figure.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - minutes
     - result
   * - global routing
     - 22
     - no overflow after the extra iterations; usage M2 50.6%, M3 46.5%, M4 31.0%, M5 23.6%,
       M6 18.9%, M7 8.4%; 1,110,020 um
   * - detailed routing
     - 184
     - 0 violations after five iterations (table below); 864,299 um of wire, 1,367,724 vias;
       peak 41.1 GB on seven threads; antenna check 0 net and 0 pin violations
   * - finish, GDS
     - 12
     - fill, extraction (138,163 nets), ``6_final.gds``
   * - sign-off
     - 67
     - verdict below
   * - project checks
     - 12
     - below

Detailed routing, one row an iteration::

    iteration   violations   minutes   peak GB
    0               40,259        50      38.0
    1                5,930        63      40.9
    2                4,546        34      41.1
    3                  207        15      41.1
    4                   18         2      41.1
    5 (guides)           0         1      41.1

The first iteration's count equals that of the trial on the same global routing
(`global-route-layers <global-route-layers.rst>`_), as a run at a fixed thread count should. Wire
by layer: M2 148,122 um, M3 263,970, M4 190,450, M5 141,202, M6 83,327, M7 37,224 um.

Sign-off
--------

``signoff run signoff/palpa_pcs.toml -j 8 --record``, excerpt of its summary (checks in the order
they ended)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  structure    6 of 6 items passed, 124 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  bench        17 of 17 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  crossings    11 of 11 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 762 s
    FAIL  electrical   0 of 13 items passed, 940 s
    PASS  parasitics   3 of 3 items passed, 943 s
    FAIL  slack        26 of 36 items passed, 950 s
    PASS  corners      11 of 11 items passed, 950 s
    PASS  power        4 of 4 items passed, 1286 s
    PASS  macros       11 of 11 items passed, 1287 s
    PASS  gatesim      24 of 24 items passed, 1517 s
    PASS  exceptions   3 of 3 items passed, 2436 s
    PASS  constrained  19 of 19 items passed, 2437 s
    FAIL  clocks       14 of 19 items passed, 2437 s
    PASS  sdc          22 of 22 items passed, 2439 s
    PASS  ir           2 of 2 items passed, 3038 s
    PASS  drc          3 of 3 items passed, 3124 s
    PASS  mutants      2 of 2 items passed, 3247 s
    PASS  routing      5 of 5 items passed, 3275 s
    FAIL  rtl          4 of 6 items passed, 3942 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    SIGNOFF FAIL palpa_pcs (not signed off): 24 passed; failed: rtl, slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report (``runs/signoff.csv`` holds the ones it records):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - worst setup slack, func (SS / TT / FF)
     - -660.6 / -467.5 / -357.5 ps; shift mode +3,764.6 ps at SS
   * - worst hold slack, func (SS / TT / FF)
     - -47.2 / -58.0 / -67.7 ps; shift -41.7 / -54.8 / -65.6 ps
   * - clock arrival means at SS (clk_core, clk_div2, clk_div4, clk_reg)
     - 381.2, 478.7, 410.6, 142.8 ps
   * - IR drop (VDD / VSS)
     - 1.80% / 1.79% (12.6 / 12.5 mV) against 2.5%, at the specification's feed points
   * - power on the workload (TT)
     - 179.7 mW, of it 131.0 mW in the macros (an estimate: typical-only SRAM views) and 19.5 mW
       in the clock network; leakage 3.1 mW
   * - placed cells, cell area, macro area
     - 137,357 instances (fill aside), 17,791 um2 of cells, 6,086 um2 of macros
   * - DRC
     - 0 violations after the deck's own waivers (50,713 raw markers of the stock deck)
   * - LVS, routing
     - 0 shorts, 0 opens over 138,165 nets; every port labelled
   * - coverage
     - 98.4% of lines, 98.0% of branches
   * - mutants
     - 26 of 30 caught, 19 of 20 in control logic


What failed, and why
--------------------

Every item below stands in ``signoff/pending`` with its figure.

*Setup.* 111 endpoints miss at SS, by -660.6 ps at worst. The worst paths start at ``timer_frac``
inputs: the port's input buffer ``input1513`` (BUFx2) drives 90.3 fF to a hold buffer and takes
0.99 ns. That net, ``net1512``, has two pins 30 um apart near the L's inner corner, yet its routed
wire runs in 370 pieces from y = 13 um to y = 172 um. Seven nets carry over 80 fF and 84 over
40 fF (read from the flow's SPEF). At global routing the setup slack was +17.3 ps with placement
parasitics: the flow runs no repair after the tree's hold buffers, and none after routing
(``SKIP_INCREMENTAL_REPAIR``), so nothing caught these nets. The detour is global routing's: in
``5_1_grt.odb`` the guides of ``net1512`` (282 boxes) already reach from y = 13 to y = 173 um, and
those of ``_014374_``, ``net10406`` and ``net8181`` likewise; each of these nets has one pin at
x = 122 to 133 um, near the notch's south-west corner, and another at x = 161 to 210 um, south of
the notch. Why global routing sends them round the die, and not a few microns round the L's inner corner, was not
traced.

*Hold.* 754 endpoints miss at FF, by -67.7 ps at worst, and a few hundred at SS and TT, in both
modes. The worst are clk_core to clk_div2 crossings such as ``u_tracker.settled`` to
``u_deskew_read.captured_settled``: the step from ``clock_driver_u_div2_mux`` to the output of
``clkbuf_0_clock_driver_u_div2_mux_out`` takes 108 ps at FF on the routed trunk, and clk_div2 lands clk_div2 about 125 ps after clk_core at those registers, more
than the placement estimate that hold repair used. ``scan_out[7]`` misses by 12.5 ps at FF, as
before.

*Clocks.* The port skew of clk_core is 330 ps at SS: its worst register is
``divider_count[1]``, the divider counter clocked at the root, which drives ``scan_out[7]``
through chain 7. The clock slew at TT is 91.8 ps against 60 ps on 11 pins of one clk_div4 register
leaf (``clknet_leaf_74``), whose sinks span about 100 by 60 um.

*Electrical.* 550 pins over the 320 ps slew limit at SS (worst 2.5 ns) and four pins over the
capacitance limit (worst 95.2 fF against 46.1 fF at ``deskew_read.timer_q[71]/QN``): the worst are the
same long nets. ``scan_in[1]``, ``[3]``, ``[6]`` and ``[7]`` each drive their chain's first scan input with
no buffer; the other four reach a hold buffer first.

*RTL.* The rtl check, which passed 7 of 7 items in a netlist trial on the clock tree database of
the same netlist (`signoff-first <signoff-first.rst>`_), failed here with 2,602 of 17,690 registers and 20
of 3,030 macro inputs "differing" from the RTL. Its point list shows 2,538 RTL registers with no
netlist register of that name (``g_lane[10]``'s ``history_q[0]`` among them, which the netlist
has) and 262 netlist registers with none in the RTL. Its first read of the RTL ran
from 08:52 to 09:42 beside the other checks; a second read, which optimises the RTL, then ran, and
its register names do not match. The final netlist is proved equal to the synthesised one (equiv,
6 of 6), and gate-level simulation passes 24 of 24. Run again alone on the same final database::

    signoff run signoff/palpa_pcs.toml --only rtl --out build/signoff/rtl-alone -j 4
    PASS  rtl          7 of 7 items passed, 1871 s
        note: not a full proof: 10 of 57783 compare points rest on 20000 random cycles
        (u_pcs_datapath.u_delay_account.entry_first_lane_q[0], ... and 7 more)

Its first read of the RTL took under a minute there. The two rtl items stand in
``signoff/pending`` as 'tool:' rows, with the run alone as their stand-in.


Project checks on the final database
------------------------------------

As ``make signoff`` ran them (commit 91134e4)::

    clock tree at slow, parasitics estimated from placement, 6_final.odb   (fails: insertion, clk_div2 skew)
    clock tree at fast, parasitics estimated from placement, 6_final.odb   (fails: clk_div2 skew 88.5 ps)
    vt share: pass, SLVT is 7.9% of 136071 cells
    floorplan check: 12430 failures
    PASS scan_shift: 8 chains shift with their traced lengths and inversions (315 s)
    PASS fourstate: no unknown control output after reset (2 s)
    signoff: failed: signoff clock-tree-slow clock-tree-fast floorplan

Two of these results were faults of the project's own checks on a routed database, fixed in
commit 33c49a4 and run again on the same ``6_final.odb``:

- The clock tree check estimated parasitics from the placement even on the final database, so it
  repeated the clock tree stage's figures. It now reads the flow's ``6_final.spef`` there.
- The floorplan check counted the 146,031 fill and decap cells as logic (92.6% over the L), and
  stopped tracing a scan enable after 20 buffers, where the scan_en repair chains are longer
  (12,429 "takes its scan enable from" lines). With both fixed it passes: 17,791 um2 of cells,
  6,086 um2 of macros, **59.0% over the L** (59.5% with taps), eight chains within one clock root
  each.

The clock tree check with extracted parasitics::

    clock tree at slow, parasitics extracted, 6_final.odb
    clock          sinks     min    mean     max    skew   limit
    clk_core       10957   359.9   381.3   424.6    64.7     350
    clk_div2        5029   461.1   478.7   537.3    76.2     420
    clk_div4        1612   378.2   410.6   455.3    77.1     420
    clk_reg          148   137.2   142.8   146.2     9.0       -
    clk_div4_out       1   378.2   378.2   378.2       -     420
    crossing                paths  skew min  skew max    spread
    clk_core to clk_div2      825      53.3     125.6     145.4
    clk_core to clk_div4       17      26.0      37.6      39.0
    clk_div2 to clk_core      138    -124.6     -56.4     137.5
    clk_div2 to clk_div4      799     -92.7     -44.7      95.1
    clk_div4 to clk_core      115     -64.2       8.6      78.5

    clock tree at fast, parasitics extracted, 6_final.odb
    clk_core       10957   232.9   250.7   291.6    58.7     350
    clk_div2        5029   308.7   328.9   380.0    71.3     420
    clk_div4        1612   240.4   269.9   305.9    65.5     420
    clk_div4_out       1   240.4   240.4   240.4       -     420
    clk_core to clk_div2      825      36.7     105.2     122.8
    clk_div2 to clk_core      138     -97.6     -35.3     115.5
    clk_div2 to clk_div4      799     -84.0     -38.7      87.1

Insertion misses on all three synchronous clocks at the slow corner (clk_core by 75 ps, clk_div2
by 117 ps, clk_div4 by 35 ps); every domain's own skew is now within 80 ps. Routing moved
clk_div2's mean 58 ps later than the placement estimate while clk_core's fell by 18 ps, so three
crossings now exceed 80 ps (worst 125.6 ps at the slow corner), and these are the crossings where
sign-off finds the hold misses.


What it decided
---------------

- ``make signoff`` now runs end to end on the whole design: routing, GDS,
  sign-off with every check in both modes and at every corner, and the project's checks. The
  verdict is FAIL on four checks (slack, clocks, electrical, rtl); the layout, deck, power, IR and
  function checks pass, with 0 DRC violations and a clean LVS.
- Detailed routing with M2 and M3 held back in global routing converges in five iterations and
  3 h on seven threads at 41 GB. The router must still run alone on this machine.
- The next pass needs, in this order: a repair of slew, capacitance and setup after hold repair
  and after global routing, with the long nets found first (why ``net1512`` is strewn over the
  die); clk_div2's trunk balanced on routed parasitics (the crossing skew and the hold misses
  follow from it); the insertion delay, where a trunk of its own for clk_core is the candidate;
  the divider counter off chain 7's root clock, or its port budget, for ``scan_out[7]``; buffers
  on the four bare scan inputs; and a smaller hold margin than 20 ps, which gave 25,030 buffers.
- The rtl check passes alone and failed under the load of the other checks; the pending rows say
  so, and a later full run should show whether it recurs.

