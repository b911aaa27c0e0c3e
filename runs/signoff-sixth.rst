Sixth full sign-off run (failed: closing ECO out of memory)
==========================================================

A clean checkout of commit adc0c15 ran::

    make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

with ``build/`` holding a copy of the fifth run's stages (`signoff-fifth <signoff-fifth.rst>`_). The
stages up to detailed routing came back from the cache, their inputs' content unchanged; the eco
stage ran anew, since ``flow/eco.tcl`` had changed and the buffering ECO was now on by default. The
run failed in that stage, so no sign-off came from it.

The ECO sessions
----------------

Each session reads the routed database, extracts its parasitics and repairs at one corner in one
mode, the first three without routing (a later session times the changed nets on their global-route
guides), the last with detailed routing of every touched net:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - session
     - before (extracted)
     - repair
   * - design, SS, func
     - setup -43.5 ps, 196 slew violations
     - 67 slew violations found, 42 buffers on 67 nets, 4 cells resized, none left; setup: 3 ends, 1
       buffer, 2 swaps; 49 new or resized cells on 97 nets
   * - hold, SS, shift (new)
     - hold -49.5 ps
     - 35 ends, 69 hold buffers
   * - hold, FF, func
     - hold -23.5 ps
     - 265 ends, 289 hold buffers, worst +5.0 ps after (the margin)
   * - hold, FF, shift, with detailed routing
     - hold -34.4 ps
     - 81 ends, 90 hold buffers; then detailed routing, killed

The detailed routing in the last session started from pin access (3 min 35 s, 3.8 GB), and its first
iteration then took up the whole design::

    Completing 10% with 0 violations.        memory = 26760.36 (MB)
    Completing 20% with 0 violations.        memory = 40548.25 (MB)
    Completing 30% with 1507114 violations.  memory = 45749.66 (MB)
    Out of memory: Killed process 19982 (openroad.bin) total-vm:49096204kB, anon-rss:47684268kB

The machine held nothing else of size at that moment (a second flow was in its floorplan stage, its
process under 1 GB). Trial eco1 on the first full run's database failed the same way.

Cause, from a reading of OpenROAD's router and global router sources (the stored public version,
which may differ from the installed 26Q2 build) and a test on the flow's example design (gcd, two
threads):

- The router keeps nets that arrive with wires and routes only nets without them in its first three
  iterations, but a net with neither wires nor guides is never routed.
- ``global_route -start_incremental`` records netlist edits made after it. ``eco.tcl`` calls it after
  the repair, so no net was marked dirty (on gcd: ``GRT-0014 Routed nets: 0``), the new nets got no
  guides, and ``Net ... is not routed`` followed. With ``-start_incremental`` before the repair, the
  two changed nets of the gcd test were routed and the design came out fully routed.
- Track assignment and the router still visit every routing tile, so the memory does not shrink
  with the change: 961 MB against 979 MB for the full routing of gcd. On this design the ECO session
  held 26.7 GB at 10% of its first iteration against 15.6 GB in the flow's own routing.

Where the 1.5 million markers came from is not settled; on gcd a reload alone gave 4 spacing markers
on a clock net under a non-default rule, and this design's trunk nets carry one. The order of the
incremental calls is the fix to make first; whether the routing then fits the machine, with fewer
threads or stopped after the third iteration, was not tried.

Outcome
-------

The buffering ECO is off by default again (commit 6999346); the hold and slew rows went back into
``signoff/pending`` with this run as their latest attempt. The repair figures above show what it
would do: every slew violation gone by its estimate and 448 hold buffers in all.
