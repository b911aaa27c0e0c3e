Eleventh full sign-off run: slew at each miss's cause (SIGNOFF FAIL)
====================================================================

Against release 1.0 (commit fc7c19f), the run adds the seventh attempt on data slew, which acts on
each class of miss where it arises: the port nets that case analysis holds get buffers placed by
query (``flow/port_nets.tcl``), the buffering ECO buffers detoured two-pin nets along their guide
path, sizes the drivers that ``repair_design`` left over the limit on the extracted load and splits
scan-flop drivers, and chain 7 ends on ``u_register_port.access_wdata[20]``. Data slew passed at every
corner in both modes. Two other items failed, so this is no release: clock slew at TT on four
register clock pins (60.408 ps against 60), and the project's hand-off model check at SS on the
clock-to-output arc of ``mac_data[186]``.

How the run was made: ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` started at 23:38 in a clean
checkout of commit acd8aa9 with an empty ``build/``. Its ECO step had a fault that the baseline's
trial found while the run was in its tree stage (below), so the checkout was moved forward twice
before the ECO stage began: to 4217ee7 at 00:12 and to c9b8e21 at 00:29. The two commits change
``flow/eco.tcl`` and ``scripts/slew_classes.tcl`` only, which no stage before the ECO reads, so every
stage ran on c9b8e21's inputs; but the run is not one ``make signoff`` from a clean checkout of one
commit, and the ECO stage's stamp holds acd8aa9's hash of ``eco.tcl``.

Baseline and trials
-------------------

The build directory of release 1.0 was gone, so release 1.0's flow (commit 618c849) was built again
to the first routing in a checkout of its own (12 threads, 22:15 to 00:04). It repeated the tenth run
stage for stage: 36,102 markers after the first detailed iteration, and the same net names, such as
net7996 and net8018. Its first routing served three readings.

*The misses before the ECO.* ``scripts/slew_classes.tcl`` (new; ``make slew-classes``) on the first
routing and its extracted parasitics, at SS in the functional mode: 220 load pins over 320 ps on 84
nets. 27 of the 38 single-load nets end on a ``selected_q`` register of the 20-to-4 select. By
driver: 22 placement repair buffers (45 pins), 45 logic cells (130 pins), 16 scan flops (38 pins),
and the ``scan_mode`` port (7 pins). By the script's class, on the guides: 71 nets whose guides are
over twice their pins' half perimeter and 20 um more (185 pins), 12 others (28 pins) and the port.
The worst:

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 10 10 10 12

   * - net
     - driver
     - loads
     - pins' span (um)
     - wire (fF)
     - guides (um)
     - worst (ps)
   * - net7996
     - ``place7997`` BUFx2
     - 1
     - 79.4 x 21.3
     - 56.4
     - 399.0
     - 819.3
   * - ``_031695_``
     - OR4x1 of the select
     - 1
     - 51.9 x 20.0
     - 50.2
     - 363.7
     - 807.7
   * - net8018
     - ``place8019`` BUFx3
     - 1
     - 92.4 x 19.4
     - 61.3
     - 415.5
     - 787.6
   * - ``scan_mode``
     - the port
     - 7
     - 147.9 x 105.1
     - 58.5
     - 416.7
     - 589.9
   * - ``_064953_``
     - INVx2
     - 11
     - 38.5 x 13.2
     - 41.3
     - 210.9
     - 462.3
   * - ``_065002_``
     - INVx3
     - 20 (12 over, all ``B2``)
     - 41.0 x 16.5
     - 32.4
     - 196.1
     - 345.3

``_065002_`` is the group of 20 ``B2`` pins that the ninth run's reading named. ``scan_clk``'s
branch does not appear under its port: the placement's repair had put a BUFx2 (``place11187``)
behind the flow's port buffer, beside the root mux's placed position, and it drove clk_reg's mux
110 um away once the clock block was moved to the clk_core pin.

*The cause of the detours.* On the baseline's first routing, the route stage's global routing
(``5_1_grt.odb``, after the flow's pin access) needed 11 extra rip-up iterations to clear its overflow, and left 300 nets with more than 20 um between their pins whose
planar guides are over twice that and 40 um longer. The two worst single-load nets, read guide box
by guide box (a script outside the repository):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - net
     - pins
     - guides
   * - net7996 (``place7997`` BUFx2, 100.8 um between the pins)
     - driver at (66.3, 93.7) um, in the column channel of deskew row 3 (x 52 to 69 um); load
       ``selected_q[0][129]/D`` at (145.2, 72.4) um, east of the field
     - north on M5 to y = 110 um, west on M4 and M6 along the gap between rows 2 and 3 to x = 15 um,
       south on M3 along the west edge to y = 10 um, east on M4 and M6 below row 4 to x = 147 um,
       north on M5 to the load: 399 um of planar guide (M3 128, M4 125, M5 88, M6 64 um)
   * - net8018 (``place8019`` BUFx3, 111.8 um)
     - driver at (64.3, 90.5) um, same channel; load ``selected_q[0][63]/D`` at (156.1, 71.0) um
     - the same loop: north to y = 110 um, west to x = 11 um, south on M5 along x = 11.4 um to y =
       12.5 um, east below row 4 to x = 153 um, north on M5: 416 um

Both drivers are placement repair buffers on the path from a lane's macro output through the
20-to-4 select to a ``selected_q`` register, and both stand in the channel between the two macro
pairs of deskew row 3. Their direct ways out, north into the gap between rows 2 and 3 and then east,
or south into the gap between rows 3 and 4, cross the fullest routing cells of the die. By the
congestion table of a global routing of the same tree database (``make flow-congestion``, cells
outside the macros):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - region
     - mean
     - 90th percentile
     - cells at 100%
   * - gap between rows 3 and 4 (y 50 to 73 um, x 35 to 112 um)
     - 83.2%
     - 91.7%
     - 0.3%
   * - column channels of row 3
     - 84.2%
     - 91.7%
     - 0.0%
   * - gap between rows 2 and 3 (y 101 to 125 um)
     - 79.6%
     - 91.4%
     - 0.2%
   * - east of the field, south of the notch (x 112 to 133 um, y 50 to 105 um)
     - 80.3%
     - 89.2%
     - 0.1%
   * - gap between rows 1 and 2
     - 67.1%
     - 77.8%
     - 0.0%
   * - below row 4, west of the field, the south arm
     - 61.4%, 55.5%, 61.4%
     - 77.8%, 69.4%, 77.1%
     - 0.0%

So the detour is the rip-up and re-route of global routing sending nets out of the middle of the
deskew field, where all 1,280 macro outputs cross toward the four ``selected_q`` register groups,
round the west and south edges, which are at 55 to 61%. The middle is full because of the 20-to-4
select's structure: every macro output of every lane crosses the field to one place. Removing that
cause is a change of the floorplan (wider gaps between the rows inside the locked outline, or a lower
density for the select's cells), which needs trials at global routing that were not run,
or of the architecture (a select distributed by row), which needs its own review before any RTL
change, the RTL being frozen. This release keeps the cause and acts in the ECO on the nets that it
makes miss their slew.


*The ECO design session with the new steps* (``flow/eco.tcl``), on the same first routing:

- commit acd8aa9's version stopped at its first detoured net: odb's ``getLength`` of a wire returns
  no number in Tcl. Commit 4217ee7 takes the guide path for the routed length.
- with 4217ee7: 38 detoured two-pin nets over 288 ps (the limit less the ECO's 10% margin), 28 of
  them into ``selected_q`` registers, got 49 buffers along their guide paths (net7996, 374.6 um of
  path for 100.8 um between its pins, three); then, after ``repair_design``, 10 drivers took a
  stronger master that brought their loads under 288 ps on the extracted parasitics, and 5 scan-flop
  drivers (296 to 380 ps), which have no stronger master that the flow may use, were left.
- with c9b8e21: the same, and those 5 were split by a buffer beside the flop. 160 new or resized
  cells on 291 nets, and no unchanged net over 288 ps.

These trials stopped before the ECO's routing, since two detailed routings do not fit in memory
side by side and the full run was already routing.

The run
-------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - stage
     - minutes
     - result
   * - netlist to placement
     - 17.1
     - the same placement as the baseline's: chain 7 ended on ``access_wdata[20]`` by location there too
   * - clock tree and repairs
     - 17.9
     - ``scan_mode``: a buffer at its pin, 2 repeaters to the clock block (137.6 um) and 3 to
       clk_reg's mux (216.3 um); ``scan_clk``: the placement's ``place11187`` removed, one repeater
       after the flow's port buffer (152.6 um); shift-mode balance, 7 pads on clk_reg's mux
   * - global and detailed routing
     - 63.3
     - 0 markers at the end
   * - ECO, all sessions and the second routing
     - 91.2
     - before the design session: 54 slew violations at SS (254 in the baseline); 2 detoured nets
       buffered (``_031704_``, 429 ps, and ``_031632_``), 3 drivers sized, 2 scan-flop drivers split;
       no clock swap needed (clk_div2 60.0 ps at FF, 57.7 at SS)
   * - finish and GDS
     - 5.2
     -
   * - sign-off, project checks and hand-off views, side by side
     - 36
     -

The release's own first routing read 46 pins over on 16 nets at SS in the functional mode, against
220 on 84 in the baseline, and its route stage's global routing laid 1,035,709 um of wire against
1,081,122 um, with no net's planar guide over 240 um (416 um in the baseline). The placement was the
same, so the difference came from the tree stage's new buffers or from global routing's own
sensitivity to them; which one was not traced. The congestion of the middle of the field was the same
as the baseline's within 1 point (``images/palpa_pcs_congestion_eleventh.png``, a global routing of
this run's tree database).

Sign-off
--------

``SIGNOFF FAIL palpa_pcs (not signed off): 26 passed; failed: clocks, electrical; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and ``signoff: failed`` for the make target::

    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row palpa_pcs:electrical:slew/*: remove the row
    FAIL  clocks       17 of 19 items passed
        fail slew/func/TT: 60.408 ps (at most 60), u_pcs_datapath.u_delay_account.entry_period_q[8]$_DFFE_PP_/CLK; 4 of 17726 pins over
        fail slew/shift/TT: 60.408 ps (at most 60), ...

Data slew passed in both modes at every corner, so the pending row is removed; the clock slew miss
takes a row of its own. ``scripts/slew_classes.tcl`` on the final database with the flow's
extraction found no load pin over 320 ps at SS, TT or FF in either mode.

Passed, among the rest: setup +34.0 ps at SS, +238.8 at TT, +265.6 at FF (func); hold +22.0, +13.3
and +3.4 ps at SS, TT and FF (func), +14.1, +11.9 and +0.9 ps (shift); IR 1.79% (12.5 mV);
power 172.8 mW at TT, 131.0 mW of it in the macros (an estimate); 120,050 placed cells, 840,553 um of
wire, 0 DRC and router violations; crossings 11 of 11; mutants, bench, coverage and gate-level
simulation as before.

Project checks (``make signoff``'s other two parts)::

    clock tree at slow, parasitics extracted, 6_final.odb
    clk_core       10959   279.3   300.4   327.0    47.7     350
    clk_div2        5029   279.9   309.5   337.6    57.7     420
    clk_div4        1612   275.6   292.5   338.6    63.0     420
    clk_core to clk_div2      825     -27.5      48.2      57.1
    clock tree check: 0 failures
    clock tree at fast: clk_div2 60.0 ps, clk_core to clk_div2 at most 56.5 ps; 0 failures
    vt share: pass, SLVT is 8.7% of 118763 cells
    scan chain 7: 148 flops on u_clock_reset.u_reg_mux.u_mux
    floorplan check: pass
    PASS scan_shift, PASS fourstate

The floorplan check includes the new test that chain 7 ends on ``access_wdata[20]``. The hand-off
views failed::

    timing model against the block at slow (ps; block without derates as the model, with them beside)
    mac_data[186] rise clock to output clk_div4_out       159.2     167.8    -8.6     176.2
    FAIL mac_data[186] rise clock to output: the model is -8.6 ps from the block, over the tolerance of 5.0 ps

The model reads the clock-to-output arc 8.6 ps shorter than the block, which makes the parent's
setup on the MAC bus 8.6 ps optimistic there. The path runs from
``u_mac_gearbox.mac_data[186]`` through three hold buffers of the ECO, an inverter and the port's
output buffer; release 1.0's model stood within 1.2 ps. Why the model leaves out 8.6 ps here was not
traced. Since make stops a target at its first failure, the fast model's check did not run: it is
unchecked, not passed.

Open after this run
-------------------

- Clock slew at TT, 0.4 ps over on four clock pins of one register leaf (pending row).
- The hand-off model check at SS on ``mac_data[186]``, and the fast check not run.
- The congestion of the deskew field's middle, which this release keeps (see the cause above).
- The full run was not one ``make signoff`` of one commit (see above).
