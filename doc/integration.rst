Palpa-PCS integration notes
===========================

Palpa-PCS (``palpa_pcs``) is delivered as one hardened block: an L-shaped outline of
266.243 x 210.123 um whose north-east quarter, the notch, is left to the parent's timer unit. The
parent places the block, fills the notch with its own cells and routing, and reaches the timer and
register-port pins on the notch's inner edges. This note says what the parent needs: the outline
and pins, the clocks and modes, the port budgets, the supply pins and the views.

The block was signed off in the signoff-seventeenth run: ``make signoff`` in a clean checkout of
commit f769e32 (release 2.0) with an empty build, which read ``SIGNOFF PASS`` with every project
check and both timing model checks passed. Every figure below comes from that run's final database
and views, unless it names another source. That database is byte-identical to the sixteenth run's,
on which most figures were first read; the timing model figures were printed again from this run's
views (``make model-figures``) and are unchanged. The outline, pins and supply straps come from the
floorplan, whose scripts are unchanged since release 1.0 (commit fc7c19f). Figures on paths through
the SRAM macros rest on their typical-only views and are estimates.

Outline and pins
----------------

The notch runs from (133.110, 105.030) um to the box's north-east corner. The abstract describes
the L with two rectangles on an OVERLAP layer and obstructs M1 to M7 over the L only, with each
pin cut out at the layer's spacing. The notch is free on every layer, and M8 and above are free
over the whole box. The kit's technology LEF carries the OVERLAP layer commented out, so the parent
must define it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` in its technology LEF, or
``odb::dbTechLayer_create $tech OVERLAP OVERLAP`` in OpenROAD before the block's LEF is read).

.. list-table::
   :header-rows: 1
   :widths: 42 22 18 18

   * - pins
     - edge
     - layer
     - count
   * - ``gasket_data``, ``gasket_valid``, ``clk_core``, ``scan_clk``
     - west
     - M4
     - 166
   * - ``timer_sec``, ``timer_ns``, ``timer_frac``
     - notch, west inner edge
     - M4
     - 96
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - notch, south inner edge
     - M3
     - 86
   * - ``mac_*``
     - east, south arm
     - M4 and M6
     - 675
   * - ``clk_div4_out``
     - east, south arm
     - M6
     - 1
   * - ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 19
   * - ``VDD``, ``VSS``
     - vertical straps over the L
     - M7
     - 50 each

The abstract carries no antenna figures, and the kit has no antenna rules.

The GDS is the flow's own stream. Beside the drawn layers it carries the die area on 235/0 over
the whole box and the notch's placement blockage on 31/0, neither of which the kit's deck reads.
The last row below the notch has its VDD rail centred on y = 105.030 um, and its cells reach up to
22 nm into the notch along that edge, so the parent's first row there puts its own VDD rail on the
same line.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - clock
     - period
     - how the parent treats it
   * - ``clk_core``
     - 1 ns
     - The master clock, from the parent's PLL. The block divides it inside, and the divided clocks
       clk_div2 and clk_div4 stay inside the timing model.
   * - ``clk_div4_out``
     - 4 ns
     - clk_div4 driven out to the MAC, high for 0.5 ns of every 4 ns (12.5% duty cycle) since the
       block gates it from clk_core. The parent creates it as a generated clock on the block's
       pin: ``create_generated_clock -name clk_div4_out -source [get_pins u_pcs/clk_core]
       -edges {1 2 9} [get_pins u_pcs/clk_div4_out]``, not on a port of its own downstream, since
       the MAC outputs launch from that pin, and samples on its rising edge. Its rising edge follows
       clk_core by 269.3 ps at the slow corner and 201.3 ps at the fast one, with 10 fF on the pin
       and no derates (model figures, ``make model-figures``); every fF more adds 0.4 and 0.2 ps.
   * - ``clk_reg``
     - 10 ns
     - The register port's clock, asynchronous to all others. Its crossings into clk_div4 are
       inside the block and synchronized there, so the model has no path between clk_reg and
       the core clocks, and the parent needs no exception for the block.
   * - ``scan_clk``
     - 10 ns
     - Shift mode only. ``scan_mode`` switches every domain, dividers included, to scan_clk, and
       ``clk_div4_out`` then forwards scan_clk (``scan_clk_out``), which the tester does not strobe.

Both divided clocks rise together with clk_core at the block's own clock gates, and every clk_core,
clk_div2 and clk_div4 path inside is timed at the closest edge pair. The skew of every launch and
capture register pair that shares a timed path on those crossings is within 80 ps: from -32.0 to
+30.8 ps at the slow corner and from -47.8 to +37.7 ps at the fast one (``make clock-tree``). The parent sees only
``clk_div4_out``: the MAC outputs' arcs count from its edge at the pin.

The model's clock tree arcs give the latency from the clock pins to the block's clock sinks: 31.0 to
326.1 ps on clk_core at the slow corner and 19.3 to 246.6 ps at the fast one, and 101.7 to 118.3 ps
and 67.3 to 80.5 ps on clk_reg. The parent balances its own port registers against the mean clock
arrival in the block, which the budgets count from: clk_core 308.7 ps and clk_reg 133.1 ps at the
slow corner, and 207.2 and 84.1 ps at the fast one (sign-off's figures).

Modes
-----

``palpa_pcs_func.sdc`` and ``palpa_pcs_shift.sdc`` are the two modes' constraints with ports and
clocks only. In ``func`` the parent holds ``scan_mode``, ``scan_en`` and ``scan_in`` low. In
``shift`` it holds ``clk_core`` and ``clk_reg`` still and sets ``scan_mode``. Both resets are
asynchronous at the pins: each gets one period of its clock as a maximum delay and no hold check.
There is no timing model of the shift mode, so the tester paths are judged on the block alone
(shift-mode setup +3,696.6 ps at the slow corner, sign-off).

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at the port registers,
with a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output. The model gives the
same paths as arcs at the block's pins: the worst setup and hold constraints of each group against
its clock at the pin, and the longest and shortest clock-to-output delays at 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 23 23

   * - ports
     - clock
     - budget
     - model at the slow corner
     - model at the fast corner
   * - ``gasket_*``
     - clk_core
     - input 450 ps
     - setup -114.9, hold 200.8 ps
     - setup -111.9, hold 152.5 ps
   * - ``timer_*``
     - clk_core
     - input 400 ps
     - setup -93.7, hold 192.2 ps
     - setup -104.4, hold 153.3 ps
   * - ``reg_*`` inputs
     - clk_reg
     - input 4.5 ns
     - setup 574.7, hold 19.5 ps
     - setup 269.8, hold 30.9 ps
   * - ``reg_*`` outputs
     - clk_reg
     - output 4.5 ns
     - 245.8 to 325.8 ps
     - 142.8 to 181.5 ps
   * - ``mac_*``
     - clk_div4_out at its pin
     - output 1.8 ns
     - 104.1 to 188.6 ps
     - 50.4 to 88.9 ps
   * - ``scan_out`` (func)
     - clk_core
     - output 500 ps, a bound only
     - up to 507.8 ps
     - up to 333.7 ps

Chains 4 to 6 end in clk_div2 and clk_div4 registers, whose clocks the parent cannot see, so
``scan_out[4]`` to ``scan_out[6]`` have no arc. Chain 7 ends in a clk_reg register of the register port,
``u_register_port.access_wdata[20]`` whatever the placement, so ``scan_out[7]``'s arc refers to
clk_reg and not to clk_core.

The model's arcs leave out the 5% derates, as ``write_timing_model`` does. The parent's own cell
derate scales the clock-to-output arcs as the block's derate would, but not the setup and hold
constraints: there the block with its derates reads 19.4 to 38.1 ps more setup at the slow corner
than the model on the three setup arcs compared, for example -71.7 ps against -93.7 ps on
``timer_ns[23]``.

Power
-----

The supply pins are the block's vertical M7 straps, 0.288 um wide: 50 for VDD at x = 3.936 + 5.4k
um and 50 for VSS at x = 3.552 + 5.4k um. West of the notch they run the L's full height, east of it
to the notch's south edge. The IR analysis assumed the parent's horizontal M8 straps at a pitch of
20 um per net and 1.6 um wide, VDD at y = 5 + 20k um and VSS at y = 15 + 20k um, and fed the block
where they overlap its M7 straps, at 414 VDD and 365 VSS points (``scripts/power_sources.tcl``,
checked against the floorplan by ``make power-sources-check``). The east straps end at y = 104.958
um, under the VDD strap centred on y = 105 um, and the parent must drop its M8 to M7 vias on that
overlap as well. With 2 mW a deskew macro and 3 mW a log macro, the drop in the signoff-eighth run
is 3.39% on VDD (23.7 mV), over this level's share of 2.5%, and 1.79% on VSS (12.5 mV, at a deskew
macro of lane 3). The VDD miss lies in the top cell row east of the notch, which had no VDD rail in
that run because the rail would have lain on the notch's edge. The floorplan now stops that row at
the notch's west edge, and in the signoff-ninth run (commit a88164d) the drop is 1.58% on VDD
(11.0 mV, at lane 10's deskew macro) and 1.79% on VSS, as again in signoff-tenth. A parent with another M8 pitch or feed must run the analysis again, and its
own drop adds to the block's.

Power on the sustained workload at TT is 172.8 mW, 131.0 mW of it in the macros and 13.4 mW in the
clock network, with 3.0 mW of leakage (sign-off), and the drop is again 1.58% on VDD (11.0 mV) and
1.79% on VSS (12.5 mV). The macro share is an estimate, since it rests on the typical-only SRAM
views.

Reset behaviour of each domain alone
------------------------------------

The block has two reset pins. ``rst_core_n`` resets the clk_core, clk_div2 and clk_div4 domains,
and ``rst_reg_n`` resets the clk_reg side of the register port. Both are asynchronous and active
low, and each must stay low for at least four cycles of the clock it resets. Each pin passes a
two-flop synchronizer into its own side and is also carried into the other side of the register
port, so either pin alone empties the log and restarts both halves of the handshake. Every
register has a synchronous reset, so the clocks must keep running through a reset. The parent can
apply either pin alone in mid-traffic, and no port accepts a transfer while the logic behind it is
in reset.

Below, edges are counted from the first edge of the named clock that samples the pin at its new
level, which is edge 1. A synchronizer that resolves late moves every later edge of the sequence
by one, but not the edges against each other. The figures come from the RTL as it stands, and the
testbench checks the ones marked in the last column of each table.

``rst_core_n`` alone
~~~~~~~~~~~~~~~~~~~~

The divider counter keeps running through the reset, so the divided domains see their own edges
for their synchronous reset and the MAC keeps its clock. At the release the counter runs on to the
count at which both divided clocks are low, holds there, and restarts with both clocks rising
together at a fixed edge. All three domains then leave reset together on one later edge.

.. list-table:: Sequence of ``rst_core_n``
   :header-rows: 1
   :widths: 20 60 20

   * - edge
     - event
     - checked
   * - clk_core 2
     - pin low passes the synchronizer
     -
   * - clk_core 3 to 6
     - clk_div4's reset register takes the reset at a clk_div4 edge
     -
   * - clk_core 5
     - clk_core registers reset, gasket words ignored, blocks in flight lost
     -
   * - clk_core 6 or 7
     - clk_div2 registers reset
     -
   * - clk_core 7 to 10
     - clk_div4 registers reset at the next clk_div4 edge, every ``mac_*`` output 0 (the edge
       depends on the divider's phase, and a pulse of the minimum four cycles gives the same edge)
     - every ``mac_*`` output 0 from the ``clk_div4_out`` rise after the first one at or after edge
       3, which must be edge 7 to 10, until ``mac_aligned`` rises again; four-cycle pulses at each
       divider phase
   * - clk_reg 3 after the fall
     - the register port acts on the pin
     - refusals within 4 cycles
   * - clk_core 2 after the rise
     - pin high passes the synchronizer
     -
   * - clk_core 3 to 9
     - counter runs to count 3 and holds, both divided clocks low, once a clk_div4 edge has reset
       the clk_div4 registers
     - no short interval
   * - clk_core 10
     - both divided clocks rise together (the restart)
     - ``divider_phase``, also after four-cycle pulses at each divider phase
   * - clk_core 26
     - all three domain resets released
     -
   * - clk_core 27
     - first gasket word taken, the word phase trackers start from it
     -
   * - clk_reg 6 or 7 after the rise
     - the register port takes its first request
     - served within 500 ns

What each port does:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - during the reset
     - after it
   * - gasket
     - Ignored from clk_core edge 5. Words already in the front end and blocks not yet read from
       the deskew are lost.
     - The first word taken is the one sampled at edge 27 after the rise. The trackers settle 13.0
       to 27.3 us after it, and the deskew aligns on a marker row after that.
   * - timer
     - Not sampled for any new read pair.
     - Sampled again for the first read pair after the lanes align.
   * - ``clk_div4_out``
     - Keeps running at 4 ns with a 0.5 ns high phase. The counter is never cleared, so no
       interval is shortened.
     - Held low from the count of 3 until the restart at edge 10. After a pulse of n cycles (n
       from 4 to 7) that begins with the clk_div4 domain out of reset, the rise-to-rise interval
       that ends there is n to n + 3 ns. After any other pulse it is 8 to 11 ns. Every interval
       after it is 4 ns.
   * - ``mac_*``
     - 0 from clk_core edge 7 to 10. A word presented before then is whole, with its timestamp. A
       frame under way is cut at a word boundary, and ``mac_aligned`` falls with the outputs.
     - 0 until the lanes align again, after the trackers have settled and every lane is in block
       and marker lock (see the interface document, Alignment).
   * - register port
     - From clk_reg edge 3, a request is answered with ``reg_ack`` and ``reg_err`` at the second
       edge after the one that samples it, with no effect. A request taken at edge 1 or 2 is
       executed, and one still under way then ends with ``reg_err`` unless its answer came back
       first. Any write it carried is undone by the reset.
     - A request first sampled after the rise waits and is served once the core domains are out of
       reset, from clk_reg edge 6 or 7. The registers hold their reset values: CONTROL 0x1,
       MARKER_SPACING 16384, every count 0, the log empty. A LOG_READ_POINTER write in the first
       three cycles after the port is ready is refused.

In mid-traffic the reset therefore costs the blocks in flight, every unread log entry, the
sequence numbers (which restart from 0), DOUBLE_START_COUNT and the BIP counts. Software must
write MARKER_SPACING again where it used a value other than 16384, and the MAC sees no word until
the lanes have aligned, at least 13 us after the gasket words resume.

``rst_reg_n`` alone
~~~~~~~~~~~~~~~~~~~

The clk_reg side holds the read pointer of the log and the handshake's request half. The pin
passes a two-flop synchronizer and a register before the port acts on it, and the same reset is
synchronized into clk_div4 for the log's write side and the register map's half of the handshake.

.. list-table:: Sequence of ``rst_reg_n``
   :header-rows: 1
   :widths: 20 60 20

   * - edge
     - event
     - checked
   * - within 8 ns of clk_reg 3
     - log write side blocked, its write pointer and overflow count cleared two clk_div4 cycles
       later
     - log emptied
   * - clk_reg 4
     - the port acts on the reset: ``reg_ack``, ``reg_err`` and ``reg_rdata`` low, and a request
       under way is withdrawn from the clk_div4 side
     - outputs low
   * - clk_reg 5
     - log read pointer cleared
     -
   * - clk_reg 4 to 7 after the rise
     - the port waits for any acknowledge still crossing from clk_div4
     -
   * - clk_reg 9 after the rise
     - the register port takes its first request
     - answered
   * - within 85 ns of the rise
     - the log takes entries again
     - new entries only

What each port does:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - during the reset
     - after it
   * - register port
     - ``reg_ack``, ``reg_err`` and ``reg_rdata`` stay low. A request dropped during the reset gets
       no answer. A request raised during the reset is a new access and waits.
     - A request held since the reset began is answered with ``reg_ack`` and ``reg_err`` once the
       port is ready. A write it carried has taken effect once in full or not at all, so software
       reads the register back. Requests are taken from clk_reg edge 9. LOG_WRITE_POINTER,
       LOG_READ_POINTER, LOG_FILL and LOG_OVERFLOW_COUNT read 0, and every other register keeps
       its value.
   * - gasket, timer, ``mac_*``, ``clk_div4_out``
     - Untouched. Words, timestamps and ``mac_aligned`` carry on.
     - Untouched.
   * - log
     - Emptied, with both pointers at 0 and no entry taken.
     - Held until both resets have ended and the read pointer of 0 has reached the write side.
       Starts presented until then keep their timestamps on the MAC bus, get no log entry and
       skip their sequence numbers, which carry on from before the reset.

In mid-traffic the reset therefore costs only the unread log entries and the entries of the starts
during the hold. The gap in the logged sequence numbers shows how many starts went unlogged. The
MAC traffic, the lane locks and the alignment are not disturbed.

Latency and divider phase
-------------------------

The testbench prints three figures that the hand-off note reports. ``latency_ns`` is the latency of
each word outside the deskew wait, as defined in the interface document (Latency), and every
measurement in a run must be equal. ``divider_phase`` is counted in clk_core cycles after every
release of ``rst_core_n``, from the ``clk_div4_out`` rising edge just before the release to the
first rising edge after it, with the pin released 0.25 ns after the first of the two. At that
release phase the second edge is the restart, and the figure must be equal after every reset.
``ts_error_ps`` is the worst difference in a run between ``mac_ts`` and the true gasket time of the
start block's first bit.

The figures below are from sign-off's bench (``signoff run --only bench``) on the RTL and
testbench of commit 96c988d, with the gated division of the clock unit. Each run is one RTL
simulation.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - run
     - words timed
     - ``latency_ns``
     - resets
     - ``divider_phase``
     - ``ts_error_ps``
   * - ``workload``
     - 3,920
     - 24.000
     - 1
     - 10
     - 1.807
   * - ``core_reset``
     - 228
     - 24.000
     - 5
     - 10
     - 1.803
   * - ``reg_reset``
     - 4,041
     - 24.000
     - 8
     - 10
     - 1.812
   * - ``relock_skew``
     - 3,022
     - 24.000
     - 1
     - 10
     - 1.810
   * - ``relock_skew``, 60 ppm, seed 5
     - 3,088
     - 24.000
     - 1
     - 10
     - 0.809
   * - ``errors``
     - 8,297
     - 24.000
     - 1
     - 10
     - 1.806
   * - ``errors``, seed 4, spacing 160, latest lane alone
     - 9,687
     - 24.000
     - 1
     - 10
     - 2.526
   * - ``timestamps``, +100 ppm
     - 6,757
     - 24.000
     - 1
     - 10
     - 1.196
   * - ``timestamps``, -100 ppm, seed 2
     - 5,766
     - 24.000
     - 1
     - 10
     - 0.728
   * - ``timestamps``, seed 3
     - 6,506
     - 24.000
     - 1
     - 10
     - 1.011
   * - ``log``
     - 10,363
     - 24.000
     - 1
     - 10
     - 1.803
   * - ``terminate``
     - 1,650
     - 24.000
     - 1
     - 10
     - 1.809

Every word timed in every run gave 24.000 ns, which is 8 ns from the gasket to the deskew write and
16 ns from the start of a read pair to the word on the MAC bus, against the specification's limit
of 36 ns. The resets column counts the releases of ``rst_core_n`` that the bench measured, the
power-on reset included, and every one gave a divider phase of 10. In the ``core_reset`` run two
more releases are cut short by a new assertion 5 and 15 clk_core cycles later, in the hold at count
3 and in the wait before the domains leave reset, and those are not measured. The worst timestamp
error is 2.526 ps, against one UI (9.697 ps). The gate-level simulation of the synthesized and of
the final netlist (functional, without delays) runs in sign-off's gatesim check, whose figures come
with the final database's run; on the flop dividers of commit 91134e4 it gave the same latency and
divider phase in all 96 runs and timestamp errors from 0.711 to 2.573 ps.

A divider phase of 10 means that the restart is clk_core edge 10 counted from the first edge that
samples the pin high, and so 8 edges after the synchronized release. The three domains leave reset
16 edges after the restart, on a rising edge common to both divided clocks, so the divided clocks
have the same phase against every domain's first cycle after every reset. A synchronizer that
resolves one edge late moves the whole sequence by one clk_core edge from the pin, and the
testbench does not model that. It releases the pin at one phase of the divider only, 0.25 ns after
a rising edge of ``clk_div4_out``. At a release two or three clk_core cycles after a rising edge,
another rising edge falls between the release and the restart, and the restart is then the first
rising edge that ends an interval longer than 4 ns (see the interface document, Resets).

These simulations count clock cycles and carry no clock-tree delay, so the figures describe the
RTL's cycle counts and not a timed netlist.

The clock unit makes clk_div2 and clk_div4 by gated division. Kit clock gates enabled from the
two-bit counter give the divided clocks, clk_core passes an identical gate held on, and the counter
is an ordinary clk_core register. Against the flop dividers and the matched delay cell of commit
91134e4, the counter's sequence and the release counts are unchanged, and the latency and the
divider phase above are the same.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff`` from the final database, and
``make signoff`` runs it after its checks. Nothing in the folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``palpa_pcs.gds``
     - the layout, as the flow streamed it
   * - ``palpa_pcs.lef``
     - the abstract, written from the database by ``flow/handoff_lef.tcl``
   * - ``palpa_pcs_slow.lib``, ``palpa_pcs_fast.lib``
     - timing models at SS and FF, from ``write_timing_model`` with the extracted parasitics, one
       corner a session, and the arcs of ``clk_div4_out`` and the MAC outputs added by
       ``flow/handoff_model.tcl``
   * - ``palpa_pcs.v``
     - the final netlist, without supply pins
   * - ``palpa_pcs.spef``
     - the extracted parasitics. Sign-off extracts with the kit's one set of RC rules at every corner,
       and its SS, TT and FF files equal this one but for the date line, so one file serves both corners.
   * - ``palpa_pcs_func.sdc``, ``palpa_pcs_shift.sdc``
     - the modes' constraints as the parent reads them (``flow/handoff_sdc.py``)

The make rules also check what they wrote. ``scripts/check_lef.tcl`` reads the abstract in OpenROAD
and fails on an obstruction over the notch, a missing OVERLAP, or a pin that faces blocked area; it
must also fail on two bad abstracts made from the real one (notch obstructed on every layer, OVERLAP
left out). ``scripts/check_timing_model.tcl`` compares five arcs of each model with the block's own
paths at that corner and fails above 2 ps for a setup arc and 5 ps for a clock-to-output arc. The
largest difference was 0.6 ps at the slow corner (``mac_ts[82]`` clock to output, 188.6 ps in the
model against 189.2 ps in the block) and 0.4 ps at the fast one. The register port's output
buffers stand beside their pins, since the model's arc leaves out the wire from an output's driver
to its pin; with ``reg_rdata[21]``'s buffer 15.6 um away, the fourteenth run's model read 8.1 ps
short of the block.

A trial on a copy of a final database names the folder above its results:
``make handoff FLOW_WORK=/path`` reads ``/path/results/asap7/palpa_pcs/base/6_final.*`` and writes
``/path/handoff``.
