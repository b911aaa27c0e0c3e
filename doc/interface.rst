Palpa-PCS interface
===================

Palpa-PCS (top module ``palpa_pcs``) takes four gasket lanes of 40-bit words at 1 GHz, recovers
the twenty PCS lanes of a 100GBASE-R link and hands decoded 512-bit words to the MAC at 250 MHz.
Every frame start leaves with a corrected 96-bit timestamp, and each timestamp is also written to a
256-entry log that software reads through a request/acknowledge register port on its own 100 MHz
clock. This document states what is seen at the ports and registers. How the block is built is in
the Palpa-PCS specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - clock
     - source
     - period
     - notes
   * - ``clk_core``
     - pin
     - 1 ns
     - Master clock. Gasket, timer and every clk_core register.
   * - ``clk_div2``
     - internal
     - 2 ns
     - Divided from clk_core, rises with every other clk_core rising edge.
   * - ``clk_div4``
     - internal
     - 4 ns
     - Divided from clk_core. Rises together with clk_div2 on every other clk_div2 rising edge.
   * - ``clk_div4_out``
     - output pin
     - 4 ns
     - clk_div4 driven to the MAC. Every ``mac_*`` output is referred to it at the pin.
       It is high for 0.5 ns of every 4 ns (12.5% duty cycle), and the parent samples on its rising edge.
   * - ``clk_reg``
     - pin
     - 10 ns
     - Register port. Asynchronous to every other clock.
   * - ``scan_clk``
     - pin
     - 10 ns
     - Scan shift only. With ``scan_mode`` high it clocks every domain, dividers included.

Both divided clocks are gated from clk_core by one two-bit counter on clk_core, and each is high
for half a clk_core period (0.5 ns) at the start of its period. They run through ``rst_core_n``, so the MAC keeps a clock during reset, and pause
low once after each release (see Resets). No interval between two rising
edges of a divided clock is ever shorter than its period, and no high phase is ever cut.

Ports
-----

Directions are seen from the block. Port timing is referred to the clock named, with the budgets
given at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 55

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1 GHz master clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Resets the clk_core, clk_div2 and clk_div4 domains and the divider phase. Active low.
   * - ``gasket_data``
     - in
     - 160
     - clk_core
     - Lane k in bits 40k+39..40k, bit 0 first on the line
   * - ``gasket_valid``
     - in
     - 4
     - clk_core
     - One per gasket lane. High in the cycle that carries a new word.
   * - ``timer_sec``
     - in
     - 48
     - clk_core
     - Seconds of the time of the clk_core edge that samples it
   * - ``timer_ns``
     - in
     - 32
     - clk_core
     - Nanoseconds, 0 to 999,999,999
   * - ``timer_frac``
     - in
     - 16
     - clk_core
     - Fraction of a nanosecond in units of 1/65536 ns
   * - ``clk_div4_out``
     - out
     - 1
     -
     - clk_div4 for the MAC
   * - ``mac_valid``
     - out
     - 1
     - clk_div4_out
     - The word on ``mac_data`` and ``mac_ctrl`` is presented
   * - ``mac_data``
     - out
     - 512
     - clk_div4_out
     - Eight decoded blocks in PCS order (see MAC word)
   * - ``mac_ctrl``
     - out
     - 64
     - clk_div4_out
     - Bit 8i+j is 1 where byte j of block i is a control character
   * - ``mac_ts_valid``
     - out
     - 1
     - clk_div4_out
     - The word holds a frame start and ``mac_ts`` is its timestamp
   * - ``mac_ts``
     - out
     - 96
     - clk_div4_out
     - {sec[47:0], ns[31:0], frac[15:0]} of the start (see Timestamp)
   * - ``mac_aligned``
     - out
     - 1
     - clk_div4_out
     - The deskew is aligned, delayed to match the words (see Alignment)
   * - ``clk_reg``
     - in
     - 1
     -
     - 100 MHz register port clock
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Resets the clk_reg side of the register port. Active low.
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - Request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - 32-bit word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - One-cycle pulse that ends an access
   * - ``reg_err``
     - out
     - 1
     - clk_reg
     - With ``reg_ack`` only. The access was refused, or its outcome is unknown after a reset.
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - Read data, valid with ``reg_ack`` of a read and 0 otherwise
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects shift mode, with every domain on scan_clk
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - Chain outputs. Low in the RTL and driven by the chains after stitching.

.. list-table:: Port budgets and edges
   :header-rows: 1
   :widths: 24 30 46

   * - interface
     - budget
     - edge of the outline
   * - gasket, clk_core
     - input delay 450 ps on clk_core
     - west, gasket lane 0 to the north
   * - timer
     - input delay 400 ps on clk_core
     - west inner edge of the notch, near its corner
   * - register port
     - 4.5 ns each way on clk_reg
     - south inner edge of the notch
   * - MAC, clk_div4_out
     - output delay 1.8 ns, referred to clk_div4_out at its pin
     - east edge of the south arm
   * - test and reset
     - static or scan_clk
     - south edge, west half

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load.

Gasket and timer
----------------

Each gasket lane carries 25.78125 Gb/s as 40-bit words, so a word arrives on about 165 of every 256
clk_core cycles. Bit i of a lane's word belongs to stream i mod 5, which makes 20 streams of eight
bits a word. Physical lane p = 5g + s is stream s of gasket lane g. Which PCS lane a physical lane
carries is found from its markers, so the lanes may arrive in any order. The skew between the
earliest and the latest PCS lane may be up to 56 blocks (716.8 ns).

The gasket time of a word is the instant its last bit was complete. ``gasket_valid`` is high at
the first clk_core edge after that instant. Bit 39 of the word is at the gasket time and bit p is
(39 - p) x 4 UI earlier, where one UI is 1/103.125 GHz (9.697 ps) at the nominal rate. The line can
run up to 100 ppm fast or slow of the nominal rate, and every gasket lane may have its own phase.

The timer inputs carry, at every clk_core edge, the time of that edge in the timer's format. The
block never checks them and takes their values as given.

MAC word
--------

A word holds eight 64b/66b blocks in PCS order. Block i (0 to 7) is in ``mac_data[64i+63:64i]``
with byte j in bits 64i+8j+7..64i+8j, where byte 0 is the first byte on the line. ``mac_ctrl[8i+j]``
is 1 where that byte is a control character.

Words are formed from every eight data blocks in PCS order, counted from the first data row
after the marker row that aligned the deskew, and the count continues across removed marker rows.
A word is presented at the clk_div4 rising edge that loads it into the output registers, with
``mac_valid`` high for exactly that cycle. At line rate with the marker spacing of 16384, words are
presented on 25 of every 32 cycles on average. Every ``mac_*`` output is a register loaded at the
same clk_div4 edge. ``mac_data``, ``mac_ctrl`` and ``mac_ts`` carry no meaning in a cycle without
their valid.

The first word after every alignment is not presented. The descrambler starts that word from a
cleared history instead of the 58 scrambled bits before it, so the first 58 payload bits of its
block 0 descramble wrongly. The word is decoded as usual but not shown. The receive state runs
through it (see Decoding), and a start in it gets no timestamp, no log entry and no sequence number,
and the word is not counted in DOUBLE_START_COUNT.

Decoding
~~~~~~~~

The decoder runs the receive state diagram of IEEE 802.3 Clause 82 over the descrambled blocks in
PCS order. Every block is first given a receive type from its own contents and its sync header:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - type
     - block
   * - D
     - data sync header
   * - S
     - control sync header, block type 0x78
   * - C
     - control sync header and either block type 0x1E with every control code 0x00 or 0x06, or
       block type 0x4B with O code 0 and valid control codes (0x00, 0x06 or 0x1E) in bytes 4 to 7.
       The check of the O code and of bytes 4 to 7 is stricter than the standard's R_TYPE, which
       types a 0x4B block C by its block type alone.
   * - T
     - control sync header, a terminate type (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF)
       with valid control codes after /T/, and a next block in PCS order of type S or C
   * - E
     - every other block, for example a sync header of 00 or 11, an unknown block type, a 0x1E
       block that holds an /E/ or an invalid control code, or a terminate whose next block is not
       S or C

In a terminate block only the control codes after /T/ are checked, and the unused bits before the
first of them are not. The next block of slot 7 is the first block of the next word (the look-ahead
block). It is descrambled whole and typed with the same check as every other block, so a terminate
in slot 7 followed by an E block is an error, as it is in any other slot.

The states RX_INIT and RX_T behave like RX_C, so the diagram reduces to three rows. The state
starts in RX_INIT with the first word after every alignment and is kept across words from then on.

.. list-table:: Receive state after a block, by the state before it and the block's type
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - state before
     - D
     - S
     - C
     - T
     - E
   * - RX_INIT, RX_C, RX_T
     - RX_E
     - RX_D
     - RX_C
     - RX_E
     - RX_E
   * - RX_D
     - RX_D
     - RX_E
     - RX_E
     - RX_T
     - RX_E
   * - RX_E
     - RX_D
     - RX_E
     - RX_C
     - RX_T
     - RX_E

A block that takes the state to RX_E is presented as eight /E/ characters (0xFE) with all eight
control flags set. That covers every E block, an S or C block inside a frame, a D or T block
outside a frame and an S block after an error. A D block after an error takes the state from RX_E
to RX_D and is decoded normally. For example, a terminate followed by a data block is presented as
eight /E/, and the data block after it as data.

Every other block is decoded by its type. Control codes are decoded by value (0x00 to /I/ 0x07,
0x06 to low power idle 0x06 and 0x1E to /E/ 0xFE), and every byte not listed as data is a control
character:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - block
     - bytes on the MAC bus
   * - D
     - the eight payload bytes as data
   * - S (0x78)
     - /S/ (0xFB) in byte 0, payload bytes 1 to 7 as data
   * - C, type 0x1E
     - the eight control codes
   * - C, type 0x4B
     - sequence /O/ (0x9C) in byte 0, bytes 1 to 3 as data, the control codes of bytes 4 to 7
   * - T
     - the data bytes before /T/, /T/ (0xFD) in the terminate's lane, the control codes after it

A start is an S block met in RX_INIT, RX_C or RX_T. An S block inside a frame or after an error
block is no start, is presented as eight /E/ and gets no timestamp. A block whose sync header was
00 or 11 is never a start.

Alignment
~~~~~~~~~

``mac_aligned`` is the deskew's aligned flag delayed to match the words. The flag is set by the
read decision for a pair start P0 (see Latency) and cleared by the decision for the first pair start
that is no longer taken. ``mac_aligned`` follows it through four clk_div4 registers and the output
register, at P0 + 16 ns, which is the edge that presents the word of a pair started at P0. It
therefore rises with the first word after alignment where that pair starts at once, and falls one
clk_div4 cycle after the last word of the pairs already started, at the earliest. ``mac_valid`` is
never high while ``mac_aligned`` is low.

The deskew aligns on a marker row once every lane is in block and marker lock, the word phase
trackers of all four gasket lanes have settled, and every lane holds fewer than 62 blocks written
after its marker of that row. Block lock takes at most 66 x 64 blocks (54 us) per
lane with ``LOCK_CANDIDATES`` at 1, marker lock at most two marker periods more, and a tracker
settles 8,359 to 17,575 words (13.0 to 27.3 us) after its first word. After a reset the first word
is therefore presented within about 54 us plus two marker periods of a running line. A relock does
not restart the trackers. Alignment is lost after a relock (a MARKER_SPACING write included), a
loss of lock, a gap of three cycles without a word on one gasket lane or a lane holding 62 unread
blocks, and ``mac_valid`` is then low until the lanes are aligned again. A gasket lane stops
counting as settled at the third cycle of such a gap, and its tracker restarts at the next word
and must settle again. A word is presented complete and correct or not at all.

Timestamp
---------

The timestamp of a start is the gasket time of the first bit (sync header bit 0) of the start
block, in the timer's format, to within one UI (9.697 ps), with the line up to 100 ppm fast or slow.
Only the first start of a word is timestamped (see Decoding for what is a start), and
``mac_ts_valid`` is high with the word that carries it.

Latency
-------

The latency of a word is measured as

.. code-block:: text

   latency = t(present edge of the word)
           - t(gasket edge that delivered the last bit of the word's gating block)
           - predicted deskew wait

The gating block is the last written of the nine blocks the word's read needs (its eight blocks
and the first block of the next word). A block is written at the clk_core edge 8 cycles after the
gasket edge that delivered its last bit. The predicted deskew wait runs from that write edge to
the first clk_div4 edge P0 allowed by the read scheduling rule, under which a read may start at P0
once all nine blocks were written at or before P0 - 5 ns. The word is then presented at P0 + 16 ns.
The latency is 24 ns (8 ns front, 16 ns back), the specification's limit is 36 ns, and it must be
identical in every measurement, after every reset and relock.

Register port
-------------

Every access is a four-phase handshake on clk_reg. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds all four until ``reg_ack``. It then
drops ``reg_req`` for at least one clk_reg cycle before the next access. ``reg_ack`` is high for
one cycle. ``reg_err`` is high in the same cycle when the access was refused (no effect), or when
a reset caught it and its outcome is unknown. ``reg_rdata`` is valid with the ``reg_ack`` of a
read and 0 in every other cycle. A read answered with ``reg_err`` returns 0. While both sides are out of reset, every access is acknowledged
within 12 clk_reg cycles of the edge that samples ``reg_req``, log reads included.

LOG_WRITE_POINTER, LOG_READ_POINTER and LOG_FILL are served on clk_reg, from the read pointer, which
lives there, and the write pointer as it crosses into clk_reg in Gray code. They count every entry
written at least 40 ns before the clk_reg edge that samples the request. Every other access is
carried into the clk_div4 domain and executed there, and a read returns the value of its register
in the clk_div4 cycle that executes it. Lane status comes from the clk_core domain through a
snapshot taken in one clk_core cycle, so every field of one read belongs to the same cycle. Unused
bits read 0 and are ignored on write, except where the register map says otherwise.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 12 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x50435352
     -
   * - 0x0001
     - CONTROL
     - RW
     - 0x1
     - [0] log_enable. [1] global relock, a write of 1 relocks every lane and the bit reads 0.
   * - 0x0002
     - LANE_RELOCK
     - WO
     - 0
     - [19:0] a 1 relocks that physical lane. Reads 0.
   * - 0x0003
     - MARKER_SPACING
     - RW
     - 16384
     - [15:0] blocks per lane from one marker to the next. A write whose 32-bit value lies outside
       128 to 16384 is refused.
   * - 0x0004
     - STATUS
     - RO
     - 0
     - [0] aligned, [1] all lanes in block lock, [2] all lanes in marker lock
   * - 0x0005
     - DOUBLE_START_COUNT
     - RO
     - 0
     - [15:0] words with more than one start, saturating
   * - 0x0008
     - LOG_WRITE_POINTER
     - RO
     - 0
     - [8:0]
   * - 0x0009
     - LOG_READ_POINTER
     - RW
     - 0
     - [8:0] software releases entries by writing it. The value must lie from the current read pointer forward by at most LOG_FILL entries. A value that moves the pointer back or past the write pointer, or a write with any of bits 31:9 set, is refused.
   * - 0x000A
     - LOG_FILL
     - RO
     - 0
     - [8:0] 0 to 256, LOG_WRITE_POINTER - LOG_READ_POINTER modulo 512
   * - 0x000B
     - LOG_OVERFLOW_COUNT
     - RO
     - 0
     - [15:0] entries dropped on a full log while log_enable is 1, saturating, cleared by either
       reset
   * - 0x0100 + 8p
     - LANE_STATUS(p)
     - RO
     - 0
     - [0] block lock, [1] marker lock, [6:2] PCS lane number
   * - 0x0100 + 8p + 1
     - LANE_SLIP(p)
     - RO
     - 0
     - [6:0] position of a sync header's first bit, modulo 66, in the bits the lane has taken since
       reset, counting the first bit taken (from the word sampled at clk_core edge 27) as 0
   * - 0x0100 + 8p + 2
     - LANE_MARKER_OFFSET(p)
     - RO
     - 0
     - [5:0] deskew address of the first data block after the last removed marker, [8] marker pending
   * - 0x0100 + 8p + 3
     - LANE_DEPTH(p)
     - RO
     - 0
     - [6:0] blocks written and not yet read in the lane's macro while aligned, 0 otherwise
   * - 0x0100 + 8p + 4
     - LANE_BIP_ERRORS(p)
     - RO
     - 0
     - [15:0] markers with a BIP3 error, saturating, cleared by a relock of the lane or a reset
   * - 0x1000 + 4e + w
     - LOG_ENTRY(e, w)
     - RO
     - none
     - Word w of log entry e (e 0 to 255, w 0 to 3, w = 0 is bits 31:0)

The reset column gives the value after ``rst_core_n``. LOG_WRITE_POINTER, LOG_READ_POINTER, LOG_FILL
and LOG_OVERFLOW_COUNT are cleared by either reset, and ``rst_reg_n`` changes no other register.
Here p is the physical lane, 0 to 19. Every other address, including 0x0100 + 8p + 5 to 7, is
unmapped. An access to an unmapped address and a write to an RO register are refused with
``reg_err``, have no effect and return 0. A write to LANE_RELOCK or CONTROL[1] starts the relock in
the cycle the write is executed. A legal write of MARKER_SPACING relocks every lane in the same way,
so the alignment is lost and every lane looks for its markers again at the new spacing. A refused
write changes nothing.

Timestamp log
-------------

The log is a circular buffer of 256 entries of 128 bits. Every timestamped start is given the next
sequence number and, while ``log_enable`` is 1 and the log is not full, written to entry
LOG_WRITE_POINTER[7:0] as its word is presented to the MAC.

.. list-table:: Log entry
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - register word
     - field
   * - 15:0
     - w0
     - frac of the timestamp
   * - 47:16
     - w0, w1
     - ns of the timestamp
   * - 95:48
     - w1, w2
     - sec of the timestamp
   * - 111:96
     - w3
     - sequence number of the start, counting every timestamped start since reset, wrapping at 2^16
   * - 116:112
     - w3
     - PCS lane of the start block
   * - 123:117
     - w3
     - deskew depth of the start block, the data blocks of its lane written after it by the
       snapshot edge of its read pair (P0 - 5)
   * - 127:124
     - w3
     - 0

The sequence number counts starts that were not logged too, so a gap in the logged numbers shows
every entry lost to a full or disabled log. Software reads the entries from LOG_READ_POINTER[7:0]
onward through the LOG_ENTRY window and then writes the new read pointer to release them. An entry
between the two pointers is never overwritten, so its four words can be read in any order. A read
of an entry outside the fill returns an unspecified value.

Resets
------

Both reset pins are asynchronous and active low, and each must stay asserted for at least four
cycles of the clock it resets (rst_core_n four clk_core cycles, rst_reg_n four clk_reg cycles).
Inside, every register has a synchronous reset.

``rst_core_n`` resets the datapath, the control registers (to the reset values above), the log and
every ``mac_*`` output, which read 0 during reset. The dividers are never stopped or cleared. When
the pin is released, the release is synchronized into clk_core in two stages. The divider then runs
on to the low phase of both divided clocks and holds there until eight clk_core edges after the
synchronized release, where both rise together, and all three domains leave reset together 16
clk_core cycles after that. Counting the first clk_core edge after the pin rises as edge 1, the
divided clocks restart at edge 10 and the three domain resets are released at edge 26. After a
pulse of eight clk_core cycles or more, the restart is the first rising edge of ``clk_div4_out``
after the release that ends a rise-to-rise interval longer than 4 ns. After a pulse of n cycles (n
from 4 to 7) that begins with the clk_div4 domain out of reset, that interval is n to n + 3 ns,
because the divider runs until a clk_div4 edge has reset the clk_div4 registers. After any other
pulse it is 8 to 11 ns. Earlier rising edges after the release are
not fixed, because the divider keeps running until the release has passed the synchronizer. The testbench figure ``divider_phase`` is the
number of clk_core cycles from the pin release to the restart, and it must be the same after every
reset.

``rst_reg_n`` resets the clk_reg side of the register port and empties the log. It leaves the
datapath, the control registers and the MAC traffic untouched. The port sees the pin through a
two-flop synchronizer and a register, so it acts on the reset from the fourth clk_reg edge after
the pin falls to the third after it rises (one edge later where the synchronizer resolves late).
The outcome of a request at either reset is given under Requests that meet.

Either reset empties the log, with both pointers at 0, and they stay there until both resets have
ended. The log write pointer, fill and overflow count then restart from 0, while the sequence
number is reset by ``rst_core_n`` only. A start presented while the log is held this way is neither
logged nor counted as an overflow, and its sequence number is skipped.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. Edges of
a reset are counted from the first edge of the named clock that samples the pin at its new level,
which is edge 1, as under Resets.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Register read of the log window while the log writes
     - Log writes have priority. A pending read takes the first clk_div4 cycle with no log write.
       Starts at the minimum spacing of ten blocks write the log on at most four cycles in a row,
       so the read waits at most four clk_div4 cycles. It returns the entry as it is in the cycle
       that executes it.
   * - Register read of a log entry as it is written
     - An entry is written whole, both macros in one clk_div4 cycle, and the write pointer moves
       in that same cycle. Every entry counted in a LOG_WRITE_POINTER or LOG_FILL value that
       software has read is therefore complete. The entry at LOG_WRITE_POINTER[7:0] is outside the
       fill, and a read of one of its words returns that word from before or after the write.
       Separate reads of its four words can mix the old entry and the new one.
   * - Register write during a log read
     - The two never overlap. The port carries one access at a time and takes the next request
       only after the previous one is answered, so a write takes effect wholly before or after
       each read of a log word, in the order of the requests. A LOG_READ_POINTER write that
       releases an entry before all of its words are read leaves the remaining words unspecified,
       because the log may write that entry again. Writes to CONTROL, MARKER_SPACING and the
       relock bits do not change an entry.
   * - Register read of LOG_WRITE_POINTER or LOG_FILL while the log writes
     - The value counts every entry written at least 40 ns before the clk_reg edge that samples the
       request, and may count later ones. LOG_FILL never exceeds the true fill.
   * - Register read of LOG_OVERFLOW_COUNT while the log drops an entry
     - The order is free. The value counts every drop up to the clk_div4 cycle that executes the
       read.
   * - Write to LOG_READ_POINTER while the log fills
     - The new value is checked on clk_reg against the write pointer as seen there, which may lag
       the log. Only releases are accepted, so a value accepted against a lagging write pointer
       also gives a legal fill against the true one. Moving the pointer back is refused, because
       against a lagging write pointer it could let the log overrun unread entries. The value is taken whole or refused whole, so
       no entry is lost or returned twice. The clk_reg side sends the read pointer as it then
       stands to the log at the first clk_reg edge after the edge that takes the write, or four
       clk_reg cycles after it last sent a pointer, whichever is later. The log takes the
       pointer at the third clk_div4 rising edge after the sending edge, or at the fourth where
       the synchronizer resolves late, and so always within 60 ns of the edge that takes the
       write. A start presented at an earlier clk_div4 edge is judged against the old pointer, and
       on a full log it is dropped and counted. A start presented at or after the edge that takes
       the pointer finds the released entries.
   * - A start on a full log with log_enable 1
     - The entry is dropped, LOG_OVERFLOW_COUNT rises by one and the sequence number still
       advances. The MAC gets the word and its timestamp as usual.
   * - Write to CONTROL[0] (log_enable) as a start is logged
     - The order is free. An entry whose word is presented in the cycle that executes the write
       is logged under either value.
   * - Register read of a status register or counter as it changes
     - STATUS, DOUBLE_START_COUNT and the lane registers are read from one clk_core snapshot taken
       while the read executes. A field that changes at the snapshot edge reads its value from
       before or after that edge, never a mix, and every field of one word belongs to the same
       cycle. STATUS[0] is the deskew's aligned flag itself, which ``mac_aligned`` follows 18 ns
       later (see Alignment). Two accesses never sample at the same instant, so registers read in
       turn (LOG_WRITE_POINTER and then LOG_OVERFLOW_COUNT, for example) can disagree by the starts
       that came in between.
   * - Write to a register that the core updates
     - The core updates only read-only registers: STATUS, DOUBLE_START_COUNT, LOG_WRITE_POINTER,
       LOG_FILL, LOG_OVERFLOW_COUNT, the lane registers and the log window. A write to any of them
       is refused with ``reg_err`` and has no effect, whatever the core does in that cycle. The
       core changes CONTROL, MARKER_SPACING and LOG_READ_POINTER only by a reset (see the reset
       rows below).
   * - Relock during a register read
     - A relock is started only by a write to LANE_RELOCK or CONTROL[1] or a legal write of
       MARKER_SPACING, and the port executes
       that write before it takes the next request. A later read therefore sees the relock
       started: STATUS[2:0] and the lock bits of the relocked lanes read 0, and their
       LANE_BIP_ERRORS count again from 0, until the lanes lock and align again. Changes that the
       lanes make by themselves (lock gained or lost, a slip, the depth) meet a read in any order,
       and the read returns the values from before or after the change, from one clk_core
       snapshot. Reads of the log are not affected by a relock.
   * - Relock written while a lane is still searching
     - The order is free. A relock restarts the lane's search at its current bit position and
       clears its BIP count. A relock that meets a loss of lock or an earlier relock does the same.
   * - Relock during traffic
     - ``mac_aligned`` falls and ``mac_valid`` stays low until the lanes are aligned again. A word
       is presented whole and correct or not at all. Entries already in the log stay.
   * - Two starts in one word
     - The first start (lowest block) is timestamped and logged. The second is decoded and passed
       on as usual, without a timestamp or a log entry, and DOUBLE_START_COUNT rises by one for
       the word.
   * - Back-to-back requests
     - The port takes a new request only once ``reg_req`` has been low at a clk_reg edge since the
       last ``reg_ack``, so a request still held after its ``reg_ack`` is not executed again. A
       request raised after that low cycle can wait a few cycles in the port while the
       acknowledge of the access before it returns low, and the bound of 12 clk_reg cycles from
       the edge that samples it includes that wait. Accesses take effect in the order of their
       requests, so a read that follows an accepted write sees its effect.
   * - ``reg_req`` dropped before ``reg_ack``
     - The port cannot withdraw a request, which is why ``reg_req`` is held until ``reg_ack``
       outside a reset. A request dropped early may or may not have been executed. A log pointer
       register is answered in the cycle the port takes the request, and any other access that was
       taken completes and pulses ``reg_ack`` after ``reg_req`` has fallen, within 12 clk_reg cycles
       of the edge that sampled it. A new request raised in that time can take the pulse as its
       own answer.
   * - Request that meets the assertion of ``rst_core_n``
     - The port sees the pin through a two-flop synchronizer and acts on it from clk_reg edge 3.
       A request that the port takes before then is executed. A log pointer register is answered
       normally, and any other access ends with ``reg_ack`` and ``reg_err`` once the port sees the
       pin or the core domains' reset, unless its answer reached the port first, in which case
       it ends as usual. Any write it carried is undone by the core reset. Whether a request first
       sampled at edge 1 or 2 is taken depends on the state of the port, so the order is free there.
   * - Request while ``rst_core_n`` is asserted
     - A request that the port has not taken, first sampled at an edge that samples the pin low, is
       answered with ``reg_ack`` and ``reg_err`` at the second clk_reg edge after that one, with no
       effect, even where the pin rises in between. A request first sampled at or after the first
       edge that samples the pin high again waits and is served normally (see Request raised after
       a reset began). Where the pin rises close to the sampling edge, the order is free.
   * - Request up when the port's ``rst_reg_n`` reset begins
     - The request is high at the first clk_reg edge at which the port acts on the reset. The port
       drives ``reg_ack``, ``reg_err`` and ``reg_rdata`` low during the reset. If the request is
       still held afterwards, it is answered with ``reg_ack`` and ``reg_err`` once the port is
       ready, that is once both resets have ended and the port has seen its returning acknowledge
       low. The outcome is unknown. A write the request carried has taken effect once in full or
       not at all, and it is never executed again, so software reads the register back where the
       outcome matters. A request dropped during the reset gets no answer. Where ``rst_core_n`` is
       asserted too, a request that the port has not taken, whether it was up when ``rst_reg_n``
       began or was raised during it, is answered with ``reg_ack`` and ``reg_err`` by the rule for a
       request while ``rst_core_n`` is asserted for as long as the port sees that pin low, at
       clk_reg edge 4 after ``rst_reg_n`` rises at the earliest. Only a request taken before
       ``rst_reg_n`` began waits until both resets have ended.
   * - Request raised after a reset began
     - This covers a request raised after the port's ``rst_reg_n`` reset began, also while the pin
       is still low or the synchronizer still holds the port after the release (for example in
       the first clk_reg cycle after the pin rises), and a request first sampled after
       ``rst_core_n`` rises. It is a new access. The port takes no request until both resets have
       ended and it has seen its returning acknowledge low, and the request waits and is then
       served normally. The port takes it at clk_reg edge 9 after ``rst_reg_n`` rises, and at edge
       6 or 7 after ``rst_core_n`` rises, one edge later for each synchronizer that resolves late.
       A LOG_READ_POINTER write that the port takes within three clk_reg cycles of becoming ready
       after ``rst_core_n`` is refused whatever its value. The log is still empty then, so this
       only refuses a write of 0.
   * - ``rst_reg_n`` alone during traffic
     - The datapath, the control registers and the MAC traffic are untouched. The log is emptied.
       Starts presented while it is held keep their timestamps on the MAC bus but get no log
       entry, and their sequence numbers are skipped. The log takes entries again within 85 ns of
       the pin's rise.
   * - ``rst_core_n`` alone during traffic
     - The clk_core registers are reset from clk_core edge 5 and the divided domains by edge 10,
       so gasket words are ignored from edge 5 and the blocks in flight are lost. The
       ``mac_*`` outputs read 0 from the clk_div4 edge that follows the clk_div4 domain's reset,
       edge 7 to 10 depending on the divider's phase, for a pulse of the minimum four cycles as
       for a longer one, and a word presented before then is whole.
       The control registers and the log are reset. The clk_reg side answers every request with
       ``reg_err`` while the pin is asserted, and holds requests raised after it rises until the
       core side is out of reset. After the release the first gasket word taken is the one
       sampled at clk_core edge 27, the word phase trackers restart from it, and ``mac_valid``
       stays low until the lanes are aligned again (see Alignment).

Scan
----

In shift mode (``scan_mode`` 1) every domain runs on scan_clk and ``scan_en`` shifts the eight
chains from ``scan_in[k]`` to ``scan_out[k]``. Each chain holds the flops of one clock domain.
The chains and their lengths are listed with the hand-off views.
