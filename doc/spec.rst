Palpa-PCS specification
=======================

Palpa-PCS is the receive half of a 100GBASE-R PCS for a timing NIC. It takes four SerDes lanes from
the gasket, recovers the twenty PCS lanes, deskews them, descrambles and decodes the 64b/66b blocks,
and hands 512-bit words to the MAC at 250 MHz. Every frame start leaves with a timestamp corrected
for the delay that its own PCS lane saw, and each timestamp is also kept in a log that software
reads through a slow register port. The block is one flat level named ``palpa_pcs`` on ASAP7 at
1 GHz, with about 112,000 cells at the first synthesis and 22 SRAM macros, in an L-shaped outline
with a notch at the north-east corner for the parent's timer unit.

The ports, registers and the outcome of every request that can meet another are given in the
Palpa-PCS interface document. This specification covers how the block works and why its sizes are
what they are.

Rates
-----

Each gasket lane carries 25.78125 Gb/s as 40-bit words, one every 1.5515 ns, so a word arrives on
165 of every 256 clk_core cycles. A word holds eight bits of each of its five PCS lanes,
bit-interleaved (bit i belongs to stream i mod 5). A PCS lane runs at 5.15625 Gb/s and completes a
66-bit block every 8.25 valid words, or 12.8 ns. The aggregate is 1.5625 G blocks/s.

We count time on the line in unit intervals (UI) of the 103.125 Gb/s aggregate. One UI is
8/825 ns (9.697 ps), a gasket lane bit is 4 UI, a PCS-lane bit is 20 UI, a word is 160 UI and a
block is 1320 UI.

Alignment markers come once every 16384 blocks on each PCS lane and are removed. The read side
moves eight blocks per clk_div4 cycle, 2 G blocks/s, so at line rate it needs
1.5625 x 16383/16384 / 2 = 0.78120 of its cycles, just under 25 of every 32.

.. list-table:: Main rates
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - per
   * - gasket words
     - 165 / 256
     - clk_core cycle
   * - blocks per PCS lane
     - 1 / 12.8 ns
     -
   * - blocks, all lanes
     - 1.5625 G/s
     -
   * - MAC words at line rate
     - 0.7812
     - clk_div4 cycle
   * - block payload on the MAC bus at line rate
     - 100 Gb/s
     - with removed marker slots counted

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - unit
     - clock
     - count
     - function
   * - ``lane_frontend``
     - clk_core
     - 4
     - Gasket input register, bit demux into five streams of eight bits, word phase tracker
   * - ``block_lock``
     - clk_core
     - 20
     - Gearbox to 66-bit blocks, sync header search over ``LOCK_CANDIDATES`` positions, slip
       position and bits beyond the last block boundary
   * - ``marker_lock``
     - clk_core
     - 20
     - Marker search and lock, lane number, BIP check and count, marker removal
   * - ``deskew_lane``
     - clk_core write, clk_div2 read
     - 20
     - One 64x64 two-clock macro for payloads, a data/control flop and a header-error flop per
       entry, write pointer, marker write address and marker-pending flag
   * - ``deskew_read``
     - clk_div2
     - 1
     - Row alignment, read scheduling, 20-to-4 select in PCS order, look-ahead block, live delay
       terms
   * - ``descrambler``
     - clk_div2
     - 1
     - Self-synchronizing x^58 + x^39 + 1 over 256 bits a beat and the look-ahead block
   * - ``block_decode``
     - clk_div2
     - 4
     - Clause 82 decode to eight bytes and eight control flags, invalid blocks to /E/
   * - ``mac_gearbox``
     - clk_div4
     - 1
     - Two beats into one 512+64-bit word, output registers
   * - ``delay_account``
     - clk_div2, clk_div4
     - 1
     - Correction of each start, timer subtraction, timestamp onto the word
   * - ``timestamp_log``
     - clk_div4
     - 1
     - 256 x 128-bit circular log in two 256x64 macros
   * - ``register_port``
     - clk_reg, clk_div4
     - 1
     - Request/acknowledge port, handshake crossing, register map
   * - ``clock_reset``
     - all
     - 1
     - Root clock mux, clock gates and divider counter, reset sequence of every domain

Every macro, clock gate, clock mux and synchronizer is reached through a wrapper in
``rtl/wrappers``, so that no unit names a kit cell.

A 66-bit block is held with bit 0 first on the line. Its sync header is bits 1:0. On the line a
data block sends 0 then 1 and a control block 1 then 0, so a data block has ``block[1:0] = 2'b10``
and a control block ``2'b01``. The other two values are header errors. Inside the deskew and after
it a block travels as ``pcs_block_t`` (``header_error``, ``control``, 64-bit payload with bit 0 first
on the line).

Physical lane p = 5g + s is stream s of gasket lane g, and its deskew macro is
``u_deskew_lane[p]``. Stream s takes word bits s, s + 5, ... s + 35 in that order. The PCS lane
number 0 to 19 comes from the lane's markers, and ``deskew_read`` reorders by it.

Front end
~~~~~~~~~

The gasket edge c of a word is the clk_core edge that samples its ``gasket_valid`` high. Every
stage up to the macro write has a fixed depth counted from that edge:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event for a block whose last bit came in the word of gasket edge c
     - edge
   * - gasket input register
     - c
   * - stream register, output of ``lane_frontend`` (four stages after the input register)
     - c + 4
   * - block closes at the boundary (``block_valid``)
     - c + 5
   * - ``data_valid`` or ``marker_removed`` from ``marker_lock``
     - c + 7
   * - macro write, write pointer, marker address and marker-pending flag
     - c + 8

The four stages after the input register bring the write to the 8 cycles of the latency budget.
They cost 41 flops per gasket lane, where the same delay after the demux would cost 66 per
physical lane.

Lock
~~~~

Block lock tests ``LOCK_CANDIDATES`` (W) neighbouring header positions at once. A position fails at
its first invalid header, and when all W have failed the search moves on by W bits. The first
position to show 64 valid headers in a row becomes the block boundary. In lock the blocks are
counted in windows of 64 that follow one another from lock, as the sh_cnt and sh_invld_cnt counts
of the standard's lock state diagram do. 16 invalid headers within one window drop the lock and the
search starts again one bit later, so 16 spread across a window boundary do not. A relock restarts
the search at the current position.

Marker lock compares every block against the 20 lane encodings of IEEE 802.3 Clause 82
(Table 82-2). A marker is a control block with bytes M0 M1 M2 BIP3 M4 M5 M6 BIP7, where M4 to M6
are the complements of M0 to M2 and BIP7 is the complement of BIP3. Markers are not scrambled. A
lane locks when two markers of one lane number arrive exactly ``marker_spacing`` blocks apart. In
lock the block at every marker slot is removed, whether it is a good marker or not, and four bad
markers in a row drop the lock. No other block is ever removed, and nothing is passed on while the
lane is out of marker lock.

.. list-table:: Marker encodings (M0, M1, M2)
   :header-rows: 1
   :widths: 10 30 10 30

   * - lane
     - M0 M1 M2
     - lane
     - M0 M1 M2
   * - 0
     - C1 68 21
     - 10
     - FD 6C 99
   * - 1
     - 9D 71 8E
     - 11
     - B9 91 55
   * - 2
     - 59 4B E8
     - 12
     - 5C B9 B2
   * - 3
     - 4D 95 7B
     - 13
     - 1A F8 BD
   * - 4
     - F5 07 09
     - 14
     - 83 C7 CA
   * - 5
     - DD 14 C2
     - 15
     - 35 36 CD
   * - 6
     - 9A 4A 26
     - 16
     - C4 31 4C
   * - 7
     - 7B 45 66
     - 17
     - AD D6 B7
   * - 8
     - A0 24 76
     - 18
     - 5F 66 2A
   * - 9
     - 68 C9 FB
     - 19
     - C0 F0 E5

BIP3 is even parity per Clause 82.2.8 over every bit of the lane from the previous marker, included,
up to this marker, excluded. BIP bit k covers payload bits k, k+8, ... (block bits k+2, k+10, ...),
and sync header bits 0 and 1 also go into BIP bits 3 and 4. It is checked at every marker slot after
the one that gave lock where the block carries the lane's own encoding, and each mismatch adds one
to the lane's saturating count.

The marker spacing is a register with reset value 16384 (the standard's spacing). Simulation sets a
small odd value such as 129, so that the lanes lock in a few microseconds. With an odd spacing
every marker period holds a whole number of words (20 x 128 / 8 = 320 at 129), so the word grid does
not depend on which marker aligned the deskew.

Deskew and read
~~~~~~~~~~~~~~~

Each lane writes its data blocks into its own macro at consecutive addresses on clk_core. The
payload goes into the macro and the data/control and header-error bits into flops beside it. A
removed marker writes nothing. It loads the marker address with the write pointer, which is the
address of the first data block after the marker, and sets the marker-pending flag. The flag is
cleared when the deskew is aligned and the lane's next unread address, as seen in clk_core, reaches
the marker address. The address is compared only while the flag is set, so the 64-entry address
cannot alias once the write pointer wraps.

Reads are issued in pairs of clk_div2 cycles that start on a clk_div4 edge P0, four blocks a beat.
A pair needs nine blocks, its own eight and the first block of the next word (the look-ahead block),
which beat B reads from its idle macro. The decision for P0 is taken in the clk_div2 cycle from
P0 - 4 to P0 - 2, from a capture at P0 - 4 of every lane's clk_core registers as they were loaded at
edge P0 - 5. The read scheduling constant is therefore K = 5 (see Latency).

The deskew aligns at the decision for P0 when all of these hold:

* the last of the 20 markers of one marker row was removed (at its write edge c + 8) at an edge no
  later than P0 - 5 and not by P0 - 9,
* all 20 lanes are in marker lock and each of the 20 PCS lane numbers is present once,
* all four word phase trackers are settled,
* every lane holds fewer than 62 blocks written after its marker of that row (write pointer minus
  marker address).

Otherwise it waits for the next marker row. At alignment, row 0 of every lane is the first data
block after that marker (its marker address). Word w holds the blocks 8w to 8w + 7 in PCS order,
counted across rows of 20 blocks, and needs block 8w + 8 as well. Word 0 is PCS lanes 0 to 7 of
row 0 and its look-ahead block is PCS lane 8 of row 0. A row fills two and a half words, and the
count continues across removed marker rows. The first pair may start at the aligning decision
under the same rule.

The last rule applies the overflow bound to the aligning decision itself. Beyond the supported skew
a lane can hold 63 blocks there and write its 64th before the next decision, which overwrites row 0
while the 6-bit fill of the aligned check reads 0.

Alignment is lost when a lane leaves marker lock, when a gasket lane stops counting as settled, or
when a lane holds 62 or more unread blocks. A relock, which a MARKER_SPACING write also makes, drops
marker lock on every lane it covers. Pairs already started finish. The aligned flag reaches ``mac_aligned``
through four clk_div4 registers in ``mac_gearbox`` and the output register, the same 16 ns as from a
pair start to its word, so the MAC never sees a word while ``mac_aligned`` is low.

The deskew wait of a block is its residence in its macro, from its write to the start of its read
pair. It holds the lane skew, the wait for the slowest lane of the pair and for the look-ahead
block, the alignment to the clk_div4 grid and, for lanes 16 to 19 of every other row, the wait for
the next row. The timestamp correction measures all of it. The largest supported skew between the
earliest and the latest PCS lane is 56 blocks (716.8 ns), at which a lane holds at most about 60
unread blocks, below the overflow bound of 62 and the 64 entries of the macro. IEEE 802.3 allows
180 ns of skew at the PCS receive, so the range holds four times that. An entry is read no sooner
than one full clk_core cycle after the edge that wrote it.

Descramble and decode
~~~~~~~~~~~~~~~~~~~~~

The descrambler runs over the payloads in PCS order with markers removed, 256 bits a beat plus the
look-ahead block. Its history after an alignment is not valid, so the first word after every
alignment is not presented. That word starts from a cleared history, so that it decodes the same
way after every alignment and the receive state it leaves for the next word is fixed by the data.

Every slot has its own classifier in the descrambler stage, and the look-ahead block has one more,
so a decoder sees the receive type of its own block and of the block after it. A terminate in slot
3 is judged by slot 0 of beat B, and one in slot 7 by the look-ahead block. The look-ahead block is
selected and descrambled whole, because its header and type byte alone cannot tell a valid control
block from an error block (a 0x1E block with an /E/ or a bad control code is an error). The four
decoders of a beat are chained through the Clause 82 receive state (RX_INIT, RX_C, RX_D, RX_T,
RX_E), with RX_INIT and RX_T folded into RX_C because their exits are the same. The state is kept
across beats and pairs and restarts in RX_INIT with every alignment. The receive types, the state
rules and the bytes presented for every block are given in the interface document (MAC word).

A legal stream has at most one start in a 512-bit word, because a frame with its preamble spans at
least nine blocks. A second start in one word is decoded as usual, gets no timestamp and is counted.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 38

   * - use
     - macro
     - count
     - clocks
   * - deskew payload
     - fakeregfile_64x64, 8.36 x 28 um, all pins on the 28 um west edge (M4)
     - 20
     - write on clk_core, read on clk_div2
   * - timestamp log
     - fakeram_256x64, 16.72 x 42 um, all pins on the 42 um west edge (M4)
     - 2
     - clk_div4

The kit's view of both macros is typical-only, so sign-off derates them by 10% and every figure that
rests on them is an estimate. Only R0, MY, MX and R180 are used, because a quarter turn would lay the
macros' M4 supply stripes parallel to the M5 straps. The log's two macros hold bits 63:0 and 127:64
of an entry and are written in the same clk_div4 cycle. Log writes have priority over register
reads of the log window, and starts at the minimum spacing of ten blocks write the log in at most
four consecutive cycles, so a read waits at most four cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - clk_core
     - port ``clk_core``, west edge
     - 1 ns
     - 30 / 10 ps
   * - clk_div2
     - clock gate in ``clock_reset``, 25% duty cycle
     - 2 ns
     - 60 / 10 ps
   * - clk_div4
     - clock gate in ``clock_reset``, 12.5% duty cycle
     - 4 ns
     - 120 / 10 ps
   * - clk_div4_out
     - generated clock on port ``clk_div4_out``
     - 4 ns
     - 120 / 10 ps
   * - clk_reg
     - port ``clk_reg``, asynchronous to all others
     - 10 ns
     - 300 / 10 ps
   * - scan_clk
     - port ``scan_clk``, shift mode only
     - 10 ns
     - 300 / 10 ps

The divided clocks are made by gated division. One clock mux at the root selects clk_core, and
three identical kit clock gates (ICGx1) on its output give clk_core, clk_div2 and clk_div4, so all
three clocks leave the clock block together and share one tree down to the gates. We chose this
over flop dividers because no divider clock-to-output and no matched delay cell then sits in any
clock path, and the divider counter ``cnt`` is an ordinary clk_core register.

The clk_div2 and clk_div4 gates are enabled from ``cnt``. A gate latches its enable while the root
is low and passes the next rising edge, so each enable is decoded in the cycle before, from the
count that the edge loads. clk_div2 rises on every edge that loads an even count and clk_div4 on
every edge that loads 0, so both rise together when ``cnt`` goes from 3 to 0. A gate passes one
whole clk_core pulse, so each divided clock is high for 0.5 ns. The duty cycle is 25% for clk_div2
and 12.5% for clk_div4 and ``clk_div4_out``, and every register samples on the rising edge. The
generated clocks are created on the gate outputs.

The clk_core gate is held open by a kit flop on the root with a tied input, because static timing
passes no rising edge through a gate whose enable is tied high. The flop holds the gate open from
its first root edge on. A flop that powers up with its output low lets the gate swallow that first
edge, so clk_core may start one root edge late after power-up, never later.

There are two modes, each with its own constraints. In ``func`` every path among clk_core, clk_div2
and clk_div4 is timed at the closest edge pair, with no false path, multicycle path or clock group
among them, and clk_reg is asynchronous to all. In ``shift`` the ``scan_mode`` pin switches every
domain to scan_clk at the root mux and the clk_reg mux, and the gates' test enables hold every
gate open, so the divided domains shift on every scan_clk edge too. Only scan_clk is defined.

Resets
------

``rst_core_n`` resets clk_core, clk_div2 and clk_div4 and the dividers' phase. ``rst_reg_n`` resets
the clk_reg side of the register port. Both are asynchronous at the pins and synchronized into each
domain, and every functional register has a synchronous active-high reset, because the kit's scan
flops have no asynchronous reset.

The sequence after ``rst_core_n`` is:

#. The pin is synchronized into clk_core by two flops (``core_reset_sync``).
#. While ``core_reset_sync`` is asserted the counter keeps running and all three domain resets are
   asserted, so the divided domains see edges for their own synchronous reset. clk_div4's reset
   register takes ``core_reset_sync`` itself as well as the hold that follows it, one edge before
   the other domains. The clk_core gate is open throughout.
#. At the edge R where ``core_reset_sync`` deasserts, the counter runs on until ``cnt`` is 3 and
   parks there, where neither divided gate passes an edge. It parks only once a clk_div4 edge has
   found clk_div4's reset already asserted (``div4_reset_taken``), which is the edge that resets
   the clk_div4 registers.
#. At edge R + 8 it restarts, and both divided clocks rise together.
#. All three domain resets are released together at edge R + 24.

The counter is never cleared at the start of a reset. Clearing it would cut a divided clock under
the running MAC. Say the clear lands on the edge where ``cnt`` would go from 2 to 3. clk_div4 rose
three edges earlier, and the clear makes it rise again at once, so the MAC sees a clk_div4 cycle of
3 ns. Parking at 3 only stretches a low phase, so no interval between rising edges of a divided
clock is ever shorter than its period. A gate passes only whole clk_core pulses, so no high phase is
ever cut. The restart at a fixed count fixes the phase of both divided clocks against the
release. Eight edges are enough for the counter to reach 3 from any count and give the park at
least one full clk_div4 period. From the restart to R + 24 every domain sees at least four of its
own edges in reset (clk_div4 at R + 8, 12, 16 and 20), and clk_div4_out keeps toggling through the
reset except during the park. A new assertion during the park or the hold returns to the reset
state without a short cycle, because the counter only ever pauses and never skips a count.

The park condition matters for a pulse of the minimum four clk_core cycles, where
``core_reset_sync`` is asserted for only four edges and holds exactly one clk_div4 edge. Counting
from the first edge that samples the pin low, that clk_div4 edge comes at edge 3 to 6 and loads
clk_div4's reset, and the clk_div4 registers, the MAC outputs among them, are reset at the next
clk_div4 edge, edge 7 to 10. Without the condition the counter could park right after the first of
those edges, and the MAC outputs would keep their last word until the restart. The next clk_div4 edge
comes by edge 10, so the counter still reaches 3 by R + 7 and the restart keeps its place. After a
pulse of n cycles (n from 4 to 7) that begins with the clk_div4 domain out of reset, the
rise-to-rise interval that ends at the restart is n to n + 3 ns. After any other pulse it is 8 to
11 ns.

Seen from the pins, R is the second clk_core edge after ``rst_core_n`` rises, the restart is the
tenth and the domains leave reset at the 26th. The testbench prints the clk_core cycles from the
pin release to the restart as ``divider_phase``, and it must be the same after every reset. The
restart is the first rising edge of clk_div4_out after the release that ends a rise-to-rise interval
longer than 4 ns. The first rising edge after the release is not fixed, because the running counter
can rise on either of the two edges that the synchronizer needs.

``rst_reg_n`` is synchronized into clk_reg as ``rst_reg``. Each reset is also synchronized into the
other side of the register-port crossing (``core_reset_in_reg`` in clk_reg and
``reg_reset_in_div4`` in clk_div4), because both halves of the handshake and both log pointers must
restart together. The outcomes at the ports are listed in the interface document.

Latency
-------

Latency is measured from the gasket edge that delivers a block's last bit to the clk_div4 edge that
presents it on the MAC bus, and the deskew wait is taken out.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - stage
     - budget
   * - input register, demux, gearbox, header check, marker check, macro write
     - 8 clk_core cycles, 8 ns
   * - deskew wait, from the write to the start of the read pair
     - variable, measured
   * - pair start to output: macro read, two select stages, descramble, decode, second beat,
       gearbox, output register
     - 8 clk_div2 cycles, 16 ns
   * - total outside the deskew wait
     - 24 ns
   * - margin to the specification's 36 ns
     - 12 ns

The read scheduling rule is what makes the latency outside the deskew wait fixed. A read pair starts
at clk_div4 edge P0 when every block it needs (its eight blocks and the look-ahead block) was
written at a clk_core edge no later than P0 - K, with K = 5 ns, and no pair started at P0 - 2 or
later. Pairs only start on clk_div4 edges, so the second condition always holds and a pair can
start on every clk_div4 edge. Every other stage has a fixed depth and there is no rate-matching FIFO
between clk_core, clk_div2 and clk_div4, so a word leaves 24 ns after its gating block's last bit
plus exactly the deskew wait that the rule predicts.

.. list-table:: Read pair timeline, clk_div2 edges c_i = P0 + 2i ns
   :header-rows: 1
   :widths: 16 84

   * - edge
     - action
   * - P0 - 4
     - capture of the lane registers loaded at P0 - 5
   * - P0 - 2
     - decision, read addresses and beat A read enables registered
   * - c0 = P0
     - macros of slots 0 to 3 sample their addresses, their flag registers load, correction terms
       of every slot and the pair's timer value, ages and periods registered
   * - c1
     - macros of slots 4 to 7 and of the look-ahead block sample, beat A first select stage,
       ``pair_valid`` to ``delay_account``
   * - c2
     - beat A on the beat interface, beat B first select stage, ``delay_account`` stores the pair's
       terms
   * - c3
     - beat B and the look-ahead block on the beat interface, descrambler registers beat A
   * - c4
     - descrambler registers beat B, decoders register beat A
   * - c5
     - decoders register beat B, start report (first start slot, second start) to ``delay_account``
   * - c6
     - gearbox loads the word, ``delay_account`` selects the start's terms and registers the product
   * - c7
     - timestamp and log entry registered
   * - c8 = P0 + 16
     - output registers load the word and its timestamp, the log entry is presented to the log

``delay_account`` keeps the terms of two pairs in two entries, written in turn. A pair's entry is
written at its c2 and read at its c6, and the earliest pair that can overwrite it is the pair after
next (P0 + 8), whose c2 is the same edge.

Timestamp
---------

The timestamp of a start is the gasket time of the first bit of its start block, to one UI. A start
block (type 0x78 after descrambling) can only be found after the deskew, so its age is rebuilt from
terms that every lane keeps at its gearbox boundary. All of them are clk_core registers that
describe the lane as of one edge, and ``deskew_read`` captures them for the pair at the snapshot
edge E = P0 - 5.

For a start block S on physical lane p = 5g + s, at address A of its macro:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - term
     - value at edge E
   * - tau
     - timer value registered at E, which is the time of edge E
   * - beyond
     - lane bits received beyond the last block boundary, 0 to 65
   * - inflight
     - 1 where a block closed at the boundary in the last two cycles and is not yet written
   * - depth
     - (write pointer - A - 1) mod 64, the data blocks written after S
   * - marker
     - 1 where the marker-pending flag is set and (marker address - A - 1) mod 64 <= depth
   * - n
     - inflight + depth + marker, the blocks and removed markers closed after S
   * - k
     - beyond + 65 + 66 n, the lane bits after the first bit of S
   * - age, period
     - outputs of gasket lane g's tracker at E

The count k equals the lane bits of lane p delivered at gasket edges up to E - 6, counted from the
first bit of S (excluded) to the last such bit (included). The newest of those bits is word bit
35 + s of the tracker's newest word W, which is (4 - s) x 4 UI before the word's gasket time t_W,
and the age register holds (E - 6) - t_W. The time from the first bit of S to edge E is therefore

.. code-block:: text

   t(E) - t(S) = 6 ns + age + (16 - 4s) UI + k lane bits

which is what the correction adds up, in units of 2^-24 ns (q):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - term
     - value in q
   * - fixed pipeline
     - 6 x 2^24
   * - age
     - age x 256
   * - stream offset, (16 - 4s) UI at the nominal rate
     - 2603010, 1952258, 1301505, 650753, 0 for s = 0 to 4
   * - lane bits at the measured period
     - (k x period + 4) >> 3

The sum is rounded to the timer's 2^-16 ns and taken from tau:

.. code-block:: text

   corr = (sum + 128) >> 8
   x    = tau_ns x 65536 + tau_frac - corr
   if x < 0:  x = x + 10^9 x 65536,  sec = tau_sec - 1 (mod 2^48)
   else:      sec = tau_sec
   ts   = {sec, x >> 16, x & 0xFFFF}

Only the stream offset, at most 16 UI, uses the nominal bit time, and its error at 100 ppm is
0.016 ps.

As an example, take tau = 5 s 200 ns with a fraction of 0x1234, physical lane 7 (g = 1, s = 2),
beyond = 23, inflight = 1, write pointer 10, A = 50, marker address 5 with the pending flag set,
age = 85197 and period = 26030105 + 2603 (a line 100 ppm slow). Then depth = 23, marker = 1,
n = 25 and k = 1738. The lane-bit term is 45244846504 >> 3 = 5655605813 after rounding, the sum is
5779381046 q and corr = 22575707 (344.478 ns). That is more than the 200 ns in tau, so x borrows a
second and the timestamp is 4 s 999999855 ns with a fraction of 0x97D9.

The snapshot terms of every slot are registered at c0 and kept for the start that the decoders
report at c5. A second start in the word increments DOUBLE_START_COUNT. The log entry holds the
timestamp, a 16-bit sequence number that counts every timestamped start since reset, the start's
PCS lane and its depth.

Word phase tracker
------------------

Words arrive every 1.5515 ns, so a count of whole clk_core cycles puts a word's gasket time up to 1
ns off. Two valid patterns with equal counts can differ in age by a whole nanosecond. Each gasket
lane therefore has a tracker that keeps bounds on the age of its newest word (its gasket edge less
its gasket time) and measures the word period from the valid pattern. It takes the valid of the
third transport stage, loaded at c + 3, and updates its bounds at c + 4, which keeps the gap
pattern. The gap of a word is the number of clk_core edges since the previous word of the same lane,
1 or 2 on a running line.

.. list-table:: Tracker state (q = 2^-24 ns)
   :header-rows: 1
   :widths: 26 8 22 44

   * - register
     - width
     - start value
     - meaning
   * - lower, upper
     - 24
     - 0, 2^24 - 1
     - bounds on the age of the newest word
   * - period
     - 25
     - T0 = 26030105
     - word period estimate (256/165 ns in q, rounded)
   * - widen
     - 17
     - 2700
     - bound on the period error per word (2700 q is 103.7 ppm)
   * - count
     - 8
     - 1
     - words since the start, saturating at 160
   * - anchor_center, anchor_width
     - 24, 24
     -
     - centre and width of the bounds at the anchor word
   * - anchor_cycles, anchor_words
     - 15, 14
     -
     - edges and words from the anchor word to the newest word
   * - j
     - 4
     -
     - log2 of the baseline of the next rate update, 8 to 13
   * - settled
     - 1
     - 0
     - the lane's timestamps can be trusted

Every word is taken in order:

#. Start. The first word after reset, a word with a gap of 3 or more, and the first word after a
   word that left lower above upper restart the tracker with the start values above, no anchor and
   no pending update, and take no step.
#. Pending update. If a rate update is due at this word, period, widen and settled take their new
   values.
#. Step. With step = gap x 2^24 - period, lower becomes max(0, lower + step - widen) and upper
   becomes min(2^24 - 1, upper + step + widen). If lower is now above upper, the next word restarts
   the tracker.
#. Centre and width. m = (lower + upper) >> 1 and w = upper - lower. The word's age in 2^-16 ns is
   (lower + upper + 256) >> 9.
#. Rate update. The word at which count reaches 160 becomes the anchor (anchor_center = m,
   anchor_width = w, both anchor counts 0) and j = 8. At every later word anchor_cycles grows by
   the gap and anchor_words by one. When anchor_words reaches 2^j:

   * elapsed = anchor_cycles x 2^24 - m + anchor_center,
   * the new period is (elapsed + 2^(j - 1)) >> j, clamped to T0 - 4095 to T0 + 4095,
   * the new widen is ((anchor_width + w) >> (j + 1)) + 8,
   * settled becomes 1 where it was 1 or j is 13,
   * the three take effect at the eighth word after this one,
   * if 2w < anchor_width or j is 13, the anchor moves to this word with j unchanged, and otherwise
     j grows by one.

The bounds always hold the true age while the line rate is constant and within 100 ppm, because
widen bounds the period error at every step. A period estimate comes from two centres a baseline
apart, so its error is below (anchor_width + w) / 2^(j + 1), which is the next widen. The first
update with a baseline of 8192 words sets settled. Over random phases and rate offsets of 0, 100 ppm
either way and values in between, settled rose 8,359 to 17,575 words (13.0 to 27.3 us) after the
start, and from then on the age error plus the period error over the largest correction (4420 lane
bits) stayed below 5 ps.

The age register (18 bits in 2^-16 ns, saturating) is loaded at edge c + 6 with the age of the word
of gasket edge c and grows by 65536 at every edge without a new word. At any edge X it therefore
holds (X - 6) - t_W, where W is the newest word with a gasket edge at or before X - 6. The period and
settled outputs change with the bounds of the word at which they take effect, at edge c + 4.

Bit time
--------

A constant conversion of 8/825 ns a UI is wrong by the line's rate offset. At 100 ppm and a start 20
blocks deep, the correction of 20 x 1320 = 26400 UI converts to 256.000 ns against 256.026 ns on the
line, an error of 25.6 ps, and at the full depth of 64 blocks it is 82 ps, against a target of one
UI (9.7 ps). Every lane's correction is therefore converted with the period measured by its own
gasket lane's tracker. One lane bit is period / 8, so the rate error left is the tracker's residual.

Timestamp log
-------------

The log is a circular buffer whose write pointer lives in clk_div4 and read pointer in clk_reg, and
each side observes the fill from its own pointer and a copy of the other. The write pointer moves
one entry at a time, so it crosses into clk_reg in Gray code through two-flop synchronizers, as in
the asynchronous FIFO with a level observer of the telemetry link paper (section III-A,
Asynchronous FIFO Buffer). The read pointer cannot cross that way, because software moves it by
whole releases of many entries and a Gray pointer may change by one step at a time only. It crosses
as held data with a toggle instead, in the manner of the two-phase bundled data of the self-timed
interface report (section 2.2, Interface Description). The clk_reg side loads the new pointer into
a holding register and flips the toggle, and it keeps both for four clk_reg cycles. The toggle
passes a two-flop synchronizer into clk_div4, and the log takes the held pointer when it sees the
toggle change. A release therefore reaches the log within 60 ns.

When the log is full a new entry is dropped and LOG_OVERFLOW_COUNT rises, and the MAC still gets the
timestamp. Either reset empties the log. Both pointers and LOG_OVERFLOW_COUNT clear, and the log
takes no entry until both resets have ended and the read pointer 0 that the clk_reg side sends
after its own reset has arrived, so a pointer that was crossing at the reset is never used. The
clk_reg side shows a write pointer of 0 for three more cycles after its reset, while the log's
clear crosses to it.

The register port is synchronous to clk_reg. A four-phase handshake with two-flop synchronizers
carries the request into clk_div4 and the acknowledge back, as in the two-flop synchronizer of the
self-timed interface report (section 3.4, Native Interface), and the three log pointer registers are
answered on clk_reg directly. After either reset both halves of the handshake restart together. A
request caught by ``rst_core_n`` ends with ``reg_err``. A request held through ``rst_reg_n`` is
answered with ``reg_err`` once the port is ready, because a write it carried has happened once in
full or not at all and is never repeated. The exact rules are in the interface document (Requests
that meet). Lane status from clk_core is read through a snapshot register in clk_core, so no wide
bus is sampled while it changes.

Floorplan
---------

The outline is an L. The parent's timer unit occupies a notch at the north-east corner, a quarter
of the bounding box, and data flows west to east along the south arm.

.. code-block:: text

    y=H +-----+------------------+
        | FE0 | deskew row 0 (5) |   notch: timer unit of the parent
        | FE1 | deskew row 1 (5) |   (no cells, no routing of this block)
  H/2   +-----+------------------+---------------+  register port pins, log macros below
        | FE2 | deskew row 2 (5) | select, delay account       |
        | FE3 | deskew row 3 (5) | descramble, decode, gearbox | MAC pins, clk_div4_out
    y=0 +-----+------------------+-----------------------------+
       x=0 gasket pins, clk_core W/2                            W

The cell rows of the north arm end at the notch's west edge, and east of it the rows stop one row
under the notch's south edge. A row whose top edge lay on that edge would have its top rail there,
where the notch's routing obstruction starts, and the grid leaves such a rail out (run
signoff-eighth: the cells of that row were fed along their own M1 pins and dropped 3.39% on VDD).
The floorplan check holds an M1 rail along both edges of every row.

Each gasket lane owns a band of a quarter of the height, with its front end at the west edge and
its five deskew macros in a row. Each macro's pin edge faces a channel that holds its write
register, data/control flops and first read stage. The select, descrambler and decoders sit east
of rows 2 and 3, and rows 0 and 1 reach them down the corridor along the notch's west edge.

No macro comes within 20 um of either inner edge of the notch. The corridor along the west edge
holds the timer's capture registers and its 96 pins, the corridor along the south edge holds the
register port and its 86 pins, and where the two meet at the inner corner is a region of cells for
``delay_account``, where the twenty lanes' live depths and the timer bus meet. The deskew rows
therefore end 22 um short of the notch's west edge (the corridor and a macro's halo), and the log
macros sit south of the register-port corridor, east of the register pins, facing each other across
a 17 um channel. Every macro has a halo of 2 um on each side in which no cell is placed and no row
is cut.

The corridor width is set by routing rather than by cell area. The timer's capture registers are
96 scan flops, about 40 um2, and the register port's input and output registers about the same, so
either fits in the first rows beside its edge. A corridor carries the pins' nets away from the edge
on M2 to M4, the capture logic and the rows 0 and 1 data that turn south toward the select. The
96 timer pins take one M4 track in nine over the lowest 40 um of the west edge, and their nets reach
the inner corner within those 40 um. Running east to west, those nets take under a tenth of the
M2 and M4 tracks that global routing offers in that band, and a 20 um corridor is 35 routing cells
wide, so the rest is left to the logic that the placer puts there. The last full run showed what a missing corridor costs: with a deskew macro
flush against the west edge and the log macros 4 um under the south edge, the inner corner was
walled in, and nets with pins 30 um apart there were routed round the die (90 fF, 660 ps of setup).

The global-routing grid is laid so that its lines run along both inner edges of the notch, because a
routing cell cut by the notch's obstructions counts only part of its tracks, and the timer and
register pins sit in those cells. Note that the router reports the grid's origin on the notch corner
(``GRT-0023 Grid origin: (300, 150)``), but the guides it writes, to its guide file and to the
database, lie on multiples of 0.57 um from the die's origin (runs/signoff-ninth.rst), so whether
the grid moved is not shown.

Sizes are derived from the first synthesis in the flow (ASAP7 slow corner, ``LOCK_CANDIDATES`` at
1, before scan replacement). The cells and macros fill 53% of the L, the L is three quarters of the
bounding box, and the box keeps the plan's ratio of height to width (0.786):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - standard cells, 111,764 at the first synthesis
     - 13,985 um2
   * - deskew macros, 20 x 8.36 x 28 um
     - 4,682 um2
   * - log macros, 2 x 16.72 x 42 um
     - 1,404 um2
   * - cells and macros
     - 20,071 um2
   * - L area at 53% utilization
     - 37,870 um2
   * - bounding box, 4/3 of the L
     - about 50,500 um2, about 253 x 199 um
   * - notch, north-east quarter
     - about 127 x 100 um

The flow's floorplan sizes the box by the same rule, but after the flops have been replaced by scan
flops, so its box is somewhat larger. The run records give the exact outline. Repair buffers added
later raise the utilization over the L above 53%. Sign-off's area figures count the bounding box,
so the project's scripts measure utilization over the L.

A band is about 50 um high, which takes a 28 um macro with about 22 um for its channel and straps.
The macros of a band stand in pairs back to back, so their five macros and two 17 um channels take
about 76 um of the 131 um west half. With the 22 um held for the corridor, about 33 um are left for
the front end.

The MAC side carries 676 pins on the 100 um east edge of the south arm, about 0.15 um apiece, so
they are spread over M4 and M6. The timer's 96 pins sit on the lowest 40 um of the notch's west
inner edge and the register port's 86 pins on 20 um of its south inner edge, 20 um east of the
corner. The 164 gasket pins, ``clk_core``
and ``scan_clk`` share the 199 um west edge. The register port's output buffers stand beside their
pins, placed there by the closing ECO, because the timing model's clock-to-output arc is its
driver's table at the parent's load and leaves out the wire from the driver to the pin: in run
signoff-fourteenth ``reg_rdata[21]``'s buffer stood 15.6 um from its pin and the model read 8.1 ps
short of the block.

The notch is a hard placement blockage with no rows. In the block's own run it also carries routing
obstructions on every layer, so that nothing of this block is routed there. The hand-off LEF leaves the
notch free on every routing layer and describes the L by an OVERLAP layer, because the parent must
place its timer in the notch and reach the pins on the notch's inner edges.

The middle of the deskew field is the most crowded routing of the block: every macro output of the
twenty lanes crosses it toward the four ``selected_q`` register groups of the 20-to-4 select. On
release 1.0's tree database the gaps between rows 2 and 3 and between rows 3 and 4, the channels of
row 3 and the way east under the notch were 80 to 84% full on average, against 55 to 61% at the
west and south edges (runs/signoff-eleventh.rst). Global routing then sends some nets that leave
row 3's channels round the west and south edges, 400 um of wire for 100 um between the pins. This
floorplan keeps that cause; the buffering ECO puts buffers along the routed path of every detoured
two-pin net over the slew limit, about one each 120 um. Removing the cause needs wider gaps between
the rows or a select distributed by row, a change of floorplan or architecture with its own review.

Clock plan
----------

The clock block stays beside the ``clk_core`` pin, because most clk_core sinks lie in the west half
(front ends, lane slices and the macros' write ports). The root mux, the three clock gates and the
flop that holds the clk_core gate open sit there, the mux and the gates in their SLVT twins, and a
BUFx24 beside each gate drives its clock's tree. Each synchronous clock's tree has the same four levels of buffers below its gate, built by the
flow's own script rather than the tree builder:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - level
     - cell (SLVT)
     - what it drives
   * - driver
     - BUFx24
     - the trunk buffers, over up to 200 um
   * - trunk
     - BUFx24
     - about eight branch buffers of one region
   * - branch
     - BUFx16f
     - about ten leaf buffers within 100 um
   * - leaf
     - BUFx12f
     - at most 24 register or macro clock pins within 40 um

Each group is cut in halves across its longer side until it is small enough. Each branch and leaf
buffer stands at the centre of what it drives, and each trunk buffer halfway there from the driver,
which halves the longest wire. The driver, trunk and branch nets carry a non-default rule of twice
the spacing on M5 to M7 at the minimum width, since the kit's width tables allow no width between
the minimum and five times it, and every clock net is routed on M5 to M7. A macro clock pin
loads 25 fF, as much as a whole leaf of registers, so each one gets a leaf buffer of its own beside
it, and these leaves are grouped into branches with the register leaves. ``clk_div4_out`` leaves
through one BUFx12f beside its pin, driven by the branch nearest the pin beside that branch's
leaves; where the pin's edge comes more than ``CLOCK_PORT_LEAD`` (25 ps) before the mean of the
registers that launch the MAC outputs at SS, the tree stage's balance pads that buffer's input up
to it. The MAC's hold budget is 0 and its setup budget leaves 2.08 ns of the period with the
uncertainty; a pin's edge after its registers' is made up by hold buffers on each output. clk_reg's
tree is the tree builder's.

The budget below is worked from the kit's slow-corner tables for each stage at its planned load,
with wires lumped, and the limits hold at SS with OCV. The 5% late derate turns a 350 ps limit into
about 333 ps of nominal insertion for clk_core, and 420 ps into 400 ps for the divided clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - load
     - delay at SS
     - running total
   * - root mux (AO22x2, planned in LVT), from the pin
     - 3 fF
     - 33 ps
     - 33 ps
   * - clock gate (ICGx1, planned in LVT)
     - 4 fF
     - 34 ps
     - 67 ps
   * - driver (BUFx24)
     - 36 fF
     - 36 ps
     - 103 ps
   * - trunk (BUFx24)
     - about 35 fF
     - 35 ps
     - 138 ps
   * - branch (BUFx16f)
     - 22 fF
     - 27 ps
     - 165 ps
   * - leaf (BUFx12f)
     - 22 fF
     - 30 ps
     - 195 ps
   * - wires: 200 um of trunk, 100 um of branch, 40 um of leaf, with the port's driving cell
     -
     - about 60 ps
     - about 255 ps

That leaves about 80 ps below the 333 ps target for the trees' real loads and their balance. Every
crossing sink, the MAC output registers included, is targeted at one insertion, and the three
clocks' means are brought together at their roots after the trees are built. Within each clock the
trunk, branch and leaf subtrees are padded level by level toward the 90th percentile of their
level's means, but a subtree is padded only as far as its own latest pin stays at or below the
clock's latest pin, because a subtree with a wide spread, padded by its mean, sets the insertion. In
``shift``, where every tree carries scan_clk, clk_reg's registers are brought to the other trees'
mean by buffers on the scan input of clk_reg's mux, which delay scan_clk alone; the functional
clk_reg keeps its short tree. The trunk and branch wires keep the kit's minimum width under a rule
of twice the spacing, since the next legal width is five times the minimum and global routing does
not close on it (runs/clock-wide-rule.rst), and so they take more than the estimate above. The project's scripts measure insertion per
clock, skew within each domain and skew on every crossing, and list each clock's stages with the late
derate.

The balance above rests on global-route parasitics, and detailed routing moves subtrees apart by
tens of ps: in run signoff-ninth the east subtrees of clk_div2 came 32 ps later and a central group
22 ps earlier than their global-route figures, and clk_div2's skew rose to 83.4 ps at SS and 95.3 ps
at FF. After routing, the buffers keep their places and wires, and the skew is brought back by
threshold alone, since each buffer's LVT and RVT twins share its footprint and pins. While a clock's
skew is over 75 ps, the buffer nearest the root above the clock's earliest register takes its slower
twin, provided its subtree's latest register stays earlier than the clock's latest; a swap that makes
the latest register later, or leaves the earliest where it was, is taken back. This runs first at
FF, where the spread is widest, and then at SS, on the first routing's extracted parasitics ahead of
the buffering ECO, so that its hold repair sees the balanced trees, and once more after the ECO's
routing. The 5 ps under the 80 ps limit cover the final extraction. On the ninth run's final
database it took clk_div2 to 73.7 ps at FF and 63.0 ps at SS with 11 swaps, on two pads, two trunk
and two branch buffers of its west subtrees (runs/clock-vt-balance.rst).

Threshold swaps can only slow a subtree, and two faults of the routed trees need a change of
structure, which the closing ECO makes on the first routing's extracted parasitics. A pad that the
balance placed on global-route figures can leave its subtree the clock's latest once routed: in
run signoff-fourteenth the trunk arm to ``clock_pad_26`` took 66 ps at SS, and clk_core's
insertion was 359.6 ps. After the hold repair, while a clock's latest register at SS is over 340 ps
for clk_core or 410 ps for the divided clocks, the pad nearest that register comes out, provided
its subtree stays no earlier than the clock's earliest register. Leaf nets route on the signal
layers, since the clock layers bind only the nets above the leaves, and a leaf in a crowded place
can reach part of its registers over M2 and M3: ``clock_leaf_core_390`` beside the register port
reached ten of its 21 through 1.8 to 2.8 kohm, and their clock slew was 64.2 ps at TT against 60.
Ahead of the timing repair, a leaf whose worst register slew at TT is over 50 ps is split: its
registers fall into two groups about the leaf and its worst register, and a twin of the leaf beside
the far group, driven by the leaf, drives that group. The twin hangs on the leaf's own net, so the
branch net keeps its wire and guide; hung on the branch net, which global routing then routed anew,
it made a neighbouring leaf 29 ps later at FF and three scan hops into that leaf missed hold
(runs/signoff-fifteenth.rst).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - limit
   * - insertion, clk_core, nominal
     - 333 ps
     - 350 ps with OCV
   * - insertion, clk_div2 and clk_div4, nominal
     - 333 ps at crossings
     - 420 ps with OCV
   * - insertion, ``clk_div4_out`` pin
     - up to 400 ps
     - 420 ps with OCV
   * - skew within a domain and on every crossing
     - 20 ps between the clocks' means
     - 80 ps

Power grid
----------

The grid has M1/M2 rails under the standard cell rows, M5 and M6 straps, denser over the macro rows
whose M4 supply stripes they must cross, and vertical M7 straps that are the block's supply pins.
The parent's horizontal M8 straps land on them.

The parent's M8 straps are taken at a pitch of 20 um and 1.6 um wide, one VDD and one VSS strap in
every 20 um (VDD at y = 5 + 20k um, VSS at y = 15 + 20k um). The IR analysis takes the places where
those straps overlap the block's M7 straps as its sources, because feeding every strap along its whole
length hides the drop across the block's own grid. A feed point lies in the middle of the overlap, so
it is the crossing itself except where an M7 strap ends under a parent strap. That happens at the
notch's south edge: the M7 straps east of the notch end at y = 104.958 um, and the VDD strap centred
on y = 105 um overlaps their last 0.76 um. Without that feed, the top 20 um of each of those straps
hangs from the feed at y = 85 um, and the drop there was 3.27% (run signoff-seventh). The design
review found a drop of 7% on a stock grid ending on M6 and fed at a 50 um pitch. The drop of a
uniformly loaded mesh grows with the square of the distance between its sources, so a 20 um pitch
brings that grid to about 1.1% by estimate, which leaves more than half of the budget for the macro
rows. Sign-off's ir check gives the figure that counts.

The IR budget is 2.5% of the supply per rail at this level, about 16 mV at 0.63 V. The limit is
shared between the levels of the hierarchy, since their drops add, and this level's share is the
2.5%. The analysis assumes 2 mW per deskew macro and 3 mW per log macro, 46 mW of macros alone on
0.0061 mm2.

Scan
----

There are eight chains, each within one clock domain, stitched by location after placement by the
project's script, since the flow's scan insertion does not serve this kit. The kit's scan flop has
no asynchronous reset, which the synchronous-reset RTL allows for. The clock gates are the kit's ICG
with the test enable on ``scan_mode``, so they pass every scan_clk edge in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - chains
     - domain
     - contents
   * - 0 to 3
     - clk_core
     - one per gasket lane band: front end, block and marker lock, deskew write side
   * - 4, 5
     - clk_div2
     - deskew read and select, descrambler, decoders, split east and west
   * - 6
     - clk_div4
     - gearbox, output registers, delay account, log, register map
   * - 7
     - clk_reg
     - clk_reg side of the register port, ending on ``u_register_port.access_wdata[20]``

Each chain is ordered by location, in bands of 10 um. Chain 7 ends on a fixed register, bit 20 of the
register port's write-data request field (``SCAN_CHAIN_7_LAST`` in the flow's placement settings),
whatever the placement: ``scan_out[7]`` carries that register's output, which nothing samples in
functional mode, and the sign-off configuration names it in the crossing entry that bounds the port.
The register is the one that ended the chain by location in release 1.0, so that entry keeps its
name. The floorplan and scan check fails when chain 7 ends elsewhere.

The inputs that case analysis holds get their buffers from the project's scripts, since the flow's
port buffering and repair pass over them: each scan input a buffer beside its pin, ``scan_mode`` a
buffer beside its pin and a chain of repeaters, one each 60 um, to the clock block and to clk_reg's
mux, and ``scan_clk`` a branch of clock buffers, one each 80 um, from its pin to clk_reg's mux, which
the clock distribution builds and the shift-mode balance reports. ``scan_en``'s loads are buffered by
the repair before the clock tree, with its case analysis lifted.

Sizing parameter
----------------

``LOCK_CANDIDATES`` (W, 1 to 8) is the number of header positions each PCS lane tests in parallel,
and it is set to 1. The requirements estimate about 50,000 instances and expect the search width to
move the size most, so W was to be set after the first synthesis to bring the block nearest that
estimate. The first synthesis in the flow (OpenROAD-flow-scripts, ASAP7 slow corner, before scan
replacement) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``LOCK_CANDIDATES``
     - cells
     - area with the macros (6,086 um2)
   * - 4
     - 112,363
     - 20,153 um2
   * - 1
     - 111,764
     - 20,071 um2

The parameter moves the size by about 0.5%, so no setting within the range reaches the estimate,
and 1 gives the smallest block. 17,841 of the design's cells are flops. The outline is derived from
these figures (see Floorplan).

With one candidate, each position is tested for up to 64 blocks before the search moves on by one
bit. The worst-case block lock is therefore 66 x 64 blocks, about 54 us per lane at 12.8 ns a
block, and about four times as long as with four candidates. The requirements accept any setting
from 1 to 8.

Reference model
---------------

The reference model in ``model/`` (Python 3.11, standard library) takes gasket words per clk_core
edge and gives the MAC words, timestamps and log entries, bit for bit. It holds the lane demux,
block lock, marker lock and removal with the BIP check, deskew alignment and the read scheduling
rule, the descrambler, the Clause 82 decode with its receive states, the word phase tracker, the
correction arithmetic with the timer subtraction, and the log entries. A transmit side (encoder,
scrambler, lane distribution with markers, bit mux, and gasket timing with phase and rate offset)
builds the directed cases and gives the true gasket time of every start.

``python3 -m model.tests`` runs the model's self-test, which checks it against the transmit side
and the worked example above, and ``python3 -m model.tests --corrupt`` flips one gasket bit to show
that the check fails. ``python3 -m model.make_cases`` writes the directed cases into ``tests/cases``,
each as four ``$readmemh`` files whose header lines give their format:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``NAME_gasket.hex``
     - ``{gasket_valid, gasket_data}`` for every clk_core edge from edge 0, a clk_div4 rising edge
   * - ``NAME_words.hex``
     - every presented word in order with the predicted pair start, the true and the modelled
       timestamp
   * - ``NAME_log.hex``
     - the log entry of every timestamped start in order
   * - ``NAME_params.hex``
     - marker spacing, timer value at edge 0 (the timer then advances 1 ns an edge), counts and the
       expected BIP error count of every lane

.. list-table:: Directed cases
   :header-rows: 1
   :widths: 18 12 14 56

   * - case
     - rate
     - deepest lane
     - contents
   * - basic
     - 0 ppm
     - 6 blocks
     - frames of every length class with the terminate in every slot, ordered sets and low power
       idle, back-to-back minimum frames, terminates in slot 7 followed by every valid kind of
       block, and the timer's second boundary during traffic
   * - fast_errors
     - +100 ppm
     - 54 blocks
     - terminates followed by bad blocks in slot 7 and slot 3, unknown and bad control blocks,
       invalid sync headers on data, idle and start blocks, two starts in one word, and a payload
       bit error that shows as a BIP error
   * - slow_markers
     - -100 ppm
     - 40 blocks
     - starts in the last rows before a marker row, in the first rows after it and 64 and 70 rows
       on, around two marker rows, so that some corrections hold a removed marker

The model does not take relocks, resets, register accesses or a line that changes its phase, and
its lock search reaches the same boundary as the RTL but not on the same cycle. The testbench
drives those cases itself. Lock timing does not move the expected words, because the deskew aligns
on the first marker row after the trackers have settled, long after the lanes lock.
