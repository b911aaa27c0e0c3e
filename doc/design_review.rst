Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. Every fault they could show is listed here with its fix and the testbench run or flow
run that covers it. Findings 15 to 19 come from a second review of the corrected plan, and findings 20 to 23 from a
review of the floorplan and clock revision that followed the first full run. Findings 24 to 29 come
from a reviewer with no part in the revision, who read it as written into the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Slip state was taken at the gearbox but depth and marker offset at the macro write, a few
       cycles later. A start whose next block had closed but was not yet written got a correction
       1320 UI (12.8 ns) short, and a marker arriving at a pair start was missed the same way.
     - high
     - Every lane counts closed blocks and removed markers at its gearbox boundary, where slip and
       word phase are taken. Only the fixed pipeline is a constant.
     - bench ``timestamps``
   * - 2
     - A whole-cycle count of valid edges puts a word's gasket time up to 1 ns off. Valid patterns
       (100, 101) and (100, 102) give equal counts and ages 1 ns apart.
     - high
     - A word phase tracker per gasket lane rebuilds each word's time within the cycle from the
       valid pattern, with a rate term for 100 ppm. Worst timestamp error at most 9.7 ps.
     - bench ``timestamps`` (0 and 100 ppm each way, random phase)
   * - 3
     - The marker offset compared 6-bit macro addresses, which alias once the write pointer wraps.
       A start at address 8, the pointer at 12 and an old marker at 10 got 1320 UI too many.
     - high
     - Marker-pending flag per lane, set on removal and cleared when the read passes the marker
       address. The address is compared only while it is set.
     - bench ``timestamps`` (starts just before, just after and 64 blocks after a marker),
       ``relock_skew``
   * - 4
     - A terminate in slot 7 needs the next block, which is in the next pair, so the decoder either
       passed it unchecked or waited a variable time.
     - medium
     - A pair is issued only when the block after its eighth is written, and beat B reads it from
       its idle macro.
     - bench ``terminate``
   * - 5
     - Starts every 10 blocks write the log on up to four consecutive clk_div4 cycles, while a
       register read was said to wait at most one.
     - medium
     - A pending read takes the first cycle with no log write. The bound of four cycles is in the
       interface document.
     - bench ``log``
   * - 6
     - ``rst_core_n`` stopped the dividers, so the divided domains got no edge for their synchronous
       reset and the MAC got no clock during reset.
     - high
     - The divider runs through reset, every domain's reset lasts at least four of its own edges,
       clock gates are open in reset and all domains leave reset on one fixed count.
     - bench ``core_reset`` (``divider_phase`` after every reset), four-state simulation
   * - 7
     - A reset of one side of the log broke its Gray pointers. ``rst_reg_n`` alone left a fill of
       300 in a 256-entry log and ``rst_core_n`` alone made 222 old entries look new.
     - high
     - Each reset is synchronized into both clk_div4 and clk_reg. Either one empties the log and
       both pointers are held until both resets end.
     - bench ``reg_reset``, ``core_reset``
   * - 8
     - After ``rst_reg_n`` a read in the first cycle completed on the old acknowledge and every later
       read returned the previous read's data. During ``rst_core_n`` a request got no answer.
     - high
     - Both halves restart together. The clk_reg side waits for both resets to end and for the
       acknowledge to be seen low, and answers ``reg_err`` while ``rst_core_n`` is asserted.
     - bench ``reg_reset``, ``core_reset`` (access in the first cycle after each reset)
   * - 9
     - A data block whose header turned to 11 passed as control, and its scrambled first byte was
       read as a type, giving a false start one time in 256.
     - medium
     - A header-error flop beside each data/control flop. Such a block decodes as an error block
       and never as a start.
     - bench ``errors``
   * - 10
     - The divider's delay was spent inside the 80 ps crossing skew, leaving 10 ps for the spread
       of two trees and about 115 ps of hold delay on some 2,000 bits.
     - high
     - The clk_core root passes the same mux and a delay cell matched to the divider. Every
       crossing sink is targeted at 340 ps within 20 ps.
     - ``scripts/clock_tree.tcl`` (``make clock-tree``) at both corners, run signoff-first
   * - 11
     - The grid ended on horizontal M6 under the block's own M7, so the parent's horizontal M8
       could not land on it. A stock grid ending on M6 dropped 7% when fed at a 50 um pitch.
     - high
     - Vertical M7 straps are the supply pins, and the IR sources are their crossings with the
       parent's M8 at the 20 um pitch the specification states.
     - flow: sign-off's ir check at 2 mW a deskew macro and 3 mW a log macro
   * - 12
     - The cell ceiling of 100,000 lets a netlist of 150,000 cells pass sign-off's size check.
     - medium
     - No change. The ceiling was set at twice the estimate, because synthesis settings alone move
       the count by half. The first synthesis then gave 111,764 cells with the sizing parameter at
       its smallest setting, and the parameter moves the count by only 0.5%, so the estimate of
       50,000 does not hold. The count is above the planned size of 100,000 in the limits and
       within sign-off's size bar of 1.5 times it. The outline is derived from the synthesized
       area.
     - flow: cell count at the first synthesis
   * - 13
     - The throughput bar of 99 Gb/s passed a PCS losing one block in a hundred, and no goal bound
       the clock latency or skew figures.
     - medium
     - Throughput counts removed marker slots, so line rate reads 100, and is bounded at 99.95. Any
       lost or corrupted block fails the bench. No change on clock goals, because sign-off counts
       registers only, so the project's script measures them.
     - bench ``workload`` (``mac_gbps``), ``scripts/clock_tree.tcl`` at both corners
   * - 14
     - The plan put the macros' pins on a short side, but both macros have every pin on the long
       west edge. A quarter turn would lay their M4 supply stripes parallel to the M5 straps.
     - medium
     - Only R0, MY, MX and R180 are used.
     - flow: floorplan check
   * - 15
     - A constant bit time at 100 ppm with a deep deskew gives 25.6 ps (20 blocks) to 82 ps (64
       blocks) of timestamp error.
     - high
     - Every correction is converted with the bit time measured by its gasket lane's tracker.
     - bench ``timestamps`` (100 ppm each way), ``relock_skew`` (deep skew)
   * - 16
     - Clearing the divider at the start of reset gives the running MAC a 3 ns clk_div4 cycle.
     - high
     - The divider is never cleared. It parks low after the release and restarts at a fixed count.
     - bench ``core_reset``
   * - 17
     - A hand-off LEF with obstructions over the notch blocks the timer that the parent must place
       there, and the pins on the notch's inner edges.
     - high
     - The hand-off LEF leaves the notch free on every routing layer and describes the L by an
       OVERLAP layer. The block's own run keeps its notch obstructions.
     - flow: a check of the hand-off LEF for obstructions over the notch, written with the
       hand-off views (not built yet)
   * - 18
     - The look-ahead block's header and type byte cannot tell a valid control block from an error
       block, so a terminate in slot 7 followed by a bad 0x1E block was accepted.
     - medium
     - The whole look-ahead block is selected and descrambled and classified with the full check.
     - bench ``terminate``
   * - 19
     - A write caught by ``rst_reg_n`` could take effect although the plan promised no effect.
     - medium
     - The write takes effect once in full or not at all and is never repeated. A request that was
       up when the port's reset began and is still held afterwards is answered with ``reg_ack`` and
       ``reg_err`` once the port is ready, which means the outcome is unknown, so software reads the
       register back. A request raised after the reset began, even while the synchronizer still
       holds the port, is a new access and is served normally.
     - bench ``reg_reset``
   * - 20
     - A clock block moved to the centre of the crossing registers puts a 125 um trunk, the mux and
       the matched delay cell ahead of every clk_core buffer while lane 0's front end still lies
       200 um away, so clk_core insertion lands near 475 to 555 ps against 350.
     - high
     - The clock block stays beside the pin. Gated division replaces the flop dividers and the delay
       cell, and the flow's own distribution gives every synchronous clock four buffer levels.
     - flow: clock tree trial on the new floorplan, ``scripts/clock_tree.tcl`` (runs/clock-distribution.rst)
   * - 21
     - With flop dividers the counter is clocked at the root, about 290 ps ahead of the other clk_core
       sinks, and the release flops miss hold at FF by 85 to 130 ps. Unpadded, the divider phase
       after reset differs between corners.
     - medium
     - With gated division the counter is an ordinary clk_core register on the tree. Only the flop
       that holds the clk_core gate open is clocked at the root, and its input is tied.
     - bench ``divider_phase`` in every run; hold at FF (runs/clock-distribution.rst)
   * - 22
     - The 330 to 350 ps crossing window becomes 357 to 368 ps with the 5% late derate, over the
       350 ps limit.
     - medium
     - The budget targets 333 ps nominal on clk_core and 400 ps on the divided clocks, and the clock
       tree script lists each clock's stages with the late derate.
     - flow: ``scripts/clock_tree.tcl``
   * - 23
     - MAC output registers allowed 80 ps after the gearbox registers beside them miss hold at FF on
       each of the 675 outputs, about 700 hold cells.
     - low
     - The output registers are leaves of the clk_div4 tree like the gearbox's. The
       ``clk_div4_out`` pin leaves through a buffer of its own beside the pin, driven by the
       nearest branch beside its leaves, and padded where it comes more than 25 ps before the
       output registers' mean at SS.
     - flow: hold at FF and hold buffers by group (runs/clock-distribution.rst)
   * - 24
     - Balancing pads every subtree up to the latest one and every clock up to the latest mean, so
       clk_core inherits the insertion of the divided clocks' far-east sinks, 361 to 531 ps with the
       late derate by the reviewer's Elmore estimate.
     - high
     - Each level is balanced to the 90th percentile of its subtrees and the clocks' means within a
       tolerance, the trunk buffers stand halfway to their branches, and each macro clock pin has a
       leaf of its own, grouped into branches with the register leaves.
     - flow: ``scripts/clock_tree.tcl`` after the tree and with global-route parasitics (trials fp3
       and fp4, runs/clock-distribution.rst)
   * - 25
     - With ``scan_mode`` held at 1 the gates' test enables stop every rising edge in OpenSTA, so
       shift mode would be untimed.
     - high
     - Sign-off times the gates under that case analysis: its early run found every register clock
       pin clocked and no endpoint unconstrained in shift mode, with a copy of the kit's
       sequential Liberty whose clock gates' clock arcs carry no condition. The flow's own timing
       sessions read the same copy (``flow/liberty.tcl``) and hold ``scan_mode`` as the SDC does.
     - sign-off's early run in CI (``constrained``); hold at FF in shift mode (trial fp4)
   * - 26
     - The stock timing model gives the MAC outputs launched on clk_div4 no arc and
       ``clk_div4_out`` only an arc to itself.
     - high
     - The hand-off flow writes the MAC arcs from clk_div4_out into the model and compares them
       with the block's own timing.
     - flow: ``make handoff`` (``scripts/check_timing_model.tcl``)
   * - 27
     - Pads balanced at SS are cells, which speed up at FF while the long wires do not, so a padded
       subtree comes early at FF.
     - medium
     - The clock tree script measures insertion, domain skew and crossing skew at FF as well, and
       ``make signoff`` runs it at both corners.
     - flow: ``scripts/clock_tree.tcl`` at FF (trial fp4)
   * - 28
     - In shift mode one clock reaches clk_reg's short tree and clk_div4's long one, so the
       functional clk_reg to clk_div4 paths carry about 190 ps of hold skew and need hold buffers.
     - low
     - Not changed: the shift mode leaves ``scan_en`` free so that capture paths are timed too, and
       the hold session repairs them. The hold buffer count of the shift session is recorded.
     - flow: hold at FF in shift mode (trial fp4)
   * - 29
     - A gate-enable flop that powers up with its output low lets the clk_core gate swallow the
       first root edge, which the specification said could not happen.
     - low
     - The specification now says that clk_core may start one root edge late after power-up.
     - four-state simulation (``scripts/fourstate``), which starts from unknown states
   * - 30
     - The tree is balanced on global-route parasitics, so once routed a padded subtree can come out
       the clock's latest, and a leaf net, which routes on the signal layers, can reach registers
       over M2 and M3 with more than the clock slew limit allows.
     - medium
     - The closing ECO splits a leaf over 50 ps of clock slew at TT ahead of its timing repair, and
       takes a pad out of a subtree over its insertion limit at SS after the hold repair, both on
       the first routing's extracted parasitics (``flow/eco.tcl``).
     - the project's clock check at SS and sign-off's clock slew at TT on the final database
       (runs/signoff-fifteenth.rst, runs/signoff-sixteenth.rst)
   * - 31
     - ``write_timing_model`` builds an output's clock-to-output arc from its driver's table at the
       parent's load, so a wire between the port buffer and the pin is missing from the model.
     - medium
     - The closing ECO places the register port's output buffers beside their pins.
     - flow: ``make handoff`` (``scripts/check_timing_model.tcl``)
