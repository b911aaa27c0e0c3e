Seventeenth run: sign-off from a clean checkout
===============================================

The run is the requirements' sign-off run for the mended RTL: one ``make signoff`` of one commit
from a clean checkout with an empty build, ECOs included, with sign-off and the project's scripts.

How the run was made: ``make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
f769e32 at ``/work/rel13``, with ``build/`` a link to an empty folder (``/var/cache/palpa/rel17``),
from 13:56 to 17:42. No stage was taken from another build, and the checkout did not change during
the run; after it, ``git status`` showed no change, since the ``runs/signoff.csv`` that
``--record`` wrote is byte-identical to the committed one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result
   * - netlist, synthesis
     - 3.2, 0.3
     - 112,421 cells
   * - floorplan
     - 1.4
     -
   * - global placement, placement
     - 7.0, 2.0
     -
   * - clock tree and repairs
     - 16.3
     -
   * - route stage
     - 68.0
     - global routing without overflow; detailed routing to 0 violations
   * - ECO
     - 89.4
     - the closing ECO's sessions as in `signoff-sixteenth <signoff-sixteenth.rst>`_; the second
       detailed routing from 38,014 violations to 0
   * - finish
     - 4.9
     -
   * - sign-off, project checks and hand-off views, side by side
     - 34
     - see below

The same layout as the sixteenth run
------------------------------------

Each database of this run was compared with ``cmp`` against the build that the fourteenth and
sixteenth runs left. These are byte-identical:

- the synthesized netlist ``1_2_yosys.v``;
- every placement database;
- every tree-stage database, ``5_1_grt.odb`` and ``route.guide``;
- ``5_2_route_unrepaired.odb``, each ECO session's database and ``6_final.odb``;
- ``6_final.v``.

``6_final.spef`` differs only in its ``*DATE`` line. ``6_final.gds`` has the same 18,039,501
records; read record by record with the date fields of its library and structure headers set
aside, the two are equal. The
sixteenth run's layout is therefore this run's, and at a fixed thread count the flow rebuilt it
from the committed files.

Sign-off
--------

Sign-off's verdict: ``SIGNOFF PASS palpa_pcs: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with an empty ``signoff/pending``. ``make signoff`` ended with
``signoff: every check passed``. The 19 figures of ``--record`` (``runs/signoff.csv``) equal the
sixteenth run's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - slack
     - setup func +26.3, +266.5 and +291.4 ps at SS, TT and FF; shift +3,696.6 ps at SS. Hold
       +9.9, +9.1 and +1.2 ps at SS, TT and FF in both modes; the FF end is the scan hop from
       ``count_q[7]`` of lane 13 that the sixteenth run's record describes. Output hold: MAC
       outputs +65.4 ps at SS in func mode; ``scan_out[7]`` +35.2 and +10.8 ps at TT and FF
   * - clocks
     - clock slew 41.8 ps at TT (limit 60)
   * - electrical
     - data slew and capacitance met at every corner in both modes
   * - ir
     - 1.79% (12.5 mV), the worse of the two rails
   * - power
     - 172.8 mW on the workload at TT, 131.0 mW in the macros (an estimate), 13.4 mW in the clock
       network, 3.0 mW of leakage
   * - every other check
     - passed: lock, size, structure, design, bench, coverage, equiv, grid, lvs, crossings,
       gatesim, placement, parasitics, corners, macros, drc, mutants, exceptions, constrained,
       sdc, rtl, routing, goals

Every figure above was read from this run's ``report.json`` and equals the sixteenth run's.

The project's checks on the final database:

.. code-block:: text

   clock tree at slow, parasitics extracted, 6_final.odb
   clock          sinks     min    mean     max    skew   limit
   clk_core       10960   288.7   308.7   335.9    47.3     350
   clk_div2        5029   281.7   308.2   321.9    40.3     420
   clk_div4        1612   270.9   284.1   308.6    37.7     420
   clk_reg          148   128.9   133.1   136.8     7.9       -
   clk_div4_out       1   281.9   281.9   281.9       -     420
   clock tree check: 0 failures

   clock tree at fast, parasitics extracted, 6_final.odb
   clk_core       10960   187.3   207.2   248.0    60.7     350
   clk_div2        5029   192.8   215.2   231.6    38.8     420
   clk_div4        1612   195.7   204.4   213.0    17.2     420
   clk_reg          148    79.7    84.1    87.9     8.2       -
   clk_div4_out       1   205.1   205.1   205.1       -     420
   clock tree check: 0 failures

   cells 16439 um2, taps 201 um2, macros 6086 um2, utilization over the L 55.7% (56.2% with taps)
   floorplan check: pass
   PASS scan_shift: 8 chains shift with their traced lengths and inversions (153 s)
   PASS fourstate: no unknown control output after reset (1 s)
   check_timing_model: pass at slow
   check_timing_model: pass at fast

The model checks' largest differences were -0.6 ps (``mac_ts[82]``, SS) and -0.4 ps
(``mac_ts[82]``, FF), and ``make model-figures`` on this run's views printed the figures that the
integration notes quote.

What was not done
-----------------

- The GDS files differ in their header dates, so the comparison above set those aside.
- Hold at FF is +1.2 ps, on the scan hop that the sixteenth run's record names; the run changes
  nothing there.
