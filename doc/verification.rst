Palpa-PCS verification
======================

The block is verified by one self-checking top-level testbench, written from the interface
document, and by the Python reference model. Sign-off's function checks run the bench on the RTL
(``bench``), measure its coverage (``coverage``) and draw mutants against it (``mutants``).

Testbench
---------

The bench (``tb/``) builds a 100GBASE-R transmitter in SystemVerilog: a 64b/66b encoder of frames
with preamble, start, data and terminate in every slot, idles, ordered sets and error blocks; the
x^58 + x^39 + 1 scrambler; round-robin distribution to 20 PCS lanes; alignment markers with the
Clause 82 lane encodings and BIP3/BIP7; and the bit-mux of five PCS lanes onto each gasket lane,
with any lane order, skew and slip. Each gasket word is placed at a continuous time with a random
phase and a rate offset, and ``gasket_valid`` rises at the first clk_core edge after it. The timer
presents the time of every clk_core edge. A register-port driver follows the port's protocol, and a
scoreboard checks every MAC word, timestamp and log entry against what was sent.

Checks made in every run:

- every presented word against the transmitted blocks, contiguous after lock, so a lost, repeated
  or corrupted block fails the run;
- the first word after each alignment starts eight blocks after a marker row;
- every timestamp against the true gasket time of the start block's first bit, to one UI
  (9.697 ps), and ``mac_ts_valid`` on exactly the words with a start;
- every timestamp bit for bit against the specification's correction (see Exact timestamps);
- latency outside the deskew wait, equal in every measurement;
- every ``clk_div4_out`` high phase 0.5 ns and every rise-to-rise interval 4 ns, each within 0.1
  clk_core periods, except one longer interval after each release of ``rst_core_n`` that ends at the
  restart (edge 10) no later than 12 cycles after the release;
- no rise of ``clk_div4_out`` in 24 clk_core cycles of shift mode with ``scan_clk`` held low, entered
  during the power-on reset, since in shift mode every domain and the pin take ``scan_clk``;
- the register-port protocol (one-cycle ``reg_ack``, ``reg_err`` only with it, ``reg_rdata`` zero
  otherwise, every answer within 13 clk_reg cycles).

.. list-table:: Runs
   :header-rows: 1
   :widths: 34 66

   * - plusargs
     - adds
   * - ``+test=workload``
     - line-rate random traffic, all four figures, the activity for power; a one-cycle late word on
       gasket lane 0, at least 0.3 cycles old at its edge so that the tracker's lower bound passes
       one cycle, must restart its tracker without a timestamp error, with ``mac_aligned`` low in the
       word presented 32 ns after the late word's edge (28 ns after the restart word, which the
       design takes one word after the specification's)
   * - ``+test=core_reset``
     - ``rst_core_n`` alone at each divider phase in mid-traffic, re-asserted in the park and the
       hold; a request in flight at each reset, an access in the first cycle after it, registers
       at reset values, realignment with equal latency. Then the minimum pulse, low for 4.0 to 4.6
       ns so that exactly four clk_core edges sample it, at each of the four divider phases, each
       into aligned traffic with the gasket running on. Its release therefore also comes at each
       phase. After each, CONTROL and MARKER_SPACING read their reset values and the restart comes
       at edge 10 of the rise. It is taken there as the first ``clk_div4_out`` rise at or after edge
       10, because the interval that ends at it can be a plain 4 ns after so short a pulse. At every
       core reset, counting the first clk_core edge that samples the pin low as edge 1, the clk_div4
       domain takes the reset at the first ``clk_div4_out`` rise at or after edge 3. The next rise
       must come at edge 7 to 10, and every ``mac_*`` output must read 0 from it until
       ``mac_aligned`` rises again after the domains have left reset. The core resets of
       ``reg_reset`` are checked the same way. At each of the four long resets, the request in
       flight and the two accesses refused while the core side is in reset are each held 16
       clk_reg cycles after their answer, which must not come again.
   * - ``+test=reg_reset``
     - ``rst_reg_n`` alone in mid-traffic; a MARKER_SPACING write cut at 0 to 7 cycles after the
       request, dropped or held through the reset; a LOG_READ_POINTER write and a MARKER_SPACING
       write, each raised 2 to 5 cycles after one ``rst_reg_n`` pulse, before the port is ready, and
       held through a second pulse; a held write with ``rst_core_n`` following; a read raised one
       to three cycles before the release of an ``rst_reg_n`` pulse while ``rst_core_n`` stays
       asserted, refused as the port leaves its reset. Each request held through a reset and the
       refused read are held 16 clk_reg cycles after their ``reg_err`` answer, and so are the
       reads after a held request up to the one that reads its register back; no answer may come
       again. Then the log emptied, settings and BIP counts kept.
   * - ``+test=relock_skew``
     - 56-block skew, lane numbers and slips, global and single-lane relock with the skew moved.
       MARKER_SPACING is then written as 131, and again as 128, while every lane is in lock. The
       write is acknowledged about 30 ns before the latest lane's next marker and a global relock is
       requested just after that marker, and every word presented up to the relock is checked as
       usual. Last, a relock widens the skew to 62.8 blocks between the markers of a row, so that
       the earliest lane holds 62 or 63 blocks written after its marker when the row's last marker
       is removed. ``mac_aligned`` must stay low until two marker rows after every lane has locked
       (STATUS reads 0x6), and the lanes align again once the skew is back within 56 blocks.
   * - ``+test=errors``
     - invalid headers on data, control and start blocks, /E/ blocks, bad types and codes, exact
       BIP counts, a corrupted and a missing marker, lock loss after 16 invalid headers in 64 and
       not after 15, loss of marker lock on every lane, double starts
   * - ``+test=timestamps +ppm=100``, ``+ppm=-100 +seed=2``, ``+seed=3``
     - 56-block skew, a second boundary during traffic, starts beside removed markers and 64 or
       more blocks after one, starts 20 or more blocks deep
   * - ``+test=log``
     - register-map refusals; a LOG_FILL read, an ID read, a CONTROL write and a refused ID write
       each held 30 clk_reg cycles after its ``reg_ack``, which must not come again; log reads
       during back-to-back minimum frames, fill, overflow, wrap,
       refused pointers (fill below 0, above 256, a move back), a disabled log, and releases of a
       full log right after a register-map read (no start logged before the edge that takes the
       write or before the log can take the sent pointer, none dropped after it must have)
   * - ``+test=terminate``
     - terminates in every byte and word slot followed by each block kind, including an E block as
       the look-ahead of slot 7; a silent gasket lane must drop alignment until the trackers settle.
       Then the gasket lane of the earliest PCS lane stops for 2.2 us, a few words after its five
       streams delivered the markers of a row, while the other three run on. ``mac_aligned`` must be
       low in the word presented 31 ns after that lane's last word, stay low through the silence,
       which holds the next marker row of the other 15 lanes, and rise again only once the restarted
       tracker can have settled. The lane stops counting as settled at edge c + 7 after its last
       word c, the edge at which a word after a gap of three would have restarted its tracker. The
       words not delivered are lost, so its streams go on from the line's present bit.
   * - ``+test=errors +seed=4 +spacing=160 +late_physical=7``
     - the latest lane alone on one physical lane, two blocks behind the rest
   * - ``+test=relock_skew +ppm=60 +seed=5``
     - relock at a rate offset, with the MARKER_SPACING writes and the widened skew above

The MAC bus is sampled as the MAC samples it, on the rising edge of ``clk_div4_out``. The monitor
takes the bus as it stood just before each rise, which holds the word presented at the rise before.
A change in the rise's own time step is not seen, whichever order the simulator runs the events in,
so zero-delay RTL and netlist runs see the same word as a run with delays. The falling edge, which
the bench used while the clock had a 50% duty cycle, now comes only 0.5 ns after the rise, before a
word that uses its output budget (1.8 ns before the next rise) has settled at the pins.

After every release of ``rst_core_n`` the line model holds every gasket lane silent at clk_core
edges 37 to 40 after the release, once the domains are out of reset (edge 26), so that every word
phase tracker restarts on a known word.

Exact timestamps
----------------

The bench runs the word phase tracker of each gasket lane as the specification steps it (Word phase
tracker) on the valid pattern it drives, and counts the lane bits of every start from its first bit
to the last bit delivered by edge E - 6, where E is the snapshot edge 21 clk_core edges before the
word is presented. From these, the tracker's age at E (word loaded at c + 6), its period at E (loaded
at c + 4) and the timer value of edge E, it computes the timestamp as the specification does
(Timestamp) and compares all 96 bits. A lane's prediction is trusted only from a tracker restart by
a gap that comes at least 30 edges after a release of ``rst_core_n``, and a start with no trusted
prediction fails the run.

The design restarts a tracker whose bounds crossed at the first word three or more edges after the
crossing word, while the specification restarts it at the next word. From such a restart until the
next restart by a gap, the bench checks that lane's timestamps to one UI only and prints how many it
checked so. In the sign-off runs this happens only in the workload, after its late word (8 of 706
timestamps at commit c325a28).

Figures
-------

The bench prints ``FIGURE`` lines that the limits read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - figure
     - how it is measured
   * - ``mac_gbps``
     - words presented in exactly 16,384 ns from a clk_div4 edge, times 512 x 128/127, over the
       window; at 0 ppm and a marker spacing of 128 the window holds whole periods of the valid
       pattern and the marker rows, so the figure has no quantization
   * - ``ts_error_ps``
     - worst absolute difference between ``mac_ts`` and the true first-bit time in the run
   * - ``latency_ns``
     - presentation edge minus the predicted read-pair start plus 8 ns; the prediction is the first
       clk_div4 edge at least 5 ns after the latest write of the nine blocks the pair needs, and
       no earlier than 4 ns after the previous pair
   * - ``divider_phase``
     - clk_core cycles from the ``rst_core_n`` release to the restart, the first rise of
       ``clk_div4_out`` that ends an interval longer than 4 ns

Mutants and coverage
--------------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and the
limits ask for 26 and 14 of them caught. The runs below are sign-off's function checks
(``signoff run signoff/palpa_pcs.toml --only bench,coverage,mutants -j 4``), except the first, which
is the full sign-off run, and the last, whose three checks ran as separate runs with ``-j 3``.
Survivors are given by their number in the run's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 9 9

   * - run
     - commit
     - all modules
     - control logic
     - lines
     - branches
   * - signoff-full, flop dividers
     - 91134e4
     - 26 of 30 (4, 12, 22, 25)
     - 19 of 20 (102)
     - 98.4%
     - 98.0%
   * - exact timestamps, flop dividers
     - 7432698
     - 27 of 30 (4, 12, 22)
     - 18 of 20 (102, 108)
     - 98.8%
     - 98.2%
   * - gated division, late word
     - 1780778
     - 26 of 30 (4, 12, 15, 22)
     - 19 of 20 (102)
     - 98.8%
     - 98.2%
   * - shift mode at power-on
     - c70e571
     - 27 of 30 (4, 12, 22)
     - 18 of 20 (102, 108)
     - 98.8%
     - 98.2%
   * - fall of ``mac_aligned`` after the late word
     - c325a28
     - 27 of 30 (4, 12, 22)
     - 19 of 20 (102)
     - 98.8%
     - 98.2%
   * - releases on a full log after a register-map read
     - 9a4faa4
     - 28 of 30 (12, 22)
     - 19 of 20 (102)
     - 98.8%
     - 98.2%
   * - the same, 24 rounds, shifted by a wait between edges
     - 6c37f05
     - 28 of 30 (12, 22)
     - 19 of 20 (102)
     - 98.8%
     - 98.2%
   * - take edges of a read-pointer release
     - f350cd4
     - 29 of 30 (22)
     - 19 of 20 (102)
     - 98.8%
     - 98.2%

The mutants and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mutant
     - outcome
   * - 25: tracker anchor width bit 14 stuck at 0 (``word_phase_tracker``, ``width_sum_q``)
     - Caught since commit 7432698 by the exact timestamp check, in 9 of the 12 runs. It lowers the
       widening by up to 32 q (2 fs) a word after some rate updates, which moves timestamps on
       gasket lane 0 by one LSB (15 fs), far inside one UI.
   * - 108: tracker crossing check for a lower bound above one cycle stuck at 0
       (``broken_value_q``)
     - Caught in the full run only because the workload's late word happened to push the lower
       bound past one cycle, and it survived once the pause after reset moved that word. With the
       late word chosen at least 0.3 cycles old the lower bound passes one cycle in every workload
       run, but the mutant still restarts the tracker a few words later on the truncated bounds, and
       was caught only where a start fell in between (6 of 12 seeds, not the sign-off seed). Since
       commit c325a28 the workload bounds the fall of ``mac_aligned`` after the late word, which the
       mutant misses by 1 to 4 ns in all 12 seeds.
   * - 15 (gated division): root clock mux's function select stuck at 1 (``clock_mux``)
     - Shows only in shift mode, where it passes clk_core to every domain beside ``scan_clk``, and no
       run entered shift mode. Caught since commit c70e571 by the shift-mode check at power-on, in
       every run.
   * - 22: reset value of ``relock_previous`` bit 1 inverted (``core_control``)
     - Equivalent, see below.
   * - 102: reset value of ``beyond_q`` bit 2 inverted on physical lane 1 (``deskew_lane``)
     - Equivalent, see below.
   * - 4: read-pointer write with ``state == IDLE`` stuck at 1 (``register_port``)
     - Caught since commit 9a4faa4 by the releases on a full log in the log run. A LOG_READ_POINTER
       write that arrives while the port still waits for the previous access's acknowledge to fall
       is taken into the log in that wait, before the port takes it and raises ``reg_ack``. The value,
       ``reg_err`` and every register read are the same, so only the time at which the log sees the
       released entries differs. The interface then gave that time as within 60 ns of the clk_reg
       edge that takes the write, and the log cannot act on a write before it is taken. During
       back-to-back minimum frames the run therefore releases two entries of a full log 24 times,
       each write right after a LOG_OVERFLOW_COUNT read, and checks that the first start logged
       afterwards was presented at or after the edge that took the write, that the start before it
       was presented less than 60 ns after that edge, and that the starts add up to the entries
       written and the overflow count. Every other round starts the read one clk_reg cycle later.
       A first version without that kept one phase to clk_div4 in every round, so the port held the
       write for two cycles only and the mutant's early release still reached the log after the
       edge, and the run failed on its count of rounds with a start in the wait (0 of 16, at least
       4 asked). Since commit 6c37f05, 7 to 15 of the 24 rounds have a start presented in the wait
       over seeds 1 to 12, the design passes, and the mutant fails in every seed with a start logged
       2.8 to 12.0 ns before the edge (11.4 ns in the sign-off runs of commits 9a4faa4 and 6c37f05).
       The 60 ns bound failed on a copy of the RTL with a 14-stage toggle synchronizer, and the
       count on one whose overflow count wraps at 512. Since commit f350cd4 the two bounds are the
       clk_div4 edges at which the interface has the log take the pointer (see mutant 12).
   * - 12: ``pointer_toggle_seen`` stuck at 0 in ``pointer_arrived`` (``timestamp_log``)
     - Caught since commit f350cd4 by the releases on a full log in the log run. The log then takes
       the held read pointer in every clk_div4 cycle that follows one with the synchronized toggle
       high, instead of once after the toggle changes. A pointer whose toggle falls reaches the log at the first clk_div4
       edge after the clk_reg edge that sends it, two edges before the design's third, and one
       whose toggle rises at the fourth. Both lie after the edge that takes the write and within
       60 ns, which was all the interface gave, so the mutant survived every earlier run. From
       ``register_port`` and ``timestamp_log`` the pointer is sent at the next clk_reg edge, since
       none was sent in the three cycles before, and taken at the third clk_div4 edge after it.
       The interface now states that edge, with the fourth allowed where the synchronizer resolves
       late. A copy of the bench that also watched the log's pointer (outside sign-off) saw the
       design send and take it at exactly those edges in all 24 rounds of seeds 1 to 3. The run
       now checks that the first start logged after each release was presented at or after the
       third edge, that the start before it was presented before the fourth, and that at least 16
       of the 24 rounds have a start presented after the sending edge and before the third edge.
       The toggle falls in every other round, so at least four of those 16 catch an early take.
       Over seeds 1 to 12 the design passes with 18 to 24 such rounds, and the mutant, applied to a
       copy of the RTL, fails in every seed with a start logged 4 or 8 ns before the third edge.
       Sign-off's mutant check on commit f350cd4 caught it in the log run the same way, 4 ns early.
       Its one-cycle later take when the toggle rises, and after a reset, is still within the
       interface and is not detected.

Mutant 22 changes the reset value of ``relock_previous[1]`` from 0 to 1. The register delays
``relock_request`` by one clk_core cycle for the edge detector ``lane_relock = relock_request &
~relock_previous``, and both registers hold their reset values while ``rst_core`` is asserted. The
mutant can therefore change ``lane_relock[1]`` only at the first clk_core edge after ``rst_core``
falls, and only if ``relock_request[1]`` is 1 at that edge. ``relock_request`` is a clk_div4
register of the register map that ``rst_div4`` clears and that is 1 only in the cycle after a write
of LANE_RELOCK or CONTROL is decoded. ``rst_div4`` falls with ``rst_core`` (edge R + 24 in the
specification, Resets). After that the register map passes through its wait for the request to be
low, its idle state and its decode state, at least three clk_div4 edges, before it can decode a
write, and the request itself is raised only after the clk_reg side has seen ``rst_div4`` fall
through its synchronizer. So ``relock_request[1]`` is 0 at that first edge, ``relock_previous[1]``
loads 0 there in both designs, and from then on they are the same. Sign-off's proof cuts out the
instances, which leaves ``relock_request`` free, so it cannot show this.

Mutant 102 changes the reset value of ``beyond_q`` on physical lane 1 from 0 to 4. ``beyond_q`` is
loaded with the gearbox's bits beyond the boundary at every ``block_valid`` and otherwise grows by 8
with every absorbed word, so from the lane's first ``block_valid`` after ``rst_core`` it is the same in
both designs. It reaches the outputs only as the ``beyond`` term of a start's correction. It is
captured for a read pair and used by ``delay_account`` for the start slot alone, and ``ts`` and the
log entry are cleared outside a start. A read pair starts only while the deskew is aligned. The
aligned flag is cleared by ``rst_div2``, which falls with ``rst_core``, and it is set again only
when all 20 lanes are in marker lock, which ``rst_core`` also clears and which takes two markers on
every lane, so blocks closed on physical lane 1. The reset value is therefore replaced before any
pair can read it.

Coverage over all runs is above 90% of lines and of branches in every run above (sign-off's
coverage check passes); ``coverage/uncovered.txt`` in its folder lists what is not reached.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - failing input
   * - exact timestamps
     - mutant 25 of the full run's draw, ``+signoff_mutant=25`` on its mutated netlist: 9 of 12
       runs fail with timestamps one LSB off
   * - ``clk_div4_out`` high phase
     - the flop-divider RTL of commit 7432698 (50% duty): every run fails at the first pulse with a
       high phase of 2.000 ns
   * - ``clk_div4_out`` high phase and intervals
     - gated-division RTL with ``clk_div4_out`` forced in a copy of the bench 500 ns into the
       workload run: a 0.1 ns glitch in the low phase (rises 2.000 ns apart, high for 0.100 ns), the
       pulse held high for 1.5 ns, the pulse cut to 0.2 ns, and one pulse held low (no rising edge
       for 8.000 ns)
   * - fall of ``mac_aligned`` after the late word
     - mutant 108 of the draw on commit c70e571, workload with seeds 1 to 12: every one fails,
       ``mac_aligned`` still high 33 to 36 ns after the late word
   * - full-log releases: start logged before the edge that takes the write
     - mutant 4 of the draw, applied to a copy of the RTL, log run with seeds 1 to 12: every seed
       fails with a start logged 2.8 to 12.0 ns before that edge
   * - full-log releases: 60 ns bound (replaced in commit f350cd4 by the latest take below)
     - a copy of the RTL with a 14-stage toggle synchronizer on the read pointer
   * - full-log releases: start logged before the earliest clk_div4 edge that can take the sent
       pointer
     - mutant 12 of the draw, applied to a copy of the RTL, log run with seeds 1 to 12: every seed
       fails with a start logged 4 or 8 ns before that edge, and sign-off's mutant check on this
       commit fails the log run on it too. A copy of the RTL with a one-stage toggle synchronizer,
       log run with seeds 1 to 3: every seed fails with a start logged 4 ns before that edge.
   * - full-log releases: start dropped at or after the latest clk_div4 edge that takes the sent
       pointer
     - the copy with a 14-stage toggle synchronizer, log run with seeds 1 to 3: every seed fails with
       a start dropped 32 to 36 ns after that edge
   * - full-log releases: at least 16 rounds with a start while the sent pointer crosses
     - a copy of the bench whose rounds run on random frames instead of minimum frames, log run with
       seeds 1 to 3: every seed fails with 5 or 6 such rounds
   * - full-log releases: starts against entries written and the overflow count
     - a copy of the RTL whose overflow count wraps at 512
   * - shift mode with ``scan_clk`` low
     - mutant 15 of the draw on commit 1780778: every run fails with 24 rises of ``clk_div4_out``
   * - words around a MARKER_SPACING write in lock (relock_skew)
     - commit 0d640e9 with ``rtl/register_file.sv`` of commit 9300d91, whose spacing write does not
       relock the lanes: both relock_skew runs fail at the write of 131, with ``block 81452 (slot 4
       of the word, lane 12) is fefefefefefefefe/ff, expected 53d543950864a6b6/00`` and ``block
       87049 (slot 1 of the word, lane 9) is fefefefefefefefe/ff``. In a copy of the bench without
       the write of 131, the write of 128 fails both runs the same way (``block 81431 (slot 7 of
       the word, lane 11) is fefefefefefefefe/ff`` and ``block 87029``). The RTL of commit 0d640e9
       passes.
   * - no alignment while a lane holds 62 or more blocks (relock_skew)
     - commit 0d640e9 with ``rtl/deskew_read.sv`` of commit 9300d91, whose aligning decision asks
       only for fewer than 64 blocks after the marker: both relock_skew runs fail with ``mac_aligned
       high while a lane holds 62 or more blocks written after its marker``. The RTL of commit
       0d640e9 passes.
   * - fall of ``mac_aligned`` after the last word of a silent gasket lane, and no alignment in the
       silence (terminate)
     - commit 0d640e9 with ``rtl/word_phase_tracker.sv`` of commit 9300d91, which clears settled
       only at the lane's next word: the terminate run fails with ``mac_aligned still high in the word
       presented 35.0 ns after the last word of silent gasket lane 1``. In a copy of the bench
       without that check and without the one-UI timestamp check, the same RTL loses the alignment
       by overflow, aligns again 1.68 us into the silence and fails with ``mac_aligned high during
       the silence of gasket lane 1``, followed by words that match no sent blocks. The RTL of commit
       0d640e9 passes.
   * - register port, no second ``reg_ack`` for a request held after a ``reg_err`` answer
       (core_reset, reg_reset)
     - three copies of the RTL, each with one refusal in ``rtl/register_port.sv`` that no longer
       clears ``request_fresh``, under ``signoff run --only bench``. With the refusal of the DRAIN
       state, core_reset fails at its first core reset on a MARKER_SPACING access refused while
       ``rst_core_n`` is seen asserted, answered again in every cycle: ``reg_ack again for the
       request to 0003 held 1 cycles after its reg_ack``. With the refusal of the SETTLE state,
       reg_reset fails the same way on the ID read raised during an ``rst_reg_n`` pulse (``request
       to 0000``). With the IDLE state's ``reg_err`` answer to a request held through
       ``rst_reg_n``, reg_reset fails on the held LOG_READ_POINTER write, executed again at once
       (``request to 0009 held 1 cycles``); in a copy of the bench that holds only the
       MARKER_SPACING writes of that loop, it fails on the held write, carried to the register map
       again and answered 5 cycles after its ``reg_err`` answer (``request to 0003 held 5
       cycles``). The bench of commit 60615a0 passes all three copies; the unchanged RTL passes.
   * - register port, no second ``reg_ack`` for a request held after its ``reg_ack`` (log)
     - a copy of the RTL in which the port's take of a request no longer clears ``request_fresh``
       (``rtl/register_port.sv``, the IDLE state): the log run fails on the held LOG_FILL read with
       ``reg_ack again for the request to 000a held 1 cycles after its reg_ack``. With the hold
       starting after that read, it fails on the held ID read, answered again every 8 clk_reg
       cycles, and on the CONTROL write the same way. The unchanged RTL passes.
   * - IR feed points current (``make power-sources-check``)
     - the feed-point file generated before the notch's corridors (commit e2a7674), checked on the
       floorplan of commit df32213: fails with one VDD and two VSS points that no M7 strap reaches
       any more (runs/signoff-fifth.rst); passes on the regenerated file
   * - floorplan check, an M1 rail along both edges of every row
     - the global placement of the signoff-eighth run (commit 8b34edf), whose top row east of the
       notch ended on the notch's edge: one failure, ``row ROW_380 has no M1 rail at y = 105.03 um
       from x = 133.092 um``
   * - floorplan and scan check, chain 7 ends on the register that the specification names
     - a global placement with the fixed end of chain 7 (a trial build before the eleventh run,
       runs/signoff-eleventh.rst), with the last two flops of chain 7 swapped by
       ``tests/cases/floorplan_bad_chain7.tcl``: one failure,
       ``scan chain 7 ends on u_register_port.access_wdata[23], not on
       u_register_port.access_wdata[20]``; the same placement unchanged passes
   * - clock tree check (``make clock-tree``), skew of every launch and capture register pair that
       shares a timed path on a crossing
     - the tree database (``4_cts``) of commit 0d640e9 with two buffers ahead of the clock pin of
       ``u_register_port.u_register_file.snapshot_hold``, inserted by
       ``tests/cases/clock_tree_bad_crossing.tcl``, at SS with the placement estimate: beside
       clk_core's insertion and skew, which the unchanged database also misses at this estimate, one
       failure, ``clk_div4 to clk_core skew 104.7 ps over 80 ps on 16 pairs``. The unchanged database
       reads -73.2 to 8.4 ps on that crossing, and the earlier check of one worst setup path an
       endpoint read -73.2 to 7.2 ps on both, because the register launches no endpoint's worst path
   * - ECO guide checks (``flow/eco.tcl`` and ``flow/eco_route.tcl``), every net with more than one
       pin has a routing guide
     - the repaired database of trial eco4 (runs/signoff-ninth.rst) with the 85 guides of net10283
       cleared by ``tests/cases/eco_no_guide.tcl``: the hold session stops with ``[ERROR FLW-0132]
       1 nets with more than one pin have no routing guide`` and the unrouting with the same line
       as FLW-0152
   * - rising-edge sampling
     - a copy of the bench in which the monitor sees ``clk_div4_out`` 0.38 ns late and the MAC bus
       0.55, 1.5 or 2.2 ns late (timestamps run, seed 3): every case passes, while the earlier
       falling-edge sampling fails at 1.5 ns, a delay inside the output budget

Not checked
-----------

- Live values of LANE_MARKER_OFFSET, and LANE_DEPTH only within -2 to +4 blocks of the skew.
- Saturation of the 16-bit counters.
- Scan shift and ``scan_out``; the bench enters shift mode only with ``scan_clk`` held low, and the
  scan shift simulation is a separate script.
- clk_div2, which is not visible at the pins.
- Timestamps after a tracker restart by crossed bounds are checked to one UI only (see Exact
  timestamps).
- Netlist simulation with delays; the rising-edge sampling was only tried with delays added in a copy
  of the bench.
- 0x1E blocks mixing /I/ and /E/, and 0x4B blocks with other than idles in bytes 4 to 7.
- CONTROL writes that meet a log write.
- The bound of four clk_div4 cycles on a log read is checked indirectly, as read latency under
  log writes no more than two clk_reg cycles above the idle latency.
- Outcomes that the interface document gives where two requests meet, and that no run exercises:
  reading the log entry at the write pointer as it is written; releasing an entry before all four of
  its words are read; a status read right after a relock write, and a relock while lanes are still
  searching; the write refusals of LOG_WRITE_POINTER, LOG_FILL, LOG_OVERFLOW_COUNT,
  DOUBLE_START_COUNT, the lane registers and the log window (only STATUS and ID are written in a
  run); a counter or status read as it changes; a request dropped before ``reg_ack`` outside a
  reset; a request still held after its ``reg_ack`` when ``rst_reg_n`` begins, which the rule for a
  request up when that reset begins answers again with ``reg_ack`` and ``reg_err``; a request up and
  not yet taken when ``rst_reg_n`` begins while ``rst_core_n`` is asserted; a log-pointer access
  taken on the first or second clk_reg edge of ``rst_core_n``; the LOG_READ_POINTER refusal for
  three clk_reg cycles after the port is ready again following ``rst_core_n``; the first gasket word
  after the release (clk_core edge 27); the log taking entries again within 85 ns of ``rst_reg_n``;
  and a LOG_READ_POINTER write taken less than four clk_reg cycles after the last pointer was sent,
  whose pointer waits for the fourth cycle.
- The edges and windows above were worked out from the RTL and a short simulation of the clock,
  reset and register-port units alone, with no metastability modelled.

Known weaknesses
----------------

- The bench's reference decoder follows the Clause 82 receive state diagram as written for this
  bench; it was not checked against the standard's text.
- The latency and depth predictions are the bench's own model of the read-scheduling rule.
- BIP counts on a lane with a corrupted or missing marker are only bounded (at most two extra),
  because where the parity restarts after a bad marker is not specified.
- ``mac_gbps`` is exact only at 0 ppm and a marker spacing of 128.
- Resets two to four of ``core_reset`` come with traffic on the line but before the MAC has
  aligned again, and so do the core resets of ``reg_reset``. The bus is 0 already at those resets,
  so a ``mac_*`` output that cleared later than the edge found from ``clk_div4_out`` would not
  show there. Only the first long reset and the four minimum pulses can catch it.
- The second boundary in the timestamp runs is timed 36 us into the run, so a run whose alignment
  took longer would fail on coverage of that case.
- The exact timestamp check follows the specification, while the reference model in ``model/``
  takes a tracker's period one edge late (edge c + 5). The directed cases were not generated again,
  and the bench does not read them.
- The one-UI fallback after a restart by crossed bounds stays until the specification and the
  design agree on which word restarts the tracker.
- The MARKER_SPACING writes in the relock_skew runs are placed by the port's latency when idle,
  about 50 ns from the call to the acknowledge, and the run fails when the acknowledge comes less
  than 20 ns before the marker. Only the latest lane's next marker is aimed at, at one distance.
- The widened skew is checked at 62.8 blocks only. That the deskew still aligns with 61 blocks held
  at the decision is not checked, beyond the 56-block runs.
- At the simulation spacing of 129, a skew of more than 65 blocks between the earliest and the
  latest PCS lane, beyond the supported 56, puts one lane's marker of the next row within 64
  blocks of another lane's marker of the current row. The deskew can then align on markers of
  two rows and present wrong words: a Verilator build outside sign-off did so at 120 and 126
  blocks of skew on the mended RTL, and gave no alignment and no wrong word from 64 to 100 blocks.
  At the standard's spacing of 16384 the rows are too far apart for this. No run of the bench
  drives such a skew.
- The bound of 31 ns on the fall of ``mac_aligned`` after a silent gasket lane's last word has no
  margin. The terminate run under ``signoff run --only bench`` gave 31 ns, and eight seeds of the terminate run in a
  Verilator build outside sign-off gave 28 to 31 ns.
- The latest take of a released pointer is the fourth clk_div4 edge after the sending edge, which
  the interface allows where the synchronizer resolves late. A log that is one edge late in every
  release therefore passes, as did a copy of the RTL with a three-stage toggle synchronizer (log
  run, seed 1), and so does mutant 12 in the rounds where its toggle rises.
