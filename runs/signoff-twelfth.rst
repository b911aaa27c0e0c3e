Twelfth full run: the mended RTL stops in global routing (failed)
=================================================================

The run was to lay out the four RTL mends of commit 0d640e9 (the MARKER_SPACING write that relocks
every lane, the 62-block bound in the aligning decision, the settled flag that falls at the third
cycle of a gasket lane's gap, and the clk_div4 reset of a minimum-width ``rst_core_n`` pulse) and
sign them off. It stopped in the route stage's global routing, which did not clear its overflow at
the MAC pins, and a second attempt with more of M4 and M6 offered there did no better. There is no
routed database of the mended RTL, so nothing was signed off and the README's figures stay those of
signoff-tenth.

How the run was made: ``make finish FLOW_CORES=12`` in a clean checkout of 0d640e9 with an empty
``build/`` (``/work/rel12``, build folder ``/var/cache/palpa/rel12``), started at 17:05. ``make
signoff`` was to follow on the last commit of the session, with the layout stages taken from that
build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result
   * - netlist, synthesis, floorplan
     - 3.4, 0.3, 1.2
     -
   * - global placement, placement
     - 7.6, 2.4
     -
   * - clock tree and repairs
     - 30.8
     - 13,278 hold buffers in func mode (5,779 endpoints, -103.7 ps before) and 2,344 in shift
       mode (1,121 endpoints); the ninth run's were 7,054 and 859
   * - route stage: pin access, global routing
     - 4.0, 54 (stopped)
     - four rounds of 30 rip-up iterations, each after GRT-0273 dropped one clock net's rule
       (``clock_branch_div4_10_out``, ``clock_trunk_div4_1_out``, ``clock_branch_div4_8_out``);
       stopped at 19:04 in the fourth round

Global routing
--------------

The router's congestion reports, written every five iterations, held 230 to 450 routing cells over
capacity, all but a few at x = 240 to 266 um and y = 0 to 60 um, the lower half of the east edge of
the south arm, where the MAC pins leave on M4 and M6. Between them sat reports where a clock net
whose rule was still on took up to 200 tracks of a 16-track cell (overflow sums of 14,654 and 23,252
against 329 to 411 without them), so the rounds did not converge:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_012873_ net:_012924_ net:mac_data[235] net:net11612 net:mac_data[246] ...
     comment: capacity:17 usage:19 overflow:2
     bbox = (254.2200, 18.2400) - (254.7900, 18.8100) on Layer -

A second attempt (commit c784e65) offered M4 and M6 whole within 40 um of the east edge, up to the
notch, through ``set_global_routing_region_adjustment`` in the route stage's own hook. It ran from
the same tree database at 19:07. At 19:45 its overflow was in the same place after two rounds (426,
then 717 units without the clock nets). Only its make was stopped then, and the router itself ran on
beside the later work until 21:21, through ten rounds that dropped nine clock nets' rules, still
without clearing the overflow. The router printed ``GRT-0113
Underflow in reduce: cap, reducedCap: 0, 65533`` 372 times, and M6's derated resources changed over
the whole block (reduction 22.77% to 9.92%), not only in the strip, so the region setting did not act
as intended. It was taken out again (107e415).

The cells at the MAC pins
-------------------------

Read on the tree database (``4_cts.odb``, scripts outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - x 236 to 266 um, y 10 to 50 um
     - count
   * - cells
     - 5,747 (678 um2 in 1,212 um2)
   * - hold buffers
     - 3,044
   * - ``u_mac_gearbox`` registers and logic
     - 684
   * - port buffers
     - 297
   * - clock buffers
     - 130

Along the MAC ports themselves, 2,274 hold buffers stand in series between the output registers and
the pins, up to 13 a port (254 ports with 2, 118 with 3, 105 with 6, 67 with 7). The functional hold
session at the fast corner put in 2,231 of them; after the setup repair, with the placement
estimate, only 20 MAC ports missed hold, by 1.5 ps at worst, and ``mac_data[186]`` met by 13.3 ps
against ``clk_div4_out`` at its pin. The hold session times on global-route parasitics with a margin
of 10 ps.

On global-route parasitics at the fast corner (the hold session's view, read again on the setup
repair's database ``4_3_setup.odb``), the same path misses by 3.6 ps, and 529 MAC ports miss, by
63.3 ps at worst. The cause is the two clk_div4 branches. The branch buffer that feeds the MAC
output registers' leaf takes 127.0 ps there against 65.7 ps with the placement estimate, and the
one that feeds ``clk_div4_out``'s leaf takes 154.0 ps against 76.5 ps, so the forwarded clock
reaches its pin 27 ps later, relative to the launching registers, than the placement estimate
showed:

.. code-block:: text

   launch  clock_branch_div4_11/Y  127.0  232.9   ... mac_data[186] (out)   352.5  arrival
   capture clock_branch_div4_12/Y  154.0  278.7   ... clk_div4_out (out)    364.8
           clock uncertainty 10.0, reconvergence pessimism -18.7            356.1  required
           slack -3.6 (VIOLATED)

The hold repair answers each of those ports with buffers in series next to the pins, and the 2,231
buffers fill the strip that the MAC wires must cross. A remedy at the cause would drive
``clk_div4_out``'s port buffer from the branch of the MAC output registers, or build both from one
branch, so that the forwarded clock follows the launching clock and no output needs hold delay.
Whether the branches' global-route delays are detours of their own was not read.

Against the RTL before the mends
--------------------------------

The eleventh run's flow (c9b8e21, the RTL before the mends) was built again to the tree stage in a
checkout of its own (12 threads, 20:00 to 20:34), with the same scripts but for the RTL:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - after the tree
     - c9b8e21
     - 0d640e9
   * - balance, clock means at SS on global-route parasitics (clk_core, clk_div2, clk_div4)
     - 328, 322, 322 ps
     - 366, 358, 375 ps
   * - hold session, clock means at FF (clk_core, clk_div2, clk_div4)
     - 213.7, 226.5, 226.9 ps
     - 252.5, 294.7, 284.1 ps
   * - functional hold before repair, endpoints and worst
     - 4,483, -48.4 ps
     - 5,779, -103.7 ps
   * - hold buffers, func and shift
     - 7,244 and 439
     - 13,278 and 2,344
   * - hold buffers on the MAC output paths
     - 535
     - 2,274

Right after the tree (``4_1_cts.odb``, before the balance and the repairs), a global routing of its
own (``make flow-congestion CONGESTION_STAGE=4_1_cts``) reads the two placements alike:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - mean use of a routing cell, cells at 100% or more
     - c9b8e21
     - 0d640e9
   * - middle of the deskew field, x 35 to 112 um
     - 78.6%, 487
     - 78.8%, 401
   * - south arm, x 150 to 236 um
     - 66.5%, 228
     - 66.0%, 129
   * - MAC strip, x 236 to 266 um, y 0 to 105 um
     - 57.0%, 0
     - 57.1%, 0
   * - the whole L
     - 67.5%, 728
     - 67.5%, 538

.. image:: images/palpa_pcs_congestion_twelfth.png
   :width: 400
   :alt: Routing congestion of the twelfth run's tree database before the repairs (commit 0d640e9), red where a routing cell is full

So the strip was not full before the repairs. The difference starts in the balance session, whose
own global routing already reads the clock means 38 to 53 ps apart. That routing needed 13 extra
rip-up iterations on the mended RTL's tree against 7, and came out longer (``GRT-0018 Total
wirelength: 1069736 um`` against ``1035279 um``, demand 28.91% against 28.07% of the resources), so
the clock wires, which keep to M5 to M7 with their rule, were detoured more.

With the placement estimate the two trees are alike (``mac_data[186]``'s launch leaf at 190.1 and
190.3 ps at FF, and its hold met by 8.4 and 15.5 ps), so the difference is in how the tree stage's
global routing routes the clock wires: the clocks come out 40 to 70 ps slower on the mended RTL's
placement, from the balance session on. The mends add one flop to the clock block and, in ``deskew_read``, a 6-bit difference and
compare for each lane beside the existing captures, in the congested middle of the deskew field.
That this extra logic slows the clock wires there is a guess that no run has tested.

Trial: the forwarded clock on the MAC registers' branch
-------------------------------------------------------

One remedy was tried on the same placement, as a change to ``flow/post_cts.tcl`` that was not kept. It
moved the input of ``clk_div4_out``'s port buffer (``output1608``), after the tree, from its leaf on
``clock_branch_div4_12`` to the leaf nearest the port on the branch that clocks the most MAC output
registers (``FLW-0193 ... moved from clock_leaf_div4_100_out to clock_leaf_div4_124_out, on
clock_branch_div4_15_out, which clocks 102 MAC registers``). The 675 MAC output registers hang on
leaves of at least seven branches, so no branch carries most of them. The functional hold session
then found 5,736 endpoints (-103.7 ps) and put in 13,769 hold buffers, 2,764 of them in series on the
MAC output paths (2,231 before), so the trial was stopped at the end of the tree stage. A remedy has to
put the MAC output registers and the forwarded clock on one branch, or keep the tree stage's global
routing from detouring the clock wires.

What was not done
-----------------

- No routing, ECO, sign-off, hand-off views or project checks on the mended RTL. The every-pair
  crossing check ran only on this run's tree database with the placement estimate.
- Neither remedy named in the trial's paragraph was tried, and the cause of the slower global-route
  clocks was not traced further than the comparison above.
