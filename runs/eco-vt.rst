Threshold-voltage swap ECO
==========================

The closing ECO with buffers and sizing (``flow/eco.tcl``) needs detailed routing of the nets it
touches, and the router takes about 40 GB and most of an hour on this design however small the
change (trial eco1 in `repair-stages <repair-stages.rst>`_). The kit's SLVT, LVT and RVT cells of one
function and size share their footprint and every pin and obstruction shape; only the implant layers
differ (``BUFx2_ASAP7_75t_R`` against ``BUFx2_ASAP7_75t_SL`` in the kit's LEF, for example). A swap
between such twins therefore keeps every routed wire and needs no routing at all, so the eco stage
now always ends with ``flow/eco_vt.tcl``, and the buffering ECO stays behind ``FLOW_ECO=1``.

How it works
------------

The script runs one corner and one mode a session (the two-corner fault in
`repair-stages <repair-stages.rst>`_ applies here too) and keeps its swaps in a list that every
later session applies first. Parasitics are extracted once from the routed wires with the flow's
own extraction and read back through a SPEF.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - session
     - corner, mode
     - work
   * - extract
     - FF, func
     - extraction; each cell's worst hold slack (its hold room)
   * - hold_room
     - FF, shift
     - the same in shift mode
   * - setup
     - SS, func
     - each failing setup end, worst first: the path cell with the most hold room (at least
       ``ECO_VT_ROOM``) takes its next faster twin, until the end meets its margin or no cell is
       left; then each cell's setup room is written
   * - hold
     - FF, then TT, each mode
     - the same for hold ends with the next slower twin, against setup room
   * - verify
     - SS, func
     - any hold swap on a path that now misses setup is taken back; the database is written for
       fill

A cell swapped for setup is never slowed for hold, and the reverse. Each swap takes
``ECO_VT_ROOM_STEP`` (8 ps) from the cell's room, which keeps several swaps on one path from
spending the same room twice; the verify session catches what that estimate misses.

Trial vt1 on signoff-full's routed database
-------------------------------------------

The script ran on signoff-full's ``5_2_route.odb`` (commit 91134e4, old clock unit) with that
commit's constraints, session by session at four threads. Its extraction read the same worst hold
at FF as sign-off (-67.7 ps), and each session took 2 to 4 minutes at 2.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - after
     - setup SS (ps)
     - hold FF (ps)
     - hold TT (ps)
     - swaps
   * - routing
     - -656.2
     - -67.7
     -
     -
   * - setup session
     - -486.8
     - -67.7
     -
     - 234 (144 RVT to LVT, 90 LVT to SLVT); 20 of 113 ends left
   * - hold sessions at FF
     - -487.0
     - -60.8 (func), -66.6 (shift)
     - -46.1
     - 1,547 (1,410 LVT to RVT, 137 SLVT to LVT); 700 of 770 func ends left
   * - verify
     - -487.0
     -
     -
     - none taken back

On that database the hold misses are far beyond what a threshold step gives: its hold buffers are
already RVT, and a path of one flip-flop and a few buffers gains about 5 to 10 ps. The trial
shows that the sessions run and agree with sign-off's timing, not that they close a design with
misses of this size. The trial's typical-corner session ran once in func mode only.

Not checked in the trial: the database written by the verify session was not taken through fill
and sign-off, and the SLVT share after the setup swaps was not measured.
