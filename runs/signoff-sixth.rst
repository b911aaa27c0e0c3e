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
process under 1 GB).
In a new session, ``detailed_route`` does not keep the routed nets that it is given with wires: it
routes every net again over the existing wires, which gives the 1.5 million markers and the memory of
a full routing on top of the loaded wires. Trial eco1 on the first full run's database failed the
same way. The flow's own antenna repair routes again inside the session that routed first, where
the router's state is kept; a closing ECO that repairs after extraction in that same session was not
tried.

Outcome
-------

The buffering ECO is off by default again (commit 6999346); the hold and slew rows went back into
``signoff/pending`` with this run as their latest attempt. The repair figures above show what it
would do: every slew violation gone by its estimate and 448 hold buffers in all.
